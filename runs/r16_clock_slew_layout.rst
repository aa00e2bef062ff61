r16: the clock-path slew limit in the layout stages
===================================================

Release 1.2 adds ``set_max_transition -clock_path 80 [all_clocks]`` to both
modes' constraints (the plan derives the value under Clock-path slew limit).
On the release 1.1 layout the own clock-pin slew check had printed 74.4 ps at
SS as its worst pin, the input of a trunk buffer, so the tree already meets
the limit. This run asked what the layout stages do with the limit in their
constraints.

How it ran
----------

All runs used the working tree after commit 7fb2c5f with the RTL assertions
of the tag loop, whose synthesized netlist is byte for byte the one of
release 1.1. Each ran the flow at eight threads into a build folder of its
own and was compared with the r15 build.

- A: the layout stages read the constraints with the limit.
- B: as A, but the stages set the clock-path limit to the Liberty value of
  320 ps until the tree is built (the tree builder takes its aim from
  ``set_max_transition -clock_path``).
- C: the stages read a copy of the constraints without the limit's line, as
  ``flow/stages.mk`` now builds it.

Results
-------

Figures are the flow's own reports (core_clk, setup at SS, hold at FF).

=================== ========== ========== ========== ==========
stage and figure    r15        A          B          C
=================== ========== ========== ========== ==========
placed cells        113,612    115,052    113,415    113,612
placed setup (ps)   +44.84     +40.79     +37.36     +44.84
tree cells          123,207    126,312    not run    123,207
routed cells        125,709    129,726    not run    125,709
routed setup (ps)   +52.38     +23.3      not run    +52.38
routed hold (ps)    +6.23      +7.13      not run    +6.23
placed DEF MD5      5b88cbc6   f3c64adb   cf88890c   5b88cbc6
final DEF MD5       f72f1be0   not made   not made   f72f1be0
=================== ========== ========== ========== ==========

With the limit in their constraints the stages built a different layout from
global placement on. The timing-driven placement's first repair added
879.3 um2 against 880.4 um2 in r15, and the placements then drifted apart.
The tree builder, which aims at the clock-path limit, built a larger tree
(3,105 more cells after the tree stage), and setup after routing fell by
29 ps. The ECO stage of A stopped on its fix table, whose hold buffer
``hold26285`` was now a different cell. B shows that any clock-path limit in
the stages changes the placement, the Liberty value included, so it was
stopped after placement.

Decision
--------

Release 1.2 keeps the layout of release 1.1. The layout stages and the ECO
stage read copies of the constraints without the limit (C), which rebuild
the 1.1 layout exactly. Sign-off's electrical check, the own clock-pin slew
check at each corner and mode, the final report and the hand-off views read
the constraints as written. Closing layout A again would have needed about
37 ps of setup back at SS, more than this release could spend on a limit
that the kept tree already meets. A later release that changes the layout
should let the stages read the limit and close the result again.
