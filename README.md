# hdr_recon

hdr_recon is the motion-compensated HDR reconstructor of an 8K broadcast
camera SoC. For every frame of a sensor that alternates long and short
exposures it estimates motion against the previous frame by 3D recursive
search, synthesizes the missing exposure with two cascaded medians, and
merges both into 16-bit linear HDR, memory to memory on 8x8 raw Bayer
tiles through a 256-bit AXI4 master, programmed over AXI4-Lite. It is one
flat ASAP7 block at 891 MHz with 21 SRAM macros.

![Routed hdr_recon](runs/hdr_recon_layout.png)

The picture shows the macros by group, the pins on the north and west
edges and the clock trunk (M6 cyan, M7 pink), with the signal wiring hidden.

**Status.** The RTL is frozen (outline 249.75 x 199.80 um, `doc/plan.rst`
section 16). The final layout (run 7) gets SIGNOFF PASS from the sign-off
command, but the block is **not signed off**: two of the project's own
checks still fail, the core clock insertion delay at SS (351 ps against
350 ps) and rule 1 of the technology-rule compliance report (197 clock
trunk shapes below M6). A third item, about 29 cycles a tile when every
tile's vector differs from its neighbour's, is derived and not run. All
three stand in [signoff/pending](signoff/pending). Figures that touch the
SRAM macros rest on their typical-only timing views and are estimates.

## Targets and results

Each figure names the run that made it; the records are in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 34 ps | 891 MHz | +70.3 ps | run 7, sign-off |
| Control clock | 445.5 MHz, synchronous | met (in the same 45 slack items) | run 7, sign-off |
| Hold at SS and FF, 8 ps | 0 ps or more | +18.1 ps SS, +7.8 ps FF | run 7, sign-off |
| Scan shift | 100 MHz | setup +6.51 ns | run 7, sign-off |
| Throughput, coherent motion, 200-cycle round trip | 24 cycles a tile | 23.97 | bench run `workload` |
| Throughput, 48 of 72 tiles with differing vectors | | 23.88 | bench run `incoherent` |
| Throughput, every vector differing | 24 cycles a tile | about 29 (derived, not run) | `doc/plan.rst` section 6; **open** |
| Estimator loop | 11 cycles | 11, assertion in every run | bench, all runs |
| Core insertion delay | 350 ps | 351 ps at SS with 5% derate (315 ps sign-off latency) | run 7, own check; **open** |
| Control insertion delay | 420 ps | 345 ps at SS | run 7, own check |
| Skew | 80 ps | 31 ps | run 7, own check |
| Clock-pin slew at TT | 60 ps | 38.0 ps | run 7, sign-off |
| Port registers from mean arrival | 30 ps | 8.9 ps | run 7, sign-off |
| SLVT share | 35% of instances | 2.5% | run 7, own check |
| Outline | 1.25:1, 52% starting utilization | 1.250, 52.5% | run 7, own check |
| Scan | 16 chains within 5% | 1,111 to 1,112 flops, all 16 shift | run 7, own checks |
| Clock gating in every unit | yes | every unit gates through `hdr_cg` | RTL |
| Static IR drop | 3% per rail | VDD 1.97%, VSS 2.62% | run 7, sign-off |
| DRC | nothing beyond a stock block | 0 | run 7, sign-off |
| Technology rules | compliance report clean | rules 2 and 3 clean; rule 1: 197 trunk shapes below M6 | run 7, `runs/rules_report.txt`; **open** |
| Size | about 50,000 placed (estimate) | 63,130 synthesized, 81,420 placed | run 7 |
| Power, workload at TT | | 142 mW (macros 125 mW, estimate) | run 7, sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.6% and 99.3%; 97% and 95% | run 7, sign-off |

## Building and testing

The project needs the sign-off command `signoff`, Verilator, OpenROAD,
KLayout, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. The ASAP7 kit is read where it is
installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests; `signoff run --only lock,design,bench,mutants,coverage`; synthesis, floorplan, scan and global placement with the flow checks; equivalence of the RTL, the synthesized and the placed netlist; `signoff run --early` on the placed DEF |
| `make gds` | RTL to GDS: synthesis, floorplan and power grid, scan, placement, clock tree, routing, ECO, fill, GDS |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty at SS, TT and FF (one corner a session, without port drivers), netlist, SPEF, SDC of both modes, pin order, the rule script and its report; then checks them against each other (`doc/integration.rst` section 1) |
| `make signoff` | `make gds` and `make views`, then the whole `signoff run signoff/hdr_recon.toml` and the project's own checks (`make own-checks`) |
| `make own-checks` | Vt mix, outline, insertion delay and skew in both modes at SS, TT and FF, the technology-rule compliance report, scan chain trace and shift simulation, four-state reset check on RTL and netlist |

`build/` holds every result and is never committed; each stage is redone
when the content of its inputs changes. The sign-off verdict is the last
line of `signoff run`; only SIGNOFF PASS is signed off, and what is still
open stands in `signoff/pending`.

## Contents

| Path | Contents |
|---|---|
| `doc/plan.rst` | Specification: algorithm, memory formats, memories, schedule, clocks, floorplan, budgets |
| `doc/interface.rst` | Ports, AXI behaviour, register map, resets, test |
| `doc/integration.rst` | Datasheet for the SoC: hand-off views, ports and budgets, clocks, resets, test, power, physical, open items |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `model/` | Bit-exact reference model and its tests |
| `tb/`, `tests/` | Top-level testbench, generated cases, unit benches, scan and four-state benches |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | Floorplan, power grid, technology rules, scan, placement, clock tree, routing, ECO, finish |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tools/` | Everything that names a tool: make include, synthesis script, equivalence jobs, simulator calls |
