# hdr_recon

hdr_recon is the motion-compensated HDR reconstructor of an 8K broadcast
camera SoC. For every frame of a sensor that alternates long and short
exposures it estimates motion against the previous frame by 3D recursive
search, synthesizes the missing exposure with two cascaded medians, and
merges both into 16-bit linear HDR, memory to memory on 8x8 raw Bayer
tiles through a 256-bit AXI4 master, programmed over AXI4-Lite. It is one
flat ASAP7 block with 21 SRAM macros, and one layout serves two speed
grades: 891 MHz and 1 GHz, one for each NoC tier of the SoC. Release 1.7
mends four faults of release 1.6's RTL in its resets and write order and
lays it out once more in the SoC's slot of 236.25 x 189.00 um, as
release 1.6 did. Release 1.5, the block of the SoC's first tapeout, keeps
the outline of 249.75 x 199.80 um that the RTL freeze fixed.

<img src="runs/hdr_recon_layout.png" alt="Routed hdr_recon" width="560">

The picture shows the routed block of release 1.7 in the slot (run 56):
macros by group, the pins on the north and west edges, the clock trunk
(M6 cyan, M7 pink) and the spare cell groups as small hatched boxes, with
the signal wiring hidden. Release 1.5's picture is
`runs/hdr_recon_base_layout.png`.

The block walks each frame in passes of two tile rows, a column at a time,
and requests its reads in the order in which the tiles use them
(`doc/plan.rst` sections 3.1 and 6). Release 1.2 adds spare cells and a
metal-only change stage for fixes after tape-out (`doc/eco.rst`), lets a
tile's raw burst land at one beat a cycle, and runs frames of the
product's size. Release 1.3 is a metal change on release 1.2's base
layers: CTRL bit 3 becomes ERR_IRQ_EN, an interrupt enable for the error
flags alone, and REVISION at 0x058 reads the register map revision, 1.
Release 1.4 builds that function on new base layers at two thirds of the
power, with every macro clock pin behind a clock gate of its own
(`doc/plan.rst` section 17). Release 1.5 is one new layout of that
function, closed at 1 GHz, with a sign-off at each grade (`doc/plan.rst`
section 18). Release 1.6 is release 1.5's function at both grades in the
SoC's smaller slot (`doc/plan.rst` section 19), and release 1.7 is release
1.6 with four faults of its reset handling and write order mended.
Releases 1.6 to 1.0 stay buildable from their commits (sections below).

## Targets and results

Each figure names the run that made it. The records are in
[runs/](runs/README.rst). Run 51 is the whole sign-off of release 1.6 at
both grades and run 54 its release from a clean clone. Run 56 is the
whole sign-off of release 1.7 at both grades, with its own checks and
views, and run 57 its run from a clean clone. Release 1.5's figures are
in its records, runs 43 and 47. A figure that is the same at both grades
of a release is given once, with "same" in the other column.

