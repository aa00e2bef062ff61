Design review
=============

The plan was checked against the requirements by working concrete cases
through it, and the completion protocol was then model-checked before its RTL
was written. The table lists each failing case with its fix and the test or
run that exercises the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - R1
     - A completion starting at 0x24 lands on address lanes, and each beat
       then spans two lines. Two bank writes are needed in one cycle, and the
       second write of a line overwrites bytes already stored, because the
       macros have no write mask.
     - serious
     - Ingress rotates each beat by dwords and merges it with a residue
       register, so it writes one whole address-aligned line a cycle and
       flushes the last partial line after ``eop``.
     - random
   * - R2
     - The cut-through decision was made before the posted-write answer and
       the egress credit were known. A held completion then had its data
       only in forward registers, and was lost or passed a posted write.
     - serious
     - Each line is written to the buffer. The forward copy is sent only if
       the line is next, its query is clear and a credit is held, and is
       otherwise dropped and read from the buffer later.
     - pwo, latency
   * - R3
     - Cuts at MRRS-aligned addresses split a 256-byte read at 0x1040 into two
       tags, halving the beats per tag, and cut reads that need no cut. The
       throughput claim ignored the limit of 128 open parents.
     - serious
     - Reads are cut only over MRRS or at 4 KB, on line boundaries. The one
       extra cut (a read of at most 256 bytes touching five lines) is a
       stated deviation, and the ceilings of other workloads are stated.
     - random, workload, rt2000
   * - R4
     - The posted-write count reached the west port one or two cycles late,
       and a completion built from several ingress completions used the first
       one's stamp, so a write accepted just before later data could be
       passed. The 16-bit count could also wrap.
     - serious
     - Each parent keeps a stamp sampled at the east edge no earlier than
       acceptance, covering all lines that a completion carries, and numbers
       compare modulo 2^16 with the oldest undelivered write fewer than 2^15
       numbers below the count.
     - pwo, ``make model``
   * - R5
     - Single-line completions that all fall in one bank overflow its
       two-entry write queue when reads always win, and ingress could not be
       stopped.
     - serious
     - A full queue writes ahead of the read, so it always has room for the
       one line that ingress sends a cycle, and merge reads ahead into
       staging. The bank index mixes in tag bits. Credits are returned only
       as beats leave the ingress FIFO.
     - bankstress, ``make model``
   * - R6
     - A late completion for a tag that the switch had timed out, or one sent
       before a core reset, matched the next sub-request on that tag and
       delivered wrong data.
     - serious
     - The wire tag carries a 2-bit generation, held in flops that no reset
       clears, which advances on an error free and on each core reset. A
       mismatch is dropped and counted.
     - errors, resets, ``make model``
   * - R7
     - A core reset alone restarted both credit counters while the fabric and
       the GPU port kept theirs, and put the core's configuration back to
       defaults while the ring still held the programmed values.
     - serious
     - ``cpl_in_active`` and ``cpl_out_active`` are low in reset, partners
       drop credits and cut packets, credits restart from zero, and the ring
       sends the configuration again before ``rd_req_ready`` rises.
     - resets
   * - R8
     - With ``tap_tck`` stopped, a TAP reset taken through a synchronizer
       did not reach the TAP, and a random start could launch memory BIST
       over live macros.
     - serious
     - The TAP state machine and instruction register reset asynchronously
       and stay off the chains. BIST starts only with its enable set through
       the ring and the block idle.
     - resets, mbist
   * - R9
     - Adding the stated 4 mW and 1.5 mW to the macro Liberty, which already
       charges about 3 mW a clock pin at this rate, doubled the macro load in
       the IR analysis.
     - serious
     - The stated macro power replaces that of the Liberty, and sign-off reads
       copies of the macro Liberty without power groups.
     - sign-off power and ir
   * - R10
     - The head-of-read count started at the input register, which left no
       spare cycle at the pins, and the query fields crossed the die in one
       cycle.
     - minor
     - The budget is counted pin to pin, the rotation amount comes from the
       header, and the context register files are placed mid-die. The path
       ends in cycle 7.
     - latency
   * - R11
     - The single-port parent table takes a splitter write and a merge read
       for every 64-byte read, so such reads reach half a beat a cycle at
       short round trips.
     - minor
     - None, because the requirements give these macros no second port. The
       ceiling is stated in the specification.
     - r64
   * - R12
     - Length goes out with the first beat, so merge could not end a
       completion early once it had started on lines that had not arrived.
     - minor
     - The fabric sends a completion's beats back to back (asserted), and
       merge includes only lines present or in a completion already
       streaming.
     - random
   * - C1
     - A 1 KB read on tags 10 to 13 ends with UR on tag 10. Its parent slot
       is freed and taken by a new read while tags 11 to 13 are outstanding,
       and tag 11's data then arrives at the new read's release point and
       goes to the GPU.
     - serious
     - The parent slot stays allocated and marked ended until the splitter
       has finished with the read and all tags issued for it are free.
     - errors, ``make model``
   * - C2
     - Lines 0 and 1 are queried clear but egress is busy. A posted write is
       then accepted, lines 2 and 3 arrive, and the completion goes out with
       all four lines on the earlier answer, ahead of the write.
     - serious
     - A completion's lines are fixed when its query is made, with a stamp
       that covers them. Later lines go into the next completion.
     - pwo, ``make model``
   * - C3
     - A completer returns a successful completion with EP set. No unit
       keeps the bit, merge builds a fresh header, and the GPU receives
       corrupt data as good.
     - serious
     - Ingress marks the lines of a completion with EP as poisoned, the mark
       travels with the forward copy, and each egress completion that contains
       a poisoned line has EP set.
     - errors
   * - M1
     - A tag receives line 0 and then fails with UR. The plan both released
       the bytes ahead of the failure and freed the failed tag at once, which
       left line 0 in a slot that could be reissued. Discarding line 0
       instead loses it from a completion whose query has already come back
       clear.
     - serious
     - The failed tag's lines that have not left are discarded, and the error
       completion starts at the first unreleased byte of its sub-request.
       Lines already fixed in a completion queried clear leave first, and the
       tag is held until they have.
     - errors, ``make model``
   * - M2
     - A parent's first line is stamped s, 2^15 writes then go by, and a
       write is held when its second line arrives. Keeping the newer of two
       stamps by modular compare keeps s, and the query misses the write.
     - serious
     - The stamp is the latest sample. Because samples are taken in
       acceptance order, no compare is needed, and a stale stamp only delays
       a completion.
     - pwo, ``make model``
   * - M3
     - A line's present bit was set as its write left the line register. The
       buffer path then read the line while its forward copy was still on the
       way to the head check, and the line left twice.
     - serious
     - The buffer path takes a line only after its forward copy has been
       sent or dropped at the head check.
     - bankstress, latency, ``make model``
   * - M4
     - The forward path and the buffer path both need the single posted-write
       query port, and the plan did not say which goes first.
     - minor
     - The forward path queries each line as it leaves the line register,
       because its timing is fixed, and the buffer path queries only in a
       cycle without a forward query.
     - pwo, latency, ``make model``
   * - M5
     - A merge read of a line still in the write queue returned the bank's
       older contents while other reads kept the bank busy.
     - serious
     - A read of a queued line is served from the newest queue entry, as the
       plan states.
     - bankstress, ``make model``
   * - M6
     - A port holding 2^15 + 1 undelivered writes makes its oldest write
       compare as above a stamp that is 2^15 newer.
     - minor
     - None needed. The check holds with 2^15 undelivered writes, and the
       specification keeps the oldest undelivered write fewer than 2^15
       numbers below the count, which excludes the case.
     - ``make model``
   * - M7
     - With a full write queue writing first, one line a cycle cannot
       overflow the queue. The line register stall is therefore not needed to
       prevent an overflow.
     - minor
     - None needed. The RTL has no such stall, and ingress never waits for
       the buffer.
     - bankstress, ``make model``

