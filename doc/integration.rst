===============================
Kenyaite-CPLT integration notes
===============================

Kenyaite-CPLT (``cplt``) is the peer-read completion tracker of one x16 GPU
port, and the switch carries four of them. It takes read requests from the GPU
port and sends sub-requests to the switch at the north edge, takes completions
from the fabric crossbar at the west edge, and returns completions to the GPU
port at the east edge. The block is flat, in ASAP7, with 12 SRAM macros and
a separate power grid on M8 and M9. Signals use M1 to M7. The core clock runs
at 1.125 GHz, the register ring at 200 MHz and the TAP at up to 100 MHz.

The behaviour at the ports and registers is defined in the interface
specification, and the sizes and budgets are derived in the plan. These notes
add what the chip needs to place, connect, time and test the block.

Figures come from runs r24 and r25, and each row or sentence names its run.
Both ran ``make signoff`` with ``--record`` on the RTL with the mended tag
frees, each from a clean clone into an empty build folder, on 2026-12-26.
Neither is a release, and release 1.2 remains commit 2e0a6cf with its run r18.

Run r24 of commit 6efec74 built the layout and the views and ran our own
checks. Its sign-off was stopped for lack of memory after 19 groups had
passed, and the slack group had failed one hold item in shift, from the
``ring_clk`` flop at the end of chain 3 to ``scan_out[3]`` against the
``tap_tck`` budget. Commit 361c9b5 gives the pair ``ring_clk`` and ``tap_tck``
in shift the one-period bound and no hold check that the other pairs of clocks
have. Run r25 of that commit rebuilt the same final DEF, and sign-off passed
in all 28 groups. Layout figures and those of our own checks therefore come
from r24, and sign-off figures from r25. Our own checks in r24 passed except
the clock check, which missed three items (see Clocks).

The macro clock pins run ahead of the registers (the plan, section Macro clock
schedule), and an ECO stage on the routed database moved 98,540 cells, flops
among them, to a higher threshold (the plan, section Clock tree buffers and
the threshold plan). The netlist therefore holds RVT, LVT and SLVT cells, and
timing at the top reads the kit's RVT libraries too.

=============================== =================================================== ===============
figure                          value                                               run
=============================== =================================================== ===============
die                             315.360 x 263.520 um                                fixed outline
core                            311.040 x 259.200 um                                fixed outline
standard cells, routed          126,309, without fillers, decaps and taps           r24
flops                           34,427, of which 29,934 RVT                         r24
macros                          8 ``fakeram7_256x256``, 2 ``fakeram7_128x64`` and 2
                                ``fakeregfile_128x64``
signal pins                     1,661                                               r24
func setup and hold slack       +61.4 ps and +11.2 ps (sign-off)                    r25
peak-workload power, SS         73.95 mW (sign-off power check, estimate)           r25
=============================== =================================================== ===============

Hand-off views
==============

``make views`` builds the views from the final layout into ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - file
     - how it is made
   * - routed GDS
     - ``cplt.gds``
     - The final DEF merged with the PDK standard-cell layouts
       (``flow/gds.py``).
   * - netlist
     - ``cplt.v``
     - Written by the finishing stage after fill.
   * - parasitics
     - ``cplt.spef``
     - Extracted from the final layout with the PDK extraction rules.
   * - LEF abstract
     - ``cplt.lef``
     - Abstract of the final database, with the keep-out left open and the M8
       and M9 straps as supply pins (``flow/views.tcl``, see Power connection).
   * - Liberty
     - ``cplt_ss.lib``, ``cplt_tt.lib``, ``cplt_ff.lib``
     - Timing model of the final database with its SPEF and the func
       constraints, one corner at a time (``flow/views.tcl``).
   * - constraints
     - ``cplt_func.sdc``, ``cplt_shift.sdc``
     - Each mode's constraints written out on the final database
       (``flow/views_sdc.tcl``, ``scripts/sdc_reasons.py``).
   * - pin order
     - ``cplt_pins.tsv``, ``cplt_pins.rst``
     - Read from the final DEF (``scripts/pin_order.py``). The same table
       closes these notes.