| Target | Specification | Release 1.6, 891 MHz | Release 1.6, 1 GHz | Release 1.7, 891 MHz | Release 1.7, 1 GHz | Run |
|---|---|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 34 ps uncertainty | 891 MHz; 1 GHz | +149.9 ps | +27.9 ps | +147.7 ps | +25.7 ps | runs 51 and 56, sign-off |
| Control clock | 445.5 MHz; 500 MHz, synchronous | met in all 45 slack items | same | met in all 45 slack items | same | runs 51 and 56, sign-off |
| Hold at SS and FF, 8 ps uncertainty | 0 ps or more | +26.8 ps SS, +9.1 ps FF | same | +10.7 ps SS, +3.2 ps FF | same | runs 51 and 56, sign-off |
| Scan shift and capture | 100 MHz | setup +6.49 ns at SS, hold +9.1 ps at FF | same | setup +6.50 ns at SS, hold +3.2 ps at FF | same | runs 51 and 56, sign-off |
| Workload power at TT, 48 x 4 tile frame (estimate on the kit's macro views) | 110 mW | 98.09 mW | 103.37 mW | 97.81 mW | 103.05 mW | runs 51 and 56, sign-off goal |
| Standard-cell part of that power | 19.5 mW; 21.9 mW | 18.45 mW | 20.68 mW | 18.17 mW | 20.36 mW | runs 51 and 56, sign-off goal |
| Throughput, coherent motion, 200-cycle round trip | 24 cycles a tile | 19.78 | same | 19.78 | same | runs 51 and 56, bench run `workload` |
| Throughput, every vector differing, no `dx` a multiple of 4 | 24 cycles a tile (8K60 needs 28.6 at 891 MHz, 32.2 at 1 GHz) | 21.47 | same | 21.47 | same | runs 51 and 56, bench run `incoherent` |
| Whole 960 x 540 frame on the RTL | 24 cycles a tile | 20.97 over 518,400 tiles in 10,871,179 cycles, 2,397,600 beats equal to the reference model | same | 20.97 over 518,400 tiles in 10,871,179 cycles, 2,397,600 beats equal to the reference model | same | runs 51 and 56, `make own-frame8k` |
| Estimator loop | 11 cycles | 11, assertion in every run | same | 11, assertion in every run | same | runs 51 and 56, bench |
| Core insertion delay to every register and macro clock pin, SS with 5% derate | 350 ps | 298.6 ps at 21,427 sinks (292.4 ps on the layout's own extraction, run 51) | same | 284.3 ps at 21,430 sinks, 29 of them macro clock pins | same | runs 54 and 56, own check on sign-off's parasitics |
| Control insertion delay | 420 ps | 295.8 ps | same | 271.5 ps | same | runs 54 and 56, own check |
| Skew, registers and macro clock pins | 80 ps | 38.8 ps (`clk_ctrl` 10.6 ps) | same | 49.0 ps (`clk_ctrl` 8.3 ps) | same | runs 54 and 56, own check |
| Window read clocks against the register mean | no designed offset; within the gate enables' slack | 12.0 to 19.9 ps early, read gate enables 182.4 ps or more at 1 GHz | same | 6.1 to 15.5 ps early, read gate enables 301.1 ps or more at 1 GHz | same | runs 51 and 56, flow extraction |
| Clock-pin slew at TT | 60 ps | 38.9 ps | same | 38.3 ps | same | runs 51 and 56, sign-off |
| Port registers from mean arrival | 56 ps; 50 ps | 18.3 ps | same | 17.5 ps | same | runs 51 and 56, sign-off |
| SLVT share | 35% of instances | 2.1% of placed logic cells | same | 2.5% of placed logic cells | same | runs 51 and 56, Vt check |
| Outline and pins | 1.25:1, 52% at RTL freeze; releases 1.6 and 1.7: the SoC's slot, at most 64% at the start and 75% placed, pins in release 1.5's order on the same edges | 236.25 x 189.00 um, 69.44% placed; each edge in release 1.5's order on its track pitch (`own-pin-order`) | same | 236.25 x 189.00 um, 69.00% placed; pins of release 1.6, held by `own-pin-order` | same | runs 51 and 56 |
| Scan | 16 chains within 5% | 1,335 to 1,336 flops a chain, 21,373 with 110 spare flops; shift simulation through every chain | same | 1,336 flops in each chain, 21,376 with 110 spare flops; shift simulation through every chain | same | runs 51 and 56, own checks |
| Spare cells | about 1% of instances, every site within 20 um of a group; REVISION tie nets on M1 to M3; spare flops on ungated clocks (from release 1.6) | 1,276 (1.45%), 55 groups and 44 macro-edge clusters, 19.8 um; 110 spare flops, 108 on `clk` and 2 on `clk_ctrl`, none behind a gate | same | 1,276 (1.49%), 55 groups and 44 macro-edge clusters, 19.8 um; 110 spare flops, 108 on `clk` and 2 on `clk_ctrl`, none behind a gate | same | runs 51 and 56, own check |
| Clock gating in every unit | yes | every unit gates through `hdr_cg`, and every macro clock pin | same | same RTL structure | same | RTL |
| Static IR drop | 3% per rail | VDD 1.22%, VSS 1.82% | VDD 1.31%, VSS 1.94% | VDD 1.31%, VSS 1.81% | VDD 1.44%, VSS 1.94% | runs 51 and 56, sign-off |
| DRC | nothing beyond a stock block | default draw of 92 of the 456 windows with no marker beyond a stock block's; no marker in any of 13 draws, which reach 323 of the 456 windows (133 listed as never drawn) | same | default draw of 92 of the 456 windows with no marker beyond a stock block's; no marker in any of 10 draws, which reach 311 of the 456 windows (145 listed as never drawn) | same | runs 51 and 53; run 56 |
| Technology rules | compliance report clean | clean: 0 of 24,862 trunk shapes below M6 off pin access, 0 unpadded sides of 46,330 pin-dense cells, 0 shapes on 739 reserved tracks | same | clean: 0 of 27,205 trunk shapes below M6 off pin access, 0 unpadded sides of 46,534 pin-dense cells, 0 shapes on 739 reserved tracks | same | runs 51 and 56, own check |
| Size | about 50,000 placed (estimate); releases 1.6 and 1.7: at most 93,344 cells and 14,916 um2 | 87,780 placed, 14,657.8 um2 | same | 85,471 placed, 14,468.7 um2 | same | runs 51 and 56, sign-off and own check |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.9% lines, 99.2% branches; 30 of 30 and 20 of 20 mutants caught | same | 99.9% lines, 99.3% branches; 30 of 30 and 20 of 20 mutants caught | same | runs 51 and 56, sign-off |

Figures that touch the SRAM macros rest on their typical-only timing views
and are estimates.

## Closed and open

Closed for release 1.7:

- ABORT for a frame lost to `rst_n`. The status bench drives both
  phases of `rst_n` against `clk_ctrl`, with DONE cleared, DONE left set
  and AXI_ERR pending, and a first frame: release 1.6's RTL reads STATUS
  0x02, 0x02 and 0x06 where 0x10, 0x12 and 0x14 are due, release 1.7's
  passes all 8 cases (run 55, `doc/design_review.rst` R9-1).
- TILES and CYCLES through `rst_n`. Kept after a completed frame and
  after a lost one (TILES 30 after the 30th HDR write response); release
  1.6's RTL read 0 in all 4 cases (run 55, R9-2).
- Vector beats in walk order. The fetch bench checks the order of every
  vector AW against the walk and holds AWREADY for 900 cycles at pass
  changes; release 1.6's RTL sent 3 beats of a one-row last pass ahead of
  the row above (run 55, R9-3).
- The control reset in the core. A synchronizer on `clk`, and crossing
  entries whose `to` lists hold only the paths that their reasons cover:
  on release 1.6's placed netlist they report 1,051 crossings from
  `ctrl_rst_n` into the fetch unit, on release 1.7's none (run 55, R9-4).

Closed for release 1.6:

- The slot. Release 1.5's netlist, laid out in the slot with release
  1.5's floorplan rules, placed 97,689 cells and 15,213.4 um2, over both
  bounds of the slot, and missed 1 GHz by 10.7 ps (run 48). Hold buffers
  made up the excess: 13,907 of 16,709 sat on scan inputs, nearly all
  between flops of two clock gates. Stitching the chains by clock net
  inside 10 um windows took the hold buffers to 5,977 and the layout to
  86,116 cells and 14,512.4 um2 (run 49). The floorplan, designed again
  from release 1.5's cell area by region, gained 14 ps of setup before
  the Vt recovery and took the tightest gcell from 119% to 113%, at
  87,780 cells and 14,657.8 um2 (run 50, `doc/plan.rst` sections 19.3
  and 19.7).
- Two outlines on one flow. `OUTLINE` chooses the slot or release 1.5's
  outline, each with one settings file and one build folder. Rebuilt
  from `9618569` with `OUTLINE=base`, release 1.5's final DEF is equal
  byte for byte and passes its digest at the path that release 1.5 gave
  it, so a metal-only change of the first tapeout's masks can still start
  from the head (run 48). The flow's guards and the own checks read the
  die and the bounds of the outline (`doc/design_review.rst`, DR-31 and
  DR-32).
- Pins and bumps of the slot. The pins keep release 1.5's edges and
  order on the slot's track pitch, held by `own-pin-order`, and the
  sign-off's feed points are written from the power grid script's output
  into the slot's settings, held by `own-feed` (DR-33, DR-34).
- Spare flop clocks. Each spare flop of the slot hangs on an ungated net
  of its group's planned clock, and `own-spares` fails on one behind a
  functional clock gate or off its planned clock. On release 1.5's layout
  it finds 105 of 114 spare flops behind functional gates, not only the
  two on the register file's gate, and the base outline lists those 105.
  The slot has 110 spare flops, 108 on `clk` and 2 on `clk_ctrl`, none
  behind a gate (run 50, R8-1).
- The unit testbenches in CI. `make ci-unit`, part of `make ci`, runs
  the merge, compensator and estimator testbenches on `rtl/` and `make
  mutant-unit` on the 5 caught mutants and 6 deliberate faults, 14 runs
  in 150 s on three cores (R8-2). Their macro clock checks are exact to
  the cycle wherever a handshake fixes it and counted elsewhere, and each
  fault, a clock enable one cycle late, passes release 1.5's counted
  checks and fails the new ones (`doc/plan.rst` section 10.1, R8-3).
- The sign-off's input. `make signoff` copies the layout that the
  sign-off reads into a read-only folder named by its hash, runs the
  sign-off and the own checks on that copy, and fails if the copy or the
  build folder's layout changed by the end (R8-4).

Closed for release 1.5:

- The 1 GHz grade. Timed at 1 GHz, the release 1.4 layout failed 101
  endpoints by up to 51.2 ps, in the pixel arithmetic and on the NoC
  write-ready input, and none in the window select and lanes (run 41).
  The flow at 1 GHz from synthesis on closed it at +65.1 ps without a
  clock offset, a placement constraint or an RTL change (run 42).
- The standard-cell budget, which binds at 891 MHz because leakage does
  not scale with the clock. Repair at 1 GHz had put 8.8% of the logic
  cells on SLVT; the ECO stage takes data cells back to LVT where setup
  stays at 30 ps or more, which leaves 2.4%, and the part is 18.20 mW at
  891 MHz against 19.5 mW (run 43).
- The REVISION tie nets. They are held to M2 and M3, so a metal-only bump
  of REVISION makes M1 to M4 and V1 to V3 new at most, where release 1.4
  made M5 new (runs 37 and 43). `own-spares` fails on a tie net above M3.
  The metal-only trial on the release 1.5 layout is run 44.
- The macro clock pins in the unit testbenches. The merge, compensator
  and estimator benches check all 29 pins against the accesses that the
  unit's handshakes call for, and the two survivors on a merge output
  macro's chip enable are caught (run 46).
- The window read clocks. They carry no designed offset, because the
  read data are registered before the select, and on the release layout
  they arrive 9.1 to 29.8 ps before the register mean with the read gate
  enables keeping 255.5 ps or more at 1 GHz (run 43, `doc/plan.rst`
  section 18.3).
- The DRC windows that no draw of release 1.4 reached are answered by
  further draws on the release 1.5 layout (run 45).

Closed in release 1.2:

- The product frame. The `reset_core` run programs frames of 960 tiles at
  high addresses, with input generated from the address, and checks every
  write of the tiles done. A whole 960 x 540 frame runs as an own check
  and matches the reference model in every output beat (run 23,
  `doc/plan.rst` section 10). The survivor of release 1.1, bit 14 of the
  frame's total of luma-above reads, is caught by the run's 38-row frame.
- The read data channel in the worst case. The merge input skid and the
  luma quad-sum queue held two raw beats and took one every other cycle,
  so the channel waited about 2 cycles a tile behind them. Both hold a
  whole raw burst now: 23.67 became 21.47 cycles a tile (run 22).
- The block's requirement on the NoC: the tile rates against round trip,
  return order and latency spread (`doc/integration.rst` section 8.6,
  run 22, `make noc-sweep`).
- Spare cells and the metal-only stage. 57 spare groups and 44 delay
  clusters at the macro pin edges are fixed after global placement and
  held by the own check `own-spares`. The stage maps a change list onto
  them, routes only the changed nets and refuses a start that differs from
  the committed base-layer digest (`signoff/base_digest.json`). Its trial
  is run 25 (`doc/eco.rst`).

Closed for release 1.3:

- The base of a metal change. A clean export of the head, without git
  history, rebuilds the release 1.2 layout byte for byte, and the digest
  now holds every metal and via layer of release 1.2, so a start that
  differs in one wire is refused (run 29, `doc/eco.rst` section 2).
- The change itself. The stage maps metal revision 1 onto 28 spares west
  of the register file and routes 52 nets on M2 to M4 only. Seven masks
  are new (M1 to M4, V1 to V3), and the base layers and V4 to M9 are
  reused (run 30, `doc/eco.rst` section 5).

Closed for release 1.4:

- Where the power goes. The sign-off's per-instance power of release 1.3
  split by unit and kind (`make power-table`): the 29 free-running macro
  clock pins took 69.5 of 144.2 mW, on views that charge a stopped macro
  like a busy one (run 34).
- The macro clocks. Each pin runs behind a gate of its own opened by the
  access, which brings the pins to 24.55 mW, the figure that each macro's
  clocked-cycle duty implies (`make duty-table`, runs 34 and 35). The
  fetch walkers' clock gates and quiet vector write data take 0.7 mW more.
- The power target. 97.79 mW against 110 mW, with the standard-cell part
  at 18.14 mW against release 1.3's 19.5 mW, both as sign-off goals (run
  36). Over a whole 960 x 540 frame the macros' duty implies 8.1 mW more
  macro clock power than on the bench frame (run 34).
- The spare plan. Every group holds two AOI21, and the REVISION ties stand
  beside groups, so a metal change can count the map revision up (run 37).

Limits of what was run:

- Every power figure that touches the macros rests on the kit's
  placeholder views, which charge a clocked cycle 2.69 pJ a pin whatever
  the enables do, and on the specification's fixed 52 mW for IR analysis.
  The gain of the macro clock gates is an upper bound of what silicon
  gains, and the power is that of the bench's 48 x 4 tile frame.
- The worst-case tile rate is 21.47 cycles a tile at the testbench NoC
  model's 200-cycle round trip with bursts in issue order, a margin of
  2.53 cycles. It stays under 24 up to a round trip of 250 cycles in issue
  order or reordered, and up to a mean of 165 cycles at a latency spread
  by +/-50%. Reordered with that spread it meets 24 on the mean up to 118
  cycles, and the worst of eight seeds misses it at every round trip from
  100 cycles. These figures are the block's requirement on the NoC
  (`doc/integration.rst` section 8.6, run 22), and every frame stays
  correct in each case.
- The placed utilization of release 1.5 is 62.56% (release 1.4:
  62.16%), within the 64% that the own size check allows for release 1.5
  but over the plan's first budget of 62%. The spares take 144 um2 (0.3
  points), the four-beat raw buffers about as much, and the layout at
  1 GHz 0.4 points more than release 1.4's. The slot is 10.5% smaller,
  and its bound is 75%.
