r15: release 1.1 run
=====================

Release 1.1 needs the release bars from a clean checkout of the release
commit. We cloned commit fa9b0dc afresh, made ``build/`` a link to an empty
folder under /var/cache, and ran ``make signoff SIGNOFF_ARGS="-j 8 --release"``
alone on the machine. It ended with exit status 0 after 2 h 28 min 45 s
(01:38:30 to 04:07:15 UTC on 2026-12-25). Commit fa9b0dc differs from 3b2e80b,
the commit of r13 and r14, in the SLVT share check's planted fault, the run
labels of the generated documents and the sign-off record. The flow reads
none of these.

=============================== ============ ===========
stage                           wall time    end (UTC)
=============================== ============ ===========
flow, synthesis to GDS          14 min       01:52:38
whole sign-off run              2 h 1 min    03:53:49
own checks                      13 min       04:07:15
=============================== ============ ===========

The flow rebuilt r13's layout. The ECO stage chose 94,066 swaps and wrote
93,986, as in r13 and r14, and the final DEF has the same MD5
(``f72f1be0eb0f...``).

Verdict
-------

The sign-off groups, with their end times in seconds from the sign-off
run's start::

    PASS  size         2 of 2 items passed, 132 s
    PASS  design       14 of 14 items passed, 163 s
    PASS  placement    4 of 4 items passed, 178 s
    PASS  structure    7 of 7 items passed, 198 s
    PASS  grid         7 of 7 items passed, 267 s
    PASS  bench        17 of 17 items passed, 441 s
    PASS  crossings    10 of 10 items passed, 724 s
    PASS  coverage     3 of 3 items passed, 757 s
    PASS  equiv        6 of 6 items passed, 810 s
    PASS  frozen       25 of 25 items passed, 1293 s
    PASS  macros       15 of 15 items passed, 1328 s
    PASS  lvs          7 of 7 items passed, 1805 s
    PASS  electrical   13 of 13 items passed, 1928 s
    PASS  parasitics   3 of 3 items passed, 1932 s
    PASS  slack        42 of 42 items passed, 1954 s
    PASS  corners      11 of 11 items passed, 1954 s
    PASS  rtl          6 of 6 items passed, 1972 s
    PASS  power        4 of 4 items passed, 2994 s
    PASS  gatesim      24 of 24 items passed, 3754 s
    PASS  ir           2 of 2 items passed, 4305 s
    PASS  routing      6 of 6 items passed, 5690 s
    PASS  drc          3 of 3 items passed, 5802 s
    PASS  mutants      2 of 2 items passed, 5933 s
    PASS  exceptions   3 of 3 items passed, 7258 s
    PASS  constrained  19 of 19 items passed, 7261 s
    PASS  clocks       22 of 22 items passed, 7261 s
    PASS  sdc          22 of 22 items passed, 7265 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cplt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``frozen`` now runs, and holds the final layout to the routed database
before the ECO. The other checks that do not apply are those of r11.
``signoff/pending`` has no row. The record check compared the 20 figures
with ``runs/signoff.csv`` of fa9b0dc, for example::

    power_mw         73.966, recorded as 73.966 (within 1.48)
    setup_slack_ns   0.061798, recorded as 0.067859 (within 0.0178)
    hold_slack_ns    0.008028, recorded as 0.008697 (within 0.0178)
    cell_area_um2    22012, recorded as 22419 (within 448)
    wire_length_um   1.7738e+06, recorded as 1.7698e+06 (within 3.54e+04)

Only the power figure had been renewed (by r13). Setup, hold, cell area and
wire length are still 1.0's in the record and lie within its tolerance. The
cell area is 1.8% under 1.0's, against a tolerance of 2%.

Layout and own checks
---------------------

Every own check passed, each also on its planted faults:

==================================== ==================================
check                                r15
==================================== ==================================
core_clk insertion SS / TT / FF      331.0 / 255.5 / 215.4 ps
core_clk skew SS / TT / FF           36.6 / 29.4 / 28.5 ps
SLVT share, starting utilization     4.4%, 54.0%
layout checks                        20 ok, 0 miss, 6 skip
scan shift, final netlist            40 of 40 chains
memory BIST, final netlist           8 random starts and all-unknown
views check                          VIEWS PASS, 17 planted faults caught
IR map (VDD / VSS at 1.25 times)     12.28 / 12.03 mV of 18.90 mV
ECO fix table                        a fix that changes the outline is
                                     refused
==================================== ==================================

The six skips are the clock-path slew limits, which neither mode's
constraints set. The worst ``core_clk`` pin slew is 74.4 ps at SS. The IR
map was written again with the label r15, and so were the pin order page
and the layout pictures (``make pin-order-doc doc-pictures`` on the same
build). They were committed after the run.

Against release 1.0
-------------------

========================================= ============ ============
figure                                    1.0 (r11)    1.1 (r15)
========================================= ============ ============
power at the peak workload, SS            78.76 mW     73.97 mW
leakage, sign-off power table             3.66 mW      1.49 mW
func setup, SS                            +67.9 ps     +61.8 ps
func hold, FF                             +8.7 ps      +8.03 ps
IR at 1.25 times, VDD / VSS               1.94 / 1.98% 1.95 / 1.91%
core_clk insertion, SS                    337.6 ps     331.0 ps
core_clk skew, SS                         40.0 ps      36.6 ps
standard cells, routed                    126,571      125,709
cell area (sign-off)                      22,419 um2   22,012 um2
========================================= ============ ============

VDD at 1.25 times peak is 0.06 mV over 1.0's, at the same place near the
north edge, so that figure of release 1.1 is missed (README, open items).

Not checked
-----------

DRC judged the default draw of 173 windows. The further seeds of 1.0 ran on
1.0's GDS, and none ran on this one. LVS traces metal to cell pins with the
macros as black boxes, and every figure through a macro rests on
typical-only models.