Review before hand-off
----------------------

The signed-off block was read again before hand-off. Each finding below names
the run or test that settles it. Run r10 is one ``make signoff`` from a fresh
clone of commit 61b9cb5 into an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - H1
     - The SIGNOFF PASS of r08 was reached in parts. The flow, the whole
       sign-off run and the own checks ran separately, the own checks on
       copies of the final files, and the testbench changed after the run.
     - serious
     - One ``make signoff`` with ``--record`` from a fresh clone into an
       empty build folder runs the flow, the whole sign-off and all own
       checks.
     - r10
   * - H2
     - The records did not contain the worst paths and did not show what
       limits the clock.
     - minor
     - The r10 record lists the ten worst setup paths at SS and hold paths
       at FF in each mode, timed again on the layout and parasitics of the
       sign-off run (``make worst-paths``), with what limits each.
     - r10 record
   * - H3
     - The one-cycle allocate-and-mark loop had no separate evidence. No
       testbench check saw a missed grant, and no figure gave the slack of
       the loop.
     - moderate
     - The testbench checks at the port that a sub-request is granted in
       each cycle in which one is owed, and fails on a copy of the RTL with a
       one-cycle bubble after each grant. The setup slack of the loop at SS
       is read from the free map to the free map.
     - r64, ``make sim-grant``, ``make sim-grant-fails``, r10 record
   * - H4
     - Memory BIST on the netlist ran only from random starts. From
       all-unknown flops the BIST status word stayed unknown.
     - moderate
     - No RTL change. The unknown is held by the status handshake of the TAP
       (the request flop, its two-stage ``tap_tck`` synchronizer and the
       two-stage ``core_clk`` acknowledge synchronizer) when ``tap_tck``
       stands still through the resets. With the test clock running
       through resets of minimum length, the all-unknown start passes. In
       silicon each stage holds 0 or 1 and the handshake settles within a
       round trip of running test clocks, which the interface specification
       now states. Eight random starts run each stage of the loop from 0 and
       from 1.
     - ``make gatesim-bist``, ``make gatesim-bist-unknown-fails``
   * - H5
     - DRC judged a sample of 173 of the 864 windows of the die.
     - moderate
     - Six further seeds were run, 2 and 3 on the GDS of r08 and 4 to 7 on
       that of r10, which are equal apart from their dates. Together with the
       default draw they cover 451 windows. No marker was found, and no fix
       was needed.
     - DRC seeds 2 and 3, r10 record; seeds 4 to 7, r11 record
   * - H6
     - CI took 24 to 25 minutes against its 20-minute aim.
     - minor
     - The function checks run in parallel with the flow, each step prints
       its wall time, and the early sign-off takes the eight cores of the
       flow. A dry run took 14 min 55 s.
     - CI dry run, r10 record
   * - P1
     - The tree builder put the root cell on every tree net it started on,
       so each of the 995 clock gates drove a BUFx24 SLVT root for about 34
       flops. Those roots leaked 0.98 mW at SS, more than the synthesized
       logic (sign-off power table of r11).
     - moderate
     - The builder picks roots, trunk and leaves from a list of sizes by
       load. In the kept tree 734 of the 995 roots behind the gates are
       BUFx4 and 7 are BUFx24.
     - r12 record
   * - P2
     - The tree used one cell, BUFx12 SLVT, from root to leaf: about a
       quarter of the block's logic power.
     - moderate
     - Sizes by load, as in P1, in SLVT. A tree with LVT roots and leaves
       under an SLVT trunk leaked 0.40 mW less but scaled differently from
       corner to corner in its gated and free branches. The layout stages
       then padded input paths for hold, and setup at SS fell to +42.7 ps at
       sign-off. The tree therefore stays SLVT, and the threshold swap of
       P3 makes up the leakage.
     - r12 record
   * - P3
     - The logic was LVT with 6.1% SLVT, while RVT cells of the same outline
       leak about six times less at SS and 100 C.
     - moderate
     - The ECO stage swaps cells with setup slack over the plan's margin to a
       higher threshold on the routed database: LVT to RVT, SLVT to LVT and
       on. Flops are included, but not the clock tree or the clock gates.
       Sign-off's ``[frozen]`` check holds the result to the routed database.
     - r13 record, release runs
   * - P4
     - The flow had no ECO stage on the routed database.
     - moderate
     - ``make eco`` (``flow/eco.tcl``) runs after routing, one corner and mode
       a session, and writes database, DEF, netlist, SPEF and GDS. Its fix
       table carries the one timing fix of release 1.1 (six hold buffers to
       SLVT), and it refuses a fix that changes a cell's outline
       (``make eco-fixes-fails``).
     - r13 record, release runs
   * - T1
     - Memory BIST had never been seen to report a fault. The macro models
       inject none, so a BIST whose compare or fail map stuck at pass would
       pass every run, and mutant 109 (the fail map gathering outside a run)
       survived.
     - serious
     - Faulty macro models under ``tests/cases`` plant one fault in the
       macro that a plusarg names: stuck-at-0 and stuck-at-1 in each of the
       12 macros, a transition and a decoder fault on one macro of each type,
       and a coupling fault that only the last read sees. Each run must end
       done with exactly that macro's fail bit and STATUS bit 4. Two planted
       faults of the BIST (mutant 109 itself, and a run that ends a cycle
       early) make them fail. Sign-off's mutant check still runs the
       fault-free models, so 109 stays a survivor there.
     - ``make sim-bist-faults`` (CI), ``make gatesim-bist-faults`` (final
       netlist), ``make sim-bist-faults-fails``, record and release runs
   * - T2
     - The grant check switched off just before the last free tag was taken,
       so the workload's steady state, where a new piece needs the tag that
       frees, was never checked.
     - moderate
     - Assertions in the tag pool and the splitter check in every RTL run
       that, once every tag is held, a freed tag is offered at once and a
       waiting piece takes it unless the output queue is full. Covers count
       the cases, and planted faults (a late free, a skipped take) make the
       workload run fail.
     - ``make tag-loop-count``, ``make sim-tag-loop-fails`` (CI), record run
   * - T3
     - Neither mode's constraints carried a clock-path slew limit, so the
       clock-pin slew check only printed its figures.
     - moderate
     - ``set_max_transition -clock_path 80`` on every clock in both modes,
       derived in the plan (Clock-path slew limit). The kept tree meets it at
       every corner. The layout stages read the constraints without it,
       because with it they rebuilt the layout and lost 29 ps of setup.
     - r16 record, layout checks of the record and release runs
   * - T4
     - The sign-off record mixed release 1.1's power with 1.0's setup, hold,
       area and wire length.
     - minor
     - One whole ``--record`` run of the release commit, alone on the
       machine, rewrote ``runs/signoff.csv``; the release run compared
       every figure with it.
     - r17 record, r18 release run
   * - T5
     - The worst-path report, and the tag loop's slack in the README, were
       release 1.0's.
     - minor
     - ``make worst-paths`` on the release layout.
     - r17 record, again on r18's layout (r18 release run)
   * - T6
     - ``flow/eco.tcl`` opened with a summary of its steps.
     - minor
     - The summary went; the plan names the steps.
     - none needed
   * - A1
     - The layout stages read the constraints without the clock-path slew
       limit, so the block was laid out to other constraints than those it is
       signed off and handed off with.
     - moderate
     - Every layout stage and the ECO stage read both modes' constraints as
       committed. The tree builder aims its leaves at 32.6 ps
       (``CTS_SINK_SLEW``), since aimed at the limit it drove 62 ps edges and
       the tree stage added 1,972 more hold cells (build A, the r16 variant).
       The repair sessions then free ``scan_en``, the chain inputs and
       ``test_mode`` from case analysis, so that repair buffers their nets;
       sign-off judges the slew of a net that case analysis holds constant
       (r21 failed on one from ``test_mode``).
     - r19 record, builds A to J; r21 record
   * - A2
     - 20,351 of the 125,709 routed cells were repair and hold buffers, and no
       record said what they serve.
     - moderate
     - ``make buffer-table`` classes them. Hold repair mends missed ends
       alone, runs before and after setup repair with HB2 to HB4 cells, and
       aims at a margin derived in the plan (12 ps); setup repair aims at
       the 60 ps bar. Build J of r19 has 15,497 against 20,351, build P
       after r20 16,089 and r21's layout 16,959, over the aim of 15,000.
     - r19 record, builds F to K; r21 record, buffer table
   * - A3
     - The skew bar held registers and macro clock pins alike to 50 ps, which
       forbade a scheduled macro clock, so hold repair padded about 1,500
       macro inputs.
     - moderate
     - The macro clock pins lead the register mean by the plan's schedule
       (Macro clock schedule); the clock check reads skew against it and
       checks the least and most lead at each corner, with bounds from each
       macro's path slacks (``make macro-paths``). Build J kept 84 hold
       cells on macro inputs, r21's layout 450.
     - r19 record, builds F, G and J; r20 record, after r20; r21 record
   * - A4
     - ``tools/sim.mk`` held three copies of the copy, sed and rerun pattern,
       the simulator's threads were not pinned, and a filter in
       ``flow/stages.mk`` keyed on a comment's wording.
     - minor
     - One function makes every planted-fault RTL copy (four targets), runs
       and compiles use ``SIM_THREADS``, and the filter is gone with A1.
     - ``make sim-xcheck-fails sim-grant-fails sim-tag-loop-fails
       sim-bist-faults-fails`` (CI)

