r13: threshold swap on the routed database
==========================================

The ECO stage (``make eco``, ``flow/eco.tcl``) swaps cells with setup slack to
spare to a higher threshold on the routed database of r12's kept tree (H), and
carries the one timing fix of release 1.1. The flow ran on the build of r12 H
with the ECO settings of commit 3b2e80b (the stage's files as committed there),
from the routed database on. Sign-off then ran on the result, first with
``--record --only slack,power,placement,frozen,clocks,electrical`` (six
jobs), which was stopped before it wrote a record, and then with
``--record --only power``, which renewed the power figure in
``runs/signoff.csv``.

The stage
---------

Report lines of the six steps (``flow/eco/*.log``), setup and hold in the
stage's own reading::

    ECO: 22 ends under the setup margin of 65 ps before the swap
    worst slack max 48.84
    ECO: 6 fixes read from flow/eco_fixes.tsv
    ECO: 120630 candidate cells in 163 pairs
    ECO: round of 300 ps: 30252 swapped, 0 taken back, 30252 swaps stand
    ECO: round of 150 ps: 26412 swapped, 18 taken back, 56583 swaps stand
    ECO: round of 80 ps: 42646 swapped, 10692 taken back, 88275 swaps stand
    ECO: round of 40 ps: 14074 swapped, 8796 taken back, 93282 swaps stand
    ECO: round of 20 ps: 4605 swapped, 3535 taken back, 94038 swaps stand
    ECO: round of 10 ps: 2050 swapped, 1895 taken back, 94108 swaps stand
    ECO: round of 0 ps: 2597 swapped, 2630 taken back, 94066 swaps stand
    worst slack max 54.76
    ECO: shift setup slow: 94066 swaps checked, 0 taken back
    worst slack min 8.86
    ECO: func hold fast: 94066 swaps checked, 80 taken back
    ECO: shift hold fast: 93986 swaps checked, 0 taken back
    ECO: 93986 cells swapped to a higher threshold

The worst setup end after the swap (54.76 ps) is one of the 22 that were under
the margin before it, and the rule lets those lose at most 0.5 ps. The whole stage
took about four minutes.

=============================== ===========
swap                            cells
=============================== ===========
flops, LVT to RVT               28,531
other cells, LVT to RVT         63,321
other cells, SLVT to LVT        1,210
other cells, SLVT to RVT        1,004
taken back for hold at FF       80
standing                        93,986
=============================== ===========

The fix table (``flow/eco_fixes.tsv``) moves six hold buffers from LVT to
SLVT. In r12 H they stood three each on the input paths from ``rd_req_valid``
to ``u_splitter/request_hdr[116]`` and ``[122]``, whose setup at SS was
+51.7 and +52.2 ps at sign-off and whose hold at FF was +48.2 and +52.8 ps in
the stage's reading.

While the stage was written, the first versions timed each cell and swapped it
in turn. Each swap then made the timer update again, and one round took over
five minutes. The stage now times all cells of a round before it swaps any.
A failing path also showed that a swap beside a path slows it: the timer takes
the slowest edge over a cell's inputs, and a swapped driver of a side input
moved the output slew of a cell on the path (+0.14 ps there). Take-backs
therefore look at the drivers of the path cells' inputs too.

Sign-off
--------

Sign-off ran on the result with ``--record --only
slack,power,placement,frozen,clocks,electrical`` (six jobs, out folder
/var/cache/so-c2, not kept). It was stopped at 00:55 while the ``clocks``
group still ran its exception audit, which took 1 h 36 min in r11, so it
wrote no record. Its finished groups::

    PASS  placement    4 of 4 items passed, 166 s
    PASS  frozen       25 of 25 items passed, 679 s
    PASS  electrical   13 of 13 items passed, 1984 s
    PASS  slack        42 of 42 items passed, 1991 s
    PASS  power        4 of 4 items passed, 2282 s

    setup, func SS:  0.0618 u_merge/pending[124]$_DFF_P_
    hold, func FF:   0.008028 u_ingress/g_fifo[5].entry_data[409]$_DFF_P_/SI
                     (from the scan chain's previous flop, which the
                     choose step left at LVT)

The two splitter ends of r12 H now have more setup slack than the worst
end. Setup at SS (+61.8 ps) and hold at FF (+8.03 ps) keep the bars of the
release, setup by 1.8 ps and hold by 0.03 ps.

Then ``--record --only power`` (eight jobs, out folder /var/cache/so-c3)
renewed the power figure in ``runs/signoff.csv``. The other 19 figures stayed
those of r10, and r13's readings lay within 2% of each (setup and hold
within 2% of the period, 17.8 ps)::

    PASS  power        4 of 4 items passed, 2503 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: power_mw=73.966

The record was committed in fa9b0dc, the release commit.

Power by group of cells
-----------------------

``scripts/power_table.py`` on sign-off's power table (SS, peak workload),
before (r11, release 1.0) and after (r13):

============================== ======= ========= ======== ======= ========= ========
group                          cells   leakage   total    cells   leakage   total
                               1.0     1.0 (mW)  1.0 (mW) 1.1     1.1 (mW)  1.1 (mW)
============================== ======= ========= ======== ======= ========= ========
flops                          34,168  0.861     16.19    34,168  0.237     14.63
other clock buffers            1,325   0.505     9.63     1,488   0.408     8.70
logic from synthesis           67,890  0.920     7.61     67,712  0.411     6.64
repair and hold buffers        21,198  0.368     4.68     20,351  0.177     4.25
roots of the gated branches    995     0.982     1.19     995     0.227     0.33
clock gates                    995     0.027     0.53     995     0.027     0.50
macros (plan figures)          12      0         38.00    12      0         38.00
sum of the table                       3.664     77.83            1.487     73.05
sign-off power figure                            78.76                      73.97
============================== ======= ========= ======== ======= ========= ========

The leakage after the ECO splits by threshold as follows.

=============================== ========= ========= =========
group                           LVT (mW)  RVT (mW)  SLVT (mW)
=============================== ========= ========= =========
flops                           0.133     0.104     0
logic from synthesis            0.193     0.067     0.151
repair and hold buffers         0.043     0.027     0.107
clock tree (buffers and roots)  0         0         0.635
=============================== ========= ========= =========

The groups follow
the script's rules: a clock buffer is one reached from a clock port or a clock
gate's output through buffers, and a repair buffer is a buffer, inverter or
delay cell outside the tree whose name the synthesized netlist lacks. The
issue that asked for this release counted 68,192 logic cells and 20,897
repair buffers on the same r11 table by rules it did not state.

Not run
-------

- DRC, LVS, routing, IR, the bench and the other function groups did not run
  in r13. The release run r15 ran them on the same layout.
- The 11,419 flops of r11 that take at least 0.3 uW each were not looked at
  again. More clock gating there needs an RTL change.