The GDS contains the macros only as the abstracts read from their LEF,
because the PDK has no drawn layout for the three macro types. The GDS merge
of r25 lists ``fakeram7_128x64``, ``fakeram7_256x256`` and
``fakeregfile_128x64`` as its only cells without a drawn layout. The chip-level
merge must supply them.

The Liberty views are made from the func constraints with their driving cell
removed, because the model would count it into each arc, and the top drives
the ports itself. Each view reads one corner of the PDK standard-cell
libraries. Times are in ps and loads in fF.

====== ======= =========== ====================
view   supply  temperature run
====== ======= =========== ====================
SS     0.63 V  100 C       r24 (library header)
TT     0.70 V  25 C        r24 (library header)
FF     0.77 V  0 C         r24 (library header)
====== ======= =========== ====================

The constraint views are written by the timing tool on the final database
with its SPEF, so that each port budget stands against its reference register
and the file reads no other file. The written reasons for the exceptions are
copied from ``constraints/``, and each file must read back to the same
constraints.

Because the PDK has one set of extraction rules, one SPEF serves all
corners, with the same wire resistance and capacitance at SS, TT and FF. The
PDK also models the macros at a single typical corner (0.7 V, 25 C), and all
Liberty views read those typical macro models. Timing figures through a macro
are therefore estimates, in the views as in sign-off, and the constraints
derate macro arcs by 10% each way for this reason. The port arcs start or end
at port registers and pass through no macro, but the minimum periods in the
views include macro paths.

The views are written from the layout after the ECO stage and its fill, and
each corner's Liberty is timed with the kit's RVT libraries of that corner
beside the LVT and SLVT ones. ``make views-check`` checks the views against the
design. In r24 it built and passed all the views listed above, and failed on
each of its 15 planted faults.

Liberty for func alone
----------------------

We hand over Liberty for the func mode only. In func the chains stand still.
The func constraints hold ``scan_en``, ``test_mode`` and ``scan_in`` at 0 by
case analysis, which also holds each ``scan_out`` at 0 through its
``scan_en`` gate. The func views therefore give ``scan_in``, ``scan_en`` and
``test_mode`` a capacitance and no arc, and mark each ``scan_out`` as
constant 0 (r24).

In shift the chains run at 10 ns, and no chain passes from one clock to
another. The shift constraints give each port 4.0 ns outside the block with a
zero minimum, and time each scan port against all three clocks, because only
the stitch decides which clock a chain belongs to. That leaves 5,973 ps of the
period inside the block for the path from ``scan_in`` to the first flop and
from the last flop through its ``scan_en`` gate to ``scan_out``. The figure
holds for the ``tap_tck`` chain as well, because every chain holds rising-edge
flops only. The two flops on the falling edge of ``tap_tck``, ``tap_tdo`` and
the BIST request, have an asynchronous clear and stay off the chains.
``tap_tdo`` itself, launched on the falling edge, keeps the 973 ps of the port
budget table in both modes. Sign-off met shift setup and hold at all corners
(r25).

The top therefore does not need a shift Liberty to time its chains. It times
its side of each scan port to that budget in ``cplt_shift.sdc``, with its
edge placed at the clock arrival of the block, which the func views carry.
The clock trees are the same in both modes, and the clock-pin slew check
reads the same figures in func and shift (r24). A shift Liberty would add
only arcs from the scan ports to the first and last flops of each chain, and
the budget already bounds these.

No view times a change of ``scan_en`` or ``test_mode``, because each mode
holds them constant. The tester or the test logic of the top changes them
between shift and capture with a margin of its own.

Clocks
======