- The sign-off command's RTL check leaves 429 of 66,876 compare points
  at 891 MHz and 754 at 1 GHz to 20,000 random cycles (run 47), and 719
  and 432 on the slot's layout (run 51). The
  project's own equivalence proof (`make equiv`) compares the RTL with
  the synthesized netlist at every output and macro pin with the
  registers free, and it runs in CI. Equivalence compares with `scan_en`
  at 0 only.
- DRC is sampled. The sign-off of each grade ran the deck on the same
  default 100 of the die's 500 windows of the release 1.5 layout, with no
  marker beyond a stock block's (run 47). With fourteen more seeds the
  draws reach 368 of the 500 windows, none with a marker, and the 132
  windows that no draw reached, most of them over the macros, are listed
  in `runs/drc_windows15.txt` (run 45). The release
  1.4 layout was drawn on 334 of its 500 windows over 9 draws, with no
  marker (run 39; `runs/drc_windows14.txt`), and release 1.2's on 381
  windows over 17 draws (runs 27 and 31). The slot's layout has 456
  windows of the same size, and the windows that its draws do not reach
  are listed in run 53.
- The default mutant draw catches every mutant (runs 36, 38 and 40).
  Seeds 1 to 4, drawn on the release 1.4 RTL, which release 1.5 keeps
  (run 38), meet the mutation bars. Of their 14 survivors, 5 are caught
  by unit testbenches (`make mutant-unit`), among them the two that hold
  a merge output macro's chip enable high and the last-tile flag of seed
  4's mutant 95, which stops the estimator bench at an assertion (run
  46), 1 is proved equivalent (`make mutant-equiv`) and 8 stay, each
  listed with what it changes. The unit testbenches run in CI but not in
  the sign-off, and six of their thirteen macro clock checks count
  accesses, because the unit and not a handshake chooses the cycle
  (`doc/plan.rst` section 10.1).
