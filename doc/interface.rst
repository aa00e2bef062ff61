Kenyaite-CPLT interface
=======================

The completion tracker takes peer read requests from one GPU port, cuts them
into sub-requests that the switch issues under switch tags, collects the
completions that return under those tags, and sends completions back to the
GPU port under the original requester tag, in address order. This note
defines the behaviour at the ports and registers in enough detail to write a
testbench from it. The sizes and budgets are derived in the Kenyaite-CPLT
plan.

Every functional port is synchronous to ``core_clk`` and sampled on its rising
edge. Multi-bit fields are little-endian (bit 0 is the least significant).

Parameters
----------

=============== ======= =====================================================
name            value   meaning
=============== ======= =====================================================
NUM_TAGS        192     switch tags, one 256-byte buffer slot each (192 to 256)
NUM_PARENTS     128     parent reads open at once
CREDITS_IN      8       ingress FIFO depth in beats, the credits granted after reset
SCAN_CHAINS     40      width of ``scan_in`` and ``scan_out``
=============== ======= =====================================================

Ports
-----

================================ === ===== ======== ================================================
port                             dir width clock    use
================================ === ===== ======== ================================================
``core_clk``                     in  1              core clock, 1.125 GHz
``core_rst_n``                   in  1     async    core reset, active low
``rd_req_valid``                 in  1     core_clk read request offered
``rd_req_ready``                 out 1     core_clk read request taken when both are high
``rd_req_hdr``                   in  128   core_clk read request header
``sub_req_valid``                out 1     core_clk sub-request offered
``sub_req_ready``                in  1     core_clk sub-request taken when both are high
``sub_req_hdr``                  out 128   core_clk sub-request header
``cpl_in_valid``                 in  1     core_clk completion beat
``cpl_in_sop``                   in  1     core_clk first beat of a completion
``cpl_in_eop``                   in  1     core_clk last beat of a completion
``cpl_in_hdr``                   in  96    core_clk completion header, valid with ``cpl_in_sop``
``cpl_in_data``                  in  512   core_clk payload, packed from byte lane 0
``cpl_in_credit``                out 1     core_clk one pulse returns one beat credit
``cpl_in_active``                out 1     core_clk the ingress is out of reset
``cpl_out_valid``                out 1     core_clk egress completion beat
``cpl_out_sop``                  out 1     core_clk first beat of a completion
``cpl_out_eop``                  out 1     core_clk last beat of a completion
``cpl_out_hdr``                  out 96    core_clk egress header, valid with ``cpl_out_sop``
``cpl_out_data``                 out 512   core_clk payload, address-aligned
``cpl_out_credit``               in  1     core_clk one pulse grants one beat credit
``cpl_out_active``               out 1     core_clk the egress is out of reset
``cpl_out_pw_seq``               in  16    core_clk newest posted-write sequence number
``cpl_out_pw_query_valid``       out 1     core_clk posted-write query
``cpl_out_pw_query_rid``         out 16    core_clk requester ID of the query
``cpl_out_pw_query_seq``         out 16    core_clk stamp of the query
``cpl_out_pw_query_busy``        in  1     core_clk answer, one cycle after the query
``ring_clk``                     in  1              register ring clock, 200 MHz
``ring_rst_n``                   in  1     async    ring reset, active low
``ring_in_valid``                in  1     ring_clk ring word in
``ring_in_data``                 in  16    ring_clk
``ring_out_valid``               out 1     ring_clk ring word out
``ring_out_data``                out 16    ring_clk
``tap_tck``                      in  1              test clock, 100 MHz at most
``tap_trst_n``                   in  1     async    TAP reset, active low
``tap_tms``                      in  1     tap_tck  sampled on the rising edge
``tap_tdi``                      in  1     tap_tck  sampled on the rising edge
``tap_tdo``                      out 1     tap_tck  changes on the falling edge
``scan_en``                      in  1              scan shift enable
``test_mode``                    in  1              holds the reset synchronizers inactive
``scan_in``                      in  40    any      chain inputs
``scan_out``                     out 40    any      chain outputs, 0 while ``scan_en`` is low
================================ === ===== ======== ================================================

``tap_tdo`` is driven low when no data register or instruction register is
being shifted (1149.1 allows high impedance there, and the block has no
tri-state outputs).

Read request header
-------------------