The three clocks enter at the south edge: ``core_clk`` in the middle at x =
128.5 um on M5, ``ring_clk`` at x = 9.6 um on M5 and ``tap_tck`` at x =
29.3 um on M7 (r24). ``core_clk`` drives one tree over the whole die. Its
sinks include the 14 clock pins of the 12 macros, which are scheduled ahead
of the registers by a planned lead of 63 ps at SS, 44 ps at TT and 33 ps at
FF (the plan, section Macro clock schedule). The ring and TAP trees are local
to the south-west corner. The trees are built to at most 400 ps of insertion
delay and 50 ps of skew against the schedule at each corner (the plan,
section Clock tree).

The table gives the arrival at the sinks from the clock pin, as our clock
check reads it on the final layout with its parasitics. Insertion is the
latest arrival. For skew each register counts at its arrival and each macro
clock pin at its arrival plus the planned lead. The scheduled column gives the
earliest and latest of these, and skew is their difference.

============ ====== ====== ============== ========================== ============== ========= ====
clock        sinks  corner insertion (ps) latest sink                scheduled (ps) skew (ps) run
============ ====== ====== ============== ========================== ============== ========= ====
``core_clk`` 34,313 SS     353.4          tag pool entry register    299.3 to 361.0 61.7      r24
``core_clk`` 34,313 TT     273.5          tag pool entry register    231.5 to 280.1 48.6      r24
``core_clk`` 34,313 FF     231.4          tag pool entry register    193.9 to 235.5 41.6      r24
``ring_clk`` 62     SS     45.7           ring output data register  45.1 to 45.7   0.6       r24
``ring_clk`` 62     TT     34.8           ring output data register  34.2 to 34.8   0.6       r24
``ring_clk`` 62     FF     29.1           ring output data register  28.5 to 29.1   0.6       r24
``tap_tck``  66     SS     164.2          TAP status snapshot        160.0 to 164.2 4.2       r24
``tap_tck``  66     TT     128.4          TAP status snapshot        120.5 to 128.4 8.0       r24
``tap_tck``  66     FF     108.7          TAP status snapshot        99.7 to 108.7  9.0       r24
============ ====== ====== ============== ========================== ============== ========= ====

The macro clock pins lead the register mean by 32.6 to 94.3 ps at SS, 20.6
to 69.2 ps at TT and 13.9 to 55.5 ps at FF (r24). Our clock check fails on
three items of this layout:

- the skew at SS is 61.7 ps against 50 ps, and both of its ends are macro
  clock pins (``u_buffer/u_bank2_hi`` earliest, ``u_buffer/u_bank3_hi``
  latest)
- the most lead at SS, at ``u_buffer/u_bank2_hi``, is 94.3 ps against the
  plan's 85 ps
- the least lead at FF, at ``u_buffer/u_bank3_hi``, is 13.9 ps against the
  plan's 15 ps.

All three come from the macro schedule. The tree stage hangs each macro
buffer a fixed three levels above its nearest leaf, and the new synthesis and
placement gave those levels other delays. The 85 ps bound keeps margin on the
setup of the macro inputs, and the 15 ps bound only spares hold cells at the
macro inputs. Sign-off met setup and hold in both modes at every corner
(r25).

Because the Liberty views carry the clock latency, timing at the top finds
the block registers without this table. The views check reads these figures
at the first clock and data transition of each table, with outputs at 5 fF:

========================================= ======== ======== ======== ====
figure (ps)                               SS       TT       FF       run
========================================= ======== ======== ======== ====
``core_clk`` latency, min                 220.0    176.3    152.8    r24
``core_clk`` latency, max                 366.9    282.9    238.6    r24
``cpl_out_valid`` clock to output, min    597.0    444.7    355.6    r24
``cpl_out_valid`` clock to output, max    630.5    483.3    402.4    r24
``cpl_in_valid`` setup                    -3.6     -15.1    -17.2    r24
``cpl_in_valid`` hold                     192.5    159.2    141.9    r24
``core_clk`` minimum period               824.8    691.4    637.6    r24
========================================= ======== ======== ======== ====

