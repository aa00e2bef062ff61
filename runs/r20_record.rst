r20: the whole record run of commit 161e1e3
===========================================

We cloned commit 161e1e3 afresh, made ``build/`` a link to an empty folder
under /var/cache, and ran ``make signoff SIGNOFF_ARGS="-j 8 --record"`` alone
on the machine. It ran from 17:13:29 to 19:27:26 UTC on 2026-12-25
(2 h 13 min 56 s) and ended with exit status 2, because one own check
failed. The sign-off run itself ended in SIGNOFF PASS.

The flow rebuilt build J of r19 exactly: the routed and the final DEF have
the MD5 of build J (``771de2a0...`` and ``3dc50ee9...``), and the synthesized
netlist is byte for byte release 1.2's (``7b7f6c87...``).

Verdict
-------

::

    PASS  slack        42 of 42 items passed, 1834 s
    PASS  electrical   13 of 13 items passed, 1819 s
    PASS  power        4 of 4 items passed, 2980 s
    PASS  ir           2 of 2 items passed, 3677 s
    PASS  drc          3 of 3 items passed, 4493 s
    PASS  mutants      2 of 2 items passed, 4573 s
    PASS  clocks       22 of 22 items passed, 5945 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cplt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The record's figures against release 1.2's (r17):

================ ============ ============
figure           r17 (1.2)    r20
================ ============ ============
setup_slack_ns   0.061798     0.064501
hold_slack_ns    0.008028     0.011902
power_mw         73.9657      73.7361
cell_area_um2    22012        21803.1
wire_length_um   1.77381e+06  1.76595e+06
================ ============ ============

The other 15 figures are unchanged. The IR check read 1.92% on VDD (12.11 mV
at ``clock_macro_buffer_6``) and 1.38% on VSS at peak power.

Own checks
----------

Every own check passed but the clock-pin slew check, which failed at all
three corners in both modes at the input of one macro clock buffer::

    miss core_clk_pin_slew_func_slow_ps 99.2 <=80 (rise at clock_macro_buffer_7/A)
    miss core_clk_pin_slew_func_typical_ps 91.8 <=80 (rise at clock_macro_buffer_7/A)
    miss core_clk_pin_slew_func_fast_ps 89.2 <=80 (rise at clock_macro_buffer_7/A)
    38 ok, 6 miss, 0 skip

The branch buffers of the macro clock schedule are BUFx12 cells, and one of
them drives the wires to six macro buffers. Sign-off's electrical check
passed, so it does not read that pin against the clock-path limit; our check
reads every pin of the tree. The own clock check of r19 had run only the skew
and lead items on build J.

The other own checks, as figures:

- clock skew against the schedule 46.5 ps SS, 34.5 ps TT, 30.3 ps FF;
  insertion 342.7 ps SS; macro lead 42.7 to 76.3 ps SS, 25.4 to 54.7 ps TT,
  15.9 to 43.6 ps FF.
- repair and hold buffers 15,497 (3.42 mW in the sign-off power table),
  against 20,351 (4.25 mW) in release 1.2; ``make buffer-table-fails`` failed
  on both bad inputs as it must.
- power by group (``make power-table``): other clock buffers 9.19 mW against
  8.70 mW in 1.2, repair and hold buffers 3.42 against 4.25 mW, logic 6.85
  against 6.64 mW; leakage at SS 1.56 mW against 1.49 mW.
- IR at 1.25 times peak: VDD 15.13 mV (2.40%) at ``clock_macro_buffer_6``
  (163.57, 85.05), VSS 10.89 mV (1.73%).
- BIST fault runs 31 of 31 on the RTL and on the final netlist, scan shift
  40 of 40 chains, VIEWS PASS, tag loop 768 grants in the workload run.

Decision
--------

The layout misses the clock-path slew limit at a macro buffer's input, so
``runs/signoff.csv`` keeps release 1.2's record, and the figures above stay
in this file only.