Reads are whole dwords. The address is dword-aligned, and the byte enables of
the original request are not carried. The GPU port trims partial dwords.

=========== ======= ===========================================================
bits        field   meaning
=========== ======= ===========================================================
9:0         length  length in dwords, 1 to 1023, and 0 for 1024 (4 KB)
15:10       --      ignored
31:16       rid     requester ID
41:32       tag     requester tag
44:42       attr    bit 42 no snoop, bit 43 relaxed ordering, bit 44 ID-based ordering
47:45       tc      traffic class
63:48       --      ignored
127:64      addr    byte address, bits 65:64 are zero
=========== ======= ===========================================================

Sub-request header
------------------

=========== ======= ===========================================================
bits        field   meaning
=========== ======= ===========================================================
9:0         length  length in dwords, 1 to 64 (0 never occurs)
19:10       tag     wire tag: bits 17:10 the slot, bits 19:18 its generation
22:20       attr    copied from the parent read
25:23       tc      copied from the parent read
63:26       --      zero
127:64      addr    byte address of the first dword
=========== ======= ===========================================================

Completion header, ingress and egress
-------------------------------------

Both directions use one layout.

=========== ========== ===========================================================
bits        field      meaning
=========== ========== ===========================================================
9:0         length     payload in dwords, 0 to 64
12:10       status     0 successful (SC), 1 unsupported request (UR), 4 completer abort (CA); any non-zero value is an error
13          ep         poisoned data
25:14       byte_count bytes of the request still due, this completion included; 0 means 4096
32:26       lower_addr address bits 6:0 of the first payload byte
42:33       tag        ingress: the wire tag. Egress: the requester tag
58:43       rid        egress: requester ID. Ingress: ignored
61:59       attr       egress: the parent's attributes. Ingress: ignored
64:62       tc         egress: the parent's traffic class. Ingress: ignored
95:65       --         zero at egress, ignored at ingress
=========== ========== ===========================================================

At ingress the block uses ``length`` bits 6:0 (a completion carries at most
64 dwords), ``status``, ``ep``, ``lower_addr`` bits 5:2 and ``tag``, and does
not check ``byte_count``. The lower address must be the address of the next
byte due for that tag, as PCIe requires. The block rotates the payload by it
and does not check it.

Read requests and sub-requests
------------------------------

A read is taken when ``rd_req_valid`` and ``rd_req_ready`` are both high.
``rd_req_ready`` is low while the core is in reset, until the core has
received its configuration from the ring after a reset, while no parent slot
is free, and while memory BIST owns the macros. It may also be low for
internal reasons at any time. ``rd_req_ready`` does not depend on
``rd_req_valid`` in the same cycle. ``rd_req_valid`` may fall before the read
is taken.

Each read takes a parent slot and is cut into sub-requests in address order.
With ``start`` the address of the first byte not yet requested and ``end`` the
address after the read's last byte, each piece ends at::

    piece_end = min(end, next_4k(start), floor64(start + MRRS))

where ``next_4k(a)`` is the next multiple of 4096 above ``a`` and
``floor64(a)`` rounds down to a multiple of 64. Every cut therefore lies on a
64-byte line boundary, and a piece does not cross 4 KB, does not exceed MRRS
and touches at most four lines. A read of at most MRRS bytes is cut only where
it would touch five lines (MRRS 256 and a start off a 64-byte boundary). This
deviates from PCIe practice, which would not cut it, and costs one more tag.

Each piece takes one free tag and goes out as one sub-request with that tag's
wire tag. Sub-requests of one read leave in address order. Sub-requests of
different reads leave in the order that the reads were taken. At most one
sub-request is offered a cycle. ``sub_req_valid`` stays high and
``sub_req_hdr`` stays stable until taken. While no tag is free the splitter
waits.

Tags are allocated lowest free slot first, with the generation that the slot
has now. The testbench must not assume any particular slot.

Completion ingress
------------------

The fabric sends a beat only when it holds a credit, and each beat uses one.
After the core leaves reset, ``cpl_in_active`` rises and the block returns
CREDITS_IN credits, at most one a cycle. It returns one more each time a beat
leaves its ingress FIFO, whatever happens to the beat. The fabric starts from
zero credits whenever ``cpl_in_active`` is low and drops any completion that
it had started sending.

