Kenyaite-CPLT plan
==================

Kenyaite-CPLT is the peer-read completion tracker of one x16 GPU port of the
switch. It takes peer read requests from the GPU port, cuts them into
sub-requests that the switch issues under switch tags, collects the
completions that return under those tags in a 64 KB reassembly buffer, and
sends completions back to the GPU under the original requester tag, in
address order and behind earlier posted writes. The block is one flat level
(``cplt``) in ASAP7 at 1.125 GHz with a block-level power grid and 12 SRAM
macros. The behaviour at the ports and registers is defined in the interface
specification (Kenyaite-CPLT interface), which this plan cites by section and
does not repeat.

Units
-----

===================== ==========================================================================
module                job
===================== ==========================================================================
``cplt_splitter``     takes a read, a parent slot and a tag per piece, writes the context and
                      parent entries, issues the sub-requests
``cplt_tag_pool``     free map, one allocation a cycle, frees from merge, per-tag state in flops
                      (present and poison bits per line, dwords due, next tag, generation)
``cplt_context``      two ``fakeregfile_128x64`` (tags 0 to 127, 128 to 255) with requester ID,
                      tag, attributes, offset and parent index
``cplt_parent_table`` two ``fakeram7_128x64`` (128 x 128 bits) for the egress header fields, and
                      flops for each parent's release offset, bytes left, head tag and stamp
``cplt_ingress``      credits, FIFO, header decode, context lookup, rotation and residue into
                      whole lines, bank writes, forward copy
``cplt_buffer``       four banks of two ``fakeram7_256x256``, a two-entry write queue and a read
                      register per bank, bank arbitration
``cplt_merge``        head check, release in address order, posted-write query, egress header
                      and credits, tag and parent frees
``cplt_ring_node``    ring node and registers on ``ring_clk``, handshakes to the core
``cplt_tap``          IEEE 1149.1 TAP on ``tap_tck``
``cplt_mbist``        March C- controller on ``core_clk`` for all 12 macros
wrappers              ``cplt_sram_256x256``, ``cplt_sram_128x64``, ``cplt_regfile_128x64``,
                      ``cplt_clock_gate``, ``cplt_sync``, ``cplt_reset_sync``
===================== ==========================================================================

A read request enters at the north edge. The splitter cuts it into pieces,
takes a tag for each, writes the tag context and the parent entry, and sends
the sub-requests back out at the north edge. Completions enter at the west
edge. Ingress looks up the context by tag, aligns the payload to the address
and writes whole 64-byte lines through the write queues into the banks. Each
line also goes forward to merge. Merge releases each parent's lines in address
order, from the forward copy or from the bank, and sends completions out at the
east edge. It frees a tag when the tag's last line has left, and a parent when
the parent's last tag is free.

Splitting, buffer and alignment
-------------------------------

The piece rule is given in the interface specification, section Read
requests and sub-requests. Because every cut lies on a 64-byte line boundary,
each line belongs to one sub-request, and a piece touches at most four lines.

Slot ``t`` holds the data of tag ``t`` as four lines, line ``l = addr[7:6]``.
Line ``l`` of slot ``t`` is stored in bank ``(l + t[1:0] + t[3:2]) mod 4`` at
row ``t``, so that single-line completions of consecutive tags spread over all
four banks. The two macros of a bank (bits 255:0 and 511:256) have no write
mask and are written together, one whole line at a time. Bytes of a line
outside its sub-request are don't-care.

Because fabric data arrive packed from lane 0, a beat of an unaligned
completion straddles two lines. Ingress rotates each beat by dwords (by
``lower_addr`` bits 5:2) and merges it with the residue of the previous beat.
It emits one whole address-aligned line a cycle and flushes the last partial
line after ``cpl_in_eop``. No line is shared between two completions, because
completers split only on 64-byte boundaries. The egress bus is address-aligned
as well and needs no rotator.

Each line is written to its bank (write-through), and a copy goes forward to
merge. The copy is speculative. Merge sends it only when the line is the
parent's next, the posted-write answer is clear and an egress credit is held.
Otherwise the copy is dropped and the line is read from the bank later.

The macros are single-port. A bank write waits in the bank's two-entry write
queue while a read uses the bank, and a full queue takes the bank ahead of the
read. A read of a line still in a queue is served from the queue. Merge reads
one or two lines ahead into a staging buffer to keep egress from waiting
inside a packet. Because a full queue writes ahead of the read, it always has
room for the one line that ingress sends a cycle, so ingress never waits for
the buffer. No beat is lost, because the FIFO holds every credited beat and a
credit returns only when its beat leaves the FIFO.

Sizes and margins
-----------------

Cells
~~~~~

The block is planned at about 103,000 synthesized cells, 34,000 of them flops,
at NUM_TAGS 192. Cell counts are those of the synthesized netlist, without
macros, tap and filler cells. The flat netlist that layout reads is given under
RTL freeze.

The count by unit comes from a second synthesis of the same RTL, constraints
and settings, in which each unit and macro wrapper keeps its ports (run r09,
``make synth-hier``). Clock gates and synchronizers count in the unit that
contains them. The 995 clock gates count as other cells, because only cells
with a flip-flop in their Liberty count as flops. The macro wrappers contain
the BIST multiplexers and read compare of the 12 macros. The top glue contains
the core and ring reset synchronizers and the tie cells of the 40 scan
outputs.

.. Generated by make synth-hier (scripts/units_table.py) from the hierarchical synthesis.

============== ======= ====== =============== ======
unit             cells  flops cell area (um2) macros
============== ======= ====== =============== ======
splitter         3,270  1,044             486
tag pool        26,229  7,186           4,181
context             73      1               8
parent table    28,846  8,967           5,071
ingress         15,574  6,747           2,835
buffer          11,718  4,694           2,199
merge           12,900  5,303           2,268
ring node          327     93              46
TAP                291     84              43
MBIST              194     37              24
macro wrappers   4,635     16             436     12
top glue            63      4               4
total          104,120 34,176          17,603     12
============== ======= ====== =============== ======

The hierarchical total is 700 cells (0.7%), 8 flops and 178 um2 (1.0%) above
the flat netlist. Each unit is mapped separately, because logic is not merged
or restructured across a kept port. Eight bits of the ingress line and stream
metadata stay, because they drive the port of the forward copy to merge. The
flat run removes them as unread. The rows therefore give the share of each
unit and match the flat count only to within that 0.7%.

The tag pool and the parent table take 53% of the cells. Their per-entry state
is held in flops with several write sources and read ports, at 3.2 to 3.7
cells a stored bit, the flop included. NUM_TAGS mainly changes the tag pool,
at about 137 cells and 37 flops a tag. Over the range 192 to 256 that is about
8,700 cells (an estimate from the tag pool alone).

The first estimate was 20,000 scan flops and 28,000 other cells. The scan flop
(SDFHx1, 1.350 x 0.270 um) is 0.3645 um2, and the other cells average about
0.097 um2 (2-input gates, inverters, AO and OA cells and buffers of 0.044 to
0.131 um2). That gives 7,290 + 2,716 = 10,006 um2 of cells.

Counting the storage that each unit needs at NUM_TAGS 256 gave more flops.
This count is an estimate from the architecture, not a synthesis result.