- The 1 GHz grade keeps +33.1 ps of setup at SS in release 1.5 and
  +27.9 ps in release 1.6, because the ECO stage takes SLVT data cells back
  to LVT down to 30 ps on the flow's own extraction (runs 43, 47 and
  51). In the slot it took 4,640 of 5,231 back, from +46.7 ps to
  +30.2 ps on that extraction (run 50). In release 1.5 the tightest
  clock-gate enable is that of cache macro 3, 56.2 ps on the flow's
  extraction and +74.7 ps in the sign-off at 1 GHz. The window read clocks carry no designed offset and
  arrive 9.1 to 29.8 ps before the register mean (`doc/plan.rst` section
  18.3).
- Release 1.5 places 92,420 cells, +2.73% against release 1.4, inside
  the 3% bound by 0.27 points. The slot's bounds are 1% over release
  1.5's cell count and release 1.5's cell area.
- The REVISION tie nets stay on M1 to M3 by the router's own per-net
  layer range (`tools/tie_layers.tcl`); another router needs another
  hook, and `own-spares` is the guard. The low tie net of a spare group
  that a bump joins is not held, and it was routed again whole in the
  trial (run 44).
- Release 1.5's spare flops stay as they were built, and the base
  outline rebuilds them so: 105 of the 114 hang behind functional clock
  gates, among them `spare_g30_dff0` and `spare_g31_dff0` on a gated
  leaf of the register file, which is why `clk_ctrl` clocks 459
  registers there against 458 in release 1.4. `own-spares` of the base
  reports the 105 as listed. A change that uses one must time it behind
  its gate.
- In the slot no spare flop hangs behind a functional clock gate. A
  metal-only change that needs a register behind a gate takes an ungated
  spare flop with a select that feeds its output back while the enable
  is low, and an inverter, because the spare flop has only QN. A change
  list written as in release 1.3, with `clock=u_regs.u_reg_cg.u_icg`,
  finds no free spare there. The slot has only two spare flops on
  `clk_ctrl`, both in one group (`doc/eco.rst` section 6).
