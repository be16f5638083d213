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

``make noc-sweep`` built the bench with the simulator and ran the bench
runs ``workload`` and ``incoherent`` at round trips of 100 to 400 cycles
in steps of 25, in issue order and reordered, at a fixed latency and at
+/-50%, with eight seeds for each random case: 650 runs in 4 minutes on
three cores. Every run wrote correct frames and the NoC checker passed in
each, and the only errors were the runs' own rate limits. The rates and
the crossings of 24 and 28.6 stand in ``doc/integration.rst`` section 8.6.
The crossings, interpolated linearly, were::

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
and the luma extraction both refuse the third and fourth beats of each
raw burst, since each takes a beat every other cycle. The block holds
these beats itself, so up to 2 of the 3.1 cycles a tile that the channel
waits are inside the block (estimate). The RTL is unchanged.

Above 225 cycles in issue order the four streams that lead by 12 tile
slots stall together, and the rate grows by 1/14 (workload) to 1/12
(incoherent) cycle a tile for each cycle of round trip (35.98 at 400). At
100 cycles, reordered and spread, the limit moves to the compensator::

    estimator waits for the compensator to take a vector    612 cycles (0 in order at 200)
    compensation requests wait for room in the fill queue  2130 cycles (0 in order at 200)
    cache reads held by fill writes                          855 cycles (662 in order at 200)

Not run: a reordering policy other than a uniform draw among ready
bursts, a latency distribution other than uniform, read interleaving
together with a spread latency, and any frame other than the two bench
cases. The figures rest on the testbench's NoC model only.
