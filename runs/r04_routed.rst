r04: clock trees, routing and a first whole sign-off run
========================================================

The flow took the RTL of ca21884 from synthesis to a routed, filled and
streamed layout, with the post-route repair hook of commit 100d5ab. Figures
from the extraction and timing of the flow (slow corner for setup, fast for
hold, 5% OCV, 27 ps and 8 ps uncertainty):

============================ ========== ========== ========== ==========
figure                       4_cts      5_grt      5_route    6_final
============================ ========== ========== ========== ==========
core_clk setup WNS           +2.0 ps    +26.8 ps   +36.3 ps   +28.1 ps
core_clk hold WNS            +6.8 ps    +8.8 ps    +10.4 ps   +10.4 ps
global-route overflow                   0
router violations                                  0
cells                        122,518    126,086               126,642
SLVT share                   5.4%       4.7%                  4.7%
utilization                  57.0%      57.3%                 57.4%
============================ ========== ========== ========== ==========

Before the hook the final stage read -18.6 ps on one endpoint::

    u_buffer/u_bank0_lo/u_macro/rd_out[43] (fakeram7_256x256)   631.8
    _142268_/Y (AO332x1_ASAP7_75t_L)                 501.8      1133.5
    u_buffer/read_data[43]$_DFF_P_/D                            1247.3
    slack (VIOLATED)                                            -18.6

Half a nanosecond of that path is wire from a north-row macro to its read
register, which the placer put far from the channel. Repair on extracted
parasitics closed it. The cause-level fix, a region that keeps the read
register of each bank in its channel, is not done yet.

The core_clk tree has 383 to 407 ps of insertion delay and about 24 ps of
skew, and about 6,200 hold buffers, most on shift paths, after the chains
were reordered by clock leaf.

Sign-off
--------

One whole run of the sign-off command (``-j 4``) started on this layout.
While it ran, the flow was rerun from routing with the hook, so the checks
that read the layout late in the run (timing, routing, power, IR, DRC) read
the repaired database of 02:15, and the earliest ones (size, design,
structure, grid, placement, equivalence) the database of 01:22. Which one
LVS read was not recorded. Both come from the same RTL and floorplan. The run
is therefore a record of what passes, not a sign-off. Its lines:

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 95 unread inputs not listed under [[allow]]
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  bench        17 of 17 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  electrical   4 of 13 items passed
            fail slew/func/SS: 5 pins over; worst hold26889/Y 0.4714 ns (at most 0.32)
            fail capacitance/func/SS: 2 pins over; worst hold26889/Y 25.15 fF (at most 23.04)
            fail port_buffers: 35 ports meet logic with no buffer or pad between: scan_in[0], ...
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        39 of 42 items passed
            fail hold/shift/SS: -0.061922 ns, scan_in[30] to u_merge/pending[110]/SI; 38 of 71539 endpoints miss
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       15 of 15 items passed

Setup and hold in ``func`` pass at SS, TT and FF, and the worst func hold
slack at FF is +8.4 ps. The 95 unread inputs are the header fields that the
interface ignores. They were listed under ``[[allow]]`` with that reason, and
a ``--only structure`` run then passed 7 of 7 items.

The run was stopped by its 70-minute limit before gatesim, mutants, routing,
ir, drc, clocks, sdc, constrained, exceptions, goals, faults and record
reported, so it wrote no report.json and gave no verdict. Those checks were
not run on this layout. The next run must start from a layout that nothing
rewrites while it runs, with ``patience`` raised for this size.

Causes and next fixes:

- Shift hold from ``scan_in``: the flow repairs hold with the func
  constraints, where ``scan_in`` is held by case analysis, and the first flop
  of each chain is therefore not repaired in shift. Buffering the scan inputs
  and repairing hold under the shift SDC as well addresses both this and the
  port buffer item.
- The two hold buffers over the slew and capacitance limits drive long wires.
  Running ``repair_design`` after the hold repair should size them.
