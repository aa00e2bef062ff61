# Kenyaite-CPLT

Kenyaite-CPLT is the peer-read completion tracker of one x16 GPU port of a PCIe
Gen5 GPU-storage switch. It cuts peer reads from the GPU into sub-requests that
the switch issues under its own tags, reassembles the completions that return
under those tags in a 64 KB buffer, and sends them back to the GPU in address
order, behind earlier posted writes. It is one flat ASAP7 block at 1.125 GHz
with 12 SRAM macros and its own power grid.

![Routed layout of run r10](doc/layout_small.png)

## Targets and results

Every figure comes from the release run r11: one
`make signoff SIGNOFF_ARGS="-j 8 --release"` from a fresh clone of commit
b64d089 into an empty build folder. It gave SIGNOFF PASS with nothing open and
passed every own check (`runs/r11_release.rst`). Its figures equal those that
run r10 wrote to `runs/signoff.csv`. Own checks are the project's scripts for
what the sign-off command does not measure.

| target | limit | measured in r11 |
|---|---|---|
| func setup and hold, SS, TT and FF | slack >= 0 | met at every corner; setup +67.9 ps at SS, hold +8.7 ps (sign-off slack, 42 of 42 items) |
| shift mode, all clocks at 10 ns | met | met at every corner (sign-off slack) |
| one-cycle tag allocate-and-mark loop | one tag a cycle | free map to free map +216.7 ps at SS (`make worst-paths` on r10's sign-off layout and parasitics, which r11 rebuilt unchanged); 1,024 back-to-back grants with no bubble in the r64 run, and the bench fails on a planted one-cycle bubble (`make sim-grant`, `make sim-grant-fails`) |
| slew, capacitance, port buffers | sign-off limits | met (electrical, 13 of 13 items) |
| core_clk insertion delay, every corner | <= 400 ps | 337.6 ps SS, 265.3 ps TT, 227.3 ps FF (own check) |
| clock skew, each tree, every corner | <= 50 ps | core_clk 40.0 ps SS, ring_clk 1.1 ps, tap_tck 0.4 ps (own check) |
| static IR drop at peak power | <= 2.4% (3% at 1.25 times) | VDD 1.55%, VSS 1.58%; at 1.25 times 1.94% and 1.98% (sign-off ir, `doc/ir_map.rst`) |
| die area | <= 83,104 um2 | 83,104 um2 (315.360 x 263.520 um, sign-off goal) |
| starting utilization | 54% | 54.0% (own check) |
| SLVT share of cells | <= 28% | 6.1% (own check) |
| DRC | no marker beyond the stock rules | passed on 173 of 864 windows; 451 distinct windows with six more seeds on the same GDS (r10 and r11 records) |
| routing | no router violation, no overflow | 0 and 0; sign-off routing 6 of 6 items |
| scan shift through every chain, final netlist | every chain shifts | 40 of 40 chains (own check) |
| memory BIST on the final netlist | passes | from eight random starts and from all-unknown flops (own check) |
| no control output unknown after reset | four-state run | passes; fails on its planted fault (own check) |
| head-of-read latency, pin to pin | <= 8 cycles | 7 (bench) |
| sustained throughput, scaled to 256 tags | >= 99% | 101.4% (76.04% at 192 tags, bench) |
| tag count | 192 to 256 | 192 |
| cells | about 96,000 planned, at most 1.5 times | 103,420 synthesized, 126,571 routed |
| power at the peak workload, SS | estimate | 78.8 mW |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.6% branches (sign-off coverage) |
| mutants caught | 85% of all, 70% of control | 100% (30 of 30), 90% (18 of 20) (sign-off mutants) |

## Release 1.0

Release 1.0 is commit b64d089. Its `make signoff` with the release bars, from
a clean checkout into an empty build folder, gave SIGNOFF PASS with nothing
open, and every own check passed (run r11, 2 h 44 min, sign-off on eight
cores). The sign-off command refuses to write the record in a release run, so
run r10 (commit 61b9cb5, the same layout) wrote `runs/signoff.csv`, and r11's
record check found all 20 figures equal to it. Commits after b64d089 change
only documents and run records.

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

RTL freeze is declared at commit ca21884, the last change under `rtl/`. The
outline is fixed in `flow/settings.mk` at the freeze's 54.0% starting
utilization, and the lock holds the die area as a goal:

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
| `make ci` | the test command: the function sign-off checks (lock, design, bench, coverage, mutants), the four-state run, the grant check's fault and the four-state check's fault, beside the flow through placement, equivalence of the placed netlist with the RTL, early sign-off on the placed design and the floorplan check with its fault |
| `make place` | synthesis, floorplan, power grid, placement and scan stitch |
| `make final` | clock trees, routing, GDS and the layout picture |
| `make signoff` | the flow to GDS, the whole sign-off run, then every own check |
| `make own-checks` | floorplan and scan check, layout checks, four-state run, grant check, scan shift and memory BIST on the final netlist, views check and IR map, each with its planted-fault test |
| `make views` | the hand-off views in `build/views/` |
| `make ir-map` | the IR map and its table from the sign-off run's results |
| `make worst-paths` | the worst paths of each mode from the sign-off run's layout and parasitics |
| `make synth-hier` | the synthesis with the units kept, for the cell count by unit |
| `make model` | the protocol models (needs Rumur) |

The sign-off command is the project's sign-off, and only its SIGNOFF PASS
signs the block off. The whole sign-off run took 2 h 1 min on six cores in
r10, most of it in the timing, the DRC windows and the mutants, so CI runs
the function checks and the early sign-off only. CI took 16 min 22 s from a
clean clone with an empty HOME (commit de4396d), with the function checks
beside the flow.

## Open items

- Mutant 107 survives and is equivalent: `queue_issued` never exceeds
  `queue_count`, so the term it forces is implied by `queue_issued != 0` in
  the same expression (`rtl/cplt_merge.sv`, lines 842 to 879). Mutant 109
  (the BIST fail map accumulating outside a run) survives because the macro
  models inject no faults. Both mutant bars are met.
- Neither mode's constraints set a clock-path slew limit, so the clock-pin
  slew check prints its figures (core_clk worst 75.4 ps at SS) and is skipped.
- The tag generations have no reset by design, so the netlist's BIST run from
  all-unknown flops leaves out the reads. The random starts run them.
- The grant check turns off just before the last free tag is taken, so the
  workload's steady state, where tags trickle back, is not checked at the
  port (`tb/README.rst`, section Tag grants).
- DRC judged 451 of the die's 864 windows over seven seeds. The other 413
  were not checked.
- `signoff/pending` holds no row.
