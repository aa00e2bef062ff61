r22: the RTL repair, its tests and build S
==========================================

Seven defects were seen at the ports of the RTL of commit 14d2cbd: tags and
parent slots freed twice or early after an error or a read's end, core outputs
that fell between clock edges when ``core_rst_n`` asserted, ``tap_tdo`` not
low after a TAP reset with ``tap_tck`` stopped, and a BIST request that
changed half a test clock late. The commits 21c637c to 56b3e28 mend them, one
commit for each cause (the commit messages give each story). This record
keeps what was run to show the tests failing before the mends and passing
after them, and build S, the first layout of the mended RTL.

Mends
-----

============================================ ========================== ==================================
defect                                       cause                      mend
============================================ ========================== ==================================
an ended read frees tags that are not its    the sweep matched a tag    the tag under initialisation is
own; a slot granted twice                    granted a cycle before,    left out of the sweep
                                             still with its old owner
                                             and a due count of 0
a zero-length completion after the one that  stage 3 of merge's probe   a read with nothing left (left 0)
reached a read's end; its last tag freed     found work for a read      has no work in stage 3
twice                                        with nothing left
a parent slot freed while 32 or more tags    5-bit tag count per read;  7-bit count
of its ended read are out                    up to 65 pieces
core outputs fall between clock edges; the   output gating and the      a register without reset after
tag generations can tear                     generation enable took     the core reset synchronizer;
                                             the asynchronously         ``cpl_in_active`` and
                                             cleared second stage       ``cpl_in_credit`` gated too
``tap_tdo`` stays 1 after a TAP reset with   the falling-edge flop had  ``tap_trst_n`` clears it
``tap_tck`` stopped                          no reset                   asynchronously
BIST request half a test clock late          loaded on the rising edge  loaded on the falling edge in
                                             that leaves Update-DR      Update-DR and Test-Logic-Reset
============================================ ========================== ==================================

The core now leaves reset on the third rising edge of ``core_clk`` after
``core_rst_n`` rises, one edge later than before. Head-of-read latency (7
cycles) and the sustained rate (76.04% at 192 tags) are unchanged.

Tests before and after
----------------------

Each test was run on the RTL of 14d2cbd with the new testbench (Verilator
builds in scratch folders) and failed; each passed on the mended RTL, with the
other runs of the bench. First errors on the old RTL:

::

    errors   ERROR errors cycle 16795 (14930311): slot 2 issued again while sub-request 1587 [000007060001be00, 000007060001bf00) of read 830 still holds it (released to 000007060001b000)
    random   ERROR random cycle 6453 (5736273): egress completion for read 376 after the completion that reached its end: header 00000001101882f130000000
    errors   ERROR solo_case cycle 746 (662750): read taken with 128 parent reads open         (65-piece case alone)
    resets   ERROR resets cycle 792 (704533): core_rst_n fell 0.089 ns after a core_clk edge (idle): core outputs changed 0.000 ns later, 0.800 ns before the next core_clk edge: rd_req_ready 1->0 cpl_out_active 1->0
    resets   ERROR resets cycle 364 (323436): tap_tdo 1 after a TAP reset in Shift-DR with tap_tck stopped
    mbist    ERROR mbist cycle 12758 (11341862): BIST request set in Update-DR at a 10 ns test clock: rd_req_ready changed 6.806 ns after the falling tap_tck edge, bound 2.667 ns

- Tag frees after an error: ``error_end_regrant`` (errors run) fails as
  above; ``error_end_grant_sweep`` (24 passes of a read ending on CA) fails
  alone on the old RTL at offset 14 only. With each mend taken back in turn,
  only that mend's test fails; a sweep that skips only its own last pick still
  fails the second test.
- A read's end processed twice: ``short_reads_open`` in the random run failed
  in each of 32 seeds tried on the old RTL and passes in all 32 after the mend.
  The test is random: seed 1 gives 3 hits.
- Parent tag count: the directed cases ``parent_count_64_pieces`` and
  ``parent_count_65_pieces`` (errors run) fail alone on the old RTL; a 6-bit
  count still fails the 65-piece case.
- Core reset edges: eleven resets at points spread over a cycle, idle and in
  traffic; the reset judgement of every run now ends on the fourth edge after
  release, so every run of the old RTL fails on its power-up reset.
- ``tap_tdo``: fails in the resets run as above; the power-up case shows only
  in the simulator's four-state idle run and in random-start Verilator runs
  (9 of seeds 1 to 20), not in the zero start of sign-off's bench.
- BIST request: 9 checks at ``tap_tck`` periods of 10, 40 and 90 ns, bounds 3
  core periods for the request to reach ``rd_req_ready`` and 4 to clear it;
  the old RTL took 6.8 to 47.8 ns, the mended one 2.1 to 3.4 ns.

