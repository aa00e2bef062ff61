r06 and r07: clock tree in SLVT, macros level with the registers
================================================================

The ``core_clk`` tree of r05 reached 420.8 ps at the slow corner, with about
300 ps of it in LVT buffer delay. Run r06 built the trees from SLVT buffers
(BUFx12 and a BUFx24 root), with nothing else changed. Insertion fell to
346.2 ps, but global skew rose to 73.1 ps. The earliest sinks were the write
clocks of the register files. The flow hung each macro clock pin one tree
level above its nearest leaf buffer, which in SLVT put the macros about 70 ps
ahead of the latest registers. Because the plan balances the macros with the
registers and gives them no insertion offset, run r07 hangs each macro buffer
on the same net as its nearest leaf buffer.

Both runs started from the placement of r05 (same netlist and floorplan) and
used 8 threads. Figures from the flow reports (SS setup, FF hold) and from
the clock check of ``make layout-checks``:

===================================== ============ ============ ============
figure                                r05          r06          r07
===================================== ============ ============ ============
core_clk insertion, SS / TT / FF      420.8 ps     346.2 ps     337.7 / 265.3 / 227.3 ps
core_clk skew, SS / TT / FF           61.0 ps      73.1 ps      40.0 / 36.0 / 34.9 ps
setup WNS after the tree              +7.6 ps      +10.4 ps     +16.0 ps
setup WNS at global route             +10.8 ps     +33.9 ps     +54.4 ps
setup WNS, final                      +28.0 ps     +42.5 ps     +53.2 ps
hold WNS, final                       +10.3 ps     +4.9 ps      +10.0 ps
global-route overflow                 0            0            0
router violations                     0            0            0
cells, final                          127,653      125,457      126,571
SLVT share                            7.2%         4.5%         6.1%
===================================== ============ ============ ============

The settings of r07 landed in 4c0456a, and the whole sign-off run of the same
commit reads the r07 layout (see r07_whole_signoff.rst).
