# Kenyaite-CPLT

Kenyaite-CPLT is the peer-read completion tracker of one x16 GPU port of a PCIe
Gen5 GPU-storage switch. It cuts peer reads from the GPU into sub-requests that
the switch issues under its own tags, reassembles the completions that return
under those tags in a 64 KB buffer, and sends them back to the GPU in address
order, behind earlier posted writes. It is one flat ASAP7 block at 1.125 GHz
with 12 SRAM macros and its own power grid.

![Routed layout of run r25](doc/layout_small.png)

## Targets and results

Every figure comes from run r25 unless the row says otherwise: one `make
signoff SIGNOFF_ARGS="-j 8 --record"` from a fresh clone of commit 361c9b5 into
an empty build folder (`runs/r24_tag_frees.rst`, 1 h 57 min, of which sign-off
1 h 24 min). It is the whole run of the RTL with the tag-free mends of release
1.3 (see below), and it rebuilt the final DEF of run r24. Sign-off gave SIGNOFF
PASS (28 passed) and wrote `runs/signoff.csv`. The own clock check missed three
items of the macro clock schedule (`signoff/pending`), and every other own
check passed. Own checks are the project's scripts for what the sign-off
command does not measure. Release 1.2 (commit 2e0a6cf, run r18) is the
signed-off release; its figures are in the r18 record.

| target | limit | measured in r25 (commit 361c9b5) |
|---|---|---|
| func setup and hold, SS, TT and FF | slack >= 0 | met at every corner; setup +61.4 ps at SS, hold +11.2 ps at FF (sign-off slack, 42 of 42 items) |
| setup and hold kept since release 1.1 | setup >= +60 ps at SS, hold >= +8 ps at FF, in func | +61.4 ps and +11.2 ps (1.2: +61.8 ps and +8.03 ps) |
| power at the peak workload, SS, sign-off | <= 75 mW (release 1.1 aim) | 73.95 mW (1.2: 73.97 mW, 1.0: 78.76 mW) |
| leakage at SS, sign-off power table | <= 1.8 mW (release 1.1 aim) | 1.76 mW (1.2: 1.49 mW), `make power-table` |
| shift mode, all clocks at 10 ns | met | met at every corner (sign-off slack) |
| one-cycle tag allocate-and-mark loop | one tag a cycle | 1,024 back-to-back grants with no bubble in the r64 run, and the bench fails on a planted one-cycle bubble (`make sim-grant`, `make sim-grant-fails`); the loop's slack at SS, free map to free map, was +122.8 ps in r23 and was not measured on r25's layout (1.2: +154.2 ps) |
| tag loop at the last tag | a freed tag can be granted to a waiting piece in the cycle it frees (interface spec, Where requests meet on one resource) | 768 grants of a tag freed while every other was held, each checked by the RTL's assertions, in the workload run; 6,063 over the twelve runs; a late free and a skipped take each fail the workload run (`make tag-loop-count`, `make sim-tag-loop-fails`) |
| memory BIST sees each macro's faults | exactly the faulty macro's fail bit, and STATUS bit 4 | 31 of 31 fault runs on the RTL and 31 of 31 on the final netlist; every run fails with the fail map gathering outside a run (`make sim-bist-faults`, `make gatesim-bist-faults`, `make sim-bist-faults-fails`) |
| clock-path slew, every tree pin, both modes | <= 80 ps (constraints) | core_clk 74.0 ps SS, 68.8 ps TT, 66.0 ps FF (own check); sign-off electrical 13 of 13 items |
| slew, capacitance, port buffers | sign-off limits | met (electrical, 13 of 13 items) |
| core_clk insertion delay, every corner | <= 400 ps | 353.4 ps SS, 273.5 ps TT, 231.4 ps FF (own check) |
| clock skew against the macro clock schedule, each tree, every corner | <= 50 ps | core_clk 61.7 ps SS, 48.6 ps TT, 41.6 ps FF: misses at SS, where both ends are macro clock pins; at SS ring_clk 0.6 ps, tap_tck 4.2 ps (own check, pending) |
| macro clock lead over the register mean | 28 to 85 ps at SS, 20 to 150 ps at TT, 15 to 150 ps at FF (plan, Macro clock schedule) | 32.6 to 94.3 ps SS, 20.6 to 69.2 ps TT, 13.9 to 55.5 ps FF: misses at SS by 9.3 ps and at FF by 1.1 ps (own check, pending) |
| static IR drop at peak power | <= 2.4% (3% at 1.25 times) | VDD 1.15%, VSS 1.24%; at 1.25 times 1.44% (9.05 mV) and 1.55% (9.78 mV) (sign-off ir, `doc/ir_map.rst`; 1.2: 1.95% and 1.91%) |
| the ECO changes only the base layers | `[frozen]` | logic, placement, pins, pin order, outline, ports and clock tree kept, M1 to M9 and V1 to V9 unchanged (sign-off frozen, 25 of 25 items) |
| die area | <= 83,104 um2 | 83,104 um2 (315.360 x 263.520 um, sign-off goal) |
| starting utilization | 54% | 54.5% (own check) |
| SLVT share of cells | <= 28% | 7.3% (own check) |
| DRC | no marker beyond the stock rules | passed on the default draw of 173 of the 864 windows (sign-off drc); the draws of seeds 2 and 3 passed on r23's GDS and were not run on r25's |
| routing | no router violation, no overflow | 0 and 0; sign-off routing 6 of 6 items |
| scan shift through every chain, final netlist | every chain shifts | 40 of 40 chains (own check) |
| memory BIST on the final netlist, fault-free | passes | from eight random starts and from all-unknown flops (own check) |
| no control output unknown after reset | four-state run | passes; fails on its planted fault (own check, with the rule of a9d846b) |
| no asynchronous reset into the tag generations or an output | no path | 0 paths to the 384 generation flops and 0 to the 834 outputs but `tap_tdo` (own layout check); 1 path each on the placed design of 14d2cbd |
| head-of-read latency, pin to pin | <= 8 cycles | 7 (bench) |
| sustained throughput, scaled to 256 tags | >= 99% | 101.4% (76.04% at 192 tags, bench) |
| tag count | 192 to 256 | 192 |
| cells | about 96,000 planned, at most 1.5 times | 106,834 synthesized, 126,309 placed |
| RTL coverage | 90% lines and branches | 99.8% lines, 99.0% branches (sign-off coverage) |
| mutants caught | 85% of all, 70% of control | 100% (30 of 30), 95% (19 of 20) (sign-off mutants) |

