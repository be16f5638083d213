.. ======================================================================
.. interface.rst
.. hdr_recon ports, registers and behaviour at them
.. ======================================================================

###########################
hdr_recon interface
###########################

1 Overview
==========

hdr_recon reads a current raw frame, the previous raw frame, the previous
luma plane and the previous vectors from memory through an AXI4 read master,
and writes an HDR frame, the current luma plane and the current vectors
through an AXI4 write master. Software programs a frame over AXI4-Lite,
starts it, and waits for the interrupt or polls the status register. The
frame formats, the algorithm and the figures are given in the plan
(``doc/plan.rst`` sections 3 and 4), which this document does not repeat.

2 Ports
=======

The ports are listed below by interface. Every AXI signal follows the AXI4
and AXI4-Lite protocols.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 891 MHz or 1 GHz by speed grade
   * - ``ctrl_phase``
     - in
     - 1
     - ``clk``
     - high in the core cycle just before each rising edge of the fabric
       clock (445.5 MHz, or 500 MHz in the 1 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in normal operation
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in normal operation
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs
   * - ``m_axi_ar*``, ``m_axi_r*``
     - AXI4
     - 256-bit data, 40-bit address, 6-bit ID
     - ``clk``
     - read master
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - AXI4
     - 256-bit data, 40-bit address, 6-bit ID
     - ``clk``
     - write master
   * - ``s_axil_*``
     - AXI4-Lite
     - 32-bit data, 12-bit address
     - ``clk_ctrl``
     - register port
   * - ``irq``
     - out
     - 1
     - ``clk_ctrl``
     - interrupt, active high level

The AXI4 master ports are ``m_axi_arid``, ``araddr``, ``arlen``, ``arsize``,
``arburst``, ``arlock``, ``arcache``, ``arprot``, ``arqos``, ``arvalid``,
``arready``, ``rid``, ``rdata``, ``rresp``, ``rlast``, ``rvalid``,
``rready``, and the same set for ``aw``, then ``wdata``, ``wstrb``,
``wlast``, ``wvalid``, ``wready``, ``bid``, ``bresp``, ``bvalid``,
``bready``. The AXI4-Lite ports are ``s_axil_awaddr``, ``awprot``,
``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``,
``bresp``, ``bvalid``, ``bready``, ``araddr``, ``arprot``, ``arvalid``,
``arready``, ``rdata``, ``rresp``, ``rvalid``, ``rready``.

The control clock ``clk_ctrl`` is derived inside the block from ``clk`` and
``ctrl_phase``, and its rising edges coincide with those of the fabric clock.
The register port is sampled on those edges and its outputs change on them.

3 AXI4 master
=============

3.1 Read bursts
---------------

Every read is an INCR burst of 32-byte beats (``ARSIZE`` = 5,
``ARBURST`` = 1) with ``ARLOCK`` = 0, ``ARCACHE`` = 0010 and
``ARPROT`` = 000. No burst crosses a 4 KB boundary. The block issues the
following read streams, each on its own ID.

.. list-table:: Read streams
   :header-rows: 1

   * - ARID
     - Stream
     - Burst
     - ARQOS
   * - 0
     - current raw tile
     - 4 beats at the tile's address
     - 0
   * - 1
     - luma tile above
     - 1 beat, the pair holding luma tile ``(tx, 2p-1)``, for the upper
       tile of each column of pass ``p > 0``
     - 0
   * - 2
     - window strip
     - up to 8 beats, luma pairs ``p-4`` to ``p+3`` of one luma tile
       column, split at 4 KB boundaries
     - 15
   * - 3
     - previous vectors
     - 1 beat, 8 vectors of one row
     - 0
   * - 4
     - compensation
     - 1 beat
     - 0

The block processes tiles in passes of two tile rows, a column at a time
(plan section 3.1), and issues the requests of streams 0, 1 and 3 in the
order of the tile that first uses their data, none more than 12 tiles
ahead of the tile that the estimator runs (plan section 6.2). A stream
held by its own limit of section 3.3 does not hold back the others. Compensation
reads come first among those three, and window strips go out in their own
order whenever the window store has room. The beats of one compensation
block, and the reads of one vector group, go out in any order. Responses of
different IDs may interleave at beat granularity, and those of one ID must
return in request order, as AXI4 requires. The throughput of section 3.4
assumes a NoC that returns bursts in the order of their requests across
IDs. ``RREADY`` falls while a destination buffer is full, and it is low for
at most 5 consecutive cycles while ``RVALID`` is high. A response with
``RRESP`` other than OKAY sets ``STATUS.AXI_ERR``, and its data is used as
it came.

A luma read of the row above goes out only after the write response of the
luma write of that tile has been received.

3.2 Write bursts
----------------

Every write is an INCR burst of 32-byte beats with ``AWLOCK`` = 0,
``AWCACHE`` = 0010, ``AWPROT`` = 000 and ``AWQOS`` = 0. W beats follow the
order of the AW requests and are never interleaved. A burst's W beats may be
presented before its AW.

.. list-table:: Write streams
   :header-rows: 1

   * - AWID
     - Stream
     - Burst
     - WSTRB
   * - 0
     - HDR tile
     - 4 beats
     - all ones
   * - 1
     - luma tiles
     - 1 beat at the pair address, the two luma tiles of a column of a
       two-row pass, or one luma tile of a one-row pass
     - all ones for a column of a two-row pass, ``0x0000FFFF`` for the tile
       of a one-row pass
   * - 2
     - vectors
     - 1 beat, 8 vectors of one row
     - all ones

HDR tiles, luma beats and vector beats are written in walk order, and the
vectors of each tile row are gathered into beats of their own. A vector
beat takes the walk position of the last of its 8 tiles, so in a one-row
last pass the last beat of the row above is written before the first beat
of the one-row pass. A response
with ``BRESP`` other than OKAY sets ``STATUS.AXI_ERR``. A frame is done when
every write of the frame has its response.

3.3 Outstanding requests
------------------------

The block keeps at most the following numbers of requests outstanding, and
the memory system must accept them without deadlock. The read data channel
never waits for a write.

.. list-table:: Outstanding limits
   :header-rows: 1

   * - Stream
     - Limit
   * - raw tiles
     - 16 tiles not yet taken by the estimator, 32 not yet compensated, and
       none more than 12 tiles ahead of the estimator
   * - luma above
     - 16, none more than 12 tiles ahead of the estimator
   * - window strips
     - 32 strips not yet released by the estimator
   * - previous vectors
     - none more than 12 tiles ahead of the estimator
   * - compensation
     - 32 tiles of the cache
   * - writes
     - 32 bursts

3.4 Throughput
--------------

The block sustains one tile per 24 core cycles or less for any motion when
the read round trip (``ARVALID`` and ``ARREADY`` high to the first
``RVALID`` of that burst) is 200 core cycles or less (224 ns at 891 MHz,
200 ns at 1 GHz), the NoC returns read
bursts in issue order, the read data channel can deliver a beat every
cycle, and the write channels accept a beat every cycle on average. Its
tile slot is 20 cycles. A tile reads 12.6 beats with coherent motion and
20.6 in the worst case, every vector differing from its neighbours' and no
``dx`` a multiple of 4 (plan section 6). The last tile row of a frame with
an odd height runs at up to 38 cycles a tile at a round trip of 200 cycles
(plan section 6.4). A longer round trip slows the block without a
functional error.

4 Registers
===========

The register port is AXI4-Lite on ``clk_ctrl``. Addresses are byte
addresses of 32-bit registers, decoded on all 12 address bits. Reads and
writes of addresses outside the map (0x02C, 0x04C, and 0x05C to 0xFFC)
return SLVERR, with read data 0. Writes honour ``WSTRB`` per byte. Writes to
read-only fields are ignored and answered OKAY. ``AWPROT`` and ``ARPROT``
are ignored.

The port is idle from the control cycle after a response handshake. On an
idle port ``AWREADY`` and ``WREADY`` rise together in the control cycle
after the first one in which ``AWVALID`` is high, so ``WREADY`` waits for
``AWVALID``. ``ARREADY`` rises in the control cycle after the first one in
which ``ARVALID`` is high and ``AWVALID`` is low. ``BVALID`` rises in the
second control cycle after the later of the AW and W handshakes, and
``RVALID`` in the second control cycle after the AR handshake.

The map below is that of revision 1, the register map revision that
REVISION reads. Revision 1 was first made as metal revision 1 of release
1.3, a change in metal and via layers on the masks of release 1.2, whose
map is revision 0. Releases 1.4 to 1.7 build the same map on new base
layers and read 1 as well at both speed grades, since the map does not
change. REVISION therefore
names the register map and not the silicon or the grade, which the SoC's
own identification tells apart. The rows that revision 1 changes are marked
(rev. 1).

.. list-table:: Register map of metal revision 1
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x48445231
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - [0] START (write 1 to start, reads 0), [1] CUR_LONG, [2] IRQ_EN,
       [3] ERR_IRQ_EN (rev. 1)
   * - 0x008
     - STATUS
     - mixed
     - 0x00000000
     - [0] BUSY (RO), [1] DONE (W1C), [2] AXI_ERR (W1C), [3] CFG_ERR
       (W1C), [4] ABORT (W1C), [5] CORE_RST (RO)
   * - 0x00C
     - SIZE
     - RW
     - 0x00000000
     - [9:0] WIDTH in tiles, [25:16] HEIGHT in tiles
   * - 0x010
     - RAW_CUR
     - RW
     - 0
     - [27:0] address bits 39:12 of the current raw frame
   * - 0x014
     - RAW_PREV
     - RW
     - 0
     - [27:0] previous raw frame
   * - 0x018
     - LUMA_CUR
     - RW
     - 0
     - [27:0] current luma plane (written)
   * - 0x01C
     - LUMA_PREV
     - RW
     - 0
     - [27:0] previous luma plane
   * - 0x020
     - VEC_CUR
     - RW
     - 0
     - [27:0] current vectors (written)
   * - 0x024
     - VEC_PREV
     - RW
     - 0
     - [27:0] previous vectors
   * - 0x028
     - HDR_OUT
     - RW
     - 0
     - [27:0] HDR frame (written)
   * - 0x030
     - LUMA_GAIN
     - RW
     - 0x00000040
     - [15:0] luma gain
   * - 0x034
     - XGAIN
     - RW
     - 0x00000100
     - [15:0] exposure scale of the current sample, Q8.8
   * - 0x038
     - GAIN
     - RW
     - 0x01000100
     - [15:0] GAIN_S, [31:16] GAIN_L, Q8.8
   * - 0x03C
     - SAT
     - RW
     - 0x00100F00
     - [11:0] SAT_HI, [23:16] SAT_SLOPE
   * - 0x040
     - TOL
     - RW
     - 0x00000FFF
     - [11:0] median tolerance
   * - 0x044
     - PENALTY
     - RW
     - 0x00000000
     - [7:0] PEN_S, [15:8] PEN_T, [23:16] PEN_U
   * - 0x048
     - SEED
     - RW
     - 0x00000001
     - [15:0] LFSR seed
   * - 0x050
     - TILES
     - RO
     - 0
     - [19:0] HDR tiles of the running or last frame whose write response
       has arrived
   * - 0x054
     - CYCLES
     - RO
     - 0
     - core cycles from the accepted START of the running or last frame to
       its end, or to the reset that stopped it (section 6), saturating at
       0xFFFFFFFF
   * - 0x058
     - REVISION (rev. 1)
     - RO
     - 0x00000001
     - [3:0] register map revision, 1

Unused bits read 0. Each REVISION bit comes from a tie cell beside a spare
group, so no reset changes it, and a write to it is ignored and answered
OKAY.

``irq`` is driven from a flop, so it changes only on ``clk_ctrl`` edges,
and follows the equation below::

    irq = IRQ_EN & (DONE | AXI_ERR | CFG_ERR | ABORT) | ERR_IRQ_EN & (AXI_ERR | CFG_ERR | ABORT)

ERR_IRQ_EN alone therefore gives an interrupt on every error flag and none
on DONE. Where a register write and a flag update fall in the same cycle,
the write is served first and ``irq`` is computed from the new values of
both, so it never shows an old enable with a new flag, or a new enable
with an old flag, for even one cycle (section 5.2).

The changes of metal revision 1 against metal revision 0 are listed below.
Every other address, field and response is that of metal revision 0, and
so is every rule of this section and of section 5.2, which gains rows for
ERR_IRQ_EN and REVISION.

.. list-table:: Changes of metal revision 1
   :header-rows: 1

   * - Item
     - Metal revision 0 (release 1.2)
     - Metal revision 1
   * - CTRL bit 3
     - reads 0, writes ignored
     - ERR_IRQ_EN, read-write, reset 0, written with ``WSTRB[0]`` like
       the other CTRL fields
   * - Offset 0x058
     - outside the map, SLVERR with read data 0
     - REVISION, reads 0x00000001 with OKAY, writes ignored with OKAY
   * - ``irq``
     - ``IRQ_EN & (DONE | AXI_ERR | CFG_ERR | ABORT)``
     - the equation above

5 Operation
===========

5.1 Frame sequence
------------------

1. Write SIZE, the seven base registers, the gains, SAT, TOL, PENALTY and
   SEED.
2. Write CTRL with START set, CUR_LONG for the frame, and IRQ_EN and
   ERR_IRQ_EN as wanted.
3. Wait for ``irq`` or for STATUS.DONE. STATUS.BUSY is 1 from the accepted
   START until the frame's last write response.
4. Clear DONE by writing 1 to it.

START is accepted when BUSY and CORE_RST are 0 and SIZE holds a width of 24
to 960 tiles in steps of 8 and a height of 1 to 540 tiles. With an invalid
SIZE the block sets CFG_ERR and does not start. A START while BUSY or
CORE_RST is 1 is ignored and changes nothing. At an accepted START the core
copies every configuration register, so writes while BUSY take effect at the
next START. The counters TILES and CYCLES restart at an accepted START.
An accepted START leaves DONE, AXI_ERR, CFG_ERR and ABORT as they are, and
each of them is cleared only by a write of 1 to it or by a control reset.

The block writes every byte of the HDR frame, the current vectors and, for
each tile, the 16 bytes of its luma tile, and no other byte.

5.2 Requests on one resource
----------------------------

The outcome is fixed wherever requests meet, as listed below.

.. list-table:: Meeting requests
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration register written while BUSY
     - the register takes the value; the running frame uses its copy
   * - START while BUSY, or while CORE_RST
     - ignored
   * - START written as the frame's last write response is taken
       (``BVALID`` and ``BREADY`` high)
     - ignored when the later of the write's AW and W handshakes falls in
       the control cycle in which that response is taken or in the next
       one, and taken as a new frame when it falls later. DONE is set in
       both cases, and BUSY reading 1 after DONE is set shows that the
       START was taken.
   * - Write of 1 to DONE in the cycle in which a frame completes
     - DONE stays set (setting wins)
   * - Read and write addresses of the same register in one cycle
     - the write is served first, so the read returns the new value
   * - Output buffers overlapping input buffers, or each other
     - undefined contents; software must keep them apart
   * - A luma read of the row above and the luma write of that row
     - the read waits for the write's response, so it returns the new data
   * - CTRL write that sets ERR_IRQ_EN, with IRQ_EN clear, in the cycle in
       which AXI_ERR, CFG_ERR or ABORT is set
     - the flag is set, and ``irq`` rises in the same cycle as it would
       for the flag alone (the write is served first)
   * - CTRL write that clears ERR_IRQ_EN, with IRQ_EN clear, in the cycle
       in which an error flag is set
     - the flag is set, and ``irq`` stays low without a pulse
   * - CTRL write that clears ERR_IRQ_EN and sets IRQ_EN in the cycle in
       which an error flag is set
     - ``irq`` rises with the flag and stays high
   * - START refused for its SIZE, in a CTRL write that also sets or
       clears IRQ_EN or ERR_IRQ_EN
     - CFG_ERR is set, and ``irq`` follows the enables of that write,
       without a pulse where both are cleared
   * - Write of 1 to the last pending error flag, with ERR_IRQ_EN set and
       IRQ_EN clear
     - ``irq`` falls, also with DONE pending
   * - Write of 1 to the last pending error flag in the cycle in which
       another error flag is set, with ERR_IRQ_EN set
     - ``irq`` stays high without a gap
   * - Write of 1 to an error flag in the cycle in which that flag is set
       again
     - the flag stays set (setting wins) and ``irq`` stays high
   * - Write to REVISION, alone or with a read of it in the same cycle
     - the write is ignored and answered OKAY, and the read returns 1

The AXI4-Lite port handles one transfer at a time. When a read and a write
address arrive together the write is served first. CFG_ERR is set only by
a CTRL write, so a write to STATUS never meets it. An address that is not a
multiple of 4 gets SLVERR. DONE is set only by a frame that completes; a
frame lost to a reset never sets it.

6 Resets
========

Both resets are asserted asynchronously and released synchronously inside
the block. ``rst_n`` must stay low for at least 4 ``clk`` cycles and
``ctrl_rst_n`` for at least 4 ``clk_ctrl`` cycles (8 ``clk`` cycles), with
``clk`` and ``ctrl_phase`` running. While a domain is in reset its port
drives every VALID and READY low, from the asserting edge on, and no
transfer is accepted.

.. list-table:: Reset outcomes
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The core and its AXI4 master return to idle at once and every buffer
       is emptied. The SoC must reset the adjacent NoC port with it. A read
       beat or write response taken before ``rst_n`` falls sets AXI_ERR when
       its response is not OKAY, and an HDR write response taken before
       ``rst_n`` falls counts in TILES. From the cycle in which ``rst_n``
       falls the port takes none. The registers keep their values, TILES
       and CYCLES included, so after a frame lost to ``rst_n`` TILES holds
       its HDR write responses taken before ``rst_n`` fell and CYCLES the
       core cycles from its accepted START to the reset, until the next
       accepted START restarts both. If a frame was running, ABORT is set
       and DONE is not, whatever frames completed before. CORE_RST reads 1
       during the reset, BUSY reads 0, and START is ignored until the reset
       ends.
   * - ``ctrl_rst_n`` alone
     - The registers and the interrupt return to their reset values and the
       register port is idle. The SoC must reset the fabric port with it.
       The core takes the control reset through a two-flop synchronizer on
       ``clk``, so after ``ctrl_rst_n`` falls a running frame can still
       grant at most three AR and three AW requests (two or three ``clk``
       cycles of the synchronizer, one grant of each kind a cycle). Every
       request granted goes out on the port and completes, W beats
       included. The frame then completes every outstanding read and write,
       discards all prefetched tiles and idles. BUSY reads 1 until the core
       is idle, and a START before that is ignored. The drained frame sets
       neither DONE nor ABORT. It sets AXI_ERR for a response other than
       OKAY taken from the third ``clk_ctrl`` edge after ``ctrl_rst_n``
       rises, never for one taken while ``ctrl_rst_n`` is low, and either
       way for one taken in between. TILES and CYCLES are not cleared.
       TILES goes on counting the HDR write responses of the drained frame,
       and CYCLES stops within three ``clk`` cycles of the assertion of
       ``ctrl_rst_n`` and keeps that count until the next accepted START.
   * - both
     - Every flop returns to its reset value, and TILES and CYCLES read 0.
   * - after either
     - An access in the first cycle after the reset ends is accepted
       normally. For a VALID that is already high, the register port raises
       READY at the third ``clk_ctrl`` edge after ``ctrl_rst_n`` rises.
       ``rst_n`` alone leaves the register port in service.

7 Test
======

With ``test_mode`` high the control clock passes every ``clk`` edge and the
reset pins drive both domains directly. With ``scan_en`` high the 16 scan
chains shift from ``scan_in`` to ``scan_out`` at up to 100 MHz. In
functional mode the scan outputs carry no meaning. Shifting leaves every
register with pattern data, so both resets must be asserted before
``test_mode`` rises and held until it has fallen, for at least their
minimum lengths, with the adjacent NoC and fabric ports reset alongside.