- The ungated tree reaches every spare group in the slot, which added
  about 16 ps of core insertion delay (run 50). Between two trials that
  differed only in the planned clock of two spare flops, the tree came
  out 7.5 ps later with 1,160 more hold buffers, which was not traced
  further (run 50).
- The limits of the 1 GHz grade and of the slot are their own: the
  locked limits with the two functional periods changed, or the die-area
  goal set to the slot, or both. They are not locked, so that earlier
  releases keep building beside the lock (`doc/design_review.rst`).
- The ECO stage repairs hold in the shift mode after the functional
  round, with the shift constraints alone loaded. In run 48 that round
  slowed the `m_axi_wready` input and left the functional setup of the
  flow at -10.7 ps, which only the flow's final summary showed; the
  slot's layout kept +30.2 ps. No step of the flow checks the functional
  setup after the shift round.
- `make signoff` guards the layout that it signs off. A sign-off run by
  hand (`signoff run signoff/hdr_recon_c.toml`) reads the build folder
  directly, and nothing stops a flow from rewriting it meanwhile.
- The run 43 sign-offs ran the timing, layout, power and goal checks of
  both grades; DRC, LVS, IR, gate-level runs, mutants, coverage, the own
  clock, scan and rule checks and the views of the release 1.5 layout
  come from the release run (run 47).
- A last pass of one tile row (odd frame heights) runs at up to 38
  cycles a tile at a 200-cycle round trip; probes of the locked bench
  measured at most 36.97 over 640 frames, outside the repository (run
  55). The `oddrows` run measures 26.5 for it, and the 960 x 3 frame of
  `reset_core` 25.98 over the whole frame.
- The compensation check holds each block's reads to the one list that the
  rule of `doc/plan.rst` section 5.3 gives; the beats of one block may come
  in any order. The product frames do not check the compensation reads,
  nor HDR data beyond the first pass of the 540-row frame.
- The testbench's checks of request order see the credits only through
  bounds taken at the write port, so they excuse some overtakes that they
  cannot prove legal.
- Release 1.7 keeps +3.2 ps of hold at FF (release 1.6: +9.1 ps), on the
  path from the `scan_in[8]` port into a scan input of the window store,
  and its flow placed 3,802 hold buffers against release 1.6's 7,075. Why
  the new layout needed fewer was not traced (run 56).
- The register block samples the core reset in one flop. The crossing
  check lists it with a reason under scheme `other`, which the command
  prints as not verified, because its synchronizer scheme needs two
  stages and a second stage would delay the end of CORE_RST past the
  first START that the register port can take after `rst_n` rises.
- The bound of three AR and three AW grants after `ctrl_rst_n` falls
  follows from the synchronizer. RTL simulation gives every flop the same
  edge and so never shows the third grant, which needs a first stage
  that resolves late.
- The status bench's NoC and unit models check no data, and its CYCLES
  check of a lost frame accepts the count with or without the cycle in
  which `rst_n` falls, which the definition leaves open. The fetch
  bench's stalled pass changes depend on the bench's fixed random timing;
  a change of timing makes its counts of held beats fail, not pass.
- The register unit testbench (`tests/unit/regs/hdr_regs_tb.sv`) still
  expects register map revision 0 and fails 4 of its checks, on CTRL bit
  3 and on REVISION at 0x058. It is outside CI and was not brought up to
  date.
- The interface's one-row pass bound, the longest run of RREADY low and
  the register port latencies come from probes of the locked bench that
  are not in the repository (run 55).

## Release 1.7

Release 1.7 mends four faults of release 1.6's RTL and is laid out once
more in the same slot, with the same outline, pins, bumps, floorplan and
flow. Release 1.6's function is otherwise kept, and REVISION still reads 1,
since the register map does not change.

- A frame lost to `rst_n` after an odd number of completed frames set
  DONE instead of ABORT, and TILES and CYCLES read 0 after any core
  reset. The completion toggle, TILES and CYCLES now keep their values
  through either reset alone and are cleared by both together, and an
  error pulse that has started still reaches the register block
  (`doc/plan.rst` section 8, `doc/interface.rst` section 6).
- In a one-row last pass with AW stalled, a vector beat of the last row
  could overtake the beat of the row above. The two vector beat
  assemblers are now granted in the order in which their beats became
  complete.
- The fetch unit read the control reset, which rises at any moment
  against `clk`, in its grants and state moves. It now takes it through a
  two-flop synchronizer on `clk`, so a running frame grants at most three
  more AR and three more AW requests after `ctrl_rst_n` falls. The
  crossing entries of the sign-off list only the paths that their reasons
  cover, and the new synchronizer under its own scheme.

