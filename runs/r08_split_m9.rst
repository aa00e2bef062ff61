r08: M9 straps at the PDK maximum width
=======================================

The DRC deck of run r07 flagged every M9 strap (M9.W.5, at most 2 um wide).
Under each bump column, the 6.0 um strap of each rail became two 2.0 um straps
2.2 um apart, and a column now carries four straps within its 16 um pad. The
gap is 2.2 um because, with 1.0 or 1.1 um between straps of one rail, the grid
generator silently left out every other strap (18 or 24 of 36 were drawn).
The copper under a column is 4.0 um a rail, against 6.0 um before, and each
bump now feeds both straps of its rail (flow/power_sources.toml,
regenerated).

Nothing below M8 changed. The flow ran from synthesis at commit 0e35d05 with 8
threads and gave the same placement, tree and routing figures as r07:

===================================== ================ ================
figure                                r07              r08
===================================== ================ ================
setup WNS, final (flow)               +53.15 ps        +53.14 ps
hold WNS, final (flow)                +9.98 ps         +9.98 ps
cells                                 126,571          126,571
SLVT share                            6.1%             6.1%
core_clk insertion / skew, SS         337.7 / 40.0 ps  337.6 / 40.0 ps
global-route overflow                 0                0
router violations                     0                0
M9 straps                             12 of 6.0-6.5 um 24 of 2.0 um
===================================== ================ ================

The own checks (``make own-checks``) passed on this layout, with their inputs
pointed at a copy of the final files so that no stage could start again:
floorplan and scan check and its planted faults, layout checks (20 ok, 6
skipped because neither mode sets a clock-path slew limit) and their planted
faults, the four-state run and its planted fault, the scan shift through all
40 chains and its planted fault, memory BIST on the netlist from three random
starts, and the views check with its four planted faults.

Sign-off
--------

The whole sign-off command (``-j 5 --record``) ran on this layout with the
sources of commit 0e35d05, on a build folder that nothing rewrote while it
ran, and took 2 h 39 min (06:03 to 08:42). It gave SIGNOFF PASS::

    PASS  size         2 of 2 items passed, 104 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  placement    4 of 4 items passed, 144 s
    PASS  structure    7 of 7 items passed, 158 s
    PASS  grid         7 of 7 items passed, 774 s
    PASS  equiv        6 of 6 items passed, 817 s
    PASS  crossings    10 of 10 items passed, 1003 s
    PASS  lvs          7 of 7 items passed, 1262 s
    PASS  bench        17 of 17 items passed, 2202 s
    PASS  coverage     3 of 3 items passed, 2636 s
    PASS  rtl          6 of 6 items passed, 2935 s
    PASS  electrical   13 of 13 items passed, 3518 s
    PASS  slack        42 of 42 items passed, 3536 s
    PASS  power        4 of 4 items passed, 4232 s
    PASS  macros       15 of 15 items passed, 4448 s
    PASS  ir           2 of 2 items passed, 5408 s
    PASS  gatesim      24 of 24 items passed, 5773 s
    PASS  routing      6 of 6 items passed, 5876 s
    PASS  drc          3 of 3 items passed, 8478 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
            note: 263436 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 8838 s
    PASS  exceptions   3 of 3 items passed, 9513 s
    PASS  constrained  19 of 19 items passed, 9516 s
    PASS  clocks       22 of 22 items passed, 9516 s
    PASS  sdc          22 of 22 items passed, 9518 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS cplt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(lock, parasitics and corners passed too; frozen, antenna, rebuilt, levels,
faults and record had nothing to judge.) Its figures went to
``runs/signoff.csv``: setup slack +67.9 ps, hold slack +8.7 ps, 144,720 timed
endpoints, 78.8 mW, die 83,104 um2, core 80,622 um2, cell area 22,419 um2,
1.77 m of wire. The static drop, read from its IR results, is 9.8 mV on VDD
and 10.0 mV on VSS at the worst cell (1.55% and 1.58% of 0.63 V, against the
15.1 mV limit), up from 8.5 mV on VDD with the 6 um straps of r07.

The mutation check still listed mutant 92 as a survivor. Two more bursts of
single-piece reads, which catch it, were later added to the ``errors`` run (in
the commit after this record). A ``--only bench,coverage,mutants`` run on that
testbench passed with 107 and 109 left.
