r11: release run
================

Release 1.0 needs the sign-off command's release bars, which fail on any open
item, and a ``make signoff`` from a clean checkout that reproduces the
recorded figures. The command refuses ``--record`` together with
``--release``, so r10 wrote the record and r11 applies the release bars. We
cloned commit b64d089 afresh, made ``build/`` a link to an empty folder under
/var/cache, and ran ``make signoff SIGNOFF_ARGS="-j 8 --release"``. It ended
with exit status 0 after 2 h 43 min 46 s (16:08:43 to 18:52:29 UTC on
2026-12-24). Between the r10 commit 61b9cb5 and b64d089 only documents, run
records, the generated IR map and pin order pages, and the worst-path report
(a make target and its two scripts) changed. The flow and the sign-off
command read none of these files.

Two DRC runs with other seeds shared the machine for most of the run (six
cores in all), so the stage times are longer than r10's.

=============================== ============ ===========
stage                           wall time    end (UTC)
=============================== ============ ===========
flow, synthesis to GDS          12 min       16:20:40
whole sign-off run              2 h 16 min   18:36:34
own checks                      16 min       18:52:29
=============================== ============ ===========

Verdict
-------

The sign-off groups, with their end times in seconds from the run's start::

    PASS  size         2 of 2 items passed, 87 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  placement    4 of 4 items passed, 142 s
    PASS  structure    7 of 7 items passed, 157 s
    PASS  grid         7 of 7 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 481 s
    PASS  equiv        6 of 6 items passed, 521 s
    PASS  crossings    10 of 10 items passed, 685 s
    PASS  bench        17 of 17 items passed, 722 s
    PASS  lvs          7 of 7 items passed, 1475 s
    PASS  rtl          6 of 6 items passed, 1627 s
    PASS  electrical   13 of 13 items passed, 2411 s
    PASS  parasitics   3 of 3 items passed, 2423 s
    PASS  corners      11 of 11 items passed, 2438 s
    PASS  slack        42 of 42 items passed, 2439 s
    PASS  macros       15 of 15 items passed, 2472 s
    PASS  power        4 of 4 items passed, 4146 s
    PASS  gatesim      24 of 24 items passed, 4508 s
    PASS  ir           2 of 2 items passed, 4926 s
    PASS  routing      6 of 6 items passed, 6081 s
    PASS  drc          3 of 3 items passed, 6443 s
    PASS  mutants      2 of 2 items passed, 6651 s
    PASS  exceptions   3 of 3 items passed, 8144 s
    PASS  clocks       22 of 22 items passed, 8148 s
    PASS  constrained  19 of 19 items passed, 8148 s
    PASS  sdc          22 of 22 items passed, 8151 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cplt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The not-applicable checks are the same as in r10. The lock has nothing to
compare in a clone, no view is committed for ``rebuilt``, ASAP7 has no
antenna rules, no macro is a hardened block, and no project fault is marked
for the release. ``signoff/pending`` has no row, so nothing was open.

The record check compared all 20 figures with ``runs/signoff.csv`` and found
each equal to the value that r10 wrote, for example::

    setup_slack_ns   0.067859, recorded as 0.067859 (within 0.0178)
    hold_slack_ns    0.008697, recorded as 0.008697 (within 0.0178)
    power_mw         78.761, recorded as 78.761 (within 1.58)

Every item of ``report.json`` other than the record items, the folder names
and the simulation time equals r10's item for item (427 entries compared).

Layout and own checks
---------------------

The flow rebuilt the r10 layout. The final DEF has the MD5 82f80e08 of r10
and r08, and the GDS equals r10's record by record apart from its dates.
Every own check passed with the figures of r10:

==================================== ==================================
check                                r11
==================================== ==================================
core_clk insertion SS / TT / FF      337.6 / 265.3 / 227.3 ps
core_clk skew SS / TT / FF           40.0 / 35.9 / 34.8 ps
SLVT share, starting utilization     6.1%, 54.0%
scan shift, final netlist            40 of 40 chains
memory BIST, final netlist           8 random starts and all-unknown
views check                          VIEWS PASS, 17 planted faults caught
IR map (VDD / VSS at 1.25 times)     12.22 / 12.45 mV of 18.90 mV
==================================== ==================================

``make ir-map`` wrote the IR pictures and table again, and they equal the
committed ones byte for byte. Each own check failed on its planted faults.

Further DRC seeds
-----------------

The sign-off deck judges 173 of the 864 windows in each run, and each seed
draws others. Beside r11, seeds 4 to 7 ran on the r10 GDS, which r11 rebuilt
unchanged (``signoff run signoff/cplt.toml --only drc --seed N -j 3``, two at a
time). Each passed::

    seed 4   PASS  drc          3 of 3 items passed, 5154 s
    seed 5   PASS  drc          3 of 3 items passed, 5031 s
    seed 6   PASS  drc          3 of 3 items passed, 5047 s
    seed 7   PASS  drc          3 of 3 items passed, 5029 s

The draws overlap by 65 to 79 windows a pair, more than chance would give,
so each seed adds fewer new windows than the one before. Counted from the
extents of the window files, the default draw and seeds 2 to 7 cover 451 of
the 864 windows (342 after seeds 2 and 3, 412 after seed 5). No marker was
found outside the rules that stock blocks break too. The other 413 windows
were not checked.

Not checked
-----------

The release run judges the same samples as r10. DRC ran on the default draw
of 173 windows, and 413 windows are in no draw, LVS traces metal to cell pins with the macros as black boxes,
and every figure through a macro rests on typical-only models.
