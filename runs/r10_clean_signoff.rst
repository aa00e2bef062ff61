r10: one make signoff from a clean checkout
===========================================

Because the sign-off of r08 had been reached in parts, the block was built and
judged again by one command. Commit 61b9cb5 was cloned afresh, ``build/`` was
made a link to an empty folder under /var/cache, and
``make signoff SIGNOFF_ARGS="-j 6 --record"`` ran the flow from synthesis to
GDS (eight threads, the flow setting), the whole sign-off run and then the own
checks (four threads). It ended with exit status 0 after 2 h 24 min 33 s
(12:51:53 to 15:16:26 UTC on 2026-12-24).

A first attempt with ``--record --release`` stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``. The record and the release bars are therefore two runs.
This one writes the record, and r11 applies the release bars to the same
layout (section Release run).

Stage times
-----------

============================== ========== ============================
stage                          wall time  end (UTC)
============================== ========== ============================
synthesis                      36 s       12:52:29
floorplan and power grid       6 s        12:52:35
global placement               34 s       12:53:09
scan stitch, placement repair  30 s       12:53:39
clock trees, hold repair       66 s       12:54:45
global and detailed routing    166 s      12:57:31
finishing, extraction          51 s       12:58:22
GDS merge                      129 s      13:00:31
layout picture, macro views    22 s       13:00:53
whole sign-off run             2 h 1 min  15:02:13
own checks                     14 min     15:16:26
============================== ========== ============================

The sign-off groups, with their end times in seconds from the run's start::

    PASS  size         2 of 2 items passed, 89 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  structure    7 of 7 items passed, 142 s
    PASS  grid         7 of 7 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 561 s
    PASS  crossings    10 of 10 items passed, 637 s
    PASS  placement    4 of 4 items passed, 655 s
    PASS  bench        17 of 17 items passed, 1049 s
    PASS  lvs          7 of 7 items passed, 1062 s
    PASS  coverage     3 of 3 items passed, 1063 s
    PASS  rtl          6 of 6 items passed, 1071 s
    PASS  electrical   13 of 13 items passed, 2697 s
    PASS  parasitics   3 of 3 items passed, 2697 s
    PASS  slack        42 of 42 items passed, 2706 s
    PASS  corners      11 of 11 items passed, 2706 s
    PASS  power        4 of 4 items passed, 3155 s
    PASS  macros       15 of 15 items passed, 3716 s
    PASS  ir           2 of 2 items passed, 3898 s
    PASS  gatesim      24 of 24 items passed, 4219 s
    PASS  routing      6 of 6 items passed, 4449 s
    PASS  drc          3 of 3 items passed, 6440 s
    PASS  mutants      2 of 2 items passed, 6711 s
    PASS  exceptions   3 of 3 items passed, 7272 s
    PASS  clocks       22 of 22 items passed, 7275 s
    PASS  constrained  19 of 19 items passed, 7275 s
    PASS  sdc          22 of 22 items passed, 7277 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cplt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, since the lock folder
lies outside the repository. ``signoff lock`` passed in the working
repository on the same limits file.

Figures
-------

The flow reproduced the layout of r08. The final DEF has the same MD5
(82f80e086f996d2dba472fa7ad49bb75), and the GDS streams are equal record by
record once the creation dates of the library and its structures are left
out. ``--record`` wrote the same 20 figures to runs/signoff.csv as r08 did.

============================ ============ ============
figure                       r08          r10
============================ ============ ============
setup slack, SS              +67.9 ps     +67.9 ps
hold slack, FF               +8.7 ps      +8.7 ps
power, peak workload, SS     78.76 mW     78.76 mW
die area                     83,104 um2   83,104 um2
cell area                    22,419 um2   22,419 um2
wire length                  1.7698e6 um  1.7698e6 um
synthesized cells            103,420      103,420
timed endpoints              144,717      144,717
exceptions                   33           33
sustained throughput at 192  76.04%       76.04%
============================ ============ ============

Own checks
----------

All own checks passed in the same command:

- floorplan and scan check, and its planted faults;
- layout checks (SLVT share 6.1%, starting utilization 54.0%, insertion and
  skew of each tree at SS, TT and FF, clock-pin slew printed and skipped
  because neither mode sets a clock-path limit), and their bad inputs;
- the four-state run and its planted fault;
- the grant check on r64 (``tag grant: 1 runs of back-to-back grants,
  longest 1024 cycles, 1023 cycles checked, 0 bubbles``) and the bubble
  planted in a copy of the RTL;
- the scan shift through 40 of 40 chains, and the broken chains;
- memory BIST on the netlist from eight random starts and from all-unknown
  flops, and the start with the test clock stopped (below);
- the views check (80 items, ``VIEWS PASS``) and its 17 planted faults;
- the IR map and its bad inputs.

Worst paths
-----------

The paths were timed again on the layout, parasitics and libraries of the
sign-off run, with the constraints of each mode (``make worst-paths``). The
worst slacks equal the sign-off figures. "cells" counts the instances between
start and end, and the last column names what sets the length of each path.

Ten worst setup paths, func at SS:

================ =========================================== ========== ===== ===================
start            end                                         slack (ps) cells limited by
================ =========================================== ========== ===== ===================
``rd_req_valid`` ``u_splitter/request_hdr[102]$_DFFE_PP_/D`` +67.9      11    port budget (input)
``rd_req_valid`` ``u_splitter/request_hdr[120]$_DFFE_PP_/D`` +68.4      11    port budget (input)
``rd_req_valid`` ``u_splitter/request_hdr[125]$_DFFE_PP_/D`` +68.5      11    port budget (input)
``rd_req_valid`` ``u_splitter/request_hdr[106]$_DFFE_PP_/D`` +69.1      11    port budget (input)
``rd_req_valid`` ``u_splitter/request_hdr[127]$_DFFE_PP_/D`` +69.3      11    port budget (input)
``rd_req_valid`` ``u_splitter/request_hdr[22]$_DFFE_PP_/D``  +69.3      10    port budget (input)
``rd_req_valid`` ``u_splitter/request_hdr[124]$_DFFE_PP_/D`` +69.7      11    port budget (input)
``rd_req_valid`` ``u_splitter/request_hdr[108]$_DFFE_PP_/D`` +70.3      11    port budget (input)
``rd_req_valid`` ``u_splitter/request_hdr[126]$_DFFE_PP_/D`` +70.6      11    port budget (input)
``rd_req_valid`` ``u_splitter/request_hdr[121]$_DFFE_PP_/D`` +70.9      11    port budget (input)
================ =========================================== ========== ===== ===================

Ten worst register-to-register setup paths, func at SS:

========================================== ============================================== ========== ===== ============
start                                      end                                            slack (ps) cells limited by
========================================== ============================================== ========== ===== ============
``u_splitter/issue_low[0]$_DFFE_PP_/QN``   ``u_context/u_context_0/u_macro/wdata_in[53]`` +77.3      14    macro access
``u_splitter/issue_low[0]$_DFFE_PP_/QN``   ``u_context/u_context_1/u_macro/wdata_in[53]`` +78.6      14    macro access
``u_merge/last_pick[5]$_DFFE_PP_/QN``      ``u_merge/pending[92]$_DFF_P_/D``              +79.7      20    logic depth
``u_merge/last_pick[5]$_DFFE_PP_/QN``      ``u_merge/pending[124]$_DFF_P_/D``             +79.7      20    logic depth
``u_merge/last_pick[5]$_DFFE_PP_/QN``      ``u_merge/pending[60]$_DFF_P_/D``              +80.1      20    logic depth
``u_merge/last_pick[5]$_DFFE_PP_/QN``      ``u_merge/pending[102]$_DFF_P_/D``             +82.6      23    logic depth
``u_merge/mps_dwords[0]$_DFF_P_/QN``       ``u_merge/candidate_finish$_DFF_P_/D``         +83.2      24    logic depth
``u_ingress/assemble_tag[7]$_DFFE_PP_/QN`` ``u_ingress/stream_meta[76]$_DFFE_PP_/D``      +86.0      24    logic depth
``u_merge/last_pick[5]$_DFFE_PP_/QN``      ``u_merge/pending[126]$_DFF_P_/D``             +86.1      20    logic depth
``u_merge/last_pick[5]$_DFFE_PP_/QN``      ``u_merge/pending[32]$_DFF_P_/D``              +86.6      20    logic depth
========================================== ============================================== ========== ===== ============