A completion is one or more beats with ``cpl_in_valid`` high in consecutive
cycles, ``cpl_in_sop`` on the first, ``cpl_in_eop`` on the last (both on a
single beat). The header is read with the first beat. Beat ``k`` carries
payload bytes ``64k`` to ``64k + 63``, from byte lane 0. A completion with
``length`` 0 has one beat. A completion carries data only if its status is SC.
An SC completion carries at least one dword.

Completers split a sub-request only on 64-byte boundaries of the address, so
no 64-byte line is shared between two completions. Completions for one tag
arrive in address order. Completions for different tags may arrive in any
order.

Each completion is classified when its header is read:

============================================== ===============================================
case                                           outcome
============================================== ===============================================
slot not open, or generation differs            dropped, counted in DROPPED
SC with more payload bytes than are due         dropped, counted in DROPPED
SC, and its parent read is still live           data stored; released later in order
SC, EP set                                      as above, and the lines are marked poisoned
error status (UR, CA, any non-zero)             the tag fails; see errors below
any completion for a tag of an ended parent     dropped, not counted; the tag is freed when nothing more is due
============================================== ===============================================

The first row that matches decides. The credit of a dropped beat is returned
like any other.

Completion egress
-----------------

The GPU port grants beat credits with ``cpl_out_credit`` after it sees
``cpl_out_active`` high, and starts from zero whenever ``cpl_out_active`` is
low. The port holds at most 32 credits granted beyond the beats it has
received. The block sends a completion only when it holds a credit for each
of its beats, and sends the beats in consecutive cycles (``cpl_out_valid`` is
high from ``cpl_out_sop`` to ``cpl_out_eop`` without a gap). The port must be
able to hold MPS/64 credits granted beyond the beats it has received (four at
MPS 256). With fewer the block can wait for ever.

Data is address-aligned. The first payload byte at address ``a`` is in byte
lane ``a[5:0]`` of the first beat, and each later beat carries the next 64-byte
line. Lanes outside the payload are don't-care.

Each parent read is released in address order as completions that obey these
rules:

- a completion starts where the previous one of the same read ended (the
  first at the start of the read)
- it ends on a 64-byte boundary or at the end of the read
- it does not cross a boundary that is a multiple of MPS, and therefore does
  not exceed MPS
- ``byte_count`` is the number of bytes of the read from the start of the
  completion to the end of the read (4096 as 0), ``lower_addr`` is bits 6:0 of
  its start, and ``length`` its payload in dwords
- ``tag``, ``rid``, ``attr`` and ``tc`` are those of the parent read,
  ``status`` is SC, and ``ep`` is set if any of its lines is poisoned and
  clear otherwise

Where a completion ends within these rules depends on which lines have arrived,
and the testbench must accept any such cut. Completions of different parent
reads may interleave in any order.

Posted-write order
------------------

``cpl_out_pw_seq`` is the count of posted writes that the GPU port has
accepted for this path. When the port accepts a write, it gives the write the
next number and shows that number on ``cpl_out_pw_seq`` from the next cycle
on. Numbers compare modulo 2^16, and ``a`` is at or below ``b`` when
``(b - a) mod 2^16 < 2^15``. The oldest undelivered write is fewer than 2^15
numbers below ``cpl_out_pw_seq``, which may advance by more than one in a
cycle.

Each parent keeps as its stamp the latest ``cpl_out_pw_seq`` sample, taken for
each completion that it receives no earlier than the cycle in which that
completion's first beat was accepted. Samples are taken in acceptance order,
so no comparison between them is made. Keeping the newest sample by modular
compare would be wrong once a parent waits 2^15 or more writes for a slow
tag.

Before a completion whose parent has relaxed ordering clear is released, the
block raises ``cpl_out_pw_query_valid`` for one cycle with the requester ID of
the parent and a stamp that covers every line that the completion will carry.
The lines of the completion are fixed in that cycle, and a line whose
completion arrives later goes into a later completion. In the next cycle the
port answers on ``cpl_out_pw_query_busy``, which is high when the oldest
undelivered write to that requester has a number at or below the stamp. The
block releases the completion only after a low answer, and queries again
later after a high one. With relaxed ordering set, no query is made.

The testbench checks that, when the first beat of an egress completion with
relaxed ordering clear is on the pins, every posted write to its requester
that the port accepted in a cycle before the acceptance of the first beat of
any ingress completion whose data it carries has been delivered.

Errors and late completions
---------------------------

