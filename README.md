# Kenyaite-CPLT

Kenyaite-CPLT is the peer-read completion tracker of one x16 GPU port of a PCIe
Gen5 GPU-storage switch. It cuts peer reads from the GPU into sub-requests that
the switch issues under its own tags, reassembles the completions that return
under those tags in a 64 KB buffer, and sends them back to the GPU in address
order, behind earlier posted writes. It is one flat ASAP7 block at 1.125 GHz
with 12 SRAM macros and its own power grid.

![Routed layout](doc/layout.png)

**Status: signed off.** The whole sign-off run on the routed layout of run
r08, with the sources of commit 0e35d05, gave SIGNOFF PASS (28 groups passed,
the rest not applicable; `runs/r08_split_m9.rst`). The RTL is frozen at commit
ca21884 and the outline is fixed. The own checks pass on the same layout.

## RTL freeze and outline

RTL freeze is declared at commit ca21884, the last change under `rtl/`. Later
RTL changes need a reason from a report, a review finding or a failing test.
The outline is fixed in `flow/settings.mk` at the freeze's 54.0% starting
utilization (`doc/plan.rst`, section Outline):

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 311.040 | 259.200 | 80,621.6 |
| die | 315.360 | 263.520 | 83,103.7 |

## Targets and results

Figures name the run that made them (see `runs/README.rst`). Timing figures
from the flow's own reports are the flow's, not sign-off's. Own checks are the
project's scripts for what the sign-off command does not measure (`make
own-checks`).

| target | limit | measured | run |
|---|---|---|---|
| func setup and hold, SS, TT and FF | slack >= 0 | met at every corner; sign-off setup +67.9 ps, hold +8.7 ps (slack, 42 of 42 items) | r08 sign-off |
| shift mode, all clocks at 10 ns | met | met at every corner (sign-off slack); the 38 scan-input hold misses of r04 are gone | r08 sign-off |
| slew, capacitance, port buffers | sign-off limits | met (electrical, 13 of 13 items) | r08 sign-off |
| ring_clk and tap_tck setup | slack >= 0 | +2,615 ps and +833 ps (flow) | r08 |
| core_clk insertion delay, every corner | <= 400 ps | 337.6 ps SS, 265.3 ps TT, 227.3 ps FF (own check) | r08 |
| clock skew, each tree, every corner | <= 50 ps | core_clk 40.0 ps SS, ring_clk 1.1 ps, tap_tck 0.4 ps (own check) | r08 |
| clock-pin slew | the SDC's clock-path limit | no limit set in either mode, so only printed: core_clk worst 75.4 ps at SS (own check) | r08 |
| starting utilization | 54% | 54.0% (own check, at the floorplan) | r08 |
| outline aspect | about 1.2:1 | 1.20 | r08 |
| SLVT share of cells | <= 28% | 6.1% (own check) | r08 |
| static IR drop at peak | <= 2.4% | VDD 1.55%, VSS 1.58% (sign-off ir passed; worst cells read from its results) | r08 sign-off |
| DRC | no marker beyond the stock rules | passed on 173 of 864 windows (M9.W.5 on the 6 um straps of r07 is gone) | r08 sign-off |
| routing | no router violation, no overflow | 0 violations, overflow 0; sign-off routing 6 of 6 items | r08 |
| scan shift through every chain, final netlist | every chain shifts | 40 of 40 chains, 1,000 bits each (own check) | r08 |
| memory BIST on the final netlist | passes | passes from three random starts, fail map 000 (own check) | r08 |
| no control output unknown after reset | four-state run | passes; fails on its planted fault (own check) | commit aaa5bcc |
| hand-off views | LEF and Liberty per corner | built and checked against the design (own check) | r08 |
| head-of-read latency, pin to pin | <= 8 cycles | 7 | bench, commit ca21884 |
| sustained throughput, scaled to 256 tags | >= 99% | 101.4% (76.04% at 192 tags) | bench, commit ca21884 |
| tag count | 192 to 256 | 192 | bench |
| cells | about 48,000 | 103,420 synthesized, 126,571 routed | r08 |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.6% branches | commit ca21884 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cplt` |
| `models/` | behavioural models of the three macro types and the clock-gate cell |
| `tb/` | self-checking testbench, reference model and the scan shift bench |
| `tests/cases/` | directed cases, among them the protocol models' counterexamples, and the generators of the own checks' planted faults |
| `protocol/` | Murphi models of the completion protocol (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, the views script, settings and make rules |
| `tools/` | the tool layer: synthesis script, tool commands, versions |
| `scripts/` | the own checks: floorplan and scan, SLVT share, utilization, clock trees, clock-pin slew, views |
| `mk/` | make rules of the own checks, the views and the protocol models |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | plan, interface specification, design review |
| `runs/` | run table and records |

## Building and checking

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in `tools/README.rst`. `build/` holds every result and may be a
link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: function sign-off checks (lock, design, bench, coverage, mutants), the four-state run and its planted fault, the flow through placement, equivalence of the placed netlist with the RTL, early sign-off on the placed design, and the floorplan check with its planted-fault test |
| `make place` | synthesis, floorplan, power grid, placement and scan stitch |
| `make final` | clock trees, routing, GDS and the layout picture |
| `make signoff` | the flow to GDS, the whole sign-off run, then every own check (`make own-checks`) |
| `make own-checks` | floorplan and scan check, layout checks, four-state run, scan shift and memory BIST on the final netlist, views check, each with its planted-fault test |
| `make views` | the hand-off views in `build/views/`: LEF abstract, Liberty for SS, TT and FF, netlist and SPEF |
| `make model` | the protocol models (needs Rumur) |
| `make sim-xcheck`, `make sim-random` | four-state runs of the bench |

The sign-off command is the project's sign-off, and only its SIGNOFF PASS
signs the block off. The own checks cover what it does not measure: scan
shift through the chains, BIST on the netlist, clock insertion and skew
budgets, SLVT share, starting utilization, clock-pin slew where a limit is set,
the four-state reset check and the views. At this size a whole sign-off run
takes over three hours on four to five cores, most of it in the DRC windows.

## Open items

- The bench change that catches mutant 92 landed after the whole run, so its
  mutation figures come from a `--only bench,coverage,mutants` run and from CI.
- The design is 103,420 synthesized cells against the planned 48,000, and the
  outline grew with it. NUM_TAGS is 192, the value in its range nearest the
  plan (`doc/plan.rst`).
- Mutant 107 survives and is equivalent: `queue_issued` never exceeds
  `queue_count`, so the term it forces is implied by `queue_issued != 0` in
  the same expression (`rtl/cplt_merge.sv`, lines 842 to 879). Mutant 109
  (the BIST fail map accumulating outside a run) survives because the macro
  models inject no faults. Both mutant bars are met.
- Neither mode's constraints set a clock-path slew limit, so the clock-pin
  slew check prints its figures and is skipped.
- The hand-off views carry func timing only (no shift view), one set of
  extraction rules serves every corner, and the macros' timing is typical
  only, so figures through a macro are estimates.
- From an all-unknown start the netlist keeps the BIST status handshake
  unknown (the synchronizers have no reset), so memory BIST on the netlist
  runs from random starts.
- A whole sign-off run takes over three hours at this size, most of it in the
  DRC windows and the constraint audits, so CI runs the function checks and
  the early sign-off only. CI took 25 min 18 s from a clean clone with an
  empty HOME (commit f225cb6, beside a running sign-off).

`signoff/pending` lists the open items with their figures.