Review of the RTL repair
------------------------

The defect mends of commits 21c637c to 56b3e28, the placement's kept port
buffers and the scan order behind them were read again, with cases worked
cycle by cycle through the RTL and build S of run r22. Nothing was simulated
for this review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - C1
     - A read ends on UR of one tag while its other tags have all their data
       (due 0). The sweep starts and frees them one a cycle. An error
       completion for one of them, classified one or two cycles before the
       sweep frees it, fails it, and the fail path frees it two cycles after
       the classification. The sweep leaves a tag out only in the cycle of
       the fail free, so the tag is freed twice: the parent's tag count wraps
       to 127 and the slot is never freed again, or the tag is granted anew
       and freed under the new piece. Ingress's own free of an ended read's
       tag can race a fail the same way. The case needs an error completion
       for a tag whose data have all arrived, which only a switch timeout
       that races the last data gives. The fault predates the repair.
     - moderate
     - Mended in a8af57f, with the other pairs of free paths (Review of the
       tag frees, rows D1 to D4).
     - errors run, failure races
   * - C2
     - The core reset register samples the second stage's asynchronous
       fall, so a fall in its setup window can leave it metastable, and it
       drives the output gates within the port budget, not a whole cycle.
       Build S also put it last on chain 16.
     - minor
     - None in the RTL: the outputs must be low from the first edge after the
       reset arrives, which leaves one register. The interface specification
       (Resets) states the metastable window. Its place at the end of chain 16
       adds the load of that chain's ``scan_out`` gate, which ``scan_en``
       holds off in func.
     - interface specification, Resets
   * - C3
     - The reset edges were stated from the pin, but the pin may take up to a
       ``core_clk`` period to reach the synchronizer, so at the pin the
       outputs may fall on the second edge and the core leave reset on the
       fourth.
     - minor
     - The interface specification counts the edges from the reset's arrival
       at the synchronizer and says that at the pin each may come a cycle
       later. The testbench, with no wire delay, checks the exact edges.
     - resets run
   * - C4
     - A UR for a tag whose data were all committed to egress, arriving
       before the packet's last beat, sends no error completion: merge finds
       no work for a read with nothing left. The specification asked for one.
     - minor
     - The behaviour is kept, because an error completion after the one that
       reached the read's end would be unexpected at the GPU, and the
       specification (Errors and late completions) now says so. No testbench
       case sends such an error yet.
     - none yet