Each fault has a test that fails on release 1.6's RTL and passes on
release 1.7's: the status bench and the fetch bench (`make -C
tests/unit/fetch`, also in `make ci-unit`) and the narrowed crossing
entries (run 55). The RTL of release 1.7 is that of `6cc8066`.

`make signoff` builds and signs off release 1.7 in the slot.
`signoff/base_digest_slot.json` is now the digest of release 1.7's
layout, so a metal-only change on the slot starts from this release. The
slot's metal-change configurations take the nets of a change from the
stage (`-D net_1` to `net_4`), and `make revision-trial` passes on
release 1.7's layout with new masks M1 to M4 and V1 to V3 only (run 56;
run 52 on release 1.6). Release 1.6 builds from its own
commit, `e87190d`, where the slot digest is release 1.6's. With
`OUTLINE=base` the head builds release 1.7's RTL in release 1.5's
outline, which is not a release and was not run. Release 1.5's layout,
with its digest `signoff/base_digest.json`, builds from `e87190d` or
`aa0204e`, and so do the metal-change configuration of the base
(`signoff/hdr_recon_eco15.toml`) and its trial (run 44), which need
release 1.5's RTL. The record of release 1.3's change (`eco/r13`) runs
at `3483c28` and the change list of the trial on release 1.5
(`tests/eco_trial15`) at `aa0204e`; `make revision-trial` applies the
REVISION-2 patch of `tests/eco_trial14` to this RTL. None of them is
part of the build or CI.

Release 1.7 is commit `88d8e7d`. Its whole sign-off at both grades is
run 56, and its sign-off from a clean clone is run 57.

## Release 1.6

Release 1.6 is release 1.5's function at both grades, laid out in the
slot of 236.25 x 189.00 um (44,651 um2, 1.25:1) that the SoC's next
tapeout gives the block, 10.5% less than release 1.5's outline. The RTL
is unchanged since `95b9d85`. The macros keep their 14,887.5 um2, so the
area left for standard cells falls by 15.5%. The floorplan is designed
again from release 1.5's cell area by region, the scan chains are
stitched by clock net, and every spare flop hangs on an ungated clock of
a planned domain (`doc/plan.rst` section 19). The pins keep release
1.5's edges and order at new places, and the bumps and every layer are
new, so the SoC must take release 1.6's views (`doc/integration.rst`
section 1.7). REVISION still reads 1.

The slot is signed off with its own configurations,
`signoff/hdr_recon_c.toml` at 891 MHz and `signoff/hdr_recon_c1g.toml`
at 1 GHz. Their limits are the locked ones with the die-area goal set to
the slot, and at 1 GHz also the two functional periods. They are not
locked, so that earlier releases keep building beside the lock. Both
hold release 1.5's power goals of their grade and a goal of at most
14,916 um2 of placed cells. Misses stand in `signoff/pending` under
`hdr_recon_c:` and `hdr_recon_c1g:`.

At release 1.6's commit the flow builds either outline:

- `make signoff` builds the slot in `build/slot`, signs it off at both
  grades, runs the own checks and writes the views. The sign-off output
  is in `build/slot/signoff/hdr_recon_c` and `hdr_recon_c1g`.
- `make OUTLINE=base signoff` builds release 1.5's layout in
  `build/base` byte for byte and signs it off with
  `signoff/hdr_recon.toml` and `signoff/hdr_recon_1g.toml`. Built from
  `9618569` and from `e87190d`, its final DEF equals release 1.5's and
  passes `signoff/base_digest.json` (runs 48 and 54).
- Releases 1.5 and 1.4 also build from their own commits, `aa0204e` and
  `288e7a5`, where `make signoff` with the locked limits beside the
  checkout builds and signs off that release as its release run did.

Release 1.6 is commit e87190d. Its whole sign-off at both grades is run 51,
and its release run is run 54.

## Release 1.5

Release 1.5 is one new layout of release 1.4's function, closed at 1 GHz
and taken to sign-off at two speed grades: 891 MHz with `signoff/hdr_recon.toml`
and the locked limits, and 1 GHz with `signoff/hdr_recon_1g.toml`, whose
limits are the locked ones with the functional periods of `clk` and
`clk_ctrl` set to 1.000 and 2.000 ns. The flow builds the one layout at
1 GHz, and `make signoff` runs the sign-off of both grades and the own
checks and writes the views: one GDS, LEF, netlist and SPEF, one Liberty
model a corner for both grades, and the SDC of each grade and mode. Pins,
pin order and outline are those of release 1.4, but every layer is new,
so the SoC must take release 1.5's views. REVISION still reads 1, and the
SoC's identification tells the grades and the silicon revisions apart.

The RTL is unchanged since `95b9d85`, release 1.4's RTL freeze, so that
commit is the RTL freeze of release 1.5 as well.

Release 1.5 is commit `aa0204e`. From a clean clone of it with an empty
`build/` and the locked limits and bench beside it, `make signoff` ended
with exit 0 in 76 minutes. Both grades gave **SIGNOFF PASS** (29 checks
passed, the record check 22 of 22 against `runs/signoff.csv`), and every
own check and the views passed. The final DEF is byte for byte that of
run 43. In the same clone, `signoff run signoff/hdr_recon.toml
--release` and `signoff run signoff/hdr_recon_1g.toml --release` each gave
**SIGNOFF PASS** (29 checks passed, the power goals met), so release 1.5
is **signed off** at 891 MHz and at 1 GHz (run 47). From release 1.6 on,
the head builds it as well, with `OUTLINE=base` (section Release 1.6).

## Release 1.4

Release 1.4 is a new base-layer revision of release 1.3's function that
lowers the block's workload power for the camera head. Metal revision 1
is folded into `rtl/` and `tb/`, and the testbench of release 1.3 is
locked. Each of the 29 macro clock pins runs behind a clock gate of its
own, opened by the access, the fetch address walkers are gated, and the
write data of the previous-row vector macros stay quiet between writes.
Pins, pin order, outline and the LEF's pins and size are those of release
1.3; the LEF's obstructions are new, so the SoC must take release 1.4's
LEF. REVISION still reads 1, since it names the register map, and the
SoC's identification tells the silicon apart.

The release 1.4 RTL is frozen at commit `95b9d85`. A later RTL change
needs a reason from a report, a review or a failing test.

Release 1.4 is commit `288e7a5`. From a clean clone of it with an empty
`build/` and the locked limits and bench beside it, `make signoff` ended
with exit 0 in 45 minutes (**SIGNOFF PASS**, 29 checks passed, every own
check and the views passing), and `signoff run signoff/hdr_recon.toml
--release` in the same clone gave **SIGNOFF PASS** (29 checks passed), so
release 1.4 is **signed off** (run 40). The final DEF is byte for byte
that of run 36. The workload power is 97.79 mW at TT on the bench's 48 x
4 tile frame against the goal of 110 mW, and its standard-cell part 18.14
mW against release 1.3's 19.5 mW (estimates on the kit's macro views, an
upper bound of the silicon gain). The metal-only stage was tried once on
the release layout (run 37) and is not part of the release.

Releases 1.4, 1.3 and 1.2 build from their own commits, with only the
locked limits beside the checkout, as their sign-off ran: release 1.4
from `288e7a5`, whose `make signoff` builds the release 1.4 layout and
signs it off at 891 MHz; release 1.3 from `3483c28`, whose `make signoff`
builds and signs off both release 1.2 and release 1.3; and release 1.2
from `88db70c` or any later commit up to `3483c28` (section Release
1.2).

## Release 1.3

Release 1.3 is a metal change on release 1.2's base layers, metal
revision 1. Its layout is the release 1.2 layout, rebuilt by the frozen
flow and held to the committed digest, with 28 spare cells connected and
52 nets routed on M2 to M4. It reuses every base layer and the masks V4 to
M9, and makes M1 to M4 and V1 to V3 new. At its commit, `rtl/`, `tb/`
and `tests/` are those of release 1.2; the register change and its tests
are patches in `eco/r13`, which make applies to copies in `build/r13`, and
the change
list is `eco/r13/changes.eco` (`doc/eco.rst` sections 4 and 5). The SoC
must take the new LEF: its pins are those of release 1.2, but its
obstructions change on M3 and M4 (`doc/integration.rst` section 1.4).

To build release 1.3, check out `3483c28` and put the locked limits
beside the checkout. There `make signoff` builds and signs off both
configurations: the release 1.2
layout with `signoff/hdr_recon.toml` and the own checks, then the change
(`make r13`), `signoff run signoff/hdr_recon_r13.toml`, the own checks of
the changed layout and its views. The change's configuration has the same
locked limits and freezes the base layers, pins, outline and every metal
and via layer of the rebuilt base, except the 52 nets of the change.

Run 30 made the change, proved it, and ran its sign-off, own checks and
views on main. Release 1.3 is commit `3483c28`. From a `git archive`
export of it, with no history, an empty `build/` and the locked limits
beside it, `signoff run signoff/hdr_recon_r13.toml --release` gave
**SIGNOFF PASS** (30 checks passed, the frozen check, both equivalence
checks, gate-level runs of the patched bench, timing in both modes at SS
and FF, DRC, LVS and IR among them), so release 1.3 passes the release
bars (run 32). `make signoff` in a second such export, in one call from
an empty `build/` with nothing else on the machine, rebuilt the release
1.2 layout byte for byte, signed it off (SIGNOFF PASS, 29 checks, and
every own check, the whole 960 x 540 frame included), made the change,
signed it off (SIGNOFF PASS, 30 checks, gate-level runs included) and
passed every own check and the views of the changed layout, exit 0 in 76
minutes (run 33). Run 32's own `make signoff` had lost that gate-level
build to a cleanup of another job. Every
DRC window that the new wiring crosses was drawn on the changed layout,
with no marker (run 31).

## Release 1.2

Release 1.2 is commit `55763c8`. From a clean clone of it with an empty
`build/` and the locked limits beside it, `make signoff` gave **SIGNOFF
PASS** from the sign-off command (29 checks passed, lock and record
included) with every own check passing, the whole 960 x 540 frame
included, and `signoff run signoff/hdr_recon.toml --release` gave
**SIGNOFF PASS** (29 checks passed), so release 1.2 is **signed off**
(`runs/26_release.rst`). Its synthesized netlist and final DEF are byte
for byte those of run 24, and its base layers equal the committed
digest. `signoff/pending` is empty.

The commit `55763c8` builds release 1.2, but its own `make ci` stops at
the layout equivalence of the spare flops, which have no partner in the
synthesized netlist. Commit `88db70c` compares the placed netlist without
them (`scripts/drop_spare_flops.py`), and it is the first commit whose
`make ci` passes on release 1.2. To build and test release 1.2, use
`88db70c` or any later commit up to release 1.3's `3483c28`, which
rebuilds the same layout byte for byte in its DEF and netlist (runs 29
and 33). There `make gds` builds it, and `signoff run
signoff/hdr_recon.toml` with `make own-checks` signs it off. From
`af92043` on, `rtl/` holds release 1.4.
The trial metal-only change of run 25 is not part of the release.

## Release 1.1

Release 1.1 is commit `78392d9`, which stays buildable from its commit. From a clean clone of it with an empty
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

Every target works on the outline that `OUTLINE` chooses, `slot` (the
default, releases 1.6 and 1.7) or `base` (release 1.5's outline), in that
outline's build folder, `build/slot` or `build/base`, which `BUILD`
overrides. Each outline's settings are in `flow/outlines/NAME.toml`.

| Command | What it does |
|---|---|
| `make ci` | The test command, in 23.5 minutes at `6e72408` and 24.0 minutes at `1968d76`, each beside a sign-off run: model tests; `signoff run --only lock,design,bench,mutants,coverage` of the locked configuration at 891 MHz and `--only lock,design,bench` at 1 GHz; `make ci-unit`; the slot through synthesis, floorplan, scan and global placement with the flow checks; equivalence of the RTL, the synthesized and the placed netlist; `signoff run --early` of `hdr_recon_c` and `hdr_recon_c1g` on the placed DEF |
| `make ci-unit` | The merge, compensator and estimator unit testbenches and the fetch testbenches (fetch unit, its four-state check and the status bench with the register block) on `rtl/`, and `make mutant-unit` on every mutant and deliberate fault that names a bench, three at a time with a time limit each (`doc/plan.rst` section 10.1) |
| `make gds` | RTL to GDS: synthesis, floorplan and power grid, scan, placement, clock tree, routing, ECO in both modes, fill, GDS |
| `make views` | Hand-off views in `$(BUILD)/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each grade and mode, pin order, the rule script and its report, then a check of the views against each other (`doc/integration.rst` section 1) |
| `make signoff` | `make gds`, a read-only copy of the layout named by its hash in `$(BUILD)/signoff_input/`, the whole `signoff run` of both grades of the outline on that copy into `$(BUILD)/signoff/NAME`, the project's own checks (`make own-checks`) on the same copy and `make views`; fails if the copy or the build folder's layout changed by the end. `SIGNOFF_FLAGS=--only CHECKS` narrows a trial |
| `make base-digest`, `make base-digest-check` | Writes the outline's digest (`signoff/base_digest.json` for the base, `signoff/base_digest_slot.json` for the slot) from the final layout, or compares a rebuilt final layout with it; `DIGEST_FLAGS=--metal-only` fails on any routing or metal difference (`doc/eco.rst` section 2) |
| `make base-masks MASK_GDS=FILE`, `make digest-refusal` | Lists each layer of a changed GDS as reused or changed against the digest; shows the metal-only check refusing a copy of the final layout with one wire moved (`doc/eco.rst` section 2) |
| `make metal-eco ECO_CHANGES=FILE` | Metal-only change on the spare cells, after the start is held to the digest; `make eco-synth ECO_RTL_PATCH=FILE` synthesizes the patched RTL (`doc/eco.rst` section 3) |
| `make revision-trial` | The metal-only stage tried with a REVISION-2 change on the final layout: change list, patched synthesis, routing of the four nets, frozen and equivalence checks with each metal-change configuration of the outline, and a refusal of any new mask outside M1 to M4 and V1 to V3 (run 44 on release 1.5) |
| `make mutant-equiv MUTANT=FILE`, `make mutant-unit MUTANT=FILE` | A mutant of `tests/mutants` proved against `rtl/` unit by unit, or run through the unit testbench that its patch names, which must pass on `rtl/` and fail on the mutant (run 38) |
| `make power-table` | The sign-off's workload power of a layout by unit and by kind: macro clock pins, other macro pins, fixed macro power, clock tree, gated and free-running registers, combinational cells and leakage, with the SLVT cells' leakage apart. By default of the outline's first configuration (`hdr_recon_c` for the slot); `POWER_CONFIG=hdr_recon_c1g` names another, `POWER_DIR` a run elsewhere |
| `make duty-table` | Each macro clock pin's clocked-cycle duty on the RTL in the workload run and over a whole 960 x 540 frame, with the macro clock power it implies (`$(BUILD)/checks/duty_table.txt`) |
| `make own-checks` | Vt mix, outline and starting utilization (`own-outline`), placed utilization, cell count and cell area (`own-size`), pin order against release 1.5 (`own-pin-order`), feed points against the power grid (`own-feed`), insertion delay and skew in both modes at SS, TT and FF, the technology-rule compliance report, the spare cells against their placement record and their clocks (`own-spares`), scan chain trace and shift simulation, four-state reset check on RTL and netlist, and a whole 960 x 540 frame on the RTL against the reference model (`make own-frame8k`, about 10 minutes) |
| `make area-table`, `make density-map` | Placed cells by kind, and standard-cell density by floorplan region, of the layout in `$(BUILD)`, into `PROBE_DIR` (default `$(BUILD)/probes`) |
| `make congestion`, `make placed-timing` | Global-route overflow by layer and region, and placed timing at 1 GHz by endpoint class, of the placed layout |
| `make feed-points` | Writes the sign-off's bump feed points of the outline from the power grid script's output into its settings file |
| `make slot-pins` | Writes `flow/pins_slot.csv` from release 1.5's `flow/pins.csv`: the same edges and order on the slot's edges and track pitch |
| `make noc-sweep` | Tile rates of the `workload` and `incoherent` runs at read round trips of 100 to 400 cycles, in issue order and reordered, fixed and spread (`doc/integration.rst` section 8.6) |