Setup uncertainty is 27 ps and hold uncertainty 8 ps on all clocks in both
modes. Because ``tap_tdo`` is launched on the falling edge of ``tap_tck``, the
duty cycle of ``tap_tck`` enters its budget. Both modes limit the slew at every pin of
the clock trees to 80 ps (``set_max_transition -clock_path``, derived in the
plan, section Clock-path slew limit), and the written SDCs carry the limit.
The worst pin of ``core_clk`` is at 74.0 ps at SS, 68.8 ps at TT and 66.0 ps at
FF (r24). The top's tree should hold the block's clock pin to the same limit.

The three clocks are asynchronous to one another in both modes. The block
declares no clock groups, and each path from one clock to another is bounded
by a maximum delay with a written reason in ``constraints/``.

Resets
======

Each reset is active low, asserted asynchronously into a two-stage
synchronizer on its clock and released through it. The core's synchronizer
registers its output once more, so the core's outputs change only on rising
edges of ``core_clk``, also when ``core_rst_n`` falls. The minimum lengths and
the edges come from the interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - reset
     - minimum low
     - clock during reset
     - after release
   * - ``core_rst_n``
     - 20 ns
     - ``core_clk`` running
     - The core leaves reset on the third rising edge of ``core_clk``.
       Ingress credits restart from zero, and ``rd_req_ready`` stays low
       until the ring node has sent CONFIG to the core again.
   * - ``ring_rst_n``
     - 20 ns
     - ``ring_clk`` running
     - The ring node takes a word sampled on the third rising edge of
       ``ring_clk``. The core keeps its copy of CONFIG.
   * - ``tap_trst_n``
     - 10 ns
     - none, also with ``tap_tck`` stopped
     - The TAP controller leaves reset at once and samples TMS from the
       first ``tap_tck`` edge.

The core and ring resets last four ``ring_clk`` cycles so that the far side
of each handshake between them sees the reset through its synchronizer. The
specification sets no order between the three resets, and the testbench
applies them alone and together at these lengths. Because the core waits for
CONFIG from the ring node after its reset, ``ring_clk`` must run and
``ring_rst_n`` must be high before reads can start.

TMS must be held high while ``tap_trst_n`` rises, so that the controller stays
in Test-Logic-Reset and the BIST request stays low. The crossing analysis of
sign-off takes this as given. ``test_mode`` must be low in functional
operation, because it holds the synchronizer outputs inactive.

Each reset pin is bounded by a maximum delay of one period of its clock
(888.8 ps, 5 ns and 10 ns in func, 10 ns in shift) to its synchronizer, with
clock latency ignored and no hold check. A reset therefore needs no timing
relation to its clock at the top, only its minimum length.

Port budgets
============

Each functional interface is registered at its die edge. Inputs go straight
into flops, and data, header and the other outputs come straight from flops.
The ready, valid, credit and active outputs of the core come from a flop
through one AND gate with the core reset register, so that they are low from
the first clock edge of a core reset. The budgets are the specification's
outside delays, set in ``constraints/``.

======================================== ===== ========== ============ ============ ==========
ports                                    edge  clock      period (ps)  outside (ps) inside (ps)
======================================== ===== ========== ============ ============ ==========
``rd_req_*``, ``sub_req_*``              north core_clk   888.8        400          461.8
``cpl_in_*``                             west  core_clk   888.8        445          416.8
``cpl_out_*``                            east  core_clk   888.8        355          506.8
``ring_in_*``, ``ring_out_*``            south ring_clk   5,000        2,000        2,973
``tap_tms``, ``tap_tdi``                 south tap_tck    10,000       4,000        5,973
``tap_tdo``, falling-edge launch         south tap_tck    5,000        4,000        973
every other port in shift                all   its clock  10,000       4,000        5,973
======================================== ===== ========== ============ ============ ==========

An outside delay is counted from the clock edge as it arrives on average at
the block's registers, not from the edge at the block's clock pin. The top
therefore adds the block's clock latency when it places its own edge. An
input of ``cpl_in_*`` must be at the pin within 445 ps after the mean
arrival, and the top's path from a ``cpl_out_*`` pin to its register gets
355 ps before the next edge. The inside column is what remains of the period
after the setup uncertainty.