## Release 1.3, in progress

Release 1.3 mends eleven defects of the RTL that were seen at its ports, and
rebuilds the layout for area and power. It is not signed off: run r25 passed
sign-off (SIGNOFF PASS, 28 passed), but the own clock check misses three items
of the macro clock schedule (skew at SS 61.7 ps against 50, most macro lead at
SS 94.3 ps against 85, least at FF 13.9 ps against 15), and the aims of 15,000
repair and hold buffers (16,820) and 73.0 mW (73.95 mW) are missed
(`signoff/pending`). No `--release` run has been made. The layout aims stay
deferred while the RTL repair is signed off.

- RTL mends (commits 21c637c to 56b3e28, `runs/r22_rtl_repair.rst`). The
  core reset is registered once more after its synchronizer, so every core
  output changes only on a rising edge of `core_clk`, also when the reset
  asserts, and the core leaves reset on the third rising edge after
  `core_rst_n` rises (interface specification, section Resets).
  `tap_trst_n` clears `tap_tdo` at once, and the BIST request changes on the
  falling edge of `tap_tck`. An ended read frees only its own tags, each once,
  and sends nothing after the completion that reaches its end: the sweep
  leaves out a tag that the splitter is still initialising, a read with
  nothing left to release has no work for merge, and a read's tag count holds
  the 65 pieces of the largest read. Each mend has a testbench case that
  fails on the RTL of 14d2cbd, and the own layout check of reset paths shows
  what simulation cannot (a torn tag generation).
- Tag frees (commits a8af57f, ee91cae and a6faf76, `runs/r24_tag_frees.rst`).
  A failure for a tag whose bytes have all arrived, which a switch timeout
  racing the last data gives, no longer frees the tag a second time. The
  classification counts a tag as free when the sweep frees it, when ingress
  freed it for the completion just before, or when a new piece took it while
  its state was read. The sweep leaves out a tag whose failure is under way,
  and merge frees a failed tag with only the youngest of its queued packets or
  frees. The plan (section Tag frees) keeps every pair of free paths apart,
  and the errors run's new cases fail on the RTL of 3db5d39.
- The placement keeps every port's buffer through the repairs, and each scan
  chain starts behind its input's buffer (r22 record).
- Every layout stage and the ECO stage read both modes' constraints as
  committed, the clock-path slew limit included. The tree builder aims its
  leaves at 32.6 ps (`CTS_SINK_SLEW`), because aimed at the limit it drove
  62 ps edges and the tree stage added 1,972 more hold cells.
