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

The picture shows the routed block of run 20: macros by group, the pins on
the north and west edges and the clock trunk (M6 cyan, M7 pink), with the
signal wiring hidden.

Release 1.1 walks each frame in passes of two tile rows, a column at a
time, and requests its reads in the order in which the tiles use them
(`doc/plan.rst` sections 3.1 and 6). Release 1.0, which walked row by row,
stays buildable from its commit (section Release 1.0 below).

## Targets and results

Each figure names the run that made it. The records are in
[runs/](runs/README.rst). Run 20 is the whole sign-off of the release 1.1
design, with the clock tree of run 18 rebuilt in SLVT on the same
placement; the clean-checkout release run 21 gave the same layout and
figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 34 ps uncertainty | 891 MHz | +60.2 ps | run 20, sign-off |
| Control clock | 445.5 MHz, synchronous | met in all 45 slack items | run 20, sign-off |
| Hold at SS and FF, 8 ps uncertainty | 0 ps or more | +22.4 ps SS, +9.5 ps FF | run 20, sign-off |
| Scan shift and capture | 100 MHz | setup +6.48 ns at SS, hold +9.5 ps at FF | run 20, sign-off |
| Throughput, coherent motion, 200-cycle round trip | 24 cycles a tile | 19.78 | run 20, bench run `workload` |
| Throughput, every vector differing, no `dx` a multiple of 4 | 24 cycles a tile (8K60 needs 28.6) | 23.67 | run 20, bench run `incoherent` |
| Estimator loop | 11 cycles | 11, assertion in every run | run 20, bench |
| Core insertion delay, SS with 5% derate | 350 ps | 278.5 ps on sign-off's parasitics, met | run 20, own check |
| Control insertion delay | 420 ps | 270.4 ps | run 20, own check |
| Skew | 80 ps | 42 ps | run 20, own check |
| Clock-pin slew at TT | 60 ps | 38.4 ps | run 20, sign-off |
| Port registers from mean arrival | 56 ps | 10.9 ps | run 20, sign-off |
| SLVT share | 35% of instances | 3.0% of placed logic cells | run 20, own check |
| Outline | 1.25:1, 52% at RTL freeze | 249.75 x 199.80 um, 52.5% at freeze, 55.4% at the start for release 1.1, 61.4% placed | run 20, own check |
| Scan | 16 chains within 5% | 1,296 to 1,297 flops, all 16 shift | run 20, own checks |
| Clock gating in every unit | yes | every unit gates through `hdr_cg` | RTL |
| Static IR drop | 3% per rail | VDD 1.98%, VSS 2.66% | run 20, sign-off |
| DRC | nothing beyond a stock block | 0 (100 of 500 windows) | run 20, sign-off |
| Technology rules | compliance report clean | clean on all three rules | run 20, `runs/rules_report.txt` |
| Size | about 50,000 placed (estimate) | 70,604 synthesized, 88,167 placed | run 20, sign-off |
| Power, workload at TT | | 143.8 mW (macros estimated) | run 20, sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.9% and 99.7%; 96.7% and 100% | run 20, sign-off |

Figures that touch the SRAM macros rest on their typical-only timing views
and are estimates.

## Closed and open

Closed in release 1.1:

- The tile rate with every vector differing. The case is now the worst
  that the targets name, measured over whole passes by a measure that does
  not depend on the walk order: release 1.0 ran it at 29.81 cycles a tile
  (`runs/14_measurement.rst`). Two tile rows a pass cut its read beats from
  24.6 to 20.6 a tile, and reads ordered by first use, window strips
  included, bring it to 23.67 (`runs/17_pass_order.rst`).
- Capture timing. The shift mode leaves `scan_en` free, so the capture
  cycle is timed with shift at SS and FF (`runs/16_capture.rst`).
- The slot of 20 cycles gives the coherent workload 19.78 cycles a tile, a
  margin of 4.2 cycles on the 24 of the target (`doc/plan.rst` section 6.4).
- The structure check, which run 18 failed on 16 write-strobe bits that are
  constant in pass order. They are listed with their reason
  (`runs/18_signoff.rst`).
- The core insertion delay. With an LVT tree the latest core register of
  run 19 saw the clock 350.2 ps after the pin at SS with the derate, on the
  sign-off command's parasitics, against 350 ps. Run 20 rebuilt the tree
  from the placement of run 18 with SLVT buffers and clock gates
  (`flow/clock_cells.tcl`), which brings it to 278.5 ps
  (`runs/20_clock_tree.rst`). [signoff/pending](signoff/pending) is now
  empty.