The minimum outside delay is zero on all ports. The block holds its outputs
until the reference edge, and its inputs must hold until that edge too. With
the hold uncertainty, the port registers have a separate target of 25 ps from
the mean arrival (the plan, section Clock tree).

Block timing drives each input from ``BUFx4_ASAP7_75t_L`` and loads each
output with 5 fF. The Liberty views give each input its capacitance and each
output its delay tables by load, with a maximum load of 92.16 fF on each
output at all three corners, except ``sub_req_hdr[50]`` with 23.04 fF (r24).

Pins, sides and layers
======================

Each signal pin is placed on the die edge of its interface, in bus and bit
order, and alternates between the two layers of that edge. No pin lies on the
stretch of the south and east edges taken by the keep-out. The section Pin
order below lists each pin with its position, and
``build/views/cplt_pins.tsv`` contains the same rows with both coordinates.

===== ========================================================== ===== ====== =========== ====
edge  interfaces                                                 pins  layers pitch (um)  run
===== ========================================================== ===== ====== =========== ====
west  completion ingress                                         613   M4, M6 0.288       r24
north read requests, sub-requests                                260   M5, M7 0.128       r24
east  completion egress, posted-write order                      663   M4, M6 0.256       r24
south ring, TAP, ``scan_en``, ``test_mode``, chains 0 to 19      83    M5, M7 0.256       r24
south ``core_clk``, ``core_rst_n``                               2     M5, M7 0.256       r24
south chains 20 to 39                                            40    M5, M7 0.256       r24
===== ========================================================== ===== ====== =========== ====

The pitch is the step from one pin to the next, and each layer holds a pin
every second step. The north pins are placed at the west end of the edge,
over the splitter, and the south-west group lies within the west band under
the ring node and TAP. The scan ports of chains 20 to 39 are placed between
the south macro row and the keep-out (x = 243.8 to 253.7 um, r24), because
the chains are numbered from west to east.

Power connection
================

The block takes its supply from the bump array overhead at 50 um pitch, VDD
and VSS alternating in both directions. The array is aligned to the monitor
bump at the centre of the keep-out, at (297.86, 17.50) um in block
coordinates. Bump columns stand at x = 47.86, 97.86, 147.86, 197.86, 247.86
and 297.86 um and rows at y = 17.50, 67.50, 117.50, 167.50 and 217.50 um.
Counting columns and rows from the south-west bump, a bump is VDD when their
sum is even. That gives 15 VDD and 14 VSS bumps, because the monitor bump
would have been VSS. The chip must place the block so that its array keeps
this alignment. The IR figures below hold for this phase. The other phase, in
which VDD has the 14 bumps, was not analysed.

=================== ==================================================================== ====
layer               straps                                                               run
=================== ==================================================================== ====
M9                  under each bump column, two VDD straps west of it and two VSS straps r24
                    east of it, 2.0 um wide and 2.2 um apart, centred 2.1 and 6.3 um
                    from the column, 12 straps a rail
M8                  a VDD and a VSS strap every 12.5 um, 2.0 um wide, VDD centred at     r24
                    y = 15.5 um and VSS at y = 19.5 um plus multiples of 12.5 um, 20
                    straps a rail
=================== ==================================================================== ====

The four straps of a column lie within the 16 um pad of its bump, and each
bump must connect to the two M9 straps of its rail. Sign-off fed each rail
at three points along both of its straps under each pad of that rail
(90 VDD and 84 VSS points, r24). The LEF abstract gives both M8 and M9 straps
as VDD and VSS pins, so the top can join the grid on either layer. It
obstructs M1 to M7 and the implant layers over the die except the keep-out,
and puts no obstruction on M8 and M9, which carry only the straps.