A torn generation cannot be shown in simulation. The layout check
``scripts/check_layout_reset_paths.tcl`` times the layout without constraints
and with the flops' clear and preset arcs followed. On the placed design of
14d2cbd (flow run to placement in a scratch folder) it found paths from
``core_rst_n`` to ``u_tag_pool/generation[10][1]`` and to ``cpl_out_active``;
on the mended RTL it finds none to the 384 generation flops or to the 834
outputs without ``tap_tdo``, and one to the new core reset register.

Function checks
---------------

``signoff run signoff/cplt.toml --only lock,design,bench,coverage,mutants``
on commit 6e84d68 (both test merges in) passed: 12 runs, lines 99.49%,
branches 98.59%, mutants 29 of 30 and 18 of 20. A new survivor appeared::

    note: survivor 20 (all): rtl/cplt_parent_table.sv:198: 'release_free_valid & (release_free_index == PARENT_BITS'(i))' stuck at 1 in 'count = count + {6'b0, issue_valid & (issue_index == PARENT_BITS'(i))}', in the logic of u_parent_table.tag_count

The mutant touches one parent slot (91), whose count then falls every cycle
and frees the slot while tags of its ended read are out; the parent count
cases only reach the slot that is free last. The errors run now also walks a
failing read over every parent slot (``parent_slot_sweep``): with 128 held
reads, the k-th finishes, a 1 KB read takes its slot and fails at once while
its other pieces return 150 to 300 cycles later, and a read offered meanwhile
must not be taken. With the mutant's change made by hand on slot 91, 90 or 5
of a scratch copy, the errors run fails::

    ERROR errors cycle 47190 (41951466): read taken with 128 parent reads open

and on the mended RTL all twelve runs pass (errors 6.1 s, was 2.6 s). The
check sees a slot freed before the testbench frees the read's last tag, which
it does when the last piece's data reach the block, so a slot freed a few
cycles early would pass.

Crossings and equivalence
-------------------------

On the placed design of the mended RTL, sign-off's crossing check first
failed on ``tap_tdo``, which ``tap_trst_n`` now clears::

    fail reset/core_rst_n: tap_trst_n to u_tap.tap_tdo: stage 1 of 2 (u_tap.tap_tdo) must feed one flip-flop of its own clock and nothing else, and feeds tap_tdo

With ``u_tap/tap_tdo*`` on the TAP's row of ``signoff/cplt.toml`` it passed
10 of 10 items. The equivalence check proved the placed netlist equal to the
mended RTL.

Build S
-------

Two flow scripts changed on the way to the first final layout. The placement
stage's repairs had folded 18 input buffers into inverters, where sign-off
wants a buffer at every switching port, so ``flow/place.tcl`` marks each port
net that leads to its buffer do-not-touch; all 728 switching inputs then keep
a buffer (setup at placement +38.3 ps against +40.3 ps). The tree stage then
stopped::

    [ERROR ODB-0372] Attempt to disconnect iterm input15800/A of dont_touch net scan_in[0]

because the scan reorder dropped the buffer behind ``scan_in[0]`` and joined
the chain to the port's net. ``flow/scan_reorder.tcl`` now starts each chain
behind the port's buffer and keeps a buffer fed by a kept net.

Build S is commit d25466d's layout (final DEF ``3f2cea6b...``, synthesized
netlist ``4125313e...``), built in the main build folder at eight threads:

- flow: 127,090 cells, setup +64.18 ps at SS, hold +12.16 ps at FF, 7.4% SLVT;
- ``signoff run --only electrical,slack,clocks -j 8`` (own ``--out``):
  electrical passed every item but the pending row of the port-buffer item,
  under which nothing failed any more (the row was removed); slack 42 of 42,
  worst setup +63.8 ps at SS and hold +11.5 ps at FF in func;
- own layout checks 46 ok, 1 miss::

    miss core_clk_macro_lead_least_fast_ps 14.9 >=15 (at u_buffer/u_bank1_lo/u_macro/clk, register mean 193.8 ps)

  skew against the schedule 45.5, 38.2 and 34.9 ps at SS, TT and FF;
  insertion 322.5 ps at SS; reset paths as above;
- repair and hold buffers 18,566 (``make buffer-table``): fanout repair 4,623,
  setup repair 4,602, hold 5,897 of which 917 at macro inputs.

The macro lead and the buffer and power aims are layout aims of release 1.3
that stay deferred; they stand in ``signoff/pending``. Not run on build S:
power, IR, DRC, LVS, the netlist simulations and the other sign-off groups,
which the whole run that follows covers.