Cases that did not fail: the port budgets with the AND gate (the plan's left
column, and build S's slack), the reset register's fan-out, a transfer at the
assertion edge, the release order, a core reset during a BIST run, a CONFIG
transfer or a status handshake, two resets with a short gap, a read with
nothing left needing a head-tag free, the sweep's exclusion for a tag granted
in its own sweep cycle or to the ended read itself, every per-read count
against the 65-piece read, the TAP's falling-edge request against IEEE 1149.1
with its synchronizer and status snapshot, the scan chains (16 flops off, no
falling-edge flop on a chain), and the kept port buffers with hold repair
behind them. The instruction register still updates on the rising edge that
leaves Update-IR rather than on the falling edge in it, which no port shows.

Review of the tag frees
-----------------------

Every pair of the four paths that free a tag (merge, failure, sweep and
ingress), and each of them against the classification of a completion, was
worked cycle by cycle through the RTL of 3db5d39. Each case found was then
built in the errors run, which fails on that RTL and passes on the mended
one. The plan (Tag frees) gives the rule that keeps each pair apart.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - Row C1: the sweep frees a tag in the cycle in which, or the cycle
       after which, a failure for it is classified. The classification did
       not see sweep frees, and the sweep left a failed tag out only in the
       cycle of its fail free.
     - moderate
     - a8af57f. The classification counts a tag freed by the sweep in its
       lookup or classification cycle as free, and the sweep leaves out a tag
       whose failure is classified or taken by merge in its pick cycle.
     - errors run, failure races alone and loaded
   * - D2
     - Ingress frees an ended read's tag as its last bytes arrive, and a
       failure for the same tag is classified in the next cycle. The bypass
       gave the failure the new due count but not the free, so the tag
       failed and was freed again.
     - moderate
     - a8af57f. The bypass carries the free as well.
     - errors run, failure races after the last line, loaded
   * - D3
     - A tag freed by the sweep is taken at once by a waiting read, and a
       late failure for the old piece is classified in the next two cycles.
       Its context was read before the new piece's was written, so the
       failure freed the new piece's tag under the old parent, and the slot
       was issued twice.
     - moderate
     - ee91cae. A completion whose tag was taken by a new piece while its
       context or tag state was read is dropped and counted.
     - errors run, failure races loaded
   * - D4
     - A failure for a tag whose packets are still queued marked every
       queued packet of the tag, and each freed it as it left. A queued free
       of a finished head tag was not marked, so it freed the tag after the
       fail free.
     - moderate
     - a6faf76. Queued packets and frees are both marked, and only the
       youngest of them frees the tag.
     - errors run, failure after the last data (MPS 256 and next piece)

Pairs that did not fail: merge against the sweep (the error completion is
committed only with nothing queued and no cut-through in progress, and an
ended read gets no new work), ingress against the sweep (ingress frees only a
tag with bytes due, the sweep only one with none), ingress against merge
(ingress frees only tags of an ended read), a failure against an earlier
failure (the generation), and a cut-through free against a failure (the fail
record reaches the cut-through decision a cycle after the failure, and a
decision made before then frees the tag in time for merge to skip its fail
free).