The 35 x 35 um keep-out at the south-east corner (x = 280.36 to 315.36 um, y
= 0 to 35 um) holds the switch's process and temperature monitor. Inside the
block it is a placement and routing blockage on all layers, and no strap
crosses it. The abstract leaves it open, so that the top places the monitor
and routes to it there. The monitor bump feeds only the monitor and is not a
source for the block grid.

The static IR analysis of r24 held the bump feed points at 0.630 V and put
the peak-workload power of the power check in the grid, about 117 mA a rail
(147 mA at 1.25 times peak). The table gives the drop within the block, from
the M9 feed points to the worst cell (see the Static IR drop map):

==== ============= ========== =============== ============== ======================== ====
rail at peak (mV)  at peak    1.25 x peak     1.25 x peak    left for the top at      run
                   (%)        (mV)            (%)            1.25 x peak (mV)
==== ============= ========== =============== ============== ======================== ====
VDD  7.24          1.15       9.05            1.44           9.85                     r24
VSS  7.82          1.24       9.78            1.55           9.12                     r24
==== ============= ========== =============== ============== ======================== ====

The limit is 3% of the supply per rail at 1.25 times peak power, 18.90 mV.
Because the drops of the block and of the supply path above its feed points
add, the bumps and whatever lies above M9 get the remainder in the last
column if the chip holds the whole path to that limit. The power and IR
figures are estimates, because the macros are charged the access power
stated in the specification in place of a model. The IR map does not include
electromigration.

Scan
====

