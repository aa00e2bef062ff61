r18: release 1.2 run
=====================

Release 1.2 needs the release bars from a clean checkout of the commit that
holds its sign-off record. We cloned commit 2e0a6cf afresh, made ``build/`` a
link to an empty folder under /var/cache, and ran
``make signoff SIGNOFF_ARGS="-j 8 --release"`` alone on the machine. It ended
with exit status 0 after 2 h 52 min 43 s (11:10:44 to 14:03:27 UTC on
2026-12-25). Commit 2e0a6cf differs from 588ee2a, the commit of r17, only in
the sign-off record (``runs/signoff.csv`` of r17), run records, documents and
generated pages. The flow and the checks read none of these except the record,
which the record check compares.

=============================== ============ ===========
stage                           wall time    end (UTC)
=============================== ============ ===========
flow, synthesis to GDS          15 min       11:26:02
whole sign-off run              2 h 12 min   13:38:04
own checks                      25 min       14:03:27
=============================== ============ ===========

The flow's end is the time the sign-off run made its folder, and the
sign-off run's end is that time plus the 7,922 s of its last timed group.
The flow rebuilt r17's layout: the final DEF has the MD5 of r13, r15 and r17
(``f72f1be0eb0f...``).

Verdict
-------

The sign-off groups, with their end times in seconds from the sign-off
run's start::

    PASS  size         2 of 2 items passed, 132 s
    PASS  design       14 of 14 items passed, 172 s
    PASS  placement    4 of 4 items passed, 195 s
    PASS  structure    7 of 7 items passed, 222 s
    PASS  grid         7 of 7 items passed, 307 s
    PASS  bench        17 of 17 items passed, 312 s
    PASS  crossings    10 of 10 items passed, 876 s
    PASS  coverage     3 of 3 items passed, 877 s
    PASS  equiv        6 of 6 items passed, 1041 s
    PASS  frozen       25 of 25 items passed, 1463 s
    PASS  lvs          7 of 7 items passed, 2035 s
    PASS  rtl          6 of 6 items passed, 2302 s
    PASS  electrical   13 of 13 items passed, 2523 s
    PASS  parasitics   3 of 3 items passed, 2534 s
    PASS  slack        42 of 42 items passed, 2555 s
    PASS  corners      11 of 11 items passed, 2555 s
    PASS  macros       15 of 15 items passed, 3477 s
    PASS  power        4 of 4 items passed, 3624 s
    PASS  gatesim      24 of 24 items passed, 4454 s
    PASS  ir           2 of 2 items passed, 4948 s
    PASS  routing      6 of 6 items passed, 5893 s
    PASS  drc          3 of 3 items passed, 6301 s
    PASS  mutants      2 of 2 items passed, 6442 s
    PASS  exceptions   3 of 3 items passed, 7916 s
    PASS  constrained  19 of 19 items passed, 7919 s
    PASS  clocks       22 of 22 items passed, 7919 s
    PASS  sdc          22 of 22 items passed, 7922 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cplt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The checks that do not apply are those of r15: no lock folder in a clone,
no antenna rules in the kit, no rebuilt view, no hardened block and no
listed fault. ``signoff/pending`` has no row. The record check compared the
20 figures with ``runs/signoff.csv`` of 2e0a6cf (written by r17), and each
measured figure equalled its record, for example::

    power_mw         73.966, recorded as 73.966 (within 1.48)
    setup_slack_ns   0.061798, recorded as 0.061798 (within 0.0178)
    hold_slack_ns    0.008028, recorded as 0.008028 (within 0.0178)
    cell_area_um2    22012, recorded as 22012 (within 440)
    wire_length_um   1.7738e+06, recorded as 1.7738e+06 (within 3.55e+04)

Coverage was 99.5% of lines and 98.6% of branches, the mutants 100% (30 of
30, two others proved equivalent) and 90% (18 of 20 control mutants), as in
r17. The DRC check ran the default draw of 173 of the 864 windows.

Own checks
----------

Every own check passed, each also on its planted faults, with r17's figures:

==================================== ==================================
check                                r18
==================================== ==================================
core_clk insertion SS / TT / FF      331.0 / 255.5 / 215.4 ps
core_clk skew SS / TT / FF           36.6 / 29.4 / 28.5 ps
core_clk clock-pin slew SS / TT / FF 74.4 / 65.7 / 62.8 ps, both modes
SLVT share, starting utilization     4.4%, 54.0%
layout checks                        38 ok, 0 miss, 0 skip
tag loop at the last tag, workload   768 grants; 4,129 over the twelve
                                     runs, 124 queue-held cycles
BIST fault runs, RTL / netlist       31 of 31 (34 s) / 31 of 31 (112 s)
scan shift, final netlist            40 of 40 chains
memory BIST, final netlist           8 random starts and all-unknown
views check                          VIEWS PASS, 17 planted faults caught
IR map (VDD / VSS at 1.25 times)     12.28 / 12.03 mV of 18.90 mV
ECO fix table                        a fix that changes the outline is
                                     refused
==================================== ==================================

The planted faults failed as in r17: a weakened leaf buffer gave a clock-pin
slew of 257.9 ps, the late free and the skipped take each failed the workload
run on its assertion, and with the fail map gathering only outside a run 31
of 31 BIST fault runs failed on the fail map.

Pages from the release layout
-----------------------------

After the run, ``make worst-paths ir-map pin-order-doc doc-pictures
RUN_LABEL=r18`` ran on the same build folder (9 min). The worst-path reports
of both modes equal r17's line for line but for the run label: setup at SS
+61.8 ps from merge's pick logic, the tag loop +154.2 ps free map to free
map, hold at FF +8.0 ps on a scan path. The IR map, its pictures and the pin
order page were written again with the label r18; the layout pictures came
out byte for byte as committed.

Not run
-------

DRC seeds other than the default draw were not run on r18's GDS. Seeds 2 and
3 passed on r17's GDS, and r18's GDS equals it record for record once the
time stamps of the library and cell headers (BGNLIB, BGNSTR) are left out
(26,879,073 records each, compared by a short Python read of both files after
the run).
