r12: clock tree buffers sized by load
======================================

Release 1.1 recovers power without an RTL change. In the 1.0 layout (r10,
rebuilt unchanged by r11) every tree net that the builder starts on got a
BUFx24 SLVT root, so each of the 995 clock gates drives a BUFx24 for about 34
flops, and the rest of the tree is BUFx12 SLVT. This run tried lists of sizes
and thresholds for the tree builder and kept one.

How it ran
----------

Every variant started from the placed database of r11 (commit b64d089, the
same as the 1.0 release) and ran the clock tree stage with the settings in the
table, given on make's command line over the working tree of 983060c. The
variants A to F ran with five threads each, three at a time, and G and H with
eight. Thread count does not change the result: F at five threads and G at
eight gave the same routed timing figures (+46.6 ps setup and +7.17 ps hold in
the flow's report). The chosen settings were committed in a1f514c.

Tree figures are the builder's own (CTS-0901 for ``core_clk``, at placement).
Clock power is the Clock group of ``report_power`` at SS with the flow's
default activity on the tree stage's database, with placement parasitics. It
compares variants and is no sign-off figure.

======================= ================================ ======= =============== ====== ============ ============
variant                 roots / trunk / leaves           buffers latency (ps)    skew   clock power  clock leak
======================= ================================ ======= =============== ====== ============ ============
1.0 (r11)               BUFx24 SL / BUFx12 SL / same     2,292   308.3 - 329.8   21.5   12.88 mW     1.52 mW
A                       LVT sizes and BUFx24 SL, mixed   3,071   311.8 - 342.7   30.9   9.55 mW      0.18 mW
B                       LVT sizes throughout             3,723   374.3 - 395.1   20.8   10.70 mW     0.17 mW
C                       SLVT sizes throughout            2,609   298.1 - 319.9   21.9   10.52 mW     0.64 mW
D                       A with a skew limit of 20 ps     3,661   376.4 - 397.2   20.8   11.04 mW     0.26 mW
E                       SLVT sized trunk, LVT leaves     3,232   337.2 - 367.3   30.1   10.30 mW     0.25 mW
F, G                    LVT roots and leaves, BUFx12 SL  3,415   332.2 - 357.6   25.4   10.39 mW     0.27 mW
                        trunk
H (kept)                SLVT sizes, BUFx12 SL trunk      2,452   307.1 - 333.1   26.0   10.64 mW     0.67 mW
======================= ================================ ======= =============== ====== ============ ============

Sizes are BUFx4, BUFx6f, BUFx8, BUFx12, BUFx16f and BUFx24. B and D already
reach 395 to 397 ps at placement, against the limit of 400 ps on the routed
layout, and r05 measured 420.8 ps for an all-LVT tree. A and E skew by 30 ps or
more before routing. Routed, A measured 347.3 ps of insertion and 45.2 ps of
skew at SS (own clock script on the stage's parasitics), too close to 50 ps.

Trees at global route
---------------------

Before detailed routing, the own clock script read H and the 1.0 tree on the
global-route database (``5_grt.odb``) one corner a session, with the flow's
wire estimate for global routes in place of extracted parasitics (the
platform's RC values, clock nets at M5's).

=============== ====================== ======================
corner          1.0 (r11), insertion   H, insertion and skew
                and skew (ps)          (ps)
=============== ====================== ======================
SS              360.9, 53.7            357.2, 37.7
TT              283.6, 47.0            277.6, 32.5
FF              242.6, 44.3            235.9, 32.5
=============== ====================== ======================

The estimate reads the 1.0 tree 13.7 ps worse in skew at SS than its routed
layout did (40.0 ps), so it judges trees against each other, not against the
limit. Routed, H measured 331.0, 255.5 and 215.4 ps of insertion and 36.6,
29.4 and 28.5 ps of skew (own check, r15).

G against H
-----------

G (LVT below an SLVT trunk) and H (SLVT throughout) were routed and taken
through the ECO stage and the last stage. Sign-off then ran on each with
``--only slack,clocks,electrical,frozen`` (``slack`` and ``frozen`` finished
for both). The ECO stage here had no fix table yet.

======================================= ============ ============ ============
figure                                  1.0 (r11)    G            H
======================================= ============ ============ ============
BUFx24 roots behind the 995 gates       933          20           7
func setup, SS (sign-off)               +67.9 ps     +42.7 ps     +51.7 ps
func hold, FF (sign-off)                +8.7 ps      +8.3 ps      +8.0 ps
setup before the ECO, ECO reading       +53.2 ps     +38.1 ps     +48.8 ps
ends under 65 ps before the ECO         2            166          22
core_clk insertion SS / TT / FF         337.6 /      357.5 /      331.0 /
(own check)                             265.3 /      279.1 /      255.5 /
                                        227.3 ps     236.2 ps     215.4 ps
core_clk skew SS / TT / FF (own check)  40.0 / 35.9  38.9 / 30.4  36.6 / 29.4
                                        / 34.8 ps    / 27.7 ps    / 28.5 ps
whole block at SS, default activity     143.0 mW     128.6 mW     128.0 mW
(flow estimate, after the ECO)
block leakage, same reading             3.52 mW      1.01 mW      1.41 mW
======================================= ============ ============ ============

G's worst setup ends are input paths, ``cpl_in_data[288]`` into the ingress
FIFO and ``rd_req_valid`` into the splitter's ``request_hdr``. A branch behind
a clock gate (an LVT gate and an LVT root) and a free branch (an SLVT buffer
and an LVT leaf) scale differently from SS to FF. In a session of the ECO
stage at SS, ``request_hdr[100]`` is clocked 60.6 ps before the port budget's
reference register, and its input path carries two hold buffers (HB2 and HB4,
123 ps at SS) where the 1.0 layout had one. At FF the same end has +61.6 ps of
hold. The layout stages time both corners in one session and padded the path
for hold beyond its need. G also leaks less than H, by 0.40 mW, but misses
the setup bar by 17 ps. H was kept. Its leakage is made up by the threshold
swap (r13). Its two worst setup ends are taken up there.

Sign-off lines (H, out folder /var/cache/so-c, not kept)::

    PASS  frozen       25 of 25 items passed, 588 s

    setup, func SS:  0.0517 u_splitter/request_hdr[116]$_DFFE_PP_
                     0.0522 u_splitter/request_hdr[122]$_DFFE_PP_
                     0.0618 u_merge/pending[124]$_DFF_P_
    hold, func FF:   0.0080 u_ingress/g_fifo[5].entry_data[409]$_DFF_P_ (SI, scan path)

The slack group's verdict line was not printed, because the run was stopped
while the last shift-mode sessions ran. The figures above are read from its
path reports (``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``).

Not run or not kept
-------------------

- The variants A to F were not routed except A and F. Their power is the
  flow's estimate at placement, with default activity.
- The sign-off power check did not run on G or H. Their power figures are the
  flow's estimate. Run r13 and the release run give the sign-off figures.
- The ``clocks`` and ``electrical`` groups did not finish on G or H.