Against the aims of release 1.3 this layout also missed two figures: power
73.74 mW against the aim of 73.0 mW (the tree's clock buffers cost 0.49 mW
more than 1.2's, the repair and hold buffers 0.83 mW less), and the VDD drop
at 1.25 times, 2.40% against 1.2's 1.95%, at a macro clock buffer.

After r20
---------

Three builds followed, each from the synthesized netlist into a build folder
of its own at eight threads, judged by the flow's reports, the buffer table
after routing and the own clock and clock-pin slew checks on the final
layout. No sign-off run read them.

===== ============================================= ======== ======== ====== ======== ======================
build change                                        routed   setup    hold   repair   worst clock-pin slew,
                                                    cells    (ps)     (ps)   buffers  SS (ps)
===== ============================================= ======== ======== ====== ======== ======================
J     r20's layout                                  122,403  +74.7    +12.1  15,497   99.2, macro buffer
M     J, BUFx24 branch buffers                      123,579  +80.4    +12.0  16,926   91.3, macro buffer
N     M, macro buffers halfway to the macro         123,837  +56.7    +12.1  not run  82.9, tree buffer
P     N, tree built to 70 ps inside, setup aimed    122,922  +77.1    +12.1  16,089   75.0, tree buffer
      at 60 ps
Q     P, macro buffers clear of the macros' row     123,756  +68.8    +12.0  16,959   76.4, tree buffer
      ends (see below)
===== ============================================= ======== ======== ====== ======== ======================

Setup is the flow's reading after routing. In N one path kept +56.7 ps,
because a repair aimed at 50 ps stops once the ends clear it. The launching
register sat 56 ps later in the tree than the capturing one. P aims at the
60 ps bar (plan, Repair margins); its final report reads +64.3 ps.

P meets the clock-pin slew limit at every pin, corner and mode (75.0 ps SS,
68.6 ps TT, 65.8 ps FF) and the skew against the schedule (45.6, 33.8 and
27.7 ps). It misses the plan's most lead at TT and FF, 60.2 against 59 ps and
46.8 against 45 ps, at ``u_context/u_context_0/u_macro/rclk``; at SS the lead
is 84.1 ps against 85 ps. Those two bounds are the SS bound scaled by the
tree's ratio between corners, not a limit of their own: the lead only costs
hold on the read paths at FF, which keep at least 128 ps (build J). The
bounds need a derivation from the read paths before the next record run.
P has 16,089 repair and hold buffers, over the aim of 15,000: setup repair
took fewer cells than in J (1,521 against 2,294) but the placement's fanout
repair more (6,843 against 5,328).

Macro path slacks of build P
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make macro-paths`` (``scripts/report_macro_paths.tcl``) read build P's
final layout with its parasitics at the three corners in ``func``, and
``make macro-paths-slow macro-paths-fast`` read its routed database with the
parasitics that the ECO stage extracts from it (the threshold swap changes no
wire). Worst slack of each macro, in ps, with the lead of its clock pins from
the own clock check (``make layout-check-clocks-*``; the write clock of a
register file for its inputs, the read clock for its outputs):

====================== ======= ======= ======= ======= ======= ======= =======
macro                  lead    input   lead    read    lead    read    input
                       SS      setup   TT      hold    FF      hold    setup
                               SS,             TT,             FF,     TT / FF,
                               routed          final           routed  final
====================== ======= ======= ======= ======= ======= ======= =======
u_bank0_hi             54.4    119.3   34.0    200.6   22.6    192.2   286.9 / 392.9
u_bank0_lo             54.1    117.9   34.0    236.1   22.8    226.0   260.2 / 353.2
u_bank1_hi             61.5    116.4   38.7    184.1   25.8    178.2   285.5 / 381.1
u_bank1_lo             65.0    113.4   42.2    202.0   29.3    190.6   255.2 / 346.7
u_bank2_hi             64.2    118.0   44.3    235.2   33.0    204.5   267.0 / 366.6
u_bank2_lo             60.3    119.7   40.4    200.3   29.2    191.6   288.6 / 399.6
u_bank3_hi             60.5    121.0   40.8    205.1   29.7    189.6   286.5 / 406.6
u_bank3_lo             64.3    118.5   44.6    175.3   33.5    167.5   304.1 / 414.7
u_context_0 (w / r)    83.9    83.9    60.2    136.6   46.8    140.4   285.7 / 404.3
u_context_1 (w / r)    83.2    83.4    58.0    135.0   44.5    140.0   287.5 / 406.2
u_parent_hi            79.2    170.5   56.5    271.2   43.5    225.5   291.8 / 417.9
u_parent_lo            74.7    172.0   52.0    121.0   39.0    132.4   292.6 / 417.7
====================== ======= ======= ======= ======= ======= ======= =======

A lead plus the slack that it takes from stays the same while only the lead
moves, so each row gives the most lead that its macro bears. At SS, input
setup against the ECO stage's 65 ps margin: 101.6 ps at ``u_context_1``'s
write clock (83.2 + 83.4 - 65) is the least, over the bound of 85 ps that
build J set. At TT and FF, input setup keeps more than 255 ps, and the read
paths' hold against the 12 ps hold margin binds: 161.0 ps at TT and 159.4 ps
at FF, both at ``u_parent_lo``. The plan's macro clock schedule now takes
150 ps as the most lead at TT and FF. Its earlier 59 and 45 ps were the SS
bound scaled by the tree's ratio between corners, which build P broke at
``u_context_0``'s read clock (60.2 and 46.8 ps) with no path near a limit.

With the new bounds ``make layout-check-clocks-slow layout-check-clocks-typical
layout-check-clocks-fast`` passed on build P (most lead 84.1, 60.2 and 46.8 ps),
and ``make layout-checks-fail`` caught each planted fault, the new one
included: a bank's clock pin moved onto the clock port's net leads by
186.3 ps at FF, over the 150 ps bound. ``make macro-paths-fast`` failed, as it
must, when its parasitics file was missing.

Power and IR of build P, and build Q
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cplt.toml --only power,ir -j 4`` on build P (its own
``--out``, the macro libraries copied from r20's build) passed both groups:
power 73.80 mW (73.0 mW aim missed, 1.2's 73.97 mW kept), leakage at SS
1.59 mW by ``make power-table``, VDD drop 1.09% and VSS drop 1.91% at peak.
At 1.25 times the VSS drop is 2.39% against 1.2's 1.91%. The worst VSS node
lay under ``clock_macro_buffer_0`` and ``_1`` (x = 93.74 um, y = 203.04 um):
the two macro buffers of the first pair of banks, which the legalizer had put
side by side at the east end of a row that stops at the halo of
``u_bank0_hi``, on one VSS rail, about 4 um past the last M5 strap. Their 12.0 mV
stood alone; the next worst VSS node read 8.6 mV at a leaf buffer.

Build Q (commit e3ad629) keeps each macro buffer one strap pitch clear of
every macro's halo along its row, and four rows away from another macro
buffer that lands within two rows of it (plan, Macro clock schedule). The
two buffers now stand 5 rows apart in the channel between the banks, with a
strap on each side. Figures of build Q:

- ``signoff run ... --only slack -j 4``: PASS, setup +67.0 ps at SS in
  ``func`` (the worst path comes from the input ``rd_req_valid``), hold
  +10.75 ps at FF. The flow's final report read +58.9 ps, at the output
  ``rd_req_ready``: its constraints took another register as the ports'
  reference (``u_parent_table/g_entry[4].entry_fail_left[1]``) than sign-off
  did (``u_parent_table/g_entry[69].entry_stamp[1]``). The constraints pick
  the register nearest the mean clock arrival over the corners that a session
  has loaded, and the ECO stage loads one corner a session.
- ``--only power,ir -j 4``: power passed; the run was stopped during IR to
  free the machine for the record run. ``make power-table`` on it gives a
  block total 0.08 mW above build P's (72.90 against 72.82 mW in the table's
  own sum), leakage at SS 1.69 mW.
- IR estimated by sign-off's own IR scripts from build P's run, pointed at
  build Q's final DEF (new cells have no power in it): VDD 1.12%, VSS 1.35%
  at peak, 1.40% and 1.69% at 1.25 times.
- own layout checks (``make layout-checks``): 44 ok, 0 miss. Skew against the
  schedule 43.2, 32.0 and 26.5 ps; most lead 83.8, 60.0 and 46.6 ps at
  ``u_context_0``'s write clock; least lead 42.2, 28.9 and 21.3 ps; clock-pin
  slew 76.4 ps at SS. ``make layout-checks-fail`` caught every planted fault.
- 16,959 repair and hold buffers, 870 more than build P, nearly all in setup
  repair (2,959 against 1,521): the aim of 15,000 is missed.

Build Q went to the record run r21.