============================ ====================================================================== =======
unit                         main storage                                                           flops
============================ ====================================================================== =======
ingress                      8-entry FIFO of 543 bits headed by the input register, residue, line   5,400
buffer                       4 x 2 write-queue entries of 522 bits, 4 read registers                6,200
merge                        staging (2 lines), forward repeater, egress and query                  2,400
parent table flops           128 parents x 48 bits                                                  6,100
tag pool                     256 tags x 34 bits, the free map included                              8,700
splitter, context, control   request and output stages, ring, TAP, MBIST                            600
total                                                                                               29,400
============================ ====================================================================== =======

This was about 47% above the first estimate. The synthesis at 192 tags has
16% more flops than this count at 256 tags, mostly in merge (5,303 against
2,400) and the parent table (8,967 against 6,100).

Macros
~~~~~~

====================== ===== ============== ========== ==========
macro                  count size (um)      um2 each   um2
====================== ===== ============== ========== ==========
``fakeram7_256x256``   8     33.25 x 84.00  2,793.0    22,344.0
``fakeram7_128x64``    2     16.72 x 21.60  361.2      722.3
``fakeregfile_128x64`` 2     8.36 x 33.60   280.9      561.8
total                  12                              23,628.1
====================== ===== ============== ========== ==========

Each macro has its signal and clock pins on M4 at its west edge (in R0) and
blocks M1 to M4 over its whole area. The PDK models the macros at one typical
corner (218 ps access, 50 ps setup at 0.7 V and 25 C), so timing figures
through a macro are estimates.

Outline
~~~~~~~

Starting utilization is cell area plus macro area over the core area, with the
keep-out counted as core. At 54% and 1.2:1 the first estimate gives:

- area (10,006 + 23,628) / 0.54 = 62,285 um2
- width sqrt(62,285 x 1.2) = 273.4 um, height 273.4 / 1.2 = 227.8 um
- on the grid, with the width a multiple of 0.432 um (eight sites, nine M5
  tracks) and the height a multiple of 2.16 um (eight rows, 45 M4 tracks, so
  that macros flush with an edge keep their pins on track), 273.02 x 226.80 um,
  61,922 um2, utilization 54.3%, ratio 1.20

The die adds 2.16 um on each side, 277.34 x 231.12 um. The per-unit count
would give 10,716 + 2,716 = 13,432 um2 of cells and (13,432 + 23,628) / 0.54 =
68,630 um2, about 287 x 239 um. The outline is recomputed by the same rule
from the synthesized cell area at RTL freeze. The macro rows stay flush with
the north and south edges, so extra height goes to the central band and extra
width to the bands at the sides.

RTL freeze
~~~~~~~~~~

RTL freeze is declared at commit ca21884. Later RTL changes need a reason
from a report, a review finding or a failing test. Since then the RTL has
gained the tag loop's assertions (c60f878) and the defect mends of commits
21c637c to 56b3e28. At the freeze the synthesized netlist has 103,420 cells
and 34,168 flops, and the rule above gives the outline, which is now fixed in
the flow settings:

=============== ============ ============ ============
outline         width (um)   height (um)  area (um2)
=============== ============ ============ ============
core            311.040      259.200      80,621.6
die             315.360      263.520      83,103.7
=============== ============ ============ ============

Starting utilization is 54.0% at the floorplan (19,915 um2 of cells with
their scan flops and 23,628 um2 of macros), as reported by our utilization
check on run r07.

Macro rows, channels and the central band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The height holds two rows of 84 um macros and the central band, 226.80 - 2 x
84.0 = 58.80 um. The width holds the west band, two bank pairs standing back to
back, and the east band, 36.0 + 2 x (33.25 + 24.0 + 33.25) + 56.02 = 273.02 um.

The channel width comes from vertical tracks. A bank's channel carries its
write data down from the central band and its read data up to it, about 1,040
vertical nets. M3, M5 and M7 give 1/0.036 + 1/0.048 + 1/0.064 = 64.2 tracks per
um. At 70% usable after power straps and detours that is 45 tracks per um, so
the channel needs 1,040 / 45 = 23.1 um, and we use 24 um. A 1.08 um halo on
each macro leaves 21.8 um of rows (1,835 um2) for the write queue and read
register, about 1,560 flops or 570 um2.

The band height comes from horizontal tracks. East of the first channel the
band carries the write bus with the forward copy (about 546 nets), the read bus
of the first bank column (516) and control (about 200), 1,260 nets in all. M4
and M6 give 1/0.048 + 1/0.064 = 36.5 tracks per um, 2,144 tracks over 58.80 um,
and the band uses 59% of these raw horizontal tracks. The read data of the two
banks of a column are muxed at the band, and one 512-bit bus continues east.
The band therefore does not carry four read buses.

Pins
~~~~

Pin counts come from the port widths in the interface specification, section
Ports. Spans are on the die edge, less 2 um at each corner and the keep-out's
35 um. The west edge has 611 inputs and 2 outputs. The east edge has 611 beat
and header outputs, credit and active, 16 bits of ``cpl_out_pw_seq`` and 34
query pins. The south edge has 2 core clock and reset pins, 36 ring, 5 TAP and
82 scan pins (40 chains, ``scan_en`` and ``test_mode``).

===== ================================= ===== ======== ======================== ==========
edge  ports                             pins  layers   pitch per layer (um)     span (um)
===== ================================= ===== ======== ======================== ==========
west  ``cpl_in_*``                      613   M4, M6   0.576 (12 and 9 tracks)  177 of 227
east  ``cpl_out_*``                     663   M4, M6   0.480 M4, 0.512 M6       170 of 192
north ``rd_req_*``, ``sub_req_*``       260   M5, M7   0.240 M5, 0.256 M7       33 of 36
south clock, reset, ring, TAP, scan     125   M5, M7   0.480 M5, 0.512 M7       groups
===== ================================= ===== ======== ======================== ==========

Pins alternate between the two layers, which halves the density on each. On
M4 alone at six tracks the east pins would fill 191 of the 192 um stretch. The
north pins sit over the west band above the splitter. On the south edge the
ring, TAP, ``scan_en``, ``test_mode`` and the scan ports of chains 0 to 19
(83 pins) are in the west band, ``core_clk`` and ``core_rst_n`` in the middle
over the backs of the bank pairs, and the scan ports of chains 20 to 39 (40
pins) between the south macro row and the keep-out.

The pitches and spans in the table were planned on the first-estimate outline
with 32 chains. The pitches of the built layout are listed in the integration
notes, section Pins.

The keep-out is the 35 x 35 um square at the south-east die corner. It is a
placement and routing blockage on every layer, and no power strap crosses it.
It takes 35 um from the east and south edges, where no pin lies, and the bump
over it feeds only the monitor.

Clocks and resets
-----------------

============ ===================== ============ ============================
clock        func period           shift period relation
============ ===================== ============ ============================
``core_clk`` 888.8 ps (1.125 GHz)  10 ns        functional ports, MBIST
``ring_clk`` 5 ns                  10 ns        asynchronous to the core
``tap_tck``  10 ns                 10 ns        asynchronous to the core
============ ===================== ============ ============================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock in both
modes. ``tap_tdo`` and the BIST request are launched on the falling edge of
``tap_tck``.