Ten worst hold paths, func at FF:

===================================== ================================================= ========== ===== =========================
start                                 end                                               slack (ps) cells limited by
===================================== ================================================= ========== ===== =========================
``rd_req_hdr[1]``                     ``u_splitter/request_hdr[1]$_DFFE_PP_/D``         +8.7       2     port budget (input)
``cpl_in_data[440]``                  ``u_ingress/g_fifo[7].entry_data[440]$_DFF_P_/D`` +9.2       3     port budget (input)
``cpl_in_data[348]``                  ``u_ingress/g_fifo[7].entry_data[348]$_DFF_P_/D`` +9.2       1     port budget (input)
``cpl_in_data[451]``                  ``u_ingress/g_fifo[5].entry_data[451]$_DFF_P_/D`` +9.4       3     port budget (input)
``rd_req_hdr[71]``                    ``u_splitter/request_hdr[71]$_DFFE_PP_/D``        +9.5       2     port budget (input)
``cpl_in_data[324]``                  ``u_ingress/g_fifo[5].entry_data[324]$_DFF_P_/D`` +9.5       2     port budget (input)
``ring_in_data[1]``                   ``u_ring_node/config_value[1]$_DFFE_PP_/D``       +9.6       2     port budget (input)
``ring_in_data[3]``                   ``u_ring_node/config_value[3]$_DFFE_PP_/D``       +9.6       2     port budget (input)
``u_ingress/residue[409]$_DFF_P_/QN`` ``u_ingress/residue[414]$_DFF_P_/SI``             +9.6       0     clock skew (flop to flop)
``cpl_in_data[371]``                  ``u_ingress/g_fifo[7].entry_data[371]$_DFF_P_/D`` +9.7       1     port budget (input)
===================================== ================================================= ========== ===== =========================

Worst setup path at SS and worst hold path at FF, shift:

================= ========================================= ========== ===== ===================
start             end                                       slack (ps) cells limited by
================= ========================================= ========== ===== ===================
``scan_in[7]``    ``u_tap/tap_tdo$_DFF_N_/SI``              +671.7     4     port budget (input)
``rd_req_hdr[1]`` ``u_splitter/request_hdr[1]$_DFFE_PP_/D`` +8.7       2     port budget (input)
================= ========================================= ========== ===== ===================

Allocate-and-mark loop, free map to free map, func at SS:

====================================== ====================================== ========== ===== ===========
start                                  end                                    slack (ps) cells limited by
====================================== ====================================== ========== ===== ===========
``u_tag_pool/free_map[67]$_DFF_P_/QN`` ``u_tag_pool/free_map[183]$_DFF_P_/D`` +216.7     14    logic depth
====================================== ====================================== ========== ===== ===========

Setup at SS is set by the read-request port. ``rd_req_valid`` arrives with
the 400 ps input budget of the north edge and fans out through the header
register enable of the splitter (11 cells), and all ten paths share that
start. The next group, 77 to 87 ps, lies inside the block. It runs from the
issue register of the splitter into the write data of the context macros, and
from the pick logic of merge into its pending map at 20 to 24 cells. Hold at
FF is set by port inputs straight into registers, where only the minimum
delay of the input budget holds the data. One scan hop inside ingress
(``residue[409]`` to ``residue[414]``) has no cell between the flops and
rests on clock skew. The worst shift setup path runs from ``scan_in[7]`` into
the output flop of the TAP. The allocate-and-mark loop is not near the limit.

If margin were needed, we would first register ``rd_req_valid`` once more at
the north edge, or move the header register of the splitter next to the pins,
because that port budget sets the top ten paths. The pick logic of merge
comes next.

DRC seeds
---------

The sign-off deck judges 173 of the 864 windows of the die in each run. Two
further seeds ran side by side from 11:00 to 12:09 UTC with
``signoff run signoff/cplt.toml --only drc --seed N`` on the r08 layout, whose
GDS equals that of r10 apart from its dates:

======= ========= ============== ====================== ======
seed    windows   time           markers (stock rules)  result
======= ========= ============== ====================== ======
default 173       in r10         not judged             pass
2       173       4,112 s        266,830 in 14 rules    pass
3       173       4,095 s        270,205 in 16 rules    pass
======= ========= ============== ====================== ======

The three draws share 65 to 73 windows pairwise and cover 342 distinct
windows of 864 (40%), counted from the extents of the window files. No marker
outside the stock rules was found, so nothing was changed in the flow. The
other 522 windows were not checked.

Memory BIST from unknowns
-------------------------

From all-unknown flops, the BIST status word of the netlist stayed unknown.
The loop that keeps the unknown is the status handshake of the TAP,
``u_status_snapshot`` in ``u_tap``: the request flop on ``core_clk``, its
two-stage synchronizer on ``tap_tck`` and the two-stage acknowledge
synchronizer back on ``core_clk``. The testbench left ``tap_tck`` stopped
during the first reset. The ``tap_tck`` stages were therefore not loaded, and
once the core left reset the next value of the request was computed from
unknowns for good. In silicon each stage holds 0 or 1, and the free-running
handshake settles from any state within a round trip of running test clocks. A
word loaded after a reset is the current status of the source, because the
held word is only taken when a new transfer starts. This is therefore
pessimism of the simulator, not a design fault, and the RTL did not change.
The interface specification now states that the controller runs 16 test clocks
before a Capture-DR whose value it waits for.

The start states that ran on the r10 netlist:

- all flops unknown, every reset at its minimum length (core and ring 20 ns,
  TAP 10 ns) with ``tap_tck`` running through them: passes (``+min_resets
  +no_reads``, without reads because the tag generations have no reset);
- all flops unknown with ``tap_tck`` stopped through the resets: fails with
  ``BIST without bist_enable: status Xxxx``, as it must
  (``gatesim-bist-unknown-fails``);
- eight random starts with the whole mbist run, reads included: all pass. The
  probe prints the start value of each stage of the loop and of the request
  synchronizer of the MBIST, and each of the 8 probed stages started at 0 in
  some run and at 1 in another. A single start fails that check.

CI time
-------

CI used to run the function checks and the flow one after the other, which
took 24 min 3 s on commit 1a98a69. It now runs two branches side by side, and
each step prints its wall time. A dry run of ``.ci/run`` from a clean clone of
commit 344bab5 with an empty HOME took 14 min 55 s, with little else on the
machine:

=================== ============================================= ========
branch              step                                          time
=================== ============================================= ========
function (7 cores)  sign-off lock, design, bench, coverage,       809 s
                    mutants
function            four-state run, its fault, the grant fault    2 s
flow (8 cores)      synthesis to scan stitch                      169 s
flow                equivalence of the placed netlist             55 s
flow                early sign-off on the placed design           648 s
flow                floorplan check and its faults                16 s
both                whole ``make ci``                             888 s
=================== ============================================= ========

The early sign-off used to take all 15 cores and 623 s. Because it runs six
single-threaded timing jobs and two audits, it now takes the eight cores of
the flow. On a machine loaded by other runs CI can still exceed 20 minutes,
and one trial at a load of about 17 took 20 min 9 s.

Release run
-----------

A first start of r11 as ``make signoff SIGNOFF_ARGS="-j 3 --release"`` from
another clean clone ran beside r10 and was stopped after its bench group (17
of 17 items passed), because at three cores it would not have ended in the
time available. A second start,
``signoff run signoff/cplt.toml --release -j 8`` on the r10 layout with a
separate output folder, was stopped after about four minutes, before landing.
r11 was then run whole from a clean checkout of b64d089 and passed (run r11's
record).

Process notes
-------------

- A trial run of the CI target in the working repository emptied the r08
  sign-off folder, because the sign-off command writes under ``./build``
  whatever ``BUILD_DIR`` says. The calls in CI now name ``--out`` under the
  build folder. The console log and record of r08 survive.
- Nothing else ran in the r10 build folder. r11 and the path reports ran in
  separate folders.
