# hdr_recon

hdr_recon is the motion-compensated HDR reconstructor of an 8K broadcast
camera SoC. For every frame of a sensor that alternates long and short
exposures it estimates motion against the previous frame by 3D recursive
search, synthesizes the missing exposure with two cascaded medians, and
merges both into 16-bit linear HDR, memory to memory on 8x8 raw Bayer
tiles through a 256-bit AXI4 master, programmed over AXI4-Lite. It is one
flat ASAP7 block at 891 MHz with 21 SRAM macros, in a frozen outline of
249.75 x 199.80 um.

<img src="runs/hdr_recon_layout.png" alt="Routed hdr_recon" width="560">

The picture shows the routed block of run 12: macros by group, the pins on
the north and west edges and the clock trunk (M6 cyan, M7 pink), with the
signal wiring hidden.

## Targets and results

Each figure names the run that made it. The records are in
[runs/](runs/README.rst). Run 12 is the whole sign-off of the release 1.0
design, and run 13 repeated it from a clean checkout with the same layout
and figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 34 ps uncertainty | 891 MHz | +85.3 ps | run 12, sign-off |
| Control clock | 445.5 MHz, synchronous | met in all 45 slack items | run 12, sign-off |
| Hold at SS and FF, 8 ps uncertainty | 0 ps or more | +28.5 ps SS, +10.7 ps FF | run 12, sign-off |
| Scan shift | 100 MHz | setup +7.01 ns, hold +10.7 ps | run 12, sign-off |
| Throughput, coherent motion, 200-cycle round trip | 24 cycles a tile | 23.97 | run 12, bench run `workload` |
| Throughput, every vector differing | 24 cycles a tile (8K60 needs 28.6) | 27.95 | run 12, bench run `incoherent`; **open** |
| Estimator loop | 11 cycles | 11, assertion in every run | run 12, bench |
| Core insertion delay, SS with 5% derate | 350 ps | 325 ps | run 12, own check |
| Control insertion delay | 420 ps | 317 ps | run 12, own check |
| Skew | 80 ps | 42 ps | run 12, own check |
| Clock-pin slew at TT | 60 ps | 38.0 ps | run 12, sign-off |
| Port registers from mean arrival | 56 ps | 9.5 ps | run 12, sign-off |
| SLVT share | 35% of instances | 2.0% | run 12, own check |
| Outline | 1.25:1, 52% at RTL freeze | 249.75 x 199.80 um, 52.5% at freeze, 53.8% for the post-freeze netlist | run 12, own check |
| Scan | 16 chains within 5% | 1,196 to 1,197 flops, all 16 shift | run 12, own checks |
| Clock gating in every unit | yes | every unit gates through `hdr_cg` | RTL |
| Static IR drop | 3% per rail | VDD 1.97%, VSS 2.62% | run 12, sign-off |
| DRC | nothing beyond a stock block | 0 (100 of 500 windows) | run 12, sign-off |
| Technology rules | compliance report clean | clean on all three rules | run 12, `runs/rules_report.txt` |
| Size | about 50,000 placed (estimate) | 66,173 synthesized, 83,550 placed | run 12 |
| Power, workload at TT | | 141.9 mW (macros estimated) | run 12, sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.8% and 99.5%; 100% and 95% | run 12, sign-off |

Figures that touch the SRAM macros rest on their typical-only timing views
and are estimates.

## Closed and open

Closed in release 1.0:

- Core insertion delay. The RTL's ICGx1 RVT clock gates now become ICGx4
  LVT ahead of the tree, which took the latest register from 351 ps to
  325 ps at SS with the derate (`runs/10_clock_gates.rst`).
- Technology rule 1. Clock nets that drive only clock gates and buffers are
  routed on M6 and M7, and the compliance report is clean
  (`runs/9_trunk_layers.rst`).
- The frozen outline is fixed in `flow/floorplan.tcl` and checked.
- Hand-off views with the pin order, the SDC of both modes and a view
  consistency check, and the abstract LEF leaves the reserved M7 tracks
  open (`runs/8_views.rst`).

Open:

- The tile rate with every vector differing is 27.95 cycles a tile
  against 24, under the 28.6 of 8K60. The compensator's kept-beat reuse
  and deeper queues brought it from 35.08. The window strips' lead of 10
  tile slots, fixed by the window store's 36 strip slots, bounds it
  (`doc/plan.rst` section 6, `runs/11_throughput.rst`). It stands in
  [signoff/pending](signoff/pending), so the block is **not signed off**:
  run 12 gives SIGNOFF OPEN with every other check passing.

Limits of what was run:

- The equivalence of RTL and netlists rests, for 405 of 60,397 compare
  points in the compensator's exposure scaling, on 20,000 random cycles
  instead of a proof, and compares with `scan_en` at 0 only. Release 1.0
  timed no path from `scan_en`, which both modes held. The shift mode now
  leaves it free and times the capture cycle with shift, which meets on
  the release 1.0 layout at SS and FF (run 16,
  [runs/16_capture.rst](runs/16_capture.rst)).
- DRC ran on 100 of the die's 500 windows, as the sign-off command samples
  them.
- The tile rates come from the NoC model of the testbench at a 200-cycle
  read round trip, in-order per ID. With every vector differing and no
  `dx` a multiple of 4 a tile reads 24.6 beats, which no queue depth can
  bring under 24 cycles (`doc/plan.rst` section 6).
- At the full read rate the compensator alone runs at up to 17 cycles a
  tile in its unit testbench, since kept-beat rows write the single-port
  cache in consecutive cycles.

## Release 1.0

Release 1.0 is commit `dbd78fd`. From a clean clone of it with an empty
`build/`, `make signoff` gave **SIGNOFF OPEN** (28 checks passed, every own
check passed, one goal open), and `signoff run signoff/hdr_recon.toml
--release` gave **SIGNOFF FAIL**: the release bars allow nothing open, and
the incoherent tile rate (27.95 cycles a tile against 24) is open. Release
1.0 therefore does not pass the release bars and is not signed off. The
layout of that run is byte for byte the one of run 12, so the figures above
are also those of the release (`runs/13_release.rst`).

## Building and testing

The project needs the sign-off command `signoff`, Verilator, OpenROAD,
KLayout, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. The ASAP7 kit is read where it is
installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests; `signoff run --only lock,design,bench,mutants,coverage`; synthesis, floorplan, scan and global placement with the flow checks; equivalence of the RTL, the synthesized and the placed netlist; `signoff run --early` on the placed DEF |
| `make gds` | RTL to GDS: synthesis, floorplan and power grid, scan, placement, clock tree, routing, ECO in both modes, fill, GDS |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, pin order, the rule script and its report, then a check of the views against each other (`doc/integration.rst` section 1) |
| `make signoff` | `make gds` and `make views`, then the whole `signoff run signoff/hdr_recon.toml` and the project's own checks (`make own-checks`) |
| `make own-checks` | Vt mix, outline, insertion delay and skew in both modes at SS, TT and FF, the technology-rule compliance report, scan chain trace and shift simulation, four-state reset check on RTL and netlist |

`build/` holds every result and is never committed; each stage is redone
when the content of its inputs changes. Two runs side by side take
`RUN_SLOT=0` and `RUN_SLOT=1`, each with its own `BUILD`. The sign-off
verdict is the last line of `signoff run`; only SIGNOFF PASS is signed off,
and what is still open stands in `signoff/pending`.

## Contents

| Path | Contents |
|---|---|
| `doc/plan.rst` | Specification: algorithm, memory formats, memories, bandwidth, schedule, clocks, floorplan, budgets |
| `doc/interface.rst` | Ports, AXI behaviour, register map, resets, test |
| `doc/integration.rst` | Datasheet for the SoC: hand-off views, ports and budgets, clocks, resets, test, power, physical, open items |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `model/` | Bit-exact reference model and its tests |
| `tb/`, `tests/` | Top-level testbench, generated cases, unit benches, scan and four-state benches |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | Floorplan, power grid, technology rules, scan, placement, clock tree, routing, ECO, finish, views |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tools/` | Everything that names a tool: make include, synthesis script, router hook, equivalence jobs, simulator calls |
