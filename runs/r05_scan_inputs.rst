r05: chain inputs timed in layout
=================================

Run r04 left 38 shift-mode hold misses, all from a ``scan_in`` port into the
first flop of a chain, and 35 scan inputs without a port buffer. Because the
func constraints, which the layout stages read, hold ``scan_in`` low by case
analysis, the first flop of each chain was not timed in layout and
``buffer_ports`` left the ports alone. The layout stages now lift that case
analysis and give the chain inputs a zero input delay against each of the
three clocks, so that hold repair sees them. The outline was fixed at the
same time at 311.040 x 259.200 um, where the utilization rule had given r04
311.472 x 259.200 um.

The flow ran on c6a6fb1 with these two changes in the working tree, which
landed in 4c0456a together with the clock changes of r06 and r07. Sign-off
was run on the result with ``--only slack,electrical`` (31 minutes at -j 4).

======================================= ================ ================
figure                                  r04              r05
======================================= ================ ================
shift hold, SS (sign-off)               -62 ps, 38 ends  met, +25.1 ps
func setup, worst corner (sign-off)     met              +41.6 ps
func hold, worst corner (sign-off)      +8.4 ps          +7.9 ps
slew and capacitance items (sign-off)   5 and 2 over     met
scan inputs without port buffer         35               0
cells (flow, final)                     126,642          127,653
core_clk insertion, SS (own check)      406.5 ps         420.8 ps
core_clk skew, SS (own check)           38.8 ps          61.0 ps
======================================= ================ ================

Sign-off lines::

    FAIL  electrical   13 of 16 items passed, 1860 s
            fail pending/slew/*: nothing fails under the pending row cplt:electrical:slew/*: remove the row
    FAIL  slack        42 of 43 items passed, 1870 s
            fail pending/hold/shift/*: nothing fails under the pending row cplt:slack:hold/shift/*: remove the row
    figures: period_ns=0.8888 setup_slack_ns=0.041597 hold_slack_ns=0.007901

Both failures are pending rows with no miss left under them, and the rows
were removed. The clock check of ``make layout-checks`` then showed the
``core_clk`` tree at 420.8 ps of insertion at SS, over the 400 ps of the plan.
Run r06 takes this up.