A completion with an error status makes its tag fail in the cycle in which its
header is classified. With its first beat on the pins in cycle 0, that is
cycle 3 when the ingress FIFO holds no beat ahead of it and does not pause. The
FIFO passes one beat a cycle in arrival order, and pauses for one cycle after
the last beat of a completion that touches more 64-byte lines than it has
beats. Each cycle that the error's first beat waits behind other beats or a
pause delays the failure by one cycle. Call the cycle of the failure ``f``.

Bytes of the parent read ahead of the failed sub-request are released as
usual. Lines of the failed sub-request leave after cycle ``f`` only in these
egress completions:

- a completion cut through from ingress and committed in cycle ``f + 1`` or
  earlier, the cycle before its first beat is on the pins
- a completion from the buffer committed in cycle ``f - 1`` or earlier

With relaxed ordering clear, each of these had a clear answer on
``cpl_out_pw_query_busy`` in cycle ``f`` or earlier. With relaxed ordering set,
the commit of a completion from the buffer is not seen at the pins, so only its
order before the error completion can be checked. Every other line of the
failed sub-request is discarded, also one that the tag received before the
error. The error completion follows these completions and starts at the first
byte of the failed sub-request that has not been released.

The block sends one error completion, a single beat with ``cpl_out_sop`` and
``cpl_out_eop``, ``length`` 0, ``status`` the received status, ``byte_count``
the bytes of the read not yet released, ``lower_addr`` bits 6:0 of the first
of them, ``ep`` clear and data don't-care. It takes one credit and no
posted-write query. The parent read has then ended. No further completion is
sent for it, and data still arriving for its tags is dropped without counting.
A failure that arrives after every byte of the read has been committed to
egress sends no error completion, and the read ends with its last data
completion.

A failed tag is freed at once and its generation advances. A later completion
for the old wire tag is therefore dropped and counted. A tag of an ended parent
is freed when no byte is due for it any more, and its generation does not
advance then. If it fails instead, it is freed at once and its generation
advances, as for any failed tag. The tags that have nothing due when the read
ends are freed one a cycle, lowest slot first, the first in the cycle before
the error completion is on the pins. A failure for one of them fails it if the
failure's cycle comes before the cycle of that free, and is dropped and counted
otherwise. Where several tags of one read fail, the earliest failed sub-request
decides where the error completion starts, and its status is sent. The parent
slot is freed only when the splitter has issued the last piece of the read and
every tag that was issued for the read is free, so that a late completion of an
old tag cannot land in a new read on the same slot.

Completion timeout is the switch's. It ends a lost sub-request by sending an
error completion for its tag through the west port. The block has no timers.

Tag generation
--------------

Each slot has a 2-bit generation, sent as wire tag bits 19:18. It advances by
one when the slot is freed after an error, and the generations of all slots
advance by one at the end of each core reset. No reset clears the generation
flops. A completion from before a timeout or a reset therefore does not match
a new sub-request on the same slot, unless four or more core resets or error
frees of that slot happen while it is in flight. The start value of the flops
after power-up is arbitrary and shows as unknown in a four-state simulation.

A slot freed without an error keeps its generation, so a late failure for its
old sub-request matches a new sub-request on the slot. Call the failure's cycle
``f``, as in Errors and late completions. The failure fails the new
sub-request if that sub-request took the slot in cycle ``f - 4`` or earlier.
If it took the slot later, no completion can yet be due for it, and the
failure is dropped and counted. With ``sub_req_ready`` high, a sub-request is
on the north pins two cycles after it takes its slot.

Where requests meet on one resource
-----------------------------------

================================================== ===============================================================
case                                               outcome
================================================== ===============================================================
two completions for one tag                        must arrive in address order; each is stored at its own lines
completion for a tag, in the cycle its slot frees  the completion sees the slot as freed: dropped and counted
failure for a tag of an ended read, in the cycles  failed if it comes before the tag's free, otherwise dropped
around the tag's free                              and counted; the tag is freed once either way
completion for a slot just taken by a new          dropped and counted (see Tag generation)
sub-request
a new read needs a tag in the cycle one frees      it can take the freed tag in that cycle
two lines for one bank in one cycle                cannot happen at the write side: one line is written a cycle
bank write and merge read in one cycle             the read goes first unless the bank's write queue is full
merge reads a line still in a write queue          served from the queue, with the newest data
two parents ready for egress in one cycle          order is free
posted-write query against a write the port        the port's answer decides; the block releases only after a low
accepts in the same cycle                          answer for a stamp that covers the completion's data
ring write of CONFIG during traffic                the core uses a written value at most 10 ``ring_clk`` cycles
                                                   after the ring node samples the write's data word; reads taken
                                                   after the core sees the new value use its MRRS; completions
                                                   fixed after it use its MPS; either value may apply to work in
                                                   flight around the change
