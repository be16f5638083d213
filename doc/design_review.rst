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
     - Partly fixed. The kept-beat reuse cut the read beats from 28.6 to
       24.6 a tile, and deeper queues for the luma tiles above and the
       compensation blocks cover the round trip under a full read channel.
       The window strips' lead of 10 tile slots now bounds the rate (plan
       6), which misses 24 and stays listed in ``signoff/pending``.
     - run ``incoherent`` on a 24 x 20 frame with every vector differing
       from its left and upper neighbours': 35.08 cycles a tile before,
       27.95 after (``runs/11_throughput.rst``)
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

2 Open points
=============

With every vector differing the block runs at 27.95 cycles a tile against
the 24 of the specification (bench run ``incoherent``). The compensator now
keeps the shared tile column of the left tile's own block, which brought the
read beats from 28.6 to 24.6 a tile, and the queues of luma tiles above and
compensation blocks were deepened. The window strips' lead, which the 36
strip slots of the window store fix at 10 tile slots, is the remaining bound
(plan 6).
