.. ======================================================================
.. 55_reset_faults.rst
.. Four RTL faults of release 1.6 and their tests
.. ======================================================================

Run 55: four RTL faults of release 1.6 and their tests
======================================================

Four faults of release 1.6's RTL were mended together for one new layout
(run 56). Each test below was run on release 1.6's RTL (``d98044a``)
and on release 1.7's (``6cc8066``), from a worktree of each commit with
the testbenches of release 1.7 beside it. The crossing entries were run
on the placed netlist of each RTL in the slot.

1 Frame lost to rst_n reported as DONE
--------------------------------------

The fetch unit cleared ``done_toggle`` at the first core edge of a core
reset. When that edge was not a control edge, the register block's next
control edge saw the toggle differ from its copy, a completion, while its
sample of the core reset still held the value from before the reset.
DONE was set and BUSY cleared in that edge, so ABORT never followed. This
happened after an odd number of completed frames, with ``rst_n`` falling
in the core cycle after a ``clk_ctrl`` edge.

The cause is general: the core reset changed core outputs that the
register block reads before the register block could see the reset. The
outputs so read are ``done_toggle``, ``err_pulse``, ``tiles_done`` and
``frame_cycles`` (``core_busy`` falls with the reset and is read beside
the register block's own busy flag, so it is harmless). The first three
now keep their values through either reset alone, and both resets
together clear them. The error stretch has no reset, so that a response
taken before ``rst_n`` falls still sets AXI_ERR, and a change of the
start toggle during a core reset (the register block clears it) is no
longer taken as a START by the idle fetch unit.

2 TILES and CYCLES cleared by rst_n
-----------------------------------

TILES and CYCLES read the core's counters directly, and the core reset
cleared them, against "the registers keep their values". They now keep
their values through either reset alone and restart at an accepted
START.

3 Vector beat out of walk order
-------------------------------

``hdr_fetch_w`` granted the upper vector beat assembler ahead of the
lower one. In a one-row last pass every tile goes to the upper assembler,
so with AW stalled its first full beat overtook the lower assembler's
beat of the row above. The grant now follows a one-bit record of which
assembler's beat became complete first. No other choice between two
queues of one write stream was found in ``rtl/hdr_fetch*.sv``.

4 Control reset into the core without a synchronizer
----------------------------------------------------

``hdr_fetch`` used ``ctrl_rst``, which rises at any moment relative to
``clk``, in its START acceptance, its issue enable and its moves to the
drain state. The core now takes the control reset through ``hdr_sync`` on
``clk`` in ``hdr_clkrst`` and uses only that copy. The crossing entry of
scheme ``other`` from both reset pins had no ``to`` list. It is now split
into entries whose lists hold only the flops that their reasons cover,
and the new synchronizer is listed under scheme ``synchroniser``.

5 Results
---------

The testbenches on each RTL::

    make -C tests/unit/fetch fetch status

.. list-table:: Tests before and after
   :header-rows: 1

   * - Test
     - Release 1.6 RTL
     - Release 1.7 RTL
   * - status bench, ``rst_n`` in the cycle after a control edge, DONE
       cleared, DONE set, AXI_ERR pending
     - FAIL: STATUS 0x02, 0x02, 0x06 (expected 0x10, 0x12, 0x14)
     - PASS
   * - status bench, the other phase and the first frame (5 cases)
     - PASS
     - PASS
   * - status bench, TILES and CYCLES kept after a completed frame and
       after a lost one (4 cases)
     - FAIL: TILES 0, CYCLES 0 in every case
     - PASS: 24 and 669, 24 and 654, 30 and 931, 30 and 879
   * - fetch bench, vector AW order with AWREADY held at pass changes
     - FAIL: 3 vector AW out of walk order (rows 2, 4, 4 before 1, 3, 3)
     - PASS, tile rate 20.00 unchanged
   * - ``signoff run signoff/hdr_recon_c.toml --only crossings``
     - FAIL: 1051 crossings with no entry, ``ctrl_rst_n`` to ``u_fetch``
     - PASS, 10 of 10 items

The first lines of each failure::

    case abort-low-done-cleared   FAIL  STATUS 0x02  expected 0x10
    case keep-lost                FAIL  TILES 0 CYCLES 0  expected TILES 30 CYCLES 930 or 931
    FAIL hdr_status: 7 of 12 cases failed
    ERROR cycle 141873: vector AW at 00000007a50000c0 (row 2, complete at walk tile 55) went before
      00000007a50000a0 (row 1, complete at walk tile 47)
    FAIL hdr_fetch: 4 errors
    FAIL  crossings    8 of 10 items passed, 107 s
        fail unlisted/func: 1051 crossings with no [[crossing]] entry: ctrl_rst_n (asynchronous) to
          u_fetch.vec_count[9] (clk)

On release 1.7's RTL the fetch four-state check asserts both resets, as
at power-on, because the status outputs now keep their values through the
core reset alone. The locked bench passes its 15 items on release 1.7's
RTL (``signoff run signoff/hdr_recon_c.toml --only design,bench``).
``make ci-unit`` now also runs the fetch benches.

The crossing entries list the register block's one-flop sample of the
core reset under scheme ``other`` with its own reason, since the scheme
``synchroniser`` needs two stages and a second stage would delay the end
of CORE_RST past the first START that the register port can take after
``rst_n`` rises. The command prints the ``other`` entries as not
verified.

6 Figures for the interface
---------------------------

The one-row last pass rate, the longest run of RREADY low and the
register port latencies in the interface were measured with probes added
to a copy of the locked bench outside the repository, on release 1.6's
RTL. The one-row rate was at most 36.97 cycles a tile over 640 frames 24
to 960 tiles wide with 1 to 539 rows at a 200-cycle round trip in issue
order, rising with the height up to 9 rows and then level; the interface
states 38. The same probe on release 1.7's RTL gave the same rates on
the five frames tried:

.. list-table:: One-row last pass, cycles a tile at a 200-cycle round trip
   :header-rows: 1

   * - Frame
     - Release 1.6 RTL
     - Release 1.7 RTL
   * - 24 x 3
     -
     - 23.54
   * - 960 x 3
     - 35.98
     - 35.98
   * - 848 x 5
     - 36.23
     - 36.23
   * - 960 x 9
     - 36.96
     - 36.96
   * - 936 x 11
     -
     - 36.93

RREADY was low for at most 2 cycles with RVALID high in the workload,
incoherent, oddrows and edges runs; the bound of 5 in the interface is
derived from the RTL of the units that drain the read buffers. The probes
are not part of the repository, so these figures cannot be rebuilt from
it.
