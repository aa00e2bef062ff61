r07: the whole sign-off run, stopped in DRC
===========================================

The whole sign-off command (``-j 4 --record``) ran on the layout of run r07,
commit 4c0456a, on a build folder that nothing else wrote to. Its layout
files were not rewritten during the run. A check run started beside it with a
different thread count changed the content keys of the stages and started the
flow again from synthesis. It was stopped before routing, and the netlist it
synthesized was identical, byte for byte, to the one in use. Since commit
5c6b779, checks and views run with a separate thread count.

After 99 minutes the run had passed 17 groups. Its lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 126 s
    PASS  design       14 of 14 items passed, 133 s
    PASS  structure    7 of 7 items passed, 204 s
    PASS  placement    4 of 4 items passed, 216 s
    PASS  grid         7 of 7 items passed, 428 s
    PASS  equiv        6 of 6 items passed, 742 s
    PASS  lvs          7 of 7 items passed, 1566 s
    PASS  rtl          6 of 6 items passed, 1662 s
    PASS  crossings    10 of 10 items passed, 1729 s
    PASS  coverage     3 of 3 items passed, 2942 s
    PASS  electrical   13 of 13 items passed, 3562 s
    PASS  parasitics   3 of 3 items passed, 3574 s
    PASS  corners      11 of 11 items passed, 3586 s
    PASS  slack        42 of 42 items passed, 3588 s
    PASS  power        4 of 4 items passed, 5128 s
    PASS  bench        17 of 17 items passed, 5944 s

The DRC deck runs on 173 windows of 10 um, a fifth of the die. Each window is
one tool call of three to six minutes, and 31 had reported when the run was
stopped. Besides rules that stock blocks break too, which the command does not
judge (via arrays under wide straps, M4 and M5 line-end spacing), one rule
would have failed::

    M9.W.5 : Max. width of M9 : 2000nm    11 markers, one on each M9 strap in a window

The M9 straps were 6.0 um wide (6.5 um in the east band). A few GCUT.AUX.1,
M2.A.1 and M4.W.5 markers lie 0.6 um outside their window, where the cut of
the window leaves parts of cells, and are not counted. The static drop on VDD
had been computed at 8.5 mV (1.35%) at the worst cell, against the 15.1 mV
limit. The drop on VSS had not.

The run was stopped, and the straps were split into 2 um straps (commit
625c857, run r08), because the DRC check alone would have taken about three
more hours. gatesim, mutants, macros, routing, ir, drc, clocks, sdc,
constrained, exceptions, levels, goals, faults and record had not reported on
this layout.

The own checks (``make own-checks``) ran on the same layout and all passed:
floorplan and scan check, layout checks (20 ok, 6 skipped for the missing
clock-path slew limit), four-state run and its planted fault, scan shift
through all 40 chains, memory BIST on the netlist from three random starts,
and the views check with its four planted faults.
