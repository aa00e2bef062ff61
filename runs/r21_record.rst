r21: the whole record run of commit a1b3cab (build Q)
=====================================================

We cloned commit a1b3cab afresh, made ``build/`` a link to an empty folder
under /var/cache, and ran ``make signoff SIGNOFF_ARGS="-j 8 --record"`` alone
on the machine from 23:06:42 UTC on 2026-12-25. The flow rebuilt build Q of
r20's record exactly: the routed and the final DEF have build Q's MD5
(``1ea0c3b8...`` and ``bd6cdd30...``), and the synthesized netlist is byte for
byte release 1.2's (``7b7f6c87...``). The sign-off run ended in SIGNOFF FAIL,
so ``runs/signoff.csv`` keeps release 1.2's record and the figures below
stay in this file only.

Verdict
-------

::

    FAIL  electrical   9 of 13 items passed, 1675 s
            fail slew/func/SS: 4 pins over; worst _110833_/B 0.4553 ns (at most 0.32), _126993_/A 0.4012 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst _110833_/B 0.3485 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; worst _110833_/B 0.4553 ns (at most 0.32), _126993_/A 0.4012 ns (at most 0.32)
            fail slew/shift/TT: 1 pins over; worst _110833_/B 0.3485 ns (at most 0.32)
    SIGNOFF FAIL cplt (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

The other 26 groups passed: size, placement, design, structure, grid, bench,
crossings, coverage, frozen, equiv, lvs, parasitics, rtl, slack, corners,
macros, power, gatesim, ir, drc (default draw), mutants, routing,
exceptions, clocks, constrained, sdc; goals passed too. Lock, rebuilt,
antenna, levels, faults and record were not applicable, as in r20.

Cause
-----

The four pins are the driver and the three loads of one net, ``_042014_``,
the output of the inverter ``_110390_`` on the input ``test_mode``. It runs
from the south-west corner (31, 7 um) to a reset gate at (177, 125 um), with
44 fF of wire and no buffer. The ECO stage had swapped the inverter to RVT.
The layout stages read the constraints with ``test_mode`` held at 0, and
repair leaves a net that case analysis holds constant as it is: our own
timing session on the final layout reads the inverter's output slew as 0 ps
and 218 ps at the far pin from the wire alone, in either threshold. Sign-off's
electrical check judges the slew of such nets too (374 ps at the inverter,
455 ps at the far pin). In the layouts before, that net happened to stay
short.

The fix leaves ``test_mode`` free in the layout stages, as ``scan_en`` and the
chain inputs already are (``flow/constraints.tcl``), so repair buffers its
nets. The input has no input delay, so no path from it is timed.

Figures of the record run
-------------------------

================ ============ ============
figure           r17 (1.2)    r21
================ ============ ============
setup_slack_ns   0.061798     0.067039
hold_slack_ns    0.008028     0.010754
power_mw         73.9657      73.8715
cell_area_um2    22012        21864.5
wire_length_um   1.77381e+06  1.79355e+06
================ ============ ============

- leakage at SS 1.69 mW; clock power 9.86 mW.
- IR at peak: VDD 1.10%, VSS 1.38% (8.69 mV), so 1.38% and 1.72% at 1.25
  times, under release 1.2's 1.95% and 1.91%. The two macro buffers that made
  build P's 1.91% VSS stand clear of the bank's row end.
- clock latency 297.9 ps at SS, skew 39.4 ps (sign-off's reading).
- 123,756 placed cells; 96,615 swapped to a higher threshold by the ECO stage.
- repair and hold buffers 16,959 (build Q in r20's record), over the aim of
  15,000; power 73.87 mW, over the aim of 73.0 mW and under 1.2's 73.97 mW.

Own checks
----------

Every own check passed and every planted fault was caught; ``make signoff``
ended with exit status 2 (2 h 20 min 26 s, to 01:27:09 UTC) only because the
sign-off run failed. The layout checks read 44 ok and 0 miss. The buffer
table of the final layout, with power from the sign-off power table:

================================ ======= ========== ==========
class                            cells   area (um2) power (mW)
================================ ======= ========== ==========
hold at macro inputs                 450       38.1      0.080
hold on scan links                 1,499      110.0      0.015
hold at ports                        840       73.3      0.138
hold on other register paths       1,120       83.6      0.067
port buffers                       1,500      112.5      0.735
setup repair                       2,959      215.1      0.622
slew and capacitance repair        2,320      174.5      1.360
fanout repair                      6,271      589.3      0.819
all repair and hold buffers       16,959    1,396.6      3.837
================================ ======= ========== ==========

Against release 1.2's 20,351 cells and 4.25 mW (r19 record) the hold cells
at macro inputs fell from 1,507 to 450. ``scan_en`` keeps 1,186 fanout
repair buffers.

Decision
--------

The record is not committed. ``flow/constraints.tcl`` leaves ``test_mode``
free in the layout stages, and the next layout is built from the floorplan
on; it needs a record run and a release run of its own.

After r21
---------

Build R is the layout of ``flow/constraints.tcl`` with ``test_mode`` free,
built from the floorplan on at eight threads into a folder of its own (16 min
from the synthesized netlist, which is release 1.2's). Its flow reports:
123,210 routed cells, setup +82.05 ps after routing and +61.19 ps in the
final report, hold +12.05 ps. The buffer table has 17,250 repair and hold
buffers: setup repair 4,553, fanout repair 4,351 (``scan_en`` 689), hold
5,328 of which 585 at macro inputs.

The own layout checks read 40 ok and 4 miss, all in the macro clock
schedule::

    miss core_clk_skew_slow_ps 63.3 <=50 (255.8 to 319.0 ps against the schedule over 34054 sinks, earliest u_buffer/u_bank3_hi/u_macro/clk, latest u_buffer/u_bank2_lo/u_macro/clk)
    miss core_clk_macro_lead_most_slow_ps 98.1 <=85 (at u_buffer/u_bank3_hi/u_macro/clk, over 14 macro clock pins)
    miss core_clk_skew_typical_ps 50.9 <=50 (193.3 to 244.2 ps against the schedule over 34054 sinks, earliest u_buffer/u_bank3_hi/u_macro/clk, latest u_buffer/u_bank2_lo/u_macro/clk)
    miss core_clk_macro_lead_least_fast_ps 14.6 >=15 (at u_buffer/u_bank2_lo/u_macro/clk, register mean 185.1 ps)

The tree stage hangs each macro buffer a fixed three levels above its nearest
leaf, so the lead follows the delay of those levels in each new tree: from
34.8 to 98.1 ps at SS in build R against 42.2 to 83.8 ps in build Q. The next
step is to hang each macro buffer by the tree's arrival at the candidate nets,
aiming at the planned lead, before the next record run.

``signoff run signoff/cplt.toml --only electrical,slack -j 8`` on build R
(its own ``--out``) no longer finds a slew over the limit, but fails one
other electrical item, and setup misses the 60 ps bar::

    FAIL  electrical   12 of 13 items passed, 1569 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cpl_out_credit
    PASS  slack        42 of 42 items passed, 1574 s
    figures: period_ns=0.8888 setup_slack_ns=0.051501 hold_slack_ns=0.010371

``cpl_out_credit`` is an input port. The placement stage's port buffering
put 704 input buffers in build R against 705 in build Q, and left that port
out: from the placed netlist on, it drives an AND2x2 directly. In build Q its
buffer ``input14067`` was there after placement (later sized to an HB2xp67
by hold repair). Why the port buffering left it out in R was not found.
The worst setup path (+51.5 ps) is a read path from ``u_bank0_lo`` to
``u_buffer/read_data[43]``, which loses what that bank's lead lacks. Build R
is therefore no candidate either: the next layout needs the macro hang by
arrival and a buffer on every port, and then the whole
record run.