Each reset is asserted asynchronously into a two-stage ``cplt_reset_sync`` on
the clock of its domain, which must be running, and released through it. The
core's synchronizer registers its output once more, in a flop without a reset,
so the core reset asserts and releases on a rising edge of ``core_clk``. The
outputs gated by it then never change between edges, and the enable of the tag
generations, which no reset clears, never sees an asynchronous reset. Core
flops use synchronous reset, because the PDK has no scan flop with an
asynchronous reset. The core reset is an ordinary timed path at 888.8 ps from
that register, buffered as a tree to every core flop and to the output gates.
``tap_trst_n`` resets the TAP state machine and instruction register
(DFFASRHQNx1), the BIST request and ``tap_tdo`` directly, so the TAP resets
with ``tap_tck`` stopped. Each reset input must reach its synchronizer within
one period of its clock, which is set as a maximum-delay constraint with a
written reason.

The minimum reset lengths in the interface specification, section Resets,
follow from the slowest clock that each handshake involves. The core and ring
resets last four ``ring_clk`` cycles (20 ns), so the far side of the
configuration and status handshakes sees the reset through its two-stage
synchronizer and one more cycle. That is more than 22 core cycles, well beyond
the three release stages and the eight-cycle pipeline that a core reset clears.
The TAP reset lasts one ``tap_tck`` period (10 ns), and the core sees the BIST
request fall within three core cycles (2.7 ns).

============================= ===========================================================
crossing                      scheme
============================= ===========================================================
ring to core, CONFIG copy     request and acknowledge, data held by the ring
core to ring, status          free-running request and acknowledge, data held by the core
TAP to core, BIST request     level through a two-stage ``cplt_sync``
core to TAP, BIST status      free-running request and acknowledge, data held by the core
============================= ===========================================================

Each path from one clock to another is bounded by a maximum delay of one core
period, with clock latency ignored and no hold check. Held data therefore
settle before the synchronized request samples them. No clock groups are
declared, so that an unplanned crossing shows up as a timing failure. The
functional ports are all synchronous to ``core_clk``.

Clock tree
~~~~~~~~~~

The ``core_clk`` pin sits in the middle of the south edge, over the backs of
the bank pairs. The trunk runs 84 um north on M5 to M7 over the macros to the
root buffer at the centre of the central band. The 14 macro clock pins (one
on each SRAM, ``rclk`` and ``wclk`` on each register file) are sinks of the same
tree, scheduled ahead of the registers (see Macro clock schedule). Each macro
clock pin has a separate buffer, because at 25 fF it loads the tree like about
50 flop clock pins.

Our clock check holds each of the three trees to a global skew of at most
50 ps, read against each sink's scheduled arrival, and an insertion delay of
at most 400 ps at every corner. Port registers
are held within 25 ps of the mean arrival, because of the zero minimum outside
delay and the 8 ps hold uncertainty at the ports. The ring and TAP trees are
local to the south-west.

Registers with an enable are clock gated through ``cplt_clock_gate``: the FIFO
entries, the write queue entries, the staging lines, the per-tag and
per-parent state in groups of 16, and the macro port registers.

Clock tree buffers and the threshold plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 recovers power without a change to the RTL, in two steps: the
clock tree's buffers, and a threshold swap on the routed database.

Up to release 1.0 the tree was built of one cell, BUFx12 SLVT, with a BUFx24
SLVT root on every net that the tree builder starts a tree on. That is each
clock port and each of the 995 clock gates, whose branches hold about 34 flops
on average. In the sign-off power table of r11 those 995 roots leak 0.98 mW at
SS, more than the synthesized logic. The tree builder now picks each root,
each buffer that drives registers and each branch buffer from BUFx4, BUFx6f,
BUFx8, BUFx12, BUFx16f and BUFx24, by load. The trunk stays BUFx12. In r12, 734 of the
roots behind the gates came out as BUFx4 and 7 as BUFx24, and the port roots as
BUFx6f and BUFx16f.

The tree stays SLVT. Run r12 also built a tree with LVT roots and leaves
under the SLVT trunk. Its leakage at SS was 0.27 mW against 0.67 mW for the
SLVT tree (default activity, flow estimate), and its insertion delay was
357.8 ps at SS. But a branch behind a clock gate (an LVT gate and an LVT root)
and a free branch (an SLVT buffer and an LVT leaf) do not scale alike from
corner to corner. A register at the ports lay early against the mean at SS
and late at FF. The layout stages time both corners in one session against
one reference register, so they padded the input paths for hold. Setup at SS
then fell to 38.1 ps in the ECO stage's reading, against 48.8 ps for the
SLVT tree and 53.2 ps for the 1.0 layout. An all-LVT tree already reached
395 ps at placement, with the limit at 400 ps (r05 measured 420.8 ps on the
routed layout). The tree's SLVT leakage is made up by the threshold swap.

Synthesis and layout use LVT cells, with SLVT where timing repair needs them.
RVT cells come in only by the ECO stage on the routed database (``make eco``,
``flow/eco.tcl``). The kit draws the RVT, LVT and SLVT variants of a cell with
the same outline and pins, so a swap changes only the base layers. Sign-off's
``[frozen]`` check holds the final layout to the routed database before the
ECO, every routing and via layer included. The stage swaps LVT cells to RVT
and SLVT cells to LVT, and those on to RVT where slack remains. Flops are
swapped too. The clock tree, the clock gates, and the XOR, XNOR and half-adder
cells keep their threshold. The kit's fast RVT library times those three cells
with other arcs than its other libraries.

