r04: clock trees, routing and a first whole sign-off run
========================================================

The flow took the RTL of ca21884 from synthesis to a routed, filled and
streamed layout, with the post-route repair hook of commit 100d5ab. Figures
from the flow's own extraction and timing (slow corner for setup, fast for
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
parasitics closed it. Keeping each bank's read register in its channel by a
region is the cause-level fix and is not done yet.

The core_clk tree has 383 to 407 ps of insertion delay and about 24 ps of
skew, and about 6,200 hold buffers, most on shift paths, after the chains
were reordered by clock leaf.

Sign-off
--------

One whole run of the sign-off command (``-j 4``) started on this layout.
While it ran, the flow was rerun from routing with the hook, so the checks
that read the layout late in the run (timing, routing, power, IR, DRC) read
the repaired database of 02:15, and the earlier ones (size, structure,
equivalence, crossings, LVS) the database of 01:22. Both come from the same
RTL and floorplan. The run is therefore a record of what passes, not a
sign-off. Its lines:

SIGNOFF_LINES