Limits of what was run:

- The worst-case tile rate is 21.47 cycles a tile at the testbench NoC
  model's 200-cycle round trip with bursts in issue order, a margin of
  2.53 cycles, since the merge input skid and the quad-sum queue hold a
  whole raw burst (run 22, bench and sweep only; release 1.1 ran 23.67,
  as the table gives). It is set there by the read data channel, and it
  stays under 24 up to a round trip of 250 cycles in issue order or
  reordered, and up to a mean of 165 cycles at a latency spread by +/-50%.
  Reordered with that spread it meets 24 on the mean up to 118 cycles,
  and the worst of eight seeds misses it at every round trip from 100
  cycles. These figures are the block's requirement on the NoC
  (`doc/integration.rst` section 8.6, run 22, `make noc-sweep`), and every
  frame stays correct in each case.
- The sign-off command's RTL check leaves 711 registers to random cycles
  (runs 20 and 21). The project's own equivalence proof (`make equiv`)
  compares the RTL with the synthesized netlist at every output and macro
  pin with the registers free, so it covers them, and it passed on the
  release 1.1 netlist in the continuous-integration run of `78392d9`; its
  method and times are in `runs/15_equivalence.rst` (release 1.0).
  Equivalence compares with `scan_en` at 0 only.
- DRC ran on 100 of the die's 500 windows, as the sign-off command samples
  them.
- A last pass of one tile row (odd frame heights) runs at up to about 35
  cycles a tile; the `oddrows` run measures 26.5 for it.
- The mutation check of run 20 left one survivor of 30, bit 14 of the
  frame's total of luma-above reads. The `reset_core` run now also stops a
  960 x 540 and a 960 x 38 frame at high addresses, and the 38-row frame
  catches it (`doc/plan.rst` section 10).
- The compensation check holds each block's reads to the one list that the
  rule of `doc/plan.rst` section 5.3 gives, and the frame's read count to
  its total. The beats of one block may come in any order. The sign-off of
  run 20 ran the testbench from before this change, which accepted either
  of two readings of the kept beats; run 21 ran the strict check and gave
  the same bench, coverage and mutant figures.
- The testbench's checks of request order see the credits only through
  bounds taken at the write port, so they excuse some overtakes that they
  cannot prove legal.

## Release 1.1

Release 1.1 is commit `78392d9`. From a clean clone of it with an empty
`build/` and the locked limits beside it, `make signoff` gave **SIGNOFF
PASS** from the sign-off command (29 checks passed, lock and record
included) with every own check passing, and `signoff run
signoff/hdr_recon.toml --release` gave **SIGNOFF PASS** (29 checks
passed). `signoff/pending` is empty, so release 1.1 is **signed off**
(`runs/21_release.rst`). Its netlist and final DEF are byte for byte those
of run 20, so the figures above are also those of the release.

An earlier candidate, commit `cb70085`, gave SIGNOFF PASS from the
sign-off command and failed the project's own insertion-delay check by
0.2 ps (`runs/19_release.rst`). It is not a release.

## Release 1.0

Release 1.0 is commit `dbd78fd`. From a clean clone of it with an empty
`build/`, `make signoff` gave **SIGNOFF OPEN** (28 checks passed, every own
check passed, one goal open), and `signoff run signoff/hdr_recon.toml
--release` gave **SIGNOFF FAIL**: the release bars allow nothing open, and
the incoherent tile rate (27.95 cycles a tile against 24) is open. Release
1.0 therefore does not pass the release bars and is not signed off. The
layout of that run is byte for byte the one of run 12, so the figures of
run 12 are also those of the release (`runs/13_release.rst`).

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
| `make base-digest`, `make base-digest-check` | Writes `signoff/base_digest.json` from the final layout, or compares a rebuilt final layout with it (`doc/eco.rst` section 2) |
| `make metal-eco ECO_CHANGES=FILE` | Metal-only change on the spare cells, after the start is held to the digest; `make eco-synth ECO_RTL_PATCH=FILE` synthesizes the patched RTL (`doc/eco.rst` section 3) |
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
| `doc/eco.rst` | Spare cells, the base-layer digest and the metal-only change stage |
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