- `make buffer-table` classes the repair and hold buffers by what each serves
  (`scripts/buffer_classes.py`). Release 1.2 had 20,351, r23 had 18,566 and
  r25 has 16,820, of which 1,308 sit on macro inputs (1,507 in 1.2).
- The macro clock pins lead the register mean by a schedule that the plan
  derives (`doc/plan.rst`, section Macro clock schedule): 63 ps planned at SS,
  from 28 to 85 ps, the most at SS from the macro inputs' setup and at TT and
  FF (150 ps) from the read paths' hold, by `make macro-paths`. The own clock
  check reads skew against the schedule and checks the lead at each corner; a
  late and an early macro clock are its planted faults.
- Macro buffers stand one M5 strap pitch clear of every macro's halo along
  their row and off each other's rails (plan, same section).
- Hold repair mends the missed ends alone, to 12 ps, with HB2 to HB4 cells,
  before and after setup repair; setup repair aims at 60 ps; hold repair may
  add at most 5% of the cells a call (plan, section Repair margins).
- The ECO fix table is empty: 1.1's fixes named hold buffers of the old
  layout.
- The simulator's rules make every planted-fault RTL copy with one function
  and pin the simulator's threads (`tools/README.rst`).
- Earlier runs of release 1.3's layout, all of release 1.2's RTL: r20 passed
  sign-off but failed the own clock-pin slew check at a macro buffer; r21
  failed sign-off's slew check on a net from `test_mode`, which the layout
  stages now leave free (`runs/r20_record.rst`, `runs/r21_record.rst`).

## Release 1.2

Release 1.2 is commit 2e0a6cf, signed off by run r18 (`--release`, SIGNOFF
PASS with nothing open). Its sources are those of commit 588ee2a; the later
commits hold the record of r17, documents and generated pages. Release 1.2
changes no function and keeps release 1.1's layout: the flow rebuilds the 1.1
final DEF exactly. It closes verification and constraint gaps
(`doc/design_review.rst`, rows T1 to T6).

- Memory BIST fault runs (`tb/README.rst`, section Memory BIST fault runs).
  Faulty models of the three macro types under `tests/cases` take the place
  of `models/` in a run of their own, and plant one fault in the macro that
  `+bist_fault_macro` names: a stuck-at-0 and a stuck-at-1 cell in each of
  the 12 macros, a transition and an address-decoder fault in one macro of
  each type, and a coupling fault that only the last read sees. Each of the
  31 runs must end done with exactly that macro's fail bit in the TAP's word
  and STATUS bit 4 read through the ring, on the RTL (CI) and on the final
  netlist (`make signoff`). Two planted faults of the BIST make them fail: the
  fail map gathering only outside a run (mutant 109) and a run that ends a
  cycle early, which only the coupling run notices.