`build/` holds every result and is never committed; each stage is redone
when the content of its inputs changes. Two runs side by side take
`RUN_SLOT=0` and `RUN_SLOT=1`, each with its own `BUILD`. The sign-off
verdict is the last line of `signoff run`; only SIGNOFF PASS is signed off,
and what is still open stands in `signoff/pending`.

## Contents

| Path | Contents |
|---|---|
| `doc/plan.rst` | Specification: algorithm, memory formats, memories, bandwidth, schedule, clocks, floorplan, budgets, speed grades, the slot |
| `doc/interface.rst` | Ports, AXI behaviour, register map, resets, test |
| `doc/integration.rst` | Datasheet for the SoC: hand-off views, ports and budgets, clocks, resets, test, power, physical, open items |
| `doc/eco.rst` | Spare cells, the base-layer digest, the metal-only change stage, release 1.3 and its first use |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `model/` | Bit-exact reference model and its tests |
| `tb/`, `tests/` | Top-level testbench, generated cases, unit benches and their deliberate faults (`tests/unit/faults`), scan and four-state benches |
| `constraints/` | SDC of the functional mode, shared by both grades with a file of each grade that sets the period, and of the shift mode |
| `flow/` | Floorplan, power grid, technology rules, scan, placement, clock tree, routing, ECO, finish, views; the settings of each outline (`flow/outlines/`) and the pin files of release 1.5 and the slot |
| `scripts/` | The project's own checks, the probes of a layout and the sign-off on a frozen copy |
| `eco/r13/` | Record of release 1.3: patches of the RTL and testbench, change list, design description of the patched copies |
| `tests/eco_trial14/` | The trial change list on the release 1.4 layout, not released |
| `signoff/` | Sign-off configurations of both grades of each outline and their shared settings, the metal-change configurations, the base digests of release 1.5 and the slot, locked limits, the limits of the 1 GHz grade and of the slot, pending items |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tools/` | Everything that names a tool: make include, synthesis script, router hook, equivalence jobs, simulator calls |
