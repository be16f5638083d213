.. ======================================================================
.. design_review.rst
.. Review findings of the plan and their coverage
.. ======================================================================

########################
hdr_recon design review
########################

1 Findings
==========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and again by a reading of the plan against the
requirements. Each finding below names its failing case, its severity, the
fix in the specification and the test or run that covers it. Bench runs are
the ``+test=`` runs of ``tb/hdr_recon_tb.sv``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The control clock phase followed the release of the control reset,
       so an AXI4-Lite input valid at 1.1 ns was captured 22 ps later in the
       opposite phase.
     - serious
     - Input ``ctrl_phase`` from the clock generator opens the control
       clock gate directly (plan 8).
     - runs ``phase``, ``reset_both``; the bench checks that register-port
       outputs change only on fabric edges
   * - DR-2
     - A reset in mid-burst left the router owed W beats and returned old
       read data as new.
     - serious
     - Each reset resets its port and the adjacent port; VALID and READY
       are low from the asserting edge; a control reset alone drains the
       core and flushes it (interface 6).
     - runs ``reset_core``, ``reset_ctrl``, ``reset_both``
   * - DR-3
     - With whole-group refills the window lead was 216 cycles, below a
       256-cycle round trip.
     - serious
     - Strip refill through the write mask and a running strip count give
       a lead of 10 slots, 240 cycles, against the stated 200-cycle round
       trip (plan 5.1).
     - runs ``workload`` (200 cycles, tile_cycles at most 24) and
       ``latency`` (400 cycles, no error)
   * - DR-4
     - The single-port merge input buffer and cache were overbooked.
     - serious
     - Luma from the read beats, one current-tile read by the compensator,
       aligned cache fill; at most 16 accesses a tile on each buffer
       (plan 6).
     - runs ``workload``, ``incoherent``
   * - DR-5
     - Independent candidates first broke the 11-cycle loop.
     - serious
     - Slot order of plan 7, readiness checked before the last issue.
     - assertion in ``hdr_me``, active in every run
   * - DR-6
     - Flops behind a closed clock gate missed the synchronous reset.
     - serious
     - ``hdr_cg`` opens while its domain is in reset; minimum reset
       lengths count the latch.
     - runs ``reset_*`` at minimum length; four-state simulation after
       reset
   * - DR-7
     - Incoherent motion needed 43.6 read beats a tile.
     - serious
     - Single-beat compensation reads aligned at fill, second block skipped
       when vectors agree, and the neighbour's block takes the left tile's
       kept column: 24.6 read beats a tile at most (plan 5.3 and 6).
     - run ``incoherent``, every vector differing: 27.95 cycles a tile,
       under 28.6
   * - DR-8
     - Narrow frames read the row above before it was written.
     - minor
     - Smallest width 24 tiles, enforced at START; the luma read waits for
       its write's response.
     - runs ``narrow``, ``registers``
   * - DR-9
     - A tile could start with no room for its outputs.
     - minor
     - Credits on every queue; the merge stalls without a free output
       tile.
     - run ``latency`` (long write back-pressure)
   * - DR-10
     - Hold buffers at the macro inputs were not budgeted.
     - minor
     - Channels at the macro pin edges; delay cells allowed.
     - placement and routing runs (runs/)
   * - R2-1
     - Incoherent motion misses the 24-cycle rate, and the workload run
       cannot show it.
     - serious
     - Fixed in two steps. Release 1.0's kept-beat reuse and deeper
       queues brought it to 27.95. Release 1.1 walks two tile rows a pass,
       so a tile reads 20.6 beats in the worst case, and orders its read
       requests by first use (plan 6).
     - run ``incoherent`` on a 24 x 20 frame with every vector differing
       from its left and upper neighbours' and no ``dx`` a multiple of 4:
       29.81 cycles a tile on release 1.0 (run 14), 23.67 in release 1.1
       (run 17)
   * - R2-2
     - A control reset in mid-frame could send writes to reset base
       addresses and leave prefetched tiles for the next frame.
     - serious
     - The core copies the configuration at START and flushes every unit
       after a stop (interface 5.1 and 6).
     - run ``reset_ctrl``
   * - R2-3
     - A ``ctrl_phase`` high in the cycle that begins with the fabric edge
       puts the control clock in antiphase.
     - serious
     - ``ctrl_phase`` is defined as high in the cycle before the fabric
       edge and reaches the gate without a register.
     - run ``phase`` and the alignment check
   * - R2-4
     - Next-row window prefetch shares words with the last tiles of the
       row.
     - serious
     - The strip count runs on through the frame, so the next row's strips
       take other slots (plan 5.1).
     - runs ``workload``, ``edges``, ``oddrows``, and the tall frame of
       run ``narrow``, whose motion reads the top window rows
   * - R3-1
     - The shift constraints held ``scan_en`` at 1, so the capture cycle's
       paths from ``scan_en`` to every scan flop and clock gate were timed
       in no mode.
     - serious
     - ``scan_en`` is left free in the shift mode with the 2 ns budget of
       the test inputs, and the ECO repairs setup and hold of that mode
       (plan 8).
     - run 16 (capture slack at SS and FF), and every sign-off since
   * - R3-2
     - The sign-off's RTL check compares 405 product and sum registers on
       random cycles only.
     - minor
     - None needed: the project's own equivalence proof covers them at the
       outputs and macro pins, with nothing left open.
     - run 15; ``make equiv`` in CI
   * - R3-3
     - The coherent workload measured 23.97 against 24, because the slot
       was exactly 24 cycles.
     - minor
     - Slot of 20 cycles (plan 6.4).
     - run ``workload``: 19.78 cycles a tile (run 17)
   * - DR-11
     - Previous-frame rows overwritten while the last tiles of a pass
       still read them, and rows ``2p-1`` and ``2p+1`` in one macro.
     - serious
     - A tile waits for its vector group, not a whole row; groups go out
       within the 12-tile lookahead, at least 18 slots after the last read
       of the row they replace; row ``2p+1`` in macro ``3 + (p mod 2)``,
       row ``2p`` in registers (plan 5.2).
     - overwrite assertion in ``hdr_me_vectors`` (seen failing with early
       vector beats in the estimator's unit bench); runs ``incoherent``
       (20 rows) and ``narrow`` (tall frame of 10 rows)
   * - DR-12
     - The 13 strips of a pass's first column leave together and hold
       the read channel for some 100 cycles.
     - serious
     - Strips keyed to the column that first reads them, counted back
       into the pass before, under the 12-tile lookahead (plan 6.2).
     - runs ``workload`` and ``incoherent`` at ``W`` = 24 and 48, with the
       estimator's stalls by cause in run 17 (25.30 before, 23.67 after)
   * - DR-13
     - A one-row last pass has a strip lead of 6 tile slots.
     - minor
     - Cost stated in frame time (plan 6.4, interface 3.4).
     - run ``oddrows``: 26.52 cycles a tile in its last row (run 17)
   * - R4-1
     - No run had processed a frame of the product's size (960 x 540
       tiles), and the mutation survivor at bit 14 of the luma-above count
       needed a count that every 8K frame passes.
     - serious
     - The NoC model generates memory beyond its window from the address;
       a reset run programs product-size frames; a whole 960 x 540 frame
       is an own check once a release (plan 10).
     - run ``reset_core`` and ``make own-frame8k`` (run 23); the survivor
       caught in the mutation report
   * - R4-2
     - The worst-case tile rate had 0.33 cycles of margin at a fixed
       200-cycle round trip in issue order, and in that case the read data
       channel waited 2 cycles a tile behind raw beats that the merge
       input skid and the quad-sum queue took one every other cycle.
     - serious
     - Both hold a whole raw burst of four beats (plan 6.4); the tile
       rates against round trip, return order and latency spread are the
       block's requirement on the NoC (integration 8.6).
     - run ``incoherent``: 21.47 cycles a tile (was 23.67); ``make
       noc-sweep`` (run 22)
   * - R4-3
     - A change after tape-out needed new base layers, because the block
       had no spare cells and no metal-only stage.
     - serious
     - Spare groups within 20 um of every site and delay clusters at the
       macro pin edges (plan 12.1); the metal-only stage and its guide
       (``doc/eco.rst``).
     - ``own-spares`` (seen failing with one spare removed); the trial of
       run 25
   * - DR-14
     - Spare flops created before stitching would stop the chains, and
       after it would stay unscanned.
     - serious
     - Spare scan flops clocked from their nearest leaf and stitched when
       created (plan 12.1).
     - ``own-scan``: 114 spare flops named in the chain trace, chains of
       1,336, shift simulation passes (run 24)
   * - DR-15
     - A thirteenth bench run would fail every sign-off run, and a
       960-wide frame passes a luma-above count of 16,384 only after some
       34,000 tiles.
     - serious
     - No run is added: ``reset_core`` stops product-size frames part-way;
       the whole frame is an own check.
     - the mutation report of run 23
   * - DR-16
     - On a patched database the router rips up neighbours and clock
       trunks, so a frozen check of the base layers alone would pass a
       change that reworked every metal mask.
     - serious
     - The stage routes the changed nets in a scratch session with every
       other net held as special wiring, and splices them back; the ECO
       configuration freezes the base layers and every metal and via
       layer but the changed nets.
     - run 25: nets rerouted equal to the nets changed
   * - DR-17
     - A fix into a macro input needs 25 to 30 ps of hold at FF, which a
       group without delay cells cannot give.
     - serious
     - ``HB1xp67``, ``HB2xp67`` and ``HB4xp67`` in every group, and
       delay clusters along every macro pin edge.
     - run 25: the trial's path into a macro input meets hold at FF
   * - DR-18
     - A rebuild that differs from the taped-out layout by one cell or
       filler would pass the frozen check with masks that no longer fit.
     - serious
     - The release commits a digest of its base layers
       (``signoff/base_digest.json``), and the stage refuses a start that
       differs from it.
     - the stage refusing a start with one filler moved by one site
       (run 25)
   * - R5-1
     - The release 1.2 commit's own ``make ci`` stops at the layout
       equivalence of the spare flops, and the fix after it restamps
       synthesis, so the layout that a metal change must start from had
       not been built by any commit whose CI passes.
     - serious
     - The base is rebuilt by the frozen flow from an export without
       history and held to the digest with its routing; the README names
       the commit that is release 1.2 and the commits that build and test
       it.
     - run 29: final DEF and netlist byte for byte those of run 24, the
       metal-only digest check passes
   * - R5-2
     - Ten mutants of the seed 1 to 3 draws survive every run with
       neither a better test nor a proof, and were drawn on the RTL
       before the four-beat skid.
     - minor
     - Seeds 1 to 3 drawn again on the release RTL, and a fourth seed.
       Each survivor gets a better test, a run that holds the specified
       rate or order, or a complete equivalence proof against the
       original RTL, and one that stays is listed with what it changes.
       The design is not changed for a mutant.
     - run 28: 4 caught by new tests, 1 proved equivalent, 11 listed
       with what they change
   * - DR-19
     - A rebuilt base that routes one net differently passes the digest,
       whose GDS part leaves out metal, so the reused metal masks no
       longer match the signed-off GDS.
     - serious
     - The digest holds a hash of each metal and via layer of release
       1.2, and a metal-only start fails on any routing or metal
       difference; the new masks are found layer by layer (``make
       base-masks``).
     - ``make digest-refusal``: one M3 wire moved by a track is refused,
       the unaltered copy passes (run 29); the list of new masks (run 30)
   * - DR-20
     - With the changed RTL in ``rtl/``, a clean clone synthesizes the
       changed design, the digest check stops every build, and no release
       1.2 RTL is left to build or prove the base.
     - serious
     - ``rtl/``, ``tb/``, ``tests/`` and the flow stay those of release
       1.2; the RTL and bench changes are patches in ``eco/r13`` that
       ``make r13-copy`` applies to a copy; the change has its own
       configuration, ``signoff/hdr_recon_r13.toml``, with the same
       limits.
     - run 29 (a clean export builds the base and passes the digest
       check); run 30 (patched bench passes on the patched copy, six runs
       fail on the frozen RTL); runs 32 (release run) and 33 (``make
       signoff`` in one call) for both configurations from a clean
       export
   * - DR-21
     - The layout equivalence removes every spare flop, the used one
       included, so the proof of the changed netlist fails on every
       landing.
     - serious
     - CI proves the base placement against the frozen RTL; the changed
       netlist is proved against the patched RTL's synthesis with the used
       flop paired to its register and only the unused spare flops left
       out.
     - run 30: ``make r13-equiv`` equivalent; ``make r13-equiv-fault``,
       with the used flop's D tied to its group's low tie, not equivalent
       (an open D is refused by the checker as an undriven pin)
   * - DR-22
     - Each touched net is routed again whole with M6 and M7 open, so
       masks above M4 change with no timing reason.
     - serious
     - A net that only gains pins keeps its wire; the stage routes on M2
       to M4 (``ECO_TOP_LAYER``); the change list leaves every net routed
       above M4 alone.
     - run 30: seven new masks, M1 to M4 and V1 to V3, with V4 to M9
       reused; the first change list, which cut the D net of ``irq``,
       changed M5, M6, V4 and V5
   * - DR-23
     - A draw checks 100 of the 500 DRC windows, so most windows of the
       new wiring could go unchecked, as 8 of 9 did in the trial.
     - serious
     - Draws run until every window crossed by a changed net has been
       checked, found with the window map; a window that no draw reaches
       is listed as unchecked.
     - run 31: all 26 crossed windows drawn on the changed layout, no
       marker, none unchecked
   * - DR-24
     - Nearly all of the cut comes from the macro clock pins, which the
       kit's placeholder views charge 1.345 pJ an edge whatever the
       enables do, so the gain says little about heat at the camera head.
     - serious
     - The target, the gain and every release figure that touches the
       macros are marked as estimates on the kit's views and an upper
       bound of the silicon gain; the standard-cell part is reported on
       its own and may not rise.
     - run 34 (power table of release 1.3 by unit and kind); run 35 (each
       lever with total and standard-cell part); run 36 (sign-off goals
       ``power_mw`` and ``standard_cell_power_mw``)
   * - DR-25
     - Levers other than the macro clocks are nearly empty, and data
       gating would put cells on 512 lane bits in the hardest path.
     - serious
     - Macro clock gating carries the target; quiet inputs are bounded;
       register gating only where the per-instance power finds registers
       on the free-running clock; no data gating.
     - run 34 (2,454 free-running registers, 2.74 mW; no internal power
       counted on macro data pins); run 35 (gains 45.6, 0.03 and 0.67 mW)
   * - DR-26
     - The bench frame is 15% fill and drain and fetches short strips,
       so it flatters gated power against an 8K frame.
     - serious
     - Each macro's clocked-cycle duty is counted over the whole 960 x
       540 RTL frame beside the bench's, with the macro clock power it
       implies; the frame size is stated with every power figure.
     - run 34: ``make duty-table``, 24.5 mW on the workload frame and
       32.6 mW over the 960 x 540 frame
   * - DR-27
     - Written as a designer would, REVISION becomes a constant that
       synthesis folds, so no later metal change can bump it; and the
       plan kept it at 1 on new base layers.
     - serious
     - REVISION names the register map and reads 1; the SoC's
       identification tells the silicon apart; each bit comes from a tie
       cell in ``hdr_revision``, kept by synthesis and placed beside a
       spare group.
     - run 36: the locked ``registers`` run on the RTL and both netlists
       (gatesim), the four ties in the final netlist and beside groups 30
       and 31 (``own-spares``); run 37 (a bump to 2 by the metal-only
       stage)
   * - R6-1
     - Release 1.3 was signed off with the register tests only; the
       mutant tests of ``eco/r13/03`` came after its commit.
     - serious
     - The bench of release 1.3 with both patches is locked, and release
       1.4's sign-off runs it.
     - runs 36 and 40: bench, gatesim, mutants and coverage on the
       locked bench
   * - R6-2
     - Eleven mutant survivors stay listed, four on proofs with no
       answer.
     - serious
     - The default draw and seeds 1 to 4 on the release 1.4 RTL; each
       survivor gets a better test, a complete proof or a listing with
       what it changes.
     - run 38: every draw meets the bars; of 14 survivors, 2 caught by
       unit testbenches, 1 proved, 11 listed, among them the two new ones
       on a merge output macro's gate, whose complete proof found no
       answer
   * - R6-3
     - 119 of 500 DRC windows were never drawn on the release 1.2 layout.
     - serious
     - The default draw and eight more seeds on the release 1.4 layout,
       with the windows no draw reached listed.
     - run 39
   * - DR-28
     - The standard-cell part was capped at 21.9 mW at 1 GHz only. Leakage
       does not scale with the clock, so on one layout 1.6 mW added at
       1 GHz, 0.5 mW of it leakage, reads 19.58 mW at 891 MHz, over that
       grade's 19.5 mW while the 1 GHz grade passes.
     - serious
     - The budget is set at 891 MHz: release 1.4's 18.14 mW leaves about
       1.36 mW, counted with dynamic power at 891 MHz and leakage whole;
       SLVT data cells go back to LVT where timing allows (plan 18.2 and
       18.4).
     - run 43: 18.20 mW at 891 MHz against 19.5 mW, 20.40 mW at 1 GHz
       against 21.9 mW, both as goals of their configurations; power
       tables of both grades
   * - DR-29
     - The NoC output budget was counted from the clock pin, leaving 160
       to 195 ps after the insertion delay, and the north branch of the
       tree was named as the lever; the sign-off counts port budgets from
       the mean register arrival.
     - serious
     - Port budgets count from the mean arrival: about 466 ps at 1 GHz,
       less the port register's offset within 5% of the period; the north
       branch is no lever (plan 18.2).
     - run 41 (NoC class of the release 1.4 layout at 1 GHz); run 43:
       NoC inputs +40.3 ps, outputs +117.0 ps, port registers within
       11.5 ps of the mean
   * - DR-30
     - A window read clock taken earlier gives the select that time but
       takes the same from its gate's enable, which keeps about 76 ps at
       1 GHz, so a larger offset moves the failure to the gate.
     - serious
     - No offset is designed: the read data are registered before the
       select, so an earlier read clock gains nothing; the arrivals are
       measured and stated (plan 18.3).
     - run 43: read clocks 9.1 to 29.8 ps before the register mean on the
       flow's extraction, read gate enables 255.5 ps or more, every gate
       enable 56.2 ps or more (+74.7 ps in the sign-off at 1 GHz)
   * - R7-1
     - The trial bump of REVISION on the release 1.4 layout made M5 and
       V4 new masks, because the tie net of bit 1 was routed up to M5.
     - serious
     - Routing holds the four REVISION tie nets to M2 and M3, and
       ``own-spares`` fails on a tie net above M3 (plan 18.5); the
       metal-only stage is tried once on the new layout with a bump to 2.
     - run 43: all four tie nets on M1 to M3 (``own-spares`` seen failing
       on the release 1.4 layout and on run 42's, where three reach M4);
       run 44: the trial on the release 1.5 layout
   * - R7-2
     - Two mutant survivors hold a merge output macro's chip enable high,
       so the macro is clocked in idle cycles, which no output shows.
     - serious
     - The unit testbenches check every macro clock pin against the
       accesses that the unit's handshakes call for, and a drained unit
       against any pulse; the design is not changed for a mutant.
     - run 46: both survivors caught by ``make mutant-unit``, all 29
       macro clock pins checked, each check seen failing on a copy made
       wrong by hand
   * - R7-3
     - Release 1.4's window read clocks arrived up to 26 ps earlier
       against the registers than in release 1.3, without a plan for it,
       and they were named as a timing lever for 1 GHz.
     - minor
     - The offset is designed as zero, with its reason, and the measured
       arrivals and gate enable slacks are stated (plan 18.3).
     - run 43, section 4
   * - R7-4
     - 166 of the release 1.4 layout's 500 DRC windows were never drawn
       in nine draws.
     - serious
     - Further draws on the release 1.5 layout, with every window that
       no draw reaches listed.
     - run 45
   * - DR-31
     - The old outline was a constant of the flow. The floorplan stopped
       a start above 60% of the core, and release 1.5's netlist starts at
       62.1% in the slot. The CI floorplan check and the DRC window map
       held the die as 249.75 x 199.80 um, so CI failed with the slot and
       a clip near x = 231.5 um fell in the wrong window column.
     - serious
     - Each outline has one settings file with its die and bounds (slot:
       start at most 64%, placed at most 75%), which the floorplan guard
       and the own checks read; the window map takes the die from the
       layout (plan 19.2 and 19.6).
     - ``make ci`` with the slot; the window list of the slot's DRC
       draws (run 53)
   * - DR-32
     - Rewriting the floorplan, pin file and digest for the slot would
       leave no commit on the main line that rebuilds release 1.5, the
       block of the first tapeout, so a metal fix to its masks could not
       start from the main line.
     - serious
     - ``OUTLINE`` chooses the outline; the base rebuilds release 1.5
       byte for byte, held by its digest at its own path, and the slot
       has a digest of its own; a setting that the slot changes is a key
       of the outline's settings (plan 19.2).
     - run 48: the base rebuilt from ``9618569``, final DEF equal to
       release 1.5's, digest check passes; the same check from the
       release 1.6 commit (run 54)
   * - DR-33
     - The feed points were one list in the shared settings. 66 of the
       520 lay off the slot's die and the others at the old bumps, so
       the slot's IR check would fail or measure the wrong bumps, and the
       integration notes' bump table would be wrong.
     - serious
     - The feed points are written from the power grid script's output
       into each outline's settings, which every configuration of the
       outline includes; the arrays keep pitch and offset with every pad
       inside the die (plan 19.5).
     - run 51: the IR check of ``hdr_recon_c`` and ``hdr_recon_c1g``;
       ``own-feed``, seen failing on the slot's file against the base's
       output; the bump table of the integration notes against the
       layout
   * - DR-34
     - The floorplan places each pin at the absolute place of the pin
       file. Release 1.5's north pins stand above the slot's edge, three
       ``m_axi_bid`` pins past its east edge and the top west pins above
       it, and scaled places leave the M4 and M5 track grid.
     - serious
     - Pins are placed anew along the slot's edges in release 1.5's order
       on the track pitch (``make slot-pins``), and ``own-pin-order``
       compares each edge's order with release 1.5's (plan 19.4).
     - ``own-pin-order``, seen failing on two swapped pins, on a pin half
       a pitch off and on a pin off the edge; the view check of the
       slot's LEF (run 51)
   * - DR-35
     - The metal-change configurations included the locked limits and the
       old feed points, so on the slot's layout they would fail the
       die-area goal and the IR check.
     - serious
     - The slot has metal-change configurations at both grades,
       ``hdr_recon_c_eco.toml`` and ``hdr_recon_c1g_eco.toml``, with its
       own limits and feed points.
     - the metal-only trial on the slot's layout (run 52)
   * - R8-1
     - Each spare flop took the clock of its nearest design flop, so 105
       of release 1.5's 114 spare flops hang behind functional clock
       gates, and a change that uses one depends on an enable that it did
       not choose. ``clk_ctrl`` gained a register on the register file's
       gate.
     - serious
     - Each spare group has a planned domain, and its flops take an
       ungated net of it; ``own-spares`` fails on a spare flop behind a
       functional gate or off its domain; the base lists its 105 with
       the reason (plan 19.8).
     - ``own-spares`` seen failing on release 1.5's layout (105 flops);
       run 50: 110 spare flops, 108 on ``clk`` and 2 on ``clk_ctrl``,
       none behind a gate
   * - R8-2
     - The unit testbenches and their macro clock checks ran only through
       ``make mutant-unit``, outside CI, so a change could break them
       unseen.
     - minor
     - ``make ci-unit``, part of ``make ci``, runs the merge, compensator
       and estimator benches on ``rtl/`` and ``make mutant-unit`` on
       every mutant and fault that names a bench.
     - ``make ci-unit``: 14 of 14 runs pass in 150 s on three cores (5
       mutants and 6 faults caught)
   * - R8-3
     - Most macro clock checks counted accesses, so a clock pulse one
       cycle late passed.
     - minor
     - Each check is exact to the cycle where the unit's handshake fixes
       the cycle, and counted where it does not, with the reason at the
       check (README, unit testbenches).
     - six deliberate faults in ``tests/unit/faults``, one-cycle shifts
       that pass release 1.5's counted checks and fail the new ones; the
       five caught mutants still caught
   * - R8-4
     - The clocks, SDC, constrained and exceptions items of run 41 read a
       layout folder that a flow rewrote while they ran, so one sign-off
       judged two layouts.
     - serious
     - ``make signoff`` copies the files that the sign-off reads into a
       read-only folder named by their hash, runs the sign-off and the
       own checks on it, and fails if that copy or the build folder's
       layout changed by the end.
     - the target seen failing on a touched file; run 51
   * - R9-1
     - The fetch unit cleared ``done_toggle`` at the first core edge of a
       core reset. When that edge was not a control edge, the register
       block saw a completion before it saw the reset, so a frame lost to
       ``rst_n`` after an odd number of completed frames set DONE instead
       of ABORT.
     - serious
     - The completion toggle and the counters keep their values through
       either reset alone and are cleared by both together, and the
       error pulse has no reset, so a response taken before ``rst_n``
       falls still sets AXI_ERR (plan section 8).
     - status bench, 8 cases of both phases of ``rst_n`` (3 fail before
       the fix); run 55
   * - R9-2
     - TILES and CYCLES were the core's counters, which the core reset
       cleared, so ``rst_n`` alone did not keep them.
     - minor
     - Both counters keep their values through either reset alone and
       restart at an accepted START; the register block's clearing of the
       start toggle in a core reset is no START (interface section 6).
     - status bench, 4 cases (all fail before the fix); run 55
   * - R9-3
     - The two vector beat assemblers were granted at a fixed priority,
       so in a one-row last pass with AW stalled a beat of the last row
       overtook the beat of the row above.
     - minor
     - The grant between the assemblers follows the order in which their
       beats became complete.
     - fetch bench, vector AW order checked in every frame, with AWREADY
       held at pass changes (3 errors before the fix); run 55
   * - R9-4
     - The fetch unit's grants and state moves read the control reset,
       which rises at any moment against ``clk``, so counters, pin stages
       and the W order queue could disagree at its assertion. The
       crossing check's entry for the reset pins had no ``to`` list and
       took these paths as resets of their own domain.
     - serious
     - The core takes the control reset through a two-flop synchronizer
       on ``clk``; the crossing entries list only the resets' own
       synchronous resets, and the synchronizer under its own scheme.
     - ``crossings`` with the narrowed entries: 1,051 unlisted crossings
       on the previous netlist, 10 of 10 items on this one; run 55

The reading of release 1.5 also gave the minor findings below, with
their answers.

.. list-table:: Minor findings of the release 1.5 reading
   :header-rows: 1
   :widths: 40 35 25

   * - Finding
     - Answer
     - Covered by
   * - Paths between ``clk`` and ``clk_ctrl`` are timed at the core
       period and lose 122 ps like the core, and the register port keeps
       900 ps of 2,000 ps at 1 GHz.
     - Stated in plan 18.2; not expected to limit.
     - run 43: register-port inputs +537.3 ps, outputs +655.9 ps, the
       ``clk_ctrl`` class +79.5 ps at 1 GHz
   * - The NoC round trips of the integration notes were given in cycles
       only, and the register port's fabric runs at 500 MHz in the 1 GHz
       tier.
     - The integration notes give each round trip in cycles and in ns at
       both grades (200 cycles are 224 ns at 891 MHz and 200 ns at
       1 GHz), and the register port's rate in each tier.
     - integration notes, sections 2, 3 and 8
   * - Misses of the project's own scripts (SLVT share, insertion delay,
       skew, utilization, cell count) need a place in the pending list.
     - Listed under keys without a colon; the grade's own misses under
       ``hdr_recon_1g:``.
     - ``signoff/pending`` (empty)
   * - Not taken: that the grade's limits must be locked.
     - The grade's configuration would then set its own targets and fail
       the lock. Its power goals stand in the project's configuration as
       release 1.4's do, and a later grade stays out of the locked limits
       so that earlier releases keep building beside the lock. The lock
       check passes on the grade's configuration and notes that its
       limits are its own.
     - run 43: ``lock`` passes at both grades