memory BIST start during traffic                   refused: BIST starts only when CONFIG.bist_enable is set and
                                                   the core is idle (no parent open, no beat in flight)
read request while BIST runs                       ``rd_req_ready`` stays low
================================================== ===============================================================

Configuration and status registers
----------------------------------

The registers are clocked by ``ring_clk``. The core keeps a copy of CONFIG,
sent to it by a request and acknowledge handshake after each CONFIG write and
each core reset. Status reaches the ring the same way, refreshed without
request, so a status read may be up to 16 ``ring_clk`` cycles old. After a
ring reset DROPPED and STATUS read 0 until the first refresh arrives.

======= =========== ====== ======== ====================================================
address name        access reset    fields
======= =========== ====== ======== ====================================================
0x00    ID          RO     0xC917   block identifier
0x01    CONFIG      RW     0x000A   [1:0] MRRS, [3:2] MPS (0: 64, 1: 128, 2: 256,
                                    3: 256 bytes), [4] bist_enable, others read 0
0x02    DROPPED     RO     0        unexpected completions dropped, saturates at 0xFFFF;
                                    cleared by core reset
0x03    STATUS      RO     0        [0] core configured, [1] core idle, [2] BIST running,
                                    [3] BIST done, [4] BIST failed
other   --          RO     0        reads 0, writes ignored
======= =========== ====== ======== ====================================================

After a ring reset the core keeps its copy of CONFIG until the next CONFIG
write. A ring reset during a CONFIG transfer to the core, or a core reset and
a ring reset that overlap, leave the core with the old, the written or the
reset value of CONFIG until the next CONFIG write, and ``rd_req_ready`` rises
in every case.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. A frame is a header word
followed by a data word, in consecutive cycles with ``ring_in_valid`` high.
Frames may follow each other without a gap.

========= ======= ====================================================
bits      field   meaning
========= ======= ====================================================
15:14     cmd     1 write, 2 read, 3 response, 0 reserved
13:8      hop     nodes still to pass before the target
7:0       addr    register address
========= ======= ====================================================

The node delays each word by one ``ring_clk`` cycle. A frame with ``cmd`` 1 or
2 and ``hop`` 0 is for this node. The node performs the access and sends the
frame on with ``cmd`` 3, ``hop`` 0 and the same address, carrying as data the
value of the register after the access. A frame with ``cmd`` 1 or 2 and a
non-zero ``hop`` is sent on with ``hop`` less one. Frames with ``cmd`` 0 or 3
are sent on unchanged. While ``ring_rst_n`` is low, ``ring_out_valid`` is low
and input words are lost.

Test access port and memory BIST
--------------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value
``0001``). ``tap_trst_n`` resets its state machine and instruction register
asynchronously, even with ``tap_tck`` stopped.

=========== ======= =========== =========================================
instruction code    data reg    use
=========== ======= =========== =========================================
IDCODE      0x1     32 bits     0x1C917001 (the reset instruction)
BIST        0x8     16 bits     memory BIST control and status
BYPASS      0xF     1 bit       and every other code
=========== ======= =========== =========================================

In BIST, Capture-DR loads ``{1'b0, refused, running, done, fail[11:0]}`` (bit
15 down to bit 0), and on the falling edge of ``tap_tck`` in Update-DR the
BIST request takes bit 0 of the shifted value. The request is a level held on
``tap_tck``. When it rises while CONFIG.bist_enable is set and the core is
idle, the core runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0) over every word of all 12 macros at the core clock, and sets done with
a fail bit for each macro that read a wrong word. A run is 2,560 accesses (the
128-word macros take part in the lower half of each sweep), and done is set at
most 2,600 ``core_clk`` cycles after the request rises. If the request rises
while BIST may not start, refused is set and nothing runs. The core reads
``bist_enable`` and its idle state once, when it sees the request rise. A
refused request starts no run until it falls and rises again, and clearing
``bist_enable`` does not stop a run. A core reset stops a run, and a request
still high when the core leaves reset counts as a new rise. When the request
falls, a run in progress stops, the core takes its macros back, and done, fail
and refused clear. ``tap_trst_n`` clears the request at once, and the falling
edge of ``tap_tck`` in Test-Logic-Reset clears it too. The macros belong to
BIST until the request falls, also after done, and ``rd_req_ready`` stays low
until then.