The block has full scan in 40 chains, each on one clock. Chain ``n`` runs
from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` high shifts each chain
by one bit a cycle of its clock, and also opens the clock gates through their
test enable. ``test_mode`` is high during shift and capture and
holds the reset synchronizer outputs inactive. Each ``scan_out`` is ANDed
with ``scan_en`` and is therefore low in func.

============ ============ ====== =============================== ====
chains       clock        count  flops                           run
============ ============ ====== =============================== ====
3            ``ring_clk`` 1      60                              r24
13           ``tap_tck``  1      54                              r24
the other 38 ``core_clk`` 38     902 on 17 chains, 903 on 21     r24
all                       40     34,411                          r24
============ ============ ====== =============================== ====

Because the chains are stitched by location after the first placement, the
clock of each chain and the order of flops on it belong to the layout and not
to the interface. The stitch writes the chain, clock and position of each
flop with the layout (``4_cts.scan_chains.tsv`` in the flow
results). Sixteen flops stay off the chains, those with an asynchronous reset:
the two stages of the core, ring and TAP reset synchronizers that the reset
pin clears, the TAP state machine and instruction register, the BIST request
flop and the ``tap_tdo`` flop. The third stage of the core reset synchronizer
has no reset and is on a chain.

The shift rate is 100 MHz, the 10 ns period of the shift constraints on all
three clocks, and a load of the longest chain takes 903 cycles (9.03 us).
The scan shift run on the final netlist shifted 1,000 bits through each of
the 40 chains with the expected length and polarity (own checks, r24). The
macros are not on the chains and are tested by memory BIST.

Memory BIST through the TAP
===========================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. IDCODE
(``0x1``, the reset instruction) reads ``0x1C917001``, BIST (``0x8``) selects
a 16-bit control and status register, and all other codes are BYPASS. A run
goes as follows:

1. Write CONFIG with ``bist_enable`` set through the ring (``0x001A`` keeps
   the reset values of MRRS and MPS).
2. Wait until the core is idle, which STATUS bit 1 shows. A request at any
   other time sets ``refused`` and nothing runs.
3. Load BIST and shift a 1 into bit 0 of the data register. Update-DR raises
   the BIST request.
4. Wait at least 2,600 ``core_clk`` cycles (2.31 us at 1.125 GHz). The run
   is 2,560 accesses of March C- over all 12 macros.
5. Capture and shift out the status word, ``{0, refused, running, done,
   fail[11:0]}`` from bit 15 down. Each fail bit names one macro, as listed
   in the table of the specification. Because Update-DR sets the request
   from bit 0 of the value shifted in, a 1 must be shifted into bit 0 while
   polling.
6. Shift a 0 into bit 0 to drop the request. The core then takes its macros
   back, and ``done``, ``fail`` and ``refused`` clear.

Until the request falls the macros belong to BIST and ``rd_req_ready`` stays
low. The TAP must not pass through Test-Logic-Reset during a run, since that
clears the request, as ``tap_trst_n`` does. A run overwrites the buffer,
context and parent table. STATUS bits 2 to 4 show running, done and failed
on the ring as well. The details are in the interface specification, section
Test access port and memory BIST.

The status word crosses into the ``tap_tck`` domain through a handshake that
moves only while ``tap_tck`` runs. The controller must therefore run at least
16 test clocks (in Run-Test/Idle, for example) before each Capture-DR whose
value it waits for, also after a reset during which ``tap_tck`` stood still.

Memory BIST passed on the final netlist with fail map ``000`` from eight
random start states, which start each stage of the status handshake at 0 and
at 1, and from all-unknown flops with each reset at its minimum length and
``tap_tck`` running through them (own checks, r24).

Register ring
=============

The block is one node of the chip's 16-bit register ring on ``ring_clk``.
The node delays each word by one ``ring_clk`` cycle and acts on a frame
whose hop count has reached zero. The ring master therefore addresses it by
its position in the ring. It contains four registers: ID (``0xC917``),
CONFIG, DROPPED and STATUS. The frame format and the register fields are in the
interface specification, sections Register ring and Configuration and status
registers.

While ``ring_rst_n`` is low the node drops all words it receives and drives
``ring_out_valid`` low. A ring reset of this block therefore breaks the chip
ring for its length. A status read may be up to 16 ``ring_clk`` cycles old,
and reads 0 after a ring reset until the first refresh arrives.

What the top must provide
=========================

- ``core_clk`` at 888.8 ps, ``ring_clk`` at 5 ns and ``tap_tck`` at 10 ns or
  slower in func, and all three at 10 ns in shift, asynchronous to one
  another in both modes.
- Its boundary registers timed to the port budgets above, with the block's
  clock latency from the Liberty views.
- Resets of at least the minimum lengths, with ``core_clk`` and ``ring_clk``
  running through their resets and TMS high while ``tap_trst_n`` rises.
- ``scan_en``, ``test_mode`` and all ``scan_in`` low in functional
  operation, as the func constraints assume.
- The partners' side of each interface as the specification states it. The
  fabric sends a beat only on a credit and a completion's beats in
  consecutive cycles. The GPU port holds MPS/64 to 32 egress credits ahead,
  counts its posted writes on ``cpl_out_pw_seq`` and answers a query in the
  next cycle. The switch owns completion timeout, since the block has no
  timers.
- The bump array at the alignment and phase above, each bump joined to the
  M9 straps of its rail, and the monitor and its bump in the keep-out.
- A supply path above the M9 feed points within what the block leaves of the
  IR limit.
- Drawn layouts of the three macro types in the chip's GDS merge.
- A place for the node in the register ring, and the ring master's hop
  counts for it.
- A TAP controller that runs at least 16 test clocks before each Capture-DR
  of the BIST status whose value it waits for.

Two facts matter for gate-level simulation of the chip. The 2-bit tag
generations are held in flops that no reset clears, and the project's
simulations start them from random values, as power-up would. The
synchronizers of the BIST status handshake have no reset either. From an
all-unknown start they are cleared only if ``tap_tck`` runs through the core
and TAP resets. A chip-level simulation should therefore toggle it there, or
start from random values.

Sign-off leaves some checks to the chip. On r25's GDS the DRC deck ran on
the default draw of 173 of the 864 windows of the die and found no marker
beyond the stock rules. The other windows were not checked. The PDK has no
antenna rules. Because the PDK has no LVS deck, LVS traced the GDS metal to
the cell pins with the macros as black boxes (r25). The equivalence check
compared the netlist with the RTL with ``scan_en`` at 0 only.

.. include:: pin_order.rst