The reading of release 1.6 gave the minor findings below.

.. list-table:: Minor findings of the release 1.6 reading
   :header-rows: 1
   :widths: 40 35 25

   * - Finding
     - Answer
     - Covered by
   * - With release 1.5's bands, the lost height falls on the compensator
       and merge band (47.8 to 37.0 um) and the lost width on the gap
       between the window files and the vector row (56.4 to 42.9 um),
       well above the 15.5% average.
     - Band heights and channel widths come from each region's cell area
       and pins (plan 19.3).
     - runs 48 and 50: density by region, cell area and sites by region
   * - The own size bounds in the scripts (64% and 70%) disagreed with
       each other and with the slot.
     - The bounds stand in the outline's settings (plan 19.6).
     - ``own-outline`` and ``own-size`` of both outlines (run 51)
   * - A cell-count bound of 3% over release 1.5 would allow 5.8% over
       release 1.4.
     - At most 1% over release 1.5's 92,420, 93,344 cells, with the cell
       area goal of 14,916 um2.
     - ``own-size`` and the goal ``cell_area_um2`` (run 51)
   * - The bump arrays, moved with the outline, put pads over the die's
       edge beside the clock corner.
     - Every pad lies inside the die, and the power grid script stops on
       one that does not (plan 19.5).
     - every floorplan of the slot from run 48 on
   * - The slot is fixed by the SoC, so a miss cannot fall back to
       another outline.
     - If the slot is missed after three well-founded attempts, release
       1.5 stays the block of both tapeouts, and the smallest outline
       reached stays in the pending list (plan 19).
     - none needed
   * - Not taken: that the slot's limits must be locked and the starting
       utilization restated before the slot can be signed off.
     - A late change's targets stay out of the locked limits so that
       earlier releases keep building beside the lock. The base outline,
       with the specification's 52% start, stays on the main line with
       the locked limits. The slot is a derivative with configurations of
       its own, whose limits are the locked ones with the die-area goal
       changed.
     - ``lock`` of both slot configurations (run 51)

