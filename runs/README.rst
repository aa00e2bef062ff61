Run table
=========

Each row is one run of the flow on the full-size design. The commit is the
one whose sources the run read. Timing is core_clk at the slow corner with 5%
OCV and the specified uncertainty unless the row says otherwise. A record
(.rst beside this file) keeps the report lines, the diagnosis and the fix for
each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - r01
     - 789d09a
     - synthesis
     - -238 (layout estimate)
     - -840,696 (ideal clocks)
     - not run
     - not run
     - not run
     - 132,564
     - 43,487 (synthesis figure)
     - r01_first_synthesis.rst
   * - r02
     - after 789d09a (working tree)
     - placement (chains over 1,000, not valid)
     - -359
     - -305,000
     - not run
     - not run
     - not run
     - 147,000
     - not read
     - r02_first_placement.rst
   * - r03
     - d32aeef
     - placement, CI path from a clean clone
     - +46.3
     - 0
     - -11.4 (before the tree)
     - not run
     - not run
     - 113,617
     - core 80,734
     - r03_placement_192_tags.rst
   * - r04
     - 273c3ad
     - routed, GDS, whole sign-off started
     - +28.1 (flow)
     - 0
     - +10.4 (flow)
     - 0
     - 0 router violations
     - 126,642
     - core 80,734
     - r04_routed.rst
   * - r05
     - c6a6fb1 with the scan-input timing of 4c0456a
     - routed, GDS, sign-off slack and electrical
     - +41.6 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 router violations
     - 127,653
     - core 80,622
     - r05_scan_inputs.rst
   * - r06
     - r05 with SLVT clock buffers
     - routed, GDS, own clock check
     - +42.5 (flow)
     - 0
     - +4.9 (flow)
     - 0
     - 0 router violations
     - 125,457
     - core 80,622
     - r06_slvt_clock_buffers.rst
   * - r07
     - 4c0456a
     - routed, GDS, whole sign-off stopped in DRC
     - +53.2 (flow), met (sign-off)
     - 0
     - +10.0 (flow), met (sign-off)
     - 0
     - M9.W.5 in 31 of 173 windows
     - 126,571
     - core 80,622
     - r07_whole_signoff.rst
   * - r08
     - 0e35d05
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +67.9 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - sign-off drc passed
     - 126,571
     - core 80,622
     - r08_split_m9.rst
   * - r09
     - 4a160cd (RTL of ca21884)
     - synthesis, units kept (cells by unit)
     - +10 (layout estimate)
     - -11,622 (ideal clocks)
     - not run
     - not run
     - not run
     - 104,120
     - 40,856 (synthesis figure, macros included)
     - r09_hierarchical_synthesis.rst
   * - r10
     - 61b9cb5
     - one ``make signoff`` from a clean checkout: SIGNOFF PASS, every own check passed
     - +67.9 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - sign-off drc passed; seeds 2 and 3 passed (342 of 864 windows in all)
     - 126,571
     - core 80,622
     - r10_clean_signoff.rst
   * - r11
     - b64d089
     - one ``make signoff`` with ``--release`` from a clean checkout: SIGNOFF PASS, nothing open, every own check passed
     - +67.9 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - sign-off drc passed (default draw); seeds 4 to 7 on the r10 GDS passed
     - 126,571
     - core 80,622
     - r11_release.rst
   * - r12
     - working tree of 983060c, settings on the command line; kept in a1f514c
     - clock tree variants; two routed with ECO and final stage, sign-off slack and frozen
     - +42.7 (G) and +51.7 (H, kept) (sign-off)
     - 0
     - +8.3 (G) and +8.0 (H) (sign-off)
     - 0
     - 0 router violations
     - 125,709 (H)
     - core 80,622
     - r12_clock_tree.rst
   * - r13
     - 3b2e80b (ECO stage and fix table), on r12 H's routed database
     - ECO stage and final stage; sign-off slack, power, placement, frozen, electrical; ``--record --only power`` wrote the record
     - +61.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0 router violations
     - 125,709
     - core 80,622
     - r13_eco.rst
   * - r14
     - 3b2e80b
     - one ``make signoff`` with ``--record`` from a clean checkout: flow rebuilt r13's layout; sign-off stopped for lack of memory after 819 s
     - not read
     - not read
     - not read
     - 0
     - not run
     - 125,709
     - core 80,622
     - r14_record_stopped.rst
   * - r15
     - fa9b0dc
     - one ``make signoff`` with ``--release`` from a clean checkout: SIGNOFF PASS, nothing open, every own check passed
     - +61.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - sign-off drc passed (default draw)
     - 125,709
     - core 80,622
     - r15_release.rst
   * - r16
     - working tree after 7fb2c5f
     - flow to routing with the clock-path slew limit in the layout stages' constraints (A), and with the copies without it (C), which rebuilt the 1.1 layout
     - A +23.3, C +52.38 (flow, routed)
     - 0
     - A +7.13, C +6.23 (flow, routed)
     - 0
     - not run
     - A 129,726, C 125,709
     - core 80,622
     - r16_clock_slew_layout.rst
   * - r17
     - 588ee2a
     - one ``make signoff`` with ``--record`` from a clean checkout: SIGNOFF PASS, record written, every own check passed
     - +61.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - sign-off drc passed (default draw); seeds 2 and 3 passed on its GDS afterwards
     - 125,709
     - core 80,622
     - r17_record.rst
   * - r18
     - 2e0a6cf
     - release 1.2: one ``make signoff`` with ``--release`` from a clean checkout: SIGNOFF PASS, nothing open, every figure equal to its record, every own check passed
     - +61.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - sign-off drc passed (default draw)
     - 125,709
     - core 80,622
     - r18_release.rst
   * - r19
     - 8031542 to a4c2186 (builds A to K, J at a4c2186)
     - routed and final builds from the sign-off constraints, buffer classes of release 1.2, macro clock schedule (build J)
     - +74.7 (flow, build J)
     - 0
     - +12.1 (flow, build J)
     - 0
     - router 0
     - 122,403 (build J)
     - not read
     - r19_buffers_and_clock_schedule.rst
   * - r20
     - 161e1e3
     - whole ``--record`` run of build J's layout: SIGNOFF PASS, own clock-pin slew check failed at a macro buffer input (99.2 ps at SS), record not committed
     - +64.5 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - sign-off drc passed (default draw)
     - 122,403
     - core 80,622
     - r20_record.rst
   * - r21
     - a1b3cab
     - whole ``--record`` run of build Q's layout: SIGNOFF FAIL on sign-off's slew check (the inverted ``test_mode`` net, 455 ps at SS), record not committed
     - +67.0 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - sign-off drc passed (default draw)
     - 123,756
     - core 80,622
     - r21_record.rst
   * - r22
     - 14d2cbd (tests failing) and d25466d (build S)
     - the RTL repair: tests on the old and the mended RTL, reset-path check, crossings, build S to the final layout with sign-off electrical and slack
     - +63.8 (sign-off, build S)
     - 0
     - +11.5 (sign-off, build S)
     - 0
     - router 0
     - 127,090 (build S)
     - core 80,622
     - r22_rtl_repair.rst
   * - r23
     - 5904c09
     - whole ``--record`` run of the mended RTL: SIGNOFF PASS; own checks failed on the macro lead at FF (14.9 ps, pending) and on the wording rule of a planted-fault target (mended in a9d846b)
     - +63.8 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 0
     - sign-off drc passed (default draw)
     - 127,090
     - core 80,622
     - r23_record.rst
   * - r24
     - 6efec74
     - whole ``--record`` run of the tag-free mends, stopped by the kernel for want of memory after 19 groups had passed; slack failed one shift hold item at ``scan_out[3]`` (-5.4 ps at FF), mended in the shift constraints (361c9b5); own clock check missed skew and macro lead (three items)
     - +60.6 (flow's final report, build T2)
     - 0
     - -5.4 at FF in shift (sign-off)
     - 0
     - not reached
     - 126,309
     - core 80,622
     - r24_tag_frees.rst
   * - r25
     - 361c9b5
     - whole ``--record`` run of the same layout with the mended shift constraints: SIGNOFF PASS; own clock check missed skew at SS (61.7 ps) and macro lead at SS (94.3 ps) and FF (13.9 ps), pending
     - +61.4 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - sign-off drc passed (default draw)
     - 126,309
     - core 80,622
     - r24_tag_frees.rst
