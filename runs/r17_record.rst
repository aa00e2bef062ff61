r17: the sign-off record of release 1.2
=======================================

Release 1.2 needs a sign-off record written by one whole run of the release
commit. We cloned commit 588ee2a afresh, made ``build/`` a link to an empty
folder under /var/cache, and ran ``make signoff SIGNOFF_ARGS="-j 8 --record"``
alone on the machine. It ended with exit status 0 after 2 h 38 min 35 s
(06:27:26 to 09:06:01 UTC on 2026-12-25).

=============================== ============ ===========
stage                           wall time    end (UTC)
=============================== ============ ===========
flow, synthesis to GDS          12 min       06:39:31
whole sign-off run              2 h 4 min    08:43:51
own checks                      22 min       09:06:01
=============================== ============ ===========

The flow rebuilt release 1.1's layout: the synthesized netlist is byte for
byte 1.1's (the tag loop's assertions add no logic), the layout stages read
the constraints without the clock-path slew limit (r16), and the final DEF
has the MD5 of r13 to r15 (``f72f1be0eb0f...``).

Verdict
-------

The sign-off groups, with their end times in seconds from the sign-off
run's start::

    PASS  bench        17 of 17 items passed, 257 s
    PASS  frozen       25 of 25 items passed, 1258 s
    PASS  electrical   13 of 13 items passed, 2164 s
    PASS  slack        42 of 42 items passed, 2195 s
    PASS  power        4 of 4 items passed, 3126 s
    PASS  gatesim      24 of 24 items passed, 3630 s
    PASS  ir           2 of 2 items passed, 4474 s
    PASS  drc          3 of 3 items passed, 5915 s
    PASS  mutants      2 of 2 items passed, 6050 s
    PASS  exceptions   3 of 3 items passed, 7450 s
    PASS  clocks       22 of 22 items passed, 7453 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cplt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The other groups passed as in r15. The bench check ran the RTL with the tag
loop's assertions in every run, and the electrical check read the new
clock-path limit of both modes at every corner. The record changed in four
figures, which r14 should have renewed for release 1.1:

================ ============ ============
figure           before       r17
================ ============ ============
setup_slack_ns   0.067859     0.061798
hold_slack_ns    0.008697     0.008028
cell_area_um2    22419.1      22012
wire_length_um   1.7698e+06   1.77381e+06
================ ============ ============

The other 16 figures, power (73.9657 mW) among them, are unchanged.

Own checks
----------

Every own check passed, each also on its planted faults:

- layout checks, 38 ok and 0 miss. The clock-pin slew check now has a limit
  and judged every pin of the three trees: core_clk worst 74.4 ps at SS (the
  input of a trunk buffer), 65.7 ps at TT and 62.8 ps at FF against 80 ps, in
  both modes. A weakened leaf buffer gave a miss of 257.9 ps;
- the tag loop's planted faults (a late free, a skipped take) each failed the
  workload run on its assertion, and ``make tag-loop-count`` gave the counts
  below;
- the 31 BIST fault runs passed on the RTL (33 s) and on the final netlist
  (93 s). With the fail map gathering only outside a run (mutant 109), 31 of
  31 failed on the fail map; with the run ending a cycle early, the coupling
  run failed;
- scan shift 40 of 40 chains, memory BIST on the netlist from eight random
  starts and from unknown flops, the four-state run, the grant check, the
  views check (VIEWS PASS) and the IR map, each with its planted faults.

Tag loop counts
---------------

``make tag-loop-count`` in r17, cycles of each cover in each of the twelve
runs that has any:

============== ================ ==================== ===================== =====================
run            tag_loop_taken   tag_loop_not_taken   piece_waits_for_tag   piece_held_by_queue
============== ================ ==================== ===================== =====================
workload       768              1                    3,845                 0
rt2000         816              1                    9,231                 0
random, seed 1 445              4                    1,201                 124
split          2,077            75                   1,615                 0
ring           23               1                    41                    0
errors         0                1                    0                     0
all twelve     4,129            83                   15,933                124
============== ================ ==================== ===================== =====================

In the workload's steady state the pool ran dry and a freed tag went to a
waiting piece in the same cycle 768 times, each checked by the assertion.
The other six runs never ran out of tags. The output queue held a waiting
piece back only in the random run, where the switch withholds
``sub_req_ready`` at random.

Worst paths
-----------

``make worst-paths`` timed the worst paths of each mode again on r17's
layout, parasitics and libraries. In ``func``:

================================================== ========================================== ========= ======================
start                                              end                                        slack     limited by
================================================== ========================================== ========= ======================
``u_merge/last_pick[2]`` (setup, SS)               ``u_merge/pending[55]``                    +61.8 ps  logic depth, 23 cells
``u_merge/last_pick[5]`` (setup, SS)               ``u_merge/pending[124]``                   +62.3 ps  logic depth, 23 cells
``u_tag_pool/free_map[2]`` (setup, SS)             ``u_tag_pool/free_map[119]``               +154.2 ps the tag loop, 14 cells
``u_ingress/g_fifo[5].entry_data[341]`` (hold, FF) ``u_ingress/g_fifo[5].entry_data[409]`` SI +8.0 ps   clock skew, scan path
``u_splitter/header_fields[117]`` (hold, FF)       ``u_splitter/issue_header[122]`` SI        +8.7 ps   clock skew, scan path
================================================== ========================================== ========= ======================

Setup at SS is now set inside the block, by merge's pick logic: the ECO
stage of release 1.1 slowed the paths that had slack to spare until they met
its margin, and the port budget of ``rd_req_valid``, which set r10's worst
path at +67.9 ps, no longer leads. The tag loop, free map to free map, has
+154.2 ps (r10: +216.7 ps, before the ECO stage). Hold at FF is set by
scan-chain paths from one flop's QN to the next one's SI, in both modes.

Further DRC seeds
-----------------

After r17, seeds 2 and 3 ran on its GDS, two at a time with three jobs each
(``signoff run signoff/cplt.toml --only drc --seed N -j 3``, 09:10 to 10:29
UTC)::

    seed 2   PASS  drc          3 of 3 items passed, 4756 s
    seed 3   PASS  drc          3 of 3 items passed, 4765 s

Each judged 173 of the 864 windows. How many windows the three draws share
was not counted.

Not run
-------

The release bars (``--release``) were not run on this commit, because the
sign-off command refuses ``--record`` with ``--release``. The release run is
the next step, from a fresh clone of the commit that holds this record.