2 Open points
=============

None of the findings up to DR-18 is open. With every vector differing and
no ``dx`` a multiple of 4 the block runs at 21.47 cycles a tile against
the goal of 24 (run 24), and it meets 24 up to a read round trip of about
250 cycles with bursts returned in issue order (run 22).

The findings of release 1.3 rest on runs 28 to 33. Runs 28 and 31 have
records of their own, and the runs of release 1.3 from a clean export,
which complete the test of DR-20, are run 32 (the release bars) and run
33 (``make signoff`` in one call from an empty ``build/``).

The findings of release 1.4 rest on runs 34 to 40. The power target is
met on the kit's placeholder macro views (DR-24), so its gain is an
estimate and an upper bound of what silicon gains. Of the windows that
R6-3 asks for, 166 stay undrawn after nine draws (run 39).

The findings of release 1.5 rest on runs 41 to 47. The flow at 1 GHz
closed the grade without a clock offset, a placement constraint or an RTL
change (runs 42 and 43), so DR-30 is answered by stating the offset as
zero. The REVISION trial on the release layout is run 44 and the DRC
draws are run 45. The unit testbenches of R7-2 ran outside CI and the
sign-off (run 46), and run in CI from release 1.6 on (R8-2).

The findings of release 1.6 rest on runs 48 to 54. Runs 48 to 50 placed
release 1.5's netlist in the slot, stitched the chains by clock net and
designed the floorplan, and run 51 is the slot's sign-off at both grades.
The metal-only trial of DR-35 and the DRC draws of DR-31 are runs 52 and
53, and run 54 is the release from a clean clone.

The findings of release 1.7 rest on runs 55 and 56. Run 55 shows each
new test and the narrowed crossing entries failing on release 1.6's RTL
and passing on release 1.7's, and run 56 is the sign-off of the new
layout at both grades.