The status crosses from ``core_clk`` to ``tap_tck`` through a free-running
handshake that moves only while ``tap_tck`` runs. A change of the status
reaches the capture register after up to one and a half handshake round trips
(about nine running ``tap_tck`` cycles). A controller must therefore run at
least 16 cycles (in Run-Test/Idle, for example) between a change it waits for
and the Capture-DR that reads it, also after any reset during which
``tap_tck`` stood still.

=== ================================ === ================================
bit macro                            bit macro
=== ================================ === ================================
0   bank 0, bits 255:0               6   bank 3, bits 255:0
1   bank 0, bits 511:256             7   bank 3, bits 511:256
2   bank 1, bits 255:0               8   parent table, bits 63:0
3   bank 1, bits 511:256             9   parent table, bits 127:64
4   bank 2, bits 255:0               10  context, tags 0 to 127
5   bank 2, bits 511:256             11  context, tags 128 and up
=== ================================ === ================================

A BIST run overwrites the macros, and the buffer, context and parent table
hold nothing of use afterwards. Nothing is lost, because the core is idle
then.

Resets
------

Each reset is asserted asynchronously into a two-stage synchronizer on the
clock of its domain and released through it. ``core_clk`` and ``ring_clk``
must run from the assertion of their reset until their domain leaves reset.
The core's synchronizer registers its output once more, so the core reset
asserts and releases on a rising edge of ``core_clk``, and no core output
changes between edges. That register samples an asynchronous fall, so a fall
in its setup window can leave it metastable for part of the first cycle.
Edges below are counted from the reset's arrival at the synchronizer. The pin
may take up to one ``core_clk`` period to reach it, so at the pin each edge may
come one cycle later. ``test_mode`` holds the synchronizers' outputs
inactive.

=============== ================= ============================================================
reset           minimum low time  what a reset of this domain alone does
=============== ================= ============================================================
``core_rst_n``  20 ns             every core flop but the tag generations is cleared;
                                  ``cpl_in_active``, ``cpl_out_active``, ``rd_req_ready``,
                                  ``sub_req_valid``, ``cpl_out_valid``,
                                  ``cpl_out_pw_query_valid`` and ``cpl_in_credit`` are low
                                  from the first rising edge of ``core_clk`` after
                                  ``core_rst_n`` falls;
                                  every open read and completion is lost; generations advance;
                                  afterwards ingress credits restart from zero, the ring
                                  node sends CONFIG again, and ``rd_req_ready`` stays low until
                                  it has arrived
``ring_rst_n``  20 ns             ring registers return to reset values; the core keeps its
                                  CONFIG copy and traffic runs on
``tap_trst_n``  10 ns             TAP state machine and instruction register reset, and
                                  ``tap_tdo`` is low, also with ``tap_tck`` stopped; the BIST
                                  request clears, a BIST run stops, the core takes its macros
                                  back
=============== ================= ============================================================

The core leaves reset on the third rising edge of ``core_clk`` after
``core_rst_n`` rises, and ``cpl_in_active`` and ``cpl_out_active`` rise on the
next rising edge, the fourth. The ring leaves reset on the second rising edge
of ``ring_clk`` after ``ring_rst_n`` rises, and the ring node takes a word
sampled on the third. In each domain the first access may come in the cycle
after it leaves reset, and a read request waits for ``rd_req_ready``. The TAP
state machine leaves reset as soon as ``tap_trst_n`` rises, so TMS is sampled
from the first ``tap_tck`` edge.

Scan
----

``scan_en`` high shifts each chain by one bit per clock edge of the clock of
that chain. Chains are stitched after placement, so the order of flops on a
chain is not part of this interface. ``test_mode`` is high during shift and
capture. The flops off the chains are those with an asynchronous reset: the
two stages of each reset synchronizer that the reset pin clears, the TAP state
machine and instruction register, the BIST request flop and the ``tap_tdo``
flop. The third stage of the core reset synchronizer has no reset and is on a
chain.
