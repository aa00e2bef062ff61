r03: placement at 192 tags, the CI path from a clean clone
==========================================================

Commit d32aeef (RTL of ca21884, NUM_TAGS 192, 40 scan chains) was cloned into
an empty folder and ``.ci/run`` was run there with an empty HOME. It passed in
20 min 53 s (function checks, synthesis, floorplan, grid, placement, stitch,
equivalence, early sign-off, floorplan check and its planted-fault test).
Coverage and mutants were run separately on the same RTL and joined CI in the
next commit.

============================== ============== ==============
figure                         3_gpl          3_place
============================== ============== ==============
cells                          113,016        113,617
core_clk setup WNS, slow       -16.6 ps       +46.3 ps
core_clk setup TNS             -16.6 ps       0
core_clk hold WNS, fast        -13.8 ps       -11.4 ps (72 ends)
ring_clk, tap_tck setup WNS    met            +2,641 ps, +859 ps
SLVT share                     5.3%           2.9%
utilization                    55.4%          55.5%
============================== ============== ==============

Synthesis gave 103,420 cells and 34,168 flops. The core is 311.472 x 259.200
um (die 315.792 x 263.520 um), at 54.1% starting utilization. The chains are
38 core chains of 895 or 896 flops, one ring chain of 60 and one TAP chain of
55. Hold is left to the clock-tree stage, which repairs it with propagated
clocks.

Report lines::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    ok    40 chains of 55 to 896 flops hold all 34153 scan flops, one clock each, gated by scan_en

Against r02 the placed core_clk WNS went from -359 ps to +46 ps, after the
RTL changes listed there, and the cell count fell from 132,548 to 103,420
with 192 tags. The bar set for this run (WNS no worse than -44 ps) is met.

Function checks on the same RTL: bench 17 of 17 items, coverage 99.5% of lines
and 98.6% of branches, mutants 2 of 2 items with six survivors (a TAP reset
synchronizer stage stuck at 1, a tag-pool sweep compare, two on the parent
ended flag, merge's free-only send, and the BIST fail map outside a run).

The CI run exceeds its 20-minute aim, mostly in the early sign-off run (12
minutes at this size).

A second clean-clone run of ``.ci/run`` on commit 08a5b7c, with coverage and
mutants in the function checks, passed in 21 min 45 s on a quieter machine:
bench 17 of 17 items, coverage 3 of 3, mutants 2 of 2 (survivors 92, 107 and
109 left after the new error bursts and TAP reset check of the testbench),
equivalence, early sign-off and the floorplan check as above.
