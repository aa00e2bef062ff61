# Kenyaite-CPLT

Kenyaite-CPLT is the peer-read completion tracker of one x16 GPU port of a PCIe
Gen5 GPU-storage switch. It cuts peer reads from the GPU into sub-requests that
the switch issues under its own tags, reassembles the completions that return
under those tags in a 64 KB buffer, and sends them back to the GPU in address
order, behind earlier posted writes. It is one flat ASAP7 block at 1.125 GHz
with 12 SRAM macros and its own power grid.

![Routed layout](doc/layout.png)

**Status: not signed off.** The RTL, testbench, constraints and the flow to a
routed layout stand; the whole sign-off run and several targets are still open
(see below and `signoff/pending`).

## Targets and results

Figures name the run that made them (see `runs/README.rst`). Timing figures
from the flow's own reports are the flow's, not sign-off's.

| target | limit | measured | run |
|---|---|---|---|
| func mode setup and hold, SS, TT and FF | slack >= 0 | met at every corner (sign-off slack); flow: +28.1 ps setup | r04 |
| core_clk hold, fast corner, func | slack >= 0 | +8.4 ps (sign-off), +10.4 ps (flow) | r04 |
| ring_clk and tap_tck setup | slack >= 0 | +2,607 ps and +848 ps | r04 |
| shift mode, all clocks at 10 ns | met | setup met; hold -62 ps on 38 scan_in paths | r04 (sign-off slack) |
| placed core_clk WNS (CI bar) | >= -44 ps | +46.3 ps | r03 |
| starting utilization | 54% | 54.1% | r03 |
| outline aspect | about 1.2:1 | 1.20 (311.5 x 259.2 um core) | r03 |
| SLVT share of cells | <= 28% | 4.7% | r04 |
| head-of-read latency, pin to pin | <= 8 cycles | 7 | bench, commit ca21884 |
| sustained throughput, scaled to 256 tags | >= 99% | 101.4% (76.04% at 192 tags) | bench, commit ca21884 |
| tag count | 192 to 256 | 192 | bench |
| tag allocate-and-mark loop | one cycle | one cycle, timed within core_clk | RTL |
| cells | about 48,000 | 104,658 synthesized | r03 |
| static IR drop at peak (3% at 1.25x) | <= 2.4% | not measured by sign-off | open |
| routing | no router violation, no overflow | 0 violations, overflow 0 (flow's check) | r04 |
| memory BIST on the final netlist | passes | passes on RTL only | open |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.6% branches | commit ca21884 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cplt` |
| `models/` | behavioural models of the three macro types and the clock-gate cell |
| `tb/` | self-checking testbench and reference model |
| `tests/cases/` | directed cases, among them the protocol models' counterexamples |
| `protocol/` | Murphi models of the completion protocol (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, settings and make rules |
| `tools/` | the tool layer: synthesis script, tool commands, versions |
| `scripts/` | the floorplan and scan target check |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | plan, interface specification, design review |
| `runs/` | run table and records |

## Building and checking

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in `tools/README.rst`. `build/` holds every result and may be a
link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: function sign-off checks (lock, design, bench, coverage, mutants), the flow through placement, equivalence of the placed netlist with the RTL, early sign-off on the placed design, and the floorplan check with its planted-fault test |
| `make place` | synthesis, floorplan, power grid, placement and scan stitch |
| `make final` | clock trees, routing, GDS and the layout picture |
| `make signoff` | the flow to GDS, then the whole sign-off run |
| `make model` | the protocol models (needs Rumur) |
| `make sim-xcheck`, `make sim-random` | four-state runs of the bench |

## Open items

The first whole sign-off run (r04) read a layout that the flow rewrote while
it ran, so it is a record, not a sign-off. What it and the other runs left
open:

- Shift-mode hold misses by up to 62 ps on 38 paths from `scan_in` ports, and
  35 scan inputs have no port buffer (sign-off electrical and slack).
- Two hold buffers exceed the slew and capacitance limits (electrical).
- Static IR drop, DRC, routing, clocks and gate-level simulation had not
  reported when the run was stopped; the flow's own IR estimate on a stand-in
  was 1.9%.
- The design is 103,420 synthesized cells against the planned 48,000, and the
  outline grew with it (core 311.5 x 259.2 um). NUM_TAGS is 192, the value in
  its range nearest the plan.
- Not yet written: a scan shift simulation through every chain, memory BIST on
  the final netlist, the block's LEF and Liberty views, RTL freeze.
- Mutants 92, 107 and 109 survive; the bars are met. The BIST fail map needs a
  fault-injecting macro model to be tested.
- CI takes about 22 minutes from a clean clone (run r03), just over its
  20-minute aim, mostly in the early sign-off run and mutants.

`signoff/pending` lists the open items with their figures.
