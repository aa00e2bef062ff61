r19: repair and hold buffers, the macro clock schedule and the sign-off constraints in layout
=============================================================================================

Release 1.2 has 20,351 repair and hold buffers among its 125,709 routed cells,
and its layout stages read the constraints without the clock-path slew limit.
This run classed the buffers of the 1.2 layout by what each serves, then built
the layout again with every stage reading the constraints as committed, and
fixed the largest classes at their cause. Each build ran the flow at eight
threads from the synthesized netlist of release 1.2, which is unchanged, into
a build folder of its own.

Buffer classes of release 1.2
-----------------------------

``make buffer-table`` (``scripts/buffer_classes.py``) puts each buffer of the
power table's group in one class. Hold cells are classed by where their chain
of buffers ends, and the others by the repair that named them. The table of
the 1.2 layout (r18's build, power from r18's sign-off power table)::

    class                             cells   area_um2   power_mW
    hold at macro inputs               1507      120.4      0.240
    hold on scan links                 1694      106.4      0.021
    hold at ports                      2622      212.6      0.457
    hold on other register paths       3546      235.5      0.262
    port buffers                       1502      111.2      0.801
    setup repair                       2139      167.1      0.548
    slew and capacitance repair        1998      146.0      1.031
    fanout repair                      5343      563.0      0.889
    all repair and hold buffers       20351     1662.2      4.248

The fanout class is led by ``scan_en`` (704 buffers), then nets of the
merge's queue and the parent table with 30 to 100 buffers each. The hold cells
are 9,369 of the 20,351, and the stage logs show where they came from. The
tree stage added 7,145: 4,398 in the hold step within setup repair, which pads
with plain buffers (3,654 BUFx2 and BUFx4 cells in the final layout), and
2,747 in the hold repair after it. The routing stage added 2,215 hold cells for
9 failing ends, because hold repair also pads ends that meet its margin
narrowly.

Builds
------

Figures are the flow's own reports after routing (core_clk, setup at SS, hold
at FF) and the buffer table of the routed database. The builds after B share
one placement.

===== ================================================ ======== ======== ====== ========
build change                                           routed   setup    hold   repair
                                                       cells    (ps)     (ps)   buffers
===== ================================================ ======== ======== ====== ========
1.2   release 1.2 (r18), limit left out                125,709  +52.4    +6.1   20,351
A     stages read the constraints as committed         129,726  +23.3    +7.1   not run
B     A, leaves aimed at 32.6 ps                       130,720  +9.7     +5.7   not run
C     B, macro clocks two levels up, hold on missed    123,594  +6.7     +5.2   17,065
      ends only
D     C, tree built under the Liberty slew limit       122,269  +24.4    +5.1   16,035
E     C, setup repair aimed at 50 ps                   123,125  +70.0    +5.1   16,564
F     E, hold repaired first and last with HB2 to HB4  121,337  +83.1    +5.2   14,592
G     F without the macro lead                         122,440  +54.7    +5.1   15,738
H     F, macro buffers beside the tree cell            122,819  +69.1    +5.1   16,157
K     H, hold margin 12 ps                             124,963  +72.8    +12.0  18,171
J     F, macro clocks three levels up behind branch    122,403  +74.7    +12.1  15,497
      buffers, hold margin 12 ps
===== ================================================ ======== ======== ====== ========

Build A rebuilt r16's variant A to the tree stage, with the same cells after
placement (115,052) and after the tree (126,312); its routed figures are
r16's.

Why variant A's tree was larger
-------------------------------

The tree stage's log of build A against that of release 1.2, in the tree
builder's own figures (aim of the leaves, latency range, skew and largest slew
at a register; ``tools/README.rst`` names the lines):

============================== ================== ==================
figure                         release 1.2        build A
============================== ================== ==================
aim of the leaves (ps)         32.6, libraries    61.6, constraints
latency (ps)                   307.1 to 333.1     290.9 to 318.9
skew (ps)                      26.0               28.0
largest slew at a register     40.1               62.4
============================== ================== ==================