- Tag loop at the last tag (`tb/README.rst`, section Tag loop at the last
  tag). Assertions in the tag pool and the splitter check, in every RTL run,
  that once every tag is held a freed tag is offered at once and a waiting
  piece takes it unless the output queue is full. A late free and a skipped
  take, planted in copies of the RTL, make the workload run fail. The
  netlist is unchanged by them (the synthesized netlist is byte for byte 1.1's).
- Clock-path slew limit: 80 ps on every clock in both modes (`doc/plan.rst`,
  section Clock-path slew limit), judged by sign-off's electrical check and
  by the own clock-pin slew check at every pin of the trees, corner and mode.
  The layout stages read the constraints without it (`runs/r16_clock_slew_layout.rst`).
- Records: one whole `--record` run of 588ee2a (r17) wrote
  `runs/signoff.csv`, committed as 476a21b. The release run r18 of 2e0a6cf
  compared every one of its 20 figures and found each equal. Release 1.2's
  worst-path report, IR map, pin order page and views come from r18's
  layout, which is r17's (`runs/r18_release.rst`); the pages in the tree now
  come from r25. `runs/signoff.csv` now holds r25's record.

## Release 1.1

Release 1.1 is commit fa9b0dc. It recovers power without a change to the
RTL, the testbench, the floorplan or the pins, and adds the ECO stage that the
flow lacked (`doc/plan.rst`, section Clock tree buffers and the threshold
plan; `doc/design_review.rst`, rows P1 to P4).

- The clock tree's roots, leaves and branch buffers are sized by load from a
  list of SLVT buffers. Of the 995 roots behind the clock gates, 933 were
  BUFx24 SLVT in 1.0. Now 734 of them are BUFx4 and 7 are BUFx24 (run r12). A tree
  with LVT roots and leaves leaked 0.40 mW less, but its gated and free
  branches scaled differently from corner to corner, and setup fell to
  +42.7 ps, so the tree stays SLVT.
- `make eco` runs after routing on the routed database (`flow/eco.tcl`). It
  times one corner and mode a session on parasitics it extracts. It swaps
  cells whose setup slack at SS stays above 65 ps to a higher threshold:
  LVT to RVT, SLVT to LVT and on, flops included, never the clock tree or
  the clock gates. It takes back each swap that breaks setup in shift or
  hold at FF in either mode. It also applies the fix table
  `flow/eco_fixes.tsv`, which moves six hold buffers on two splitter input
  paths to SLVT. It writes the database, DEF, netlist, SPEF and GDS, and the
  last stage and the views follow it. In r13 it swapped 93,986 cells.
- Sign-off holds the final layout to the routed database before the ECO
  with `[frozen]`. The ECO changes no wire, via, place or pin.
- Power by group of cells, from the sign-off power table (`make power-table`),
  before (r11, release 1.0) and after (r13; r15 gave the same table):

| group | cells 1.0 | leakage 1.0 (mW) | total 1.0 (mW) | cells 1.1 | leakage 1.1 (mW) | total 1.1 (mW) |
|---|---|---|---|---|---|---|
| flops | 34,168 | 0.861 | 16.19 | 34,168 | 0.237 | 14.63 |
| clock buffers other than the gated roots | 1,325 | 0.505 | 9.63 | 1,488 | 0.408 | 8.70 |
| logic from synthesis | 67,890 | 0.920 | 7.61 | 67,712 | 0.411 | 6.64 |
| repair and hold buffers | 21,198 | 0.368 | 4.68 | 20,351 | 0.177 | 4.25 |
| roots of the gated branches | 995 | 0.982 | 1.19 | 995 | 0.227 | 0.33 |
| clock gates | 995 | 0.027 | 0.53 | 995 | 0.027 | 0.50 |
| macros (plan figures, fixed) | 12 | | 38.00 | 12 | | 38.00 |
| sum of the table | | 3.664 | 77.83 | | 1.487 | 73.05 |
| sign-off power figure | | | 78.76 | | | 73.97 |

  The sign-off figure exceeds the sum of the table by about 0.9 mW in both
  releases. The table sums the instances, and the figure counts more.
- Records: the sign-off record `runs/signoff.csv` was renewed by run r13
  (`--record --only power` on the layout that r15 rebuilt, DEF equal
  byte for byte). The whole `--record` run r14 was stopped for lack of
  memory (`runs/r14_record_stopped.rst`), so release 1.1 has no whole
  sign-off run that wrote the record. Commits after fa9b0dc change only
  documents, run records, the generated IR map, pin order and pictures, and
  one comment in `flow/settings.mk`.
- Not in this release: 11,419 flops take at least 0.3 uW each, 11.7 mW in
  all (r11), most of them in ingress, merge and the tag pool. More clock
  gating there needs an RTL change.

## Release 1.0

Release 1.0 is commit b64d089, the last release built without the ECO stage.
Its `make signoff` with the release bars, from a clean checkout into an empty
build folder, gave SIGNOFF PASS with nothing open, and every own check passed
(run r11). Run r10 (commit 61b9cb5, the same layout) wrote the record then.

- Signed off: the RTL, the routed layout and its GDS, at the locked limits
  of `signoff/cplt.limits.toml`, with nothing in `signoff/pending`.
- Views: `make views` builds the routed GDS, netlist, SPEF (one set of
  extraction rules serves every corner), LEF abstract, func Liberty at SS, TT
  and FF (each written with one corner loaded), a standalone SDC for each mode
  and the pin order into `build/views/`, and `make views-check` checks them.
  The integration notes are in `doc/integration.rst`.
- Not run or estimates: the macros' timing is typical only, so every figure
  through a macro is an estimate, and so are the power and IR figures, which
  take the macros' power from the plan. DRC judges samples of the die's
  windows. LVS sees the macros as black boxes. The Liberty views carry func
  only (`doc/integration.rst`, section Hand-off views).

## RTL freeze and outline

RTL freeze is declared at commit ca21884. The RTL has changed since only by
the tag loop's assertions (c60f878), which leave the netlist as it was, and by
the mends of release 1.3 (21c637c to 56b3e28). The outline is fixed in
`flow/settings.mk` at the freeze's 54.0% starting utilization, and the lock
holds the die area as a goal:

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 311.040 | 259.200 | 80,621.6 |
| die | 315.360 | 263.520 | 83,103.7 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cplt` |
| `models/` | behavioural models of the three macro types and the clock-gate cell |
| `tb/` | self-checking testbench, reference model, the scan shift bench and the netlist start probe |
| `tests/cases/` | directed cases, among them the protocol models' counterexamples, and the planted faults of the own checks |
| `protocol/` | Murphi models of the completion protocol (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, the views scripts, settings and make rules |
| `tools/` | the tool layer: synthesis scripts, tool commands, versions, and which tool runs each step |
| `scripts/` | the own checks and the generators of the pin order, the IR map, the unit table and the worst paths |
| `mk/` | make rules of the own checks, the views, the IR map, the records and the protocol models |
| `signoff/` | sign-off configuration and limits |
| `doc/` | plan, interface specification, design review, integration notes, IR map and pin order |
| `runs/` | run table and records |

## Building and checking

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in `tools/README.rst`. `build/` holds every result and may be
a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: the function sign-off checks (lock, design, bench, coverage, mutants), the four-state run, the planted faults of the four-state check, the grant check and the tag loop's assertions and count, and the 31 BIST fault runs on the RTL with their planted faults, beside the flow through placement, equivalence of the placed netlist with the RTL, early sign-off on the placed design and the floorplan check with its fault |
| `make place` | synthesis, floorplan, power grid, placement and scan stitch |
| `make final` | clock trees, routing, the ECO stage, fill, GDS and the layout picture |
| `make eco` | the ECO stage alone, on the routed database: threshold swap, fix table, database, DEF, netlist, SPEF and GDS |
| `make power-table` | the sign-off power table summed by group of cells |
| `make buffer-table` | the repair and hold buffers by what each serves, with area, and power from the sign-off power table (`BUFFER_STAGE=5_grt` or another saved stage to judge a change before routing) |
| `make macro-paths` | the worst setup and hold slack of each macro's write and read paths at each corner in `func`, from which the plan bounds the macro clock lead (`LAYOUT_ODB` and `LAYOUT_SPEF` name another layout) |
| `make signoff` | the flow to GDS, the whole sign-off run, then every own check |
| `make own-checks` | floorplan and scan check, layout checks (clock-pin slew against the constraints' limit, and no path from a reset pin through an asynchronous clear to the tag generations or an output, among them), four-state run, grant check, tag loop faults and cover count, BIST fault runs on the RTL and the final netlist, scan shift and memory BIST on the final netlist, views check and IR map, each with its planted-fault test, the ECO stage's refusal of a bad fix, and the buffer table with its two bad inputs |
| `make views` | the hand-off views in `build/views/` |
| `make ir-map` | the IR map and its table from the sign-off run's results |
| `make worst-paths` | the worst paths of each mode from the sign-off run's layout and parasitics |
| `make tag-loop-count` | the twelve bench runs built by Verilator with user coverage, and the tag loop's cover counts |
| `make sim-bist-faults` | the 31 memory BIST fault runs on the RTL (`make gatesim-bist-faults` on the final netlist) |
| `make synth-hier` | the synthesis with the units kept, for the cell count by unit |
| `make model` | the protocol models (needs Rumur) |

The sign-off command is the project's sign-off, and only its SIGNOFF PASS
signs the block off. The whole sign-off run took 1 h 24 min on eight cores
in r25 (2 h 12 min in r18), most of it in the timing audit, the DRC windows
and the mutants, so CI runs the function checks and the early sign-off only.
CI took 15 min 55 s from a clean clone with an empty HOME (commit 361c9b5,
with the record run r25 beside it; 12 min 49 s at 3283980), with the
function checks beside the flow.

## Open items

- Release 1.2, the signed-off release, was laid out to constraints without
  the clock-path slew limit (`runs/r16_clock_slew_layout.rst`), and has the
  eleven RTL defects that release 1.3 mends (the seven of the r22 record and
  the four tag-free causes of the r24 record). The sources of release 1.3
  read the limit in every stage.
- Release 1.3 is not signed off. Run r25 passed sign-off (SIGNOFF PASS, 28
  passed), but the own clock check misses three items of the macro clock
  schedule: skew at SS 61.7 ps against 50 ps, the most macro lead at SS 94.3
  ps against 85 ps and the least at FF 13.9 ps against 15 ps (r23 missed only
  the last, by 0.1 ps). The tree stage hangs each macro buffer a fixed three
  levels above its nearest leaf, so the lead follows that tree's level delays,
  which the new synthesis and placement changed. The layout has 16,820 repair
  and hold buffers against the aim of 15,000 (fanout repair 4,458, setup
  repair 3,582) and reads 73.95 mW against the aim of 73.0 mW. These layout
  aims are deferred; a `--release` run follows once they are met.
- The cases for failures that race a tag free (`runs/r24_tag_frees.rst`)
  probably cannot place two packets of one piece in merge's queue at MPS 128
  and 64, their queued-packet stimulus is tuned to merge's present timing, and
  the loaded cases judge the held reads only by the idle block at the end.
  The bench lets such a failure end a waiting read that took the slot up to 8
  cycles after the failure arrived, looser than the specification's bound.
  Row C4's case (a failure after every byte of a read was committed sends no
  error completion) has no testbench case that checks it.
- The core reset register samples an asynchronous fall, so a fall in its
  setup window can leave the reset-table outputs metastable for part of the
  first cycle (row C2).
- The layout stages and sign-off may take different registers as the ports'
  reference (the register nearest the mean clock arrival over the corners a
  session has loaded; the ECO stage loads one). On build Q the flow's final
  report read +58.9 ps at the output `rd_req_ready` where sign-off read
  +67.0 ps as the worst setup slack.
- Mutant 109 of r25 survives and is equivalent: `queue_issued` never exceeds
  `queue_count`, so the term it forces is implied by `queue_issued != 0` in
  the same expression (`rtl/cplt_merge.sv`, lines 839 to 855). In r23 the
  same mutant was 107, and mutant 109 planted the BIST fail map gathering
  outside a run, which the twelve runs with fault-free macro models do not
  see; the BIST fault runs are the test of that logic, and with the change
  planted all 31 fail. Both mutant bars are met.
- The BIST fault runs use seed 1, so the faulty words and bits are the same
  in every run; a rising transition fault sits only in a 128x64 macro; the
  netlist fault runs start from one random state; done is checked at the
  2,600-cycle bound only. The BIST writes solid words, so it cannot see a
  coupling between bits of one word, and no run models one.
- The tag loop's assertions run on the RTL only; the netlist runs have the
  port check, which stops before the last tag. The counts come from a
  Verilator build, because the simulator prints no cover counts.
- In release 1.2 the drop on VDD at 1.25 times peak power is 12.28 mV
  (1.95%), 0.06 mV over 1.0's 12.22 mV, and hold at FF keeps the +8 ps bar by
  0.03 ps on scan-chain paths (r18). r25 reads 9.05 mV (1.44%) and +11.2 ps.
- The ECO stage's margins rest on a sample: on the r11 layout its reading of
  setup at SS lay 1.5 to 3.8 ps under sign-off's on five ends, and its reading
  of hold at FF 2.6 to 3.8 ps over sign-off's on five ends.
- The XOR, XNOR and half-adder cells keep their threshold, because the kit's
  fast RVT library gives them arcs that its slow one lacks.
- The tag generations have no reset by design, so the netlist's BIST run from
  all-unknown flops leaves out the reads. The random starts run them.
- Testbench weaknesses found while reading it against the runs: no check sees
  the write queues, so an overflow shows only in the data; the mbist run
  passes without judging the TAP reset case when the status word reads 0 under
  core reset in all four attempts; pwo never requires a busy answer and no
  run saturates DROPPED; `make sim-random` is in neither CI nor `make signoff`;
  `tb/netlist_start_probe.sv`, used only by `make gatesim-bist`, reads flops
  inside the netlist by name.
- DRC judges samples: the default draw and seeds 2 and 3, 173 of the 864
  windows each, passed on the 1.2 GDS (r17; the default draw again in r18)
  and on r23's, and the default draw on r25's. How many windows the draws
  share was not counted, and the other windows were never checked.
- `scripts/buffer_classes.py` reads netlists with a parser of its own, which
  reads the macros' concatenated buses, beside the simpler reader of
  `scripts/power_table.py`; the two classify the same group of buffers.
- `signoff/pending` lists the misses of r25, each with its figure and cause,
  under the project's own keys: the macro clock skew and lead and the buffer
  and power aims. Sign-off itself has no row. Releases 1.2, 1.1 and 1.0 were
  signed off with the list empty.
