.. ======================================================================
.. 22_noc_tolerance.rst
.. Tile rate against NoC round trip and order
.. ======================================================================

Run 22: NoC round trip and return order
=======================================

The worst-case tile rate of release 1.1 is 23.67 cycles a tile against 24,
measured only at the NoC model's fixed 200-cycle round trip with bursts
returned in issue order. The model now takes plusargs for the mean round
trip (``+noc_round_trip``), a uniform spread around it in percent
(``+noc_spread``), bursts of different IDs returned out of issue order
(``+noc_reorder=1``) and the seed of both (``+noc_seed``). Bursts of one ID
keep their order, and with no plusarg the model behaves as before. The
twelve bench runs of ``signoff run signoff/hdr_recon.toml --only bench``
print the same lines before and after the change, wall times aside, with
``bench_tile_cycles=19.78``, ``bench_tile_cycles_incoherent=23.67`` and
``bench_cycles=4458``.

``make noc-sweep`` builds the bench with the simulator and runs the bench
runs ``workload`` and ``incoherent`` at round trips of 100 to 400 cycles
in steps of 25, in issue order and reordered, at a fixed latency and at
+/-50%, with eight seeds for each random case: 650 runs. The run was made
twice, on the release 1.1 RTL and after the raw-burst fix (commit
``84d19a2``). The rates after the fix and the crossings of 24 and 28.6
stand in ``doc/integration.rst`` section 8.6.

Release 1.1 RTL
---------------

The 650 runs took 4 minutes on three cores. Every run wrote correct
frames and the NoC checker passed in each, and the only errors were the
runs' own rate limits. The crossings, interpolated linearly, were::

    case                  run            mean 24  worst 24  mean 28.6  worst 28.6
    in order              workload           268       268        331         331
    in order              incoherent         242       242        311         311
    reordered             workload           268       267        330         330
    reordered             incoherent         252       245        311         311
    spread                workload           187       184        228         220
    spread                incoherent         161       158        215         213
    reordered and spread  workload           194       190        239         235
    reordered and spread  incoherent   below 100 below 100        229         225

Probes on a scratch copy of the bench (bound counters, not committed)
counted the estimator's start conditions, the read data channel and the
compensator over the 144 measured tiles of the incoherent run. The
estimator starts those tiles at 23.85 cycles a tile at every round trip
from 100 to 200 cycles, with the same 555 stall cycles, 480 of them
waiting for the raw tile's luma. The bench figure moves between 23.60 and
23.99 meanwhile, because the compensator's lag at the two ends of the
measured rows changes. The read data channel is the limit there::

    beats: raw 576, above 72, strip 568, vectors 17, compensation 1749
    RREADY low 453 cycles, no cycle without a beat while reads are open
    beat at the head refused: raw 288, strip 130, above 28, vectors 7

The raw refusals are two a tile. The merge input buffer's two-beat skid
and the luma extraction's two-beat queue of quad sums both refuse the
third and fourth beats of each raw burst, since each takes a beat every
other cycle. The block holds these beats itself, so up to 2 of the 3.1
cycles a tile that the channel waits are inside the block (estimate).

Above 225 cycles in issue order the four streams that lead by 12 tile
slots stall together, and the rate grows by 1/14 (workload) to 1/12
(incoherent) cycle a tile for each cycle of round trip (35.98 at 400). At
100 cycles, reordered and spread, the limit moves to the compensator::

    estimator waits for the compensator to take a vector    612 cycles (0 in order at 200)
    compensation requests wait for room in the fill queue  2130 cycles (0 in order at 200)
    cache reads held by fill writes                          855 cycles (662 in order at 200)

After the raw-burst fix
-----------------------

Commit ``84d19a2`` makes the merge input skid and the quad-sum queue hold
four beats each, a whole raw burst, so a tile's raw beats land at one a
cycle. The sign-off bench (``--only bench``, 15 of 15 items passed) now
gives::

    figures: bench_tile_cycles=19.78 bench_cycles=4454 bench_frame_start_ns=189.6 bench_frame_end_ns=5187 bench_tile_cycles_incoherent=21.47 bench_cycles_tall=5513