With the limit in the constraints, the tree builder took it as the aim of its
leaves. It built 1,881 clock buffers against 2,452, with 1,686 leaves against
2,170, but the register clock pins saw 62 ps edges. The hold repair of the
tree stage then added 9,117 hold cells against 7,145. Of the 3,105 more cells
after the tree stage, 1,440 came from placement, and in the tree stage 1,972
more hold cells outweighed 571 fewer clock buffers. Build B gives the leaves
the 1.2 aim of 32.6 ps on their own (``CTS_SINK_SLEW``).

Causes and fixes
----------------

- Setup. With the limit in their constraints the stages built another
  placement, on which setup repair aimed at 0 ps left +9.7 ps (B) and
  +6.7 ps (C) after routing: the repair stops once every end clears 1 to
  1.5% of the period. Aimed at 50 ps (E), it also took out 1,079 of global
  placement's buffers and left +70.0 ps.
- Hold at the macro inputs. Clocked with the registers, the macros need
  about 18 ps of hold delay on every register-fed input at FF. Build G, F
  without the lead, has 1,469 hold cells there and +54.7 ps of setup; F has
  57 and +83.1 ps, because the hold cells had sat on the macro input setup
  paths (build B's worst path ran through five into ``addr_in[0]``).
- Plain buffers for hold. Left to choose, hold repair took BUFx2 and BUFx4
  (3,947 of build E's 4,760 hold cells). Barring them while hold repair runs,
  and running it before setup repair so that setup repair's own hold step
  finds little, took the hold cells from 4,760 (E) to 2,776 (F).
- Padding. Release 1.2's repair also padded ends that met its margin (2,215
  cells for 9 failing ends in the routing stage). From build C on, repair
  mends the missed ends alone.
- Hold margin. Build F, routed to 5 ps, read +4.87 ps at FF at sign-off
  (``signoff run --only slack,electrical,clocks`` on its final layout). The
  stage's reading of the 20 worst ends was 0.0 to 3.2 ps above sign-off's
  (two ends 0.1 ps below), so the margin is 12 ps (plan, Repair margins).
  It costs about 1,900 hold cells on the scan links and register paths
  (K against H).
- Register skew. Hung straight on the tree nets (F), six macro buffers loaded
  one net with 64 fF of wire and the register skew at SS was 65.3 ps. Beside
  the tree cell (H) the buffers drove the long wires themselves, the lead
  fell to 28.9 ps at SS and 1,114 hold cells came back at the macro inputs.
  Build J hangs each group behind one branch buffer beside the tree cell, and
  climbs a level more to make up for it.

Build J
-------

Build J is the layout of the committed sources at a4c2186 (the clock check's
schedule, the plan and the notes came after, and change no stage). Its
repair and hold buffers after routing::

    class                             cells   area_um2
    hold at macro inputs                 84        6.1
    hold on scan links                 1500      110.0
    hold at ports                      1067       90.5
    hold on other register paths       1859      138.5
    port buffers                       1500      111.1
    setup repair                       2294      187.1
    slew and capacitance repair        1865      132.4
    fanout repair                      5328      551.2
    all repair and hold buffers       15497     1326.9

The own clock check on its final layout, with the plan's schedule::

    ok core_clk_skew_slow_ps 46.5 <=50 (296.2 to 342.7 ps against the schedule ...)
    ok core_clk_macro_lead_least_slow_ps 42.7 >=28 (at u_buffer/u_bank3_hi/u_macro/clk, register mean 320.4 ps)
    ok core_clk_macro_lead_most_slow_ps 76.3 <=85 (at u_parent_table/u_parent_hi/u_macro/clk, ...)
    ok core_clk_skew_typical_ps 34.5 <=50
    ok core_clk_skew_fast_ps 30.3 <=50
    ok core_clk_insertion_slow_ps 342.7 <=400

The planted faults of the layout checks, the new late macro clock among them,
each failed their check on build J's layout (``make layout-checks-fail``).
