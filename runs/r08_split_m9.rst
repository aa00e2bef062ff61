r08: M9 straps at the kit's widest
==================================

The DRC deck of run r07 flagged every M9 strap (M9.W.5, at most 2 um wide).
Each rail's 6.0 um strap under a bump column became two 2.0 um straps, 2.2 um
apart, so that a column carries four straps within its 16 um pad. With 1.0 or
1.1 um between straps of one rail, the grid generator silently left out every
other strap (18 or 24 of 36 were drawn), so the gap is 2.2 um. The copper
under a column is 4.0 um a rail, against 6.0 um before, and each bump now
feeds both straps of its rail (flow/power_sources.toml, regenerated).

Nothing below M8 changed. The flow ran from synthesis at commit 0e35d05 with 8
threads and gave the same placement, tree and routing figures as r07:

===================================== ============ ============
figure                                r07          r08
===================================== ============ ============
setup WNS, final (flow)               +53.15 ps    +53.14 ps
hold WNS, final (flow)                +9.98 ps     +9.98 ps
cells                                 126,571      126,571
SLVT share                            6.1%         6.1%
core_clk insertion / skew, SS         337.7 / 40.0 ps  337.6 / 40.0 ps
global-route overflow                 0            0
router violations                     0            0
M9 straps                             12 of 6.0-6.5 um  24 of 2.0 um
===================================== ============ ============

The own checks passed on this layout (``make own-checks`` with the inputs
pointed at a copy of the final files, so that no stage could start again):
floorplan and scan check and its planted faults, layout checks (20 ok, 6
skipped because neither mode sets a clock-path slew limit) and their planted
faults, the four-state run and its planted fault, the scan shift through all
40 chains and its planted fault, memory BIST on the netlist from three random
starts, and the views check with its four planted faults.

The whole sign-off run (``-j 5 --record``) started on this layout at commit
0e35d05. Its result is in the section below.

Sign-off
--------

The run had not finished when this record was written.
