r23: the whole record run of the mended RTL (commit 5904c09)
============================================================

We cloned commit 5904c09 afresh, made ``build/`` a link to an empty folder
under /var/cache, and ran ``make signoff SIGNOFF_ARGS="-j 8 --record"`` alone
on the machine from 13:55:53 to 15:38:38 UTC on 2026-12-26 (1 h 43 min; the
flow took about 12 min and the last sign-off group ended 4,657 s after the
sign-off run started). The flow rebuilt build S of run r22 exactly: the final
DEF has MD5 ``3f2cea6b...`` and the synthesized netlist ``4125313e...``.
Sign-off passed and wrote ``runs/signoff.csv`` (committed as 6bdaf54).
``make signoff`` ended with exit status 2, because two own checks failed:
the macro clock lead at FF, which stands in ``signoff/pending``, and the
planted-fault target of the four-state check, whose fault was caught with a
line that the target did not accept (see below).

Verdict
-------

::

    PASS  slack        42 of 42 items passed, 1066 s
    PASS  electrical   13 of 13 items passed, 1054 s
    PASS  mutants      2 of 2 items passed, 3599 s
            note: survivor 107 (control): rtl/cplt_merge.sv:844: 'queue_count != 3'd0' stuck at 1 in '(queue_count != 3'd0) & !send_active', in the logic of u_merge.send_free_only
            note: survivor 109 (control): rtl/cplt_mbist.sv:147: u_mbist.bist_running inverted as the condition of 'bist_fail_map <= bist_fail_map | bist_fail;', in the logic of u_mbist.bist_fail_map
    PASS  clocks       22 of 22 items passed, 4656 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cplt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The 28 groups that passed: size, placement, structure, design, grid, bench,
equiv, crossings, coverage, frozen, parasitics, electrical, rtl, slack,
corners, macros, lvs, power, gatesim, ir, routing, drc (default draw of 173
of 864 windows), mutants, constrained, exceptions, clocks, sdc and goals.
Lock was not applicable because the clone has no lock folder beside it, as in
the earlier record runs. The mutant of the parent tag count that survived in
r22 is caught now (30 of 30, and 18 of 20 in control logic).

Figures
-------

================================ ============ ============ ============
figure                           r17 (1.2)    r21          r23
================================ ============ ============ ============
setup slack, SS, func (ps)       +61.8        +67.0        +63.8
hold slack, FF, func (ps)        +8.03        +10.75       +11.50
power (mW)                       73.97        73.87        74.70
leakage at SS (mW)               not read     1.69         1.77
cell area (um2)                  22,012       21,864.5     22,225.8
wire length (um)                 1.774e6      1.794e6      1.748e6
synthesized cells                103,420      103,420      105,317
placed cells                     125,709      123,756      127,090
repair and hold buffers          20,351       16,959       18,566
IR VDD / VSS at 1.25 times (%)   1.95 / 1.91  1.38 / 1.72  1.47 / 1.68
================================ ============ ============ ============

r17 and r21 are of the RTL before the repair. The mended RTL synthesizes to
1,897 more cells and 257 more flops (256 of them the two added bits of the 128
tag counts, one the core reset register); power is 0.83 mW over
r21's and 0.73 mW over release 1.2's, inside the 75 mW aim of release 1.1 and
over release 1.3's aim of 73.0 mW. Head-of-read latency is 7 cycles and the
sustained rate 76.04% at 192 tags (101.4% scaled to 256), as before.

Own checks
----------

- Layout checks: 46 ok and 1 miss. The miss is the least macro lead at FF::

    miss core_clk_macro_lead_least_fast_ps 14.9 >=15 (at u_buffer/u_bank1_lo/u_macro/clk, register mean 193.8 ps)

  core_clk insertion 322.5, 248.9 and 208.9 ps and skew against the schedule
  45.5, 38.2 and 34.9 ps at SS, TT and FF; clock-pin slew 73.9 ps at SS in
  both modes; SLVT 7.4%; starting utilization 54.3%; reset paths: one to the
  core reset register, none to the 384 generation flops or the 834 outputs
  without ``tap_tdo``. Every planted layout fault was caught.
- The four-state idle run passed. Its planted fault (the reset of
  ``query_valid`` removed) made it fail on the query output, but the line
  came from the reset check, which now judges up to the fourth edge after
  release::

    ERROR idle cycle 40 (35116): core in reset: ready 0 sub 0 out 0 query x credit 0 active 0/0
    sim-xcheck failed, but not on the query output

  The target only accepted the line of the check after reset. Commit
  a9d846b lets it accept either line that names the query output; rerun in
  the r23 clone with that rule, ``make sim-xcheck-fails`` passed.
- Grant check: 1,024 back-to-back grants and 0 bubbles, and the planted bubble
  fails. Tag loop: 768 grants of a tag freed while every other was held in
  the workload run, 3,786 over the twelve runs, 129 cycles held by the queue
  (random run); both planted faults fail the workload run.
- BIST fault runs: 31 of 31 on the RTL (19 s) and 31 of 31 on the final
  netlist (65 s); both planted BIST faults caught.
- Scan shift on the final netlist: 40 of 40 chains; the cut and swapped
  chains of the planted fault fail. Memory BIST on the netlist from 8 random
  starts and from unknown flops passed.
- Views: VIEWS PASS, with every planted view fault caught. IR map: VDD 7.41
  mV (1.18%) at peak and 9.26 mV (1.47%) at 1.25 times, VSS 8.48 mV (1.35%)
  and 10.60 mV (1.68%). ECO fix table: a bad fix refused. Buffer table:

================================ ======= ========== ==========
class                            cells   area (um2) power (mW)
================================ ======= ========== ==========
hold at macro inputs                 917       75.2      0.142
hold on scan links                 1,981      145.5      0.016
hold at ports                        886       75.3      0.222
hold on other register paths       2,113      156.6      0.104
port buffers                       1,496      110.5      0.610
setup repair                       4,602      421.8      0.885
slew and capacitance repair        1,948      138.2      1.010
fanout repair                      4,623      385.2      0.767
all repair and hold buffers       18,566    1,508.3      3.757
================================ ======= ========== ==========

After the run, ``make worst-paths ir-map pin-order-doc doc-pictures
RUN_LABEL=r23`` in the clone wrote the IR map, the pin order page (pins
unchanged) and the layout pictures, committed in 6bdaf54.

Not run
-------

No ``--release`` run of this commit was made. After the run, ``signoff run
signoff/cplt.toml --only drc --seed N -j 3`` in the clone, each with its own
``--out`` and the two side by side, passed the draws of seeds 2 and 3 on r23's
GDS (173 windows each, 42 min each)::

    PASS  drc          3 of 3 items passed, 2530 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others

The macro lead at FF, the buffer aim and the
power aim of release 1.3 stay open in ``signoff/pending``; the review finding
C1 (a tag's failure racing the sweep of its ended read) is open in the design
review.