The stage times one corner and mode a session, on parasitics that it extracts
with the kit's cut resistances. Make runs it in four steps: ``extract`` writes
the routed DEF and its parasitics, ``choose`` picks the swaps, ``check`` takes
back those that break a check, and ``write`` applies the list and writes the
database, DEF, netlist and SPEF. It picks swaps at SS in ``func`` in rounds:
each round swaps together the cells whose setup slack exceeds the margin by
300, 150, 80, 40, 20, 10 and then 0 ps. A path that then breaks the rule gives its
swaps back: first this round's swaps on the path, then any on it, then the
cells beside it (loads of its nets, and drivers of its cells' inputs two
levels back, since the timer takes the slowest edge over a cell's inputs).
The stage then checks setup at SS in ``shift`` and hold at FF in both modes,
and takes back each swap that breaks one of them. The rule is the same for
each check. An end at or over its margin before the ECO stays at or over it,
and an end under it may lose at most 0.5 ps.

The margins follow from the bars kept for release 1.1: setup slack of at least
+60 ps at SS and hold slack of at least +8 ps at FF, both in ``func`` and read
by sign-off. On the r11 layout, the ECO stage's reading of setup at SS was
1.5 to 3.8 ps below sign-off's on each of the five ``core_clk`` ends in
sign-off's path report. A setup margin of 60 ps in the stage's reading would
therefore hold at sign-off. The stage takes 65 ps, which leaves 5 ps for a later
fix. Its reading of hold at FF was 2.6 to 3.8 ps above sign-off's on the five
worst ``core_clk`` ends. The hold margin is therefore 8 + 3.8, rounded up to
12 ps. A slower cell only adds to hold, so the hold checks take back a swap
only where a register's hold time or clock load moved.

A timing fix goes into the same stage. It is a table of cells and the masters
they take, ``flow/eco_fixes.tsv`` (``ECO_FIXES``, instance and master a line).
The stage refuses a fix that changes a cell's outline or pins
(``make eco-fixes-fails`` tries one). The fixes stand before the swaps are
picked, are timed by every check and are written with the swaps, so
``[frozen]`` still holds. Release 1.1 has one such fix. The layout stages had
put three hold buffers on each of two input paths, ``rd_req_valid`` to
``request_hdr[116]`` and ``[122]`` of the splitter, beyond their need. Those ends
then had 48.2 and 52.8 ps of hold at FF in the ECO stage's reading, and 51.7 and
52.2 ps of setup at SS at sign-off, under the bar of 60 ps. The six buffers move
from LVT to SLVT (run r13). A fix that adds or moves cells needs routing
again. Such a fix adds the incremental global and detailed routing of the
touched nets to the write step, and lists those nets under the ``except`` of
``[frozen]``, with its reason.

Clock-path slew limit
~~~~~~~~~~~~~~~~~~~~~

Both modes' constraints hold every pin of the clock trees to 80 ps of slew
(``set_max_transition -clock_path``): the tree's buffers, the clock gates, and
the clock pins of flops and macros, at every corner. The kit characterises its
flops and clock gates at clock slews from 5 to 320 ps in steps of two, and its
Liberty limit is 320 ps, far beyond what a tree at this period should give.
The clock slew at a pin moves the flop's clock to QN and the constraints
around the clock edge (Liberty tables at 2.88 fF and a data slew of 20 ps):

================================= ====== ====== ====== ====== ======
at a clock slew of (ps)           corner 20     40     80     160
================================= ====== ====== ====== ====== ======
SDFHx1 RVT clock to QN, rise (ps) SS     96.6   103.4  114.1  129.1
SDFHx1 LVT clock to QN, rise (ps) SS     72.9   77.5   83.5   91.4
SDFHx1 RVT hold of D (ps)         FF     1.3    5.3    12.1   17.3
ICGx1 LVT setup of ENA (ps)       SS     45.2   51.6   56.8   72.7
================================= ====== ====== ====== ====== ======

The limit comes from the skew bar and the tree's design. Skew is read at the
clock pins, at most 50 ps at every corner, and the tree builder is held to
30 ps (``CTS_MAX_SKEW``). A flop's clock to QN moves with the slew at its own
pin, which the skew figure does not count, so the remaining 20 ps are kept
for that spread. Between a flop next to its leaf buffer (about 20 ps) and one
at the limit, the clock to QN of an RVT flop at SS grows by 17.5 ps at 80 ps,
and would grow by 32.5 ps at 160 ps. 80 ps is the largest table point that
keeps the spread inside the bar. It is also where the clock gates' enable
setup starts to climb (5.2 ps from 40 to 80 ps, 15.9 ps from 80 to 160 ps).
The limit holds at every corner, and SS, with the slowest edges, binds.

Every layout stage and the ECO stage read the constraints with the limit.
The tree builder takes ``set_max_transition -clock_path`` as the aim of its
leaves unless it is given one. Aimed at 80 ps, the leaves drove the register
clock pins with 62.4 ps edges (32.6 ps before), the flops' clock to QN and
hold times moved with them, and the repair behind the tree added 9,117 hold
cells against 7,145 (run r19, build A, which rebuilds r16's variant A). The
builder therefore aims its leaves at 32.6 ps (``CTS_SINK_SLEW``), the aim it
took from the libraries for releases 1.0 to 1.2, and keeps the constraints'
80 ps at every other pin of the tree. A tree built under the Liberty limit of
320 ps instead left its macro clock pins at up to 160 ps (build D of r19).
Built under the constraints' 80 ps, the tree came out of routing with a
gated branch's buffer input at 82.9 ps at SS (after r20), so the builder
works to 70 ps on the nets inside the tree (``CTS_TREE_SLEW``), and the
constraints are read again once the tree stands.

Macro clock schedule
~~~~~~~~~~~~~~~~~~~~

Every input of the SRAMs and register files has a hold time of 50 ps in the
kit's views, and the constraints add 8 ps of hold uncertainty. A register's
clock to QN at FF is 37 ps (SDFHx1 LVT, early derate), so a macro input fed
straight from a register beside the macro misses hold by about 18 ps when the
macro is clocked with the registers. Release 1.2 clocked them together, and
hold repair put 1,507 cells on the macro inputs. Those cells sat on the macro
input setup paths at SS as well; the worst path of build B ran through five of
them into ``addr_in[0]`` (run r19).

The macro clock pins therefore lead the register mean. The tree stage hangs
each macro's buffer three levels above the leaf buffer nearest to it
(``MACRO_CLOCK_LEAD_LEVELS``), behind one branch buffer for each tree net that
carries macros. The branch buffer, a BUFx24, stands beside the tree cell whose
net it shares, so that net gains one short stub. Each macro buffer stands
halfway between its branch buffer and the macro's clock pin. Hung on the tree
nets directly, six macro buffers loaded one net with 64 fF of wire and held
the registers below it 18 ps late, and the register skew at SS grew to 65 ps
(build F of r19). With the macro buffers beside the leaves, one BUFx12 branch
buffer drove the inputs of six of them at 99.2 ps at SS, over the
clock-path limit (run r20), and a BUFx24 at 91.3 ps; halfway, the worst macro
pin saw 66.5 ps at FF and 69.2 ps at TT.

The halfway point can lie inside a macro or beside it. A row that ends at a
macro's halo takes its supply through the M1 and M2 rails from the last M5
strap before the halo, 5.4 um apart. In build P (run r20's record) the
legalizer put the two buffers of the first pair of banks at such a row end,
on one VSS rail, and sign-off's IR check read the block's worst VSS drop
there: 12.0 mV (1.91%) against 8.6 mV for the next spot. The tree stage
therefore moves a macro buffer along its row until it is at least one strap
pitch clear of every macro's halo, so that a strap stands on each side of it,
and moves a buffer that comes within two rows of another one four rows up,
onto rails of its own (``flow/cts.tcl``).

The lead at each corner is the register mean less the macro pin's latency:

======= ======= ===== ===== ==================== ==========================
corner  planned least most  r19 build J, 14 pins  bound from
======= ======= ===== ===== ==================== ==========================
SS      63      28    85    42.7 to 76.3         setup of macro inputs
TT      44      20    150   25.4 to 54.7         hold of macro read paths
FF      33      15    150   15.9 to 43.6         least: hold of macro
                                                 inputs; most: hold of
                                                 macro read paths
======= ======= ===== ===== ==================== ==========================

The planned lead is the mean over the 14 pins in build J. The least lead comes
from hold at FF. At 15 ps the register-fed inputs miss hold by 3 ps, which
one HB2 cell makes up, and build J kept 84 hold cells on macro inputs against
1,469 in build G without the lead. The least leads at SS and TT are the FF
value scaled by the tree's own ratio between corners (mean leads of 63.1, 43.9
and 33.3 ps in build J). They are no timing limit: hold at those corners has
more room than at FF.

A pin's lead plus the slack of a path that the lead takes time from stays the
same when only the lead moves. The most lead at a corner is therefore the
least, over the macro clock pins, of the pin's lead plus the slack of its
macro's input setup (the lead takes from it) or of its read paths' hold (the
lead takes from that too), less the margin that the path must keep. The read
paths' setup and the inputs' hold gain from the lead.

- SS: input setup, read before the ECO stage against its 65 ps margin. In
  build J the worst macro input end had +90.0 ps, on the second register file,
  whose pins lead by 67.4 and 68.1 ps: about 92 ps. The bound of 85 ps keeps
  7 ps of that. Build P (run r20's record, after r20) reads 101.6 ps, at the second register file's
  write clock (lead 83.2 ps, input setup +83.4 ps after routing).
- TT and FF: input setup has at least +255 ps at TT and +346 ps at FF in
  build P, so the read paths' hold binds, less the hold margin of 12 ps. The
  bound is 159.4 ps at FF (``u_parent_table/u_parent_lo``, lead 39.0 ps, read
  hold +132.4 ps after routing) and 161.0 ps at TT (the same macro, lead
  52.0 ps, read hold +121.0 ps on the final layout). The bound of 150 ps keeps
  about 10 ps of that. Up to release 1.3's record run these two bounds were
  the SS bound scaled by the tree's ratio (59 and 45 ps); build P's most leads
  of 60.2 and 46.8 ps at TT and FF, at ``u_context/u_context_0``'s read clock,
  broke them without any path coming near a limit.

In practice the skew check binds first: a macro pin that leads by more than
the planned lead plus the 50 ps skew limit fails it.

Our clock check reads each register at its latency and each macro pin at its
latency plus the planned lead, and holds the spread to 50 ps. It checks the
least and the most lead at each corner on their own.

Repair margins
~~~~~~~~~~~~~~

The repairs of the placement, tree and routing stages aim at a setup slack of
60 ps (``SETUP_MARGIN``). Aimed at 0 ps, setup repair stops once every end
clears 1 to 1.5% of the period. On the release 1.2 placement that happened to
leave +52.4 ps after routing, but on the placement built with the slew limit
it left +24.4 ps (build D) and +9.7 ps (build B). Aimed at 50 ps, the
placement stage's repair also takes out 1,079 of the buffers that global
placement put in, and setup after routing came out at +70.0 ps (build E). But
a repair aimed at 50 ps may stop there: one layout after r20 kept a path at
+56.7 ps after routing, which the ECO stage leaves alone and sign-off would
read about 1.7 ps higher (r20 read build J's final layout 1.7 ps above the
flow's final report), under the bar of +60 ps. The aim is therefore the bar
itself. The ECO stage then turns the slack over its 65 ps margin into RVT
cells, so the aim costs little leakage.

Hold is repaired to 12 ps in the stages' reading (``HOLD_MARGIN``). On the
final layout of build F, routed with a 5 ps margin, sign-off read +4.87 ps of
hold at FF. We timed its 20 worst ``core_clk`` hold ends again as the routing
stage does (its extraction, its constraints, fast corner). The stage read 0.0
to 3.2 ps more than sign-off on 18 of them and up to 0.1 ps less on two. The
margin is therefore 8 + 3.2 ps, plus the ECO stage's 0.5 ps tolerance,
rounded up to 12 ps, the ECO stage's own hold margin. Repair mends only the
ends under the margin, and pads nothing that already meets it (release 1.2
padded ends with slack to spare, 2,215 hold cells in the routing stage for 9
failing ends).

Hold repair runs before and after setup repair in the tree and routing
stages. It pads with the HB2, HB3 and HB4 delay cells alone
(``HOLD_CELLS``), with plain buffers and inverters and HB1 barred while it
runs (``HOLD_BARRED_CELLS``). Left to choose, it took BUFx2 and BUFx4 cells
(3,947 of the 4,760 hold cells in build E), which give 13 to 22 ps at FF
against 17 to 35 ps for HB2 to HB4. Setup repair has a hold step of its own
that takes plain buffers, so hold goes first and leaves it little to do.

``HOLD_BUFFER_PERCENT`` bounds the hold cells that one repair call may add, as
a share of the block's cells. The largest call in r19 added 5,213 cells, about
4.4% of the cells (the first hold repair of the tree stage in build K, with the
12 ps margin on the tree of build H). In build J it added 3,504, about 3.0%.
A bound of 5% lets such a call finish and stops a repair that runs away on a
constraint fault, such as a port budget on the wrong clock, before it floods
the rows.

Port budgets
------------

Each outside delay is measured against the mean clock arrival at the block's
registers. What remains of the period after the 27 ps uncertainty covers the
register and the wire between pin and register, which OCV derates by 5%. The
register terms are read from the slow-corner Liberty for SDFHx1 at 40 ps clock
slew and 5.76 fF (clock to QN 94 ps, setup 25 ps).

====================================== ===== ======== ======== ======== ========
interface                              edge  period   outside  inside   left
                                             (ps)     (ps)     (ps)     (ps)
====================================== ===== ======== ======== ======== ========
completion ingress inputs              west  888.8    445      416.8    392
ingress credit and active              west  888.8    445      416.8    323
requests in, ``sub_req_ready``         north 888.8    400      461.8    437
``rd_req_ready``, sub-requests out     north 888.8    400      461.8    368
egress credit, ``pw_seq``, answer      east  888.8    355      506.8    482
egress beat and query outputs          east  888.8    355      506.8    413
ring inputs                            south 5,000    2,000    2,973    2,948
ring outputs                           south 5,000    2,000    2,973    2,879
``tap_tms``, ``tap_tdi``               south 10,000   4,000    5,973    5,948
``tap_tdo``, falling-edge launch       south 5,000    4,000    973      879
every other port in shift              all   10,000   4,000    5,973    5,879
====================================== ===== ======== ======== ======== ========

Each interface is registered at its edge, in a column beside its pins (the
north one in the splitter). Inputs go straight into flops, which is why the
sub-request output ends in a skid buffer. Data, header and the other outputs
come straight from flops. The ready, valid, credit and active outputs of the
core come from a flop through one AND gate with the core reset register, so
that they are low from the first clock edge of a core reset. For these the
left column covers the gate as well as the wire, and the path from the reset
register through its tree to the gate is held to the same budget.

Head-of-read pipeline
---------------------

Head-of-read is the first beat of the completion that carries the next bytes
of a parent read that egress is waiting for. The beat is on the west pins in
cycle 0 and its data must be on the east pins by cycle 8. Without contention
(egress idle, credit held, no write pending, query port free) it takes seven.

===== ========================================= ========================== ==============================================
cycle west band                                 central band               east band
===== ========================================= ========================== ==============================================
0     beat on the ``cpl_in`` pins, taken into
      a FIFO entry (the input register)
1     FIFO pop, dword rotation                  context read address
2     residue merge into a whole line           context word and per-tag
                                                state registered
3     classification from flops                                            requester ID and stamp to the query register
4     line register, write and forward copy                                query on the pins
5                                               forward repeater register  answer on the pins, registered
6                                                                          head check, egress header with EP, east
                                                                           output register loaded
7                                                                          ``cpl_out_valid`` and first beat on the pins
===== ========================================= ========================== ==============================================

In the first placement (run r02) the context read data, the per-tag lookup and
the classification shared one cycle and missed the period by 350 ps. A
register stage was therefore added in cycle 2, and the query moved from cycle
3 to 4. The testbench measures seven cycles (run r03).

Cycle 8 is the spare. The query in cycle 4 is made for every arriving
completion whose parent has relaxed ordering clear, before the head check
knows whether it is needed, and its answer is dropped in cycle 6 if the line is
not the parent's next. The stamp is sampled three cycles after the first beat was
accepted, which only adds waiting. The egress completion's lines are fixed in
cycle 4 (present lines and the rest of the streaming ingress completion, up to
the MPS boundary), and the stamp covers all of them. The query port takes one
query a cycle. When an arriving completion and a release from the buffer both
ask, they alternate. With a fixed priority for arrivals, a steady stream of
single-beat completions that cut through would keep a parent waiting in the
buffer from ever being queried. Beats behind the head follow it at one a
cycle.

Tag loop
--------

The free map is one 256-bit register with a bit set for each free tag. Each
cycle a priority encoder picks the lowest free tag, and the next map clears
that bit when the splitter allocates and ORs in the tags freed by merge. The
encoder is two levels of 16: an OR of each group of 16 bits, a priority over
the 16 group bits, and inside each group a priority over its bits, combined
into a one-hot grant. The allocate enable comes from a splitter flop, not
from ``sub_req_ready`` in the same cycle. Frees arrive as a registered mask, and
the binary index of the grant is encoded off the loop.

The loop runs through the group OR (three stages), the group priority (three),
the grant (one), and the clear and OR of frees (two). Stage delays are read
from the slow-corner LVT Liberty for x1 cells at 60 ps input slew and 5.76 fF:
NAND3x1 61 ps, NAND2x1 56 ps, OAI21x1 51 ps, AOI21x1 51 ps, INVx1 51 ps, NOR3x1
50 ps and NOR2x1 49 ps. The stage count and the wire are estimates.

============================================ ======= =====================================
term                                         ps      source
============================================ ======= =====================================
SDFHx1 clock to QN                           94      Liberty, 40 ps clock slew, 5.76 fF
nine stages at about 52 ps                   468     Liberty values, count estimated
wire inside the pool                         30      estimate
data path                                    592
OCV, 5% late on the data path                30
SDFHx1 setup                                 26      Liberty, 60 ps data and clock slew
setup uncertainty                            27      specification
skew and clock OCV between the flops         30      estimate
total                                        705
slack against 888.8 ps                       184     estimate
============================================ ======= =====================================

The scan flop costs about 16 ps against DFFHQNx1 (setup 25.9 against 12.0 ps,
clock to QN 94.3 against 92.6 ps), and the loop keeps a fifth of the period.

Tag frees
---------

Four paths free a tag. Each free also takes one off the parent's tag count,
so every tag must be freed once, by one path.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - path
     - frees
     - the cycle the tag frees: the first in which a waiting read can take it
   * - merge
     - a piece's tag with the last beat of its last packet, at a cut-through
       decision, or by a queued free of a finished head tag whose next piece
       has its tag
     - the cycle after the decision
   * - failure
     - the tag of an error completion classified in cycle ``f``
     - cycle ``f + 2``, or as the youngest queued packet or free of the tag
       leaves
   * - sweep
     - after a read's error completion is committed, each open tag of the
       read with nothing due
     - one a cycle, picked a cycle ahead
   * - ingress
     - a tag of an ended read whose last due bytes arrive
     - the cycle after the classification

Ingress reads a completion's tag state in the cycle before classification.
The pairs are kept apart as follows:

- Classification. A tag that merge or the sweep frees in either of those two
  cycles, or that ingress frees for the completion just before, counts as
  free, so the completion is dropped and counted and cannot fail the tag
  again. A failure in those cycles advances the generation, which the
  classification sees through its one-cycle bypass.
- Failure and sweep. The sweep leaves out a tag whose failure is classified
  in the same cycle, taken by merge in that cycle, or freed in that cycle.
- Failure and merge. A merge free decided in the cycle that merge takes the
  failure, or in the cycle before, stands in for the failure's free. Where
  packets or a free of the tag are still queued, only the youngest of them
  frees it, as it leaves.
- Sweep and merge. The error completion is committed only with no packet or
  free queued, no cut-through in progress and no sweep running, and an ended
  read gets no new packet, free or cut-through.
- Ingress and sweep. Ingress frees a tag whose due count was not zero, and
  the sweep only tags with nothing due.
- Ingress and merge. Ingress frees only tags of an ended read, for which
  merge decides no more frees.

Throughput
----------

A tag is held from allocation until its last line has left at egress, which
is the round trip R (sub-request on the north pins to its first completion
beat on the west pins) plus about 20 cycles inside the block (estimate). A
parent is held until its last tag is free. One beat a cycle holds while the
beats that the tags, or the parents, keep in flight cover R + 20 cycles.

=============================== ====== ====== ========================= ===============
workload (MPS 256)              tags a beats  beats per R + 20          full rate while
                                read   a read                           R is at most
=============================== ====== ====== ========================= ===============
4 KB, line-aligned, MRRS 256    16     64     1,024 (tags)              1,004
4 KB, unaligned, MRRS 256       17     65     979 (tags)                959
256 B, line-aligned             1      4      512 (128 parents)         492
256 B, unaligned                2      5      640 (128 parents)         620
64 B, line-aligned              1      1      128 (parents), at most    never
                                              0.5 a cycle
=============================== ====== ====== ========================= ===============

The sustained workload (the first row) keeps 256 x 4 = 1,024 beats in flight
with 16 parents open, 1,024 / 1,020 beats a cycle at R = 1,000. An unaligned
start costs one more tag a read. A 64-byte read takes a splitter write and a
merge read of the single-port parent table, so such reads reach half a beat a
cycle up to R = 236 and 128 / (R + 20) beyond.

The ceiling scales as 4 x NUM_TAGS beats per R + 20.

======== =============== ================ ==================
NUM_TAGS beats in flight full rate while  rate at R = 1,000
                         R at most
======== =============== ================ ==================
192      768             748              75.3%
208      832             812              81.6%
224      896             876              87.8%
240      960             940              94.1%
256      1,024           1,004            100%
======== =============== ================ ==================

NUM_TAGS is a multiple of 16 between 192 and 256, which keeps the encoder
groups whole. It is set after the first synthesis to the value whose cell
count comes nearest 48,000, and the macros do not change with it. The first
synthesis at NUM_TAGS 256 counted 132,564 cells with 35,693 flops (run r01 in
the run table). The counts for all values in the range are far above 48,000,
and NUM_TAGS is therefore 192, the value nearest 48,000. The measured
throughput times 256 / NUM_TAGS must stay at or above the specification's 99%.

The first estimate (section Cells) was low by a factor of about 2.7 at 256
tags (r01). At 192 tags most of the excess is in the tag pool and the parent
table (run r09, section Cells). The core outline grows with the cell area at
the same 54% starting utilization.

Floorplan
---------

========================= =============== ============== ===========
object                    x (um)          y (um)         orientation
========================= =============== ============== ===========
bank 0 lo, bank 0 hi      35.96, 93.21    175.20         MY, R0
bank 1 lo, bank 1 hi      126.46, 183.71  175.20         MY, R0
bank 2 lo, bank 2 hi      35.96, 93.21    0.00           MY, R0
bank 3 lo, bank 3 hi      126.46, 183.71  0.00           MY, R0
context 0, context 1      37.96, 56.32    112.32         MY, R0
parent lo, parent hi      219.08          235.44, 211.68 MY
========================= =============== ============== ===========

Coordinates are lower-left corners relative to the core, read from the final
DEF of run r10. The floorplan script snaps them to the site and row grid and
finds each macro by its instance name. Banks 0 and 1 are flush with the north edge, banks 2 and 3 with the south
edge. In each bank the lo macro (MY) faces east and the hi macro (R0) faces
west onto the bank's 24 um channel. The two pairs stand back to back with no
rows between them. The south row ends 61 um west of the keep-out.

The track counts in this section and in section Macro rows, channels and the
central band were made on the first-estimate outline, where the central band
was 58.80 um tall and the east band 56 um wide. On the fixed outline the bands
are 91.20 um and 94.08 um, and the counts leave more room than stated.

The context register files sit at the west end of the central band, facing
each other across a 10 um channel that holds their port registers and the ties
of their write masks. Further east the band carries both 512-bit buses, and a
33.6 um tall macro would block M4 over more than half of it. Where they stand,
the band carries only the write bus and control (about 700 nets) against 1,011
usable tracks, and their data still reach the east band in the cycle after the
read (218 ps access and about 180 um of buffered wire). In the middle of the
band they would leave 1,444 raw tracks for 1,260 nets (87%). The parent table
macros are stacked in the north part of the east band, facing east towards
merge, and the splitter writes them over the north macro row on M6.

The units take these regions:

- west band (x 0 to 36 um): ingress, the splitter in the north part, the ring
  node and TAP at the south end
- bank channels: write queues and read registers, and the read mux of each
  column where the channel meets the band
- central band (x 36 to 217, y 84 to 175.2 um): context register files, tag
  pool, forward repeater register, MBIST
- east band (x 217 to 311 um): merge, parent table, staging, query register,
  egress port registers

Signals are routed on M1 to M7, with the router starting at M2. M8 and M9 carry
only the power grid. Over the macros only M5 to M7 are free, and the splitter
to parent table bus, the scan chains and the clock trunk use them.

Power grid and IR
-----------------

The supply comes from the bump array overhead at 50 um pitch, VDD and VSS
alternating in both directions. We assume that one bump sits at the centre of
the keep-out, which on the fixed die puts columns at x = 47.86, 97.86,
147.86, 197.86, 247.86 and 297.86 um and rows at y = 17.5, 67.5, 117.5,
167.5 and 217.5 um. Of the 30 sites 29 are sources. Counting columns and rows
from the south-west, a site is VDD when their sum is even. The bump of the
monitor would therefore have been VSS, and VSS has 14 sources against 15. The
budget uses 14 for both rails, because the chip may place the array in the
other phase. Integration must keep this alignment.

- M9 straps run under each bump column, two VDD straps west of the column
  and two VSS straps east of it, each picking up the bumps of its rail. The
  PDK rules allow M9 at most 2 um wide. Each strap is therefore 2 um with
  2.2 um between straps, and the four stay within the 16 um pad.
- M8 straps run under each bump row in the same way, and between the rows.
- A lower mesh of M7, M6 and M5 straps reaches the M2 and M1 follow-pins on
  each row.
- Over the macros, M5 straps drop to the macros' M4 supply pins.

The IR run places a source at every M9 node under the pad footprint of each
bump of the rail, and none at the monitor's bump. Strap widths and pitches are
set in the grid script and checked by that run at the stated macro power.

For IR the macros count at the figures in the table below, in place of their
Liberty. The macro Liberty of the PDK charges 1.345 pJ on each clock edge,
2.69 pJ a cycle or 3.0 mW a clock pin at 1.125 GHz. Sign-off therefore reads
run-time copies of it without power groups, made by the flow outside the
repository. Peak power is the sustained workload at the slow corner. Note
that at full rate one bank is written and one read each cycle, which makes
eight large macros at 4 mW a conservative figure.

========================================= ========= =========
item                                      low (mW)  high (mW)
========================================= ========= =========
eight ``fakeram7_256x256`` at 4 mW        32        32
two ``fakeram7_128x64`` at 1.5 mW         3         3
two ``fakeregfile_128x64`` at 1.5 mW      3         3
logic and clock tree (estimate)           60        120
peak                                      98        158
1.25 x peak                               123       198
========================================= ========= =========

Over the first-estimate core of 273.02 x 226.80 um (0.0619 mm2) the peak is 1.6
to 2.6 W/mm2, about 2 W/mm2 at the middle of the logic estimate. The fixed core
(0.0806 mm2) brings this to 1.2 to 2.0 W/mm2. The limit is 3% of 0.63 V at 1.25
times peak, 18.9 mV. At peak the drop must therefore stay within 18.9 / 1.25 =
15.1 mV per rail, the specification's 2.4%. The peak current is 98 / 0.63 = 156
mA to 158 / 0.63 = 251 mA, or 11 to 18 mA on each of the 14 bumps of a rail (14
to 22 mA at 1.25 times peak). Inside the array the farthest point from a bump
of one rail is a bump of the other, 50 um away.

======================================== ==========
part of the path (estimate)              mV at peak
======================================== ==========
pad footprint and M9 straps              3
M9 to M8 vias and M8 straps              3
M7 to M5 mesh, macro M5 straps           5
M2 and M1 follow-pins to the cell        4
total, against 15.1 mV                   15
======================================== ==========

Test
----

The block has full scan in 40 chains, none of which mixes clock domains. The
ring and TAP have one chain each and the core 38. The chain count was raised
from the planned 32 to 40, because the first synthesis counted 35,693 flops at
256 tags, more than 30 core chains of at most 1,000 flops can hold. Chains are
stitched by location after the first global placement, and none ends on the
first stage of a synchronizer. Every chain holds rising-edge flops only,
because the two flops on the falling edge of ``tap_tck`` (``tap_tdo`` and the
BIST request) have an asynchronous clear and stay off the chains. Chains in
the east half use the south-east scan pins.

Each ``scan_out`` is ANDed with ``scan_en`` and is therefore low in ``func``.
``test_mode`` holds the reset synchronizer outputs inactive in shift and
capture. Each clock gate takes ``scan_en`` on its test enable, so that gated
flops shift too. Only the 16 flops with an asynchronous reset stay off the
chains: the two stages of each of the core, ring and TAP reset synchronizers
that the reset pin clears, the four state flops and four instruction register
flops of the TAP, the BIST request flop and the ``tap_tdo`` flop. The third
stage of the core reset synchronizer has no reset and is on a chain.

Memory BIST runs March C- (10 operations a word, about 2,600 cycles with the
128-word macros alongside the 256-word ones) on all 12 macros at the core clock
through the wrappers' BIST ports. It is started and read through the TAP
(the interface specification, section Test access port and memory BIST).

Verification
------------

The testbench checks the block at its ports against a reference model
written from the interface specification. The checks that apply in every run
are listed in the testbench notes (Testbench, section Checks). Each egress
completion is checked dword by dword against the payload pattern and against
the release address and boundary rules of its read. Unless relaxed ordering
is set, every posted write to its requester that was accepted before its data
arrived must have been delivered when it starts. The beats of an egress
completion must come in consecutive cycles, and the fabric model checks the
same of its own ingress beats. No check sees the write queues, so a lost or
overwritten line shows only in the data that leave the block. The RTL holds
assertions of the one-cycle tag loop once every tag is held (testbench notes,
section Tag loop at the last tag), which run in every simulation of the RTL.

The sign-off bench check runs the twelve runs below, random with seed 1. A
thirteenth run, idle, serves the four-state check.

========== ==============================================================================================
run        what it covers
========== ==============================================================================================
workload   4 KB reads on 4 KB boundaries, MRRS and MPS 256, R = 1,000, 32 egress credits, measuring
           steady throughput and the tags seen, and giving the activity for power
latency    eight reads one at a time into an idle block, each completion 30 cycles after the last, so
           that each is the head of its read, measuring the largest head-of-read latency
rt2000     as workload with R = 2,000, failing below 0.99 x 4 beats per R for each tag seen
random     three phases of random MRRS, MPS and egress credit depth, 60 reads each at random dword
           offsets and lengths up to 4 KB, across 4 KB, split and reordered completions with gaps,
           poisoned pieces, random posted writes, random gaps in credits, sub-request acceptance and
           read offers, mixed relaxed ordering
errors     UR after part of a tag's data, CA at the start of a read, poisoned lines, late completions
           after an error free and after a core reset, a completion for an unused slot and an
           over-long one, each counted in DROPPED, parent slot reuse after an error with every slot
           held, error bursts with nearly every tag or every parent slot held, every parent slot and
           tag held at once
resets     core reset alone in mid-traffic with a read offered through it, ring reset alone in
           mid-traffic with a ring read in the first cycle after it, TAP reset with ``tap_tck`` stopped
           during a BIST run, all three together with a read, a ring read and a TAP scan at once after
           them, every reset at its minimum length, then 48 steps that move a core or ring reset by one
           core cycle across a CONFIG write
ring       register reads and writes, frames for other nodes at hop counts 1 to 63, command 0 and 3
           frames, every MRRS and MPS code with traffic, CONFIG written in traffic, STATUS idle and busy
mbist      March C- through the TAP on fault-free macro models, refused start, stop by the request
           falling. Beside the twelve runs, fault runs plant a stuck-at-0 and a stuck-at-1 cell in every
           macro, a transition and an address decoder fault in one macro of each type, and a coupling
           fault that only the last read of the run sees. Each must end with exactly that macro's fail
           bit, on the RTL and on the final netlist
bankstress two rounds of 128 single-line reads, the completions of the busiest bank back to back, in
           the first round while egress waits for credits so that merge reads that bank
pwo        a write one cycle before a completion's first beat, an egress completion over two ingress
           completions with writes before and between them, lines arriving just after a write, the
           count wrapping, relaxed reads that must make no query
r64        64-byte reads against the half-beat ceiling, then sixteen 4 KB reads at MRRS 64 that must
           give a run of at least 2 x NUM_TAGS back-to-back grants
split      every dword offset of a 256-byte window below a 4 KB boundary, 13 lengths up to 72 dwords
           and some 4 KB reads, at MRRS 64, 128 and 256
========== ==============================================================================================

The errors, pwo and bankstress runs also replay the counterexamples of the
protocol models as directed cases. ``make sim-random`` runs resets, ring,
mbist and errors in the simulator from random start states (seeds 1 to 3),
with the block in two states. It is part of neither CI nor ``make signoff``.

``make model`` runs two small Murphi models outside CI, at the smallest size
where requests collide. One covers the messages between splitter, fabric,
ingress, merge and the GPU port, the other the merge pipeline cycle by cycle
with only the stalls and bypasses stated here. They check ownership of tags
and parent slots, data, order and deadlock, and each counterexample becomes a
test.

The sign-off command runs the testbench on the RTL and the netlists with
coverage and mutants, equivalence, crossings, timing in both modes at both
corners with 5% OCV, port budgets, electrical rules, placement and routing,
the power grid and static IR, DRC and LVS. No timing across a hierarchy is
needed, because the block is flat. Our scripts check the rest:

- a scan shift simulation of the final netlist that shifts a pattern through
  every chain
- a short four-state simulation of the RTL (the idle run) in which no control
  output is unknown after reset
- memory BIST in simulation on the final netlist, from eight random start
  states and once from unknown flops with every reset at its minimum length
- the 31 memory BIST fault runs, on the RTL and on the final netlist, each
  with exactly its macro's fail bit
- the cover counts of the tag loop's assertions in the twelve runs
- the tag grant check of the r64 run in the simulator, which must find a
  sub-request in every owed cycle
- the SLVT share, against the specification's 28% of cells
- the starting utilization, 54% to within one point
- clock skew and insertion delay against the targets under Clock tree, at the
  slow, typical and fast corners
- the slew at every pin of each clock tree, in each mode and corner, against
  the constraints' clock-path limit of 80 ps
- the floorplan check of utilization, keep-out, pin sides, macro orientation,
  chains and routing layers, on the placed design and the flow's settings
- the hand-off views against the final layout

Each of these checks has a companion target that must see it fail on a
planted fault or a bad start, and ``make signoff`` runs all of them after the
sign-off command. The BIST fault runs have their planted faults on the RTL
only. CI runs the four-state check with its planted fault, the
planted fault of the tag grant check, the BIST fault runs on the RTL with
their planted faults, and the planted faults of the tag loop's assertions and
of their count. The grant check itself runs in every
testbench run, so CI also applies it through the sign-off bench check.

Deviations and decisions
------------------------

The five-line cut
   A read of at most MRRS bytes is cut where it would touch a fifth line
   (MRRS 256 with a start off a line boundary), because a 256-byte slot cannot
   hold five partial lines. PCIe would not cut such a read, and the cut costs
   one tag.

Dword-granular reads
   Addresses are dword-aligned and the byte enables of the original request
   are not carried. The GPU port trims partial dwords.

Per-beat credits
   Both completion interfaces count credits in 64-byte beats, not in PCIe
   header and data credits. Ingress grants 8 after reset and returns one as
   each beat leaves its FIFO. Egress sends a completion only when it holds a
   credit for every beat of it.

Generations not reset
   The 2-bit generation of each slot is held in flops that no reset clears, so
   that a completion from before a timeout or a core reset does not match a new
   sub-request. The flops are unknown at power-up, and a four-state simulation
   would carry the unknown into the tag match and the drop counter. The
   simulator runs with traffic therefore start every flop of the block at a
   random value, as power-up would. On the RTL the block then runs in two
   states from the simulator's random start, and on the netlist its flops
   start at random values. The testbench itself sets no flop. Only runs
   without reads start from unknown flops (the idle run, and the mbist run on
   the netlist with ``+no_reads``).

Parent slot kept until its tags are free
   After an error completion ends a parent read, its slot stays allocated and
   marked as ended until the splitter has issued the last piece and every tag
   issued for the read is free. A late completion of an old tag then finds the
   ended parent and is dropped instead of landing in a new read on that slot.

Lines fixed at the query
   An egress completion's lines are fixed in the cycle its posted-write query
   is sent, and the query's stamp covers all of them. A line whose completion
   arrives later goes into a later completion with its own query, so no line
   passes a write accepted after the stamp.

Poison per line
   Each line has a poison bit in the per-tag state, set from EP of the
   completion that wrote it and carried with the forward copy. Merge sets EP
   on every egress completion that carries a poisoned line. The lines are
   fixed at the query, so EP is known when the header is built in cycle 6.