The bench built by ``make noc-sweep`` gives the same three figures with no
plusarg. The sweep ran again with the same cases, round trips and seeds,
650 runs in 3 minutes 21 seconds on three cores (12 to 14). Every run
wrote correct frames and the NoC checker passed in each, and the only
errors were the runs' own rate limits. Every second point of the sweep, in
cycles a tile, mean (worst) over the seeds::

    case                  run                     100            150            200            250            300            350            400
    in order              workload              19.78          19.73          19.78          22.60          26.39          30.03          33.68
    in order              incoherent            21.85          21.74          21.47          23.90          27.60          31.77          35.94
    reordered             workload      19.78 (19.78)  19.73 (19.73)  19.78 (19.78)  22.64 (22.68)  26.41 (26.43)  30.05 (30.07)  33.70 (33.72)
    reordered             incoherent    21.34 (21.51)  21.37 (21.51)  21.44 (21.58)  23.67 (23.76)  27.64 (27.67)  31.80 (31.83)  35.97 (36.00)
    spread                workload      20.10 (20.29)  20.43 (20.69)  25.56 (26.09)  30.85 (31.07)  36.15 (36.64)  41.70 (42.65)  47.79 (48.66)
    spread                incoherent    21.54 (21.81)  22.46 (22.72)  26.92 (27.21)  32.44 (32.76)  37.84 (38.30)  43.66 (44.16)  49.13 (50.15)
    reordered and spread  workload      20.94 (21.00)  21.54 (21.73)  24.45 (25.03)  29.94 (30.42)  35.28 (36.18)  40.68 (41.39)  45.56 (47.86)
    reordered and spread  incoherent    23.77 (24.06)  24.28 (24.46)  25.34 (26.04)  30.95 (32.06)  36.23 (36.61)  41.61 (42.68)  46.79 (48.12)

The same probes, on a scratch copy of the fixed bench, over the same 144
tiles of the incoherent run in issue order at 200 cycles::

    beats: raw 576, above 72, strip 563, vectors 19, compensation 1752
    RREADY low 141 cycles, no cycle without a beat while reads are open
    beat at the head refused: raw 8, strip 129, above 0, vectors 3

The channel still carries a beat or waits in every cycle, but waits 1.0
cycle a tile against 3.1, nearly all behind window strip beats, which the
store writes one every two cycles. The estimator starts the tiles at
21.69 cycles a tile at 200 cycles, 21.53 at 150 and 21.67 at 100, and
waits 243 cycles for them, 180 of them for the raw tile's luma. The
coherent workload stays at 19.78 cycles a tile, the pace of the 20-cycle
slot.

The fix moves the crossings of the worst case by less than it moves the
rate at 200 cycles, because above about 200 cycles the 12-slot lead binds,
and the fix does not change that lead. The rates above 200 cycles in issue
order still grow by 1/14 (workload) to 1/12 (incoherent) cycle a tile for
each cycle. The crossings before and after the fix, in core cycles of
round trip, mean over the seeds with the worst seed in parentheses, are
given below.

.. list-table:: Crossings of 24 and 28.6 cycles a tile, release 1.1 and after the fix
   :header-rows: 1

   * - Case
     - Run
     - 24, release 1.1
     - 24, after
     - 28.6, release 1.1
     - 28.6, after
   * - In order
     - workload
     - 268
     - 268
     - 331
     - 330
   * - In order
     - incoherent
     - 242
     - 251
     - 311
     - 312
   * - Reordered
     - workload
     - 268 (267)
     - 267 (267)
     - 330 (330)
     - 330 (330)
   * - Reordered
     - incoherent
     - 252 (245)
     - 254 (253)
     - 311 (311)
     - 312 (311)
   * - Spread
     - workload
     - 187 (184)
     - 187 (184)
     - 228 (220)
     - 228 (220)
   * - Spread
     - incoherent
     - 161 (158)
     - 171 (169)
     - 215 (213)
     - 216 (213)
   * - Reordered and spread
     - workload
     - 194 (190)
     - 195 (191)
     - 239 (235)
     - 238 (234)
   * - Reordered and spread
     - incoherent
     - below 100 (below 100)
     - 118 (below 100)
     - 229 (225)
     - 228 (220)

Reordered and spread, the incoherent run at 100 cycles is no longer held
by the compensator. Over the eight seeds the estimator waits 523 to 609
cycles, 492 to 578 of them for the raw tile's luma and none for the
compensator, and the compensation requests never wait for room in the fill
queue. The channel waits instead::

    RREADY low 315 to 367 cycles, no beat while reads are open 86 to 147 cycles
    beat at the head refused: raw 107 to 150, strip 199 to 212

A further probe ran seeds 1, 2 and 7. In each, every raw refusal comes
within 12 cycles of the end of the raw burst before it, and 54 to 62 of
the 143 to 145 raw bursts start within 4 cycles of the end of the one
before, against 30 of 144 in issue order at 200 cycles with 8 refusals.
Reordering returns raw bursts back to back, and a second burst then finds
the four-beat skid and queue still partly full.

The descriptor queue fills in another case. Reordered at a fixed 100
cycles (seeds 1 to 3) the compensation requests wait 2,015 to 2,120 cycles
for room in the fill queue of 32 blocks and the estimator waits 138 to 153
cycles for the compensator to take a vector, while the channel carries a
beat or waits in every cycle and the rate, 21.26 to 21.49, is no worse
than in order. The RTL is unchanged by this run.

Not run: a reordering policy other than a uniform draw among ready
bursts, a latency distribution other than uniform, read interleaving
together with a spread latency, and any frame other than the two bench
cases. The probes after the fix ran at 100, 150 and 200 cycles only. The
figures rest on the testbench's NoC model only, and the fixed RTL has run
the bench and the sweep, not the layout or the rest of the sign-off.
