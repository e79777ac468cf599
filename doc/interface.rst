Obelisk-OFM interface
=====================

This page gives what you see at the ports and in the registers of ``obelisk_ofm``. It is
complete enough to verify the block from, and where two requests can meet on one address
or resource it gives the outcome. The function behind the ports is described in the
specification (Obelisk-OFM specification).

Ports
-----

Every input goes through its port buffer straight into a register and every output comes
straight from one through its port buffer. The exceptions are ``axi_rready`` and ``axi_bready``, which feed the next state of
``axi_rvalid`` and ``axi_bvalid`` directly, the reset pins, which reach only reset
synchronizers, and ``scan_mode``, which is static.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core and AXI reset, active low
   * - ``clk_video``
     - in
     - 1
     -
     - video clock, 74.25 MHz, asynchronous to ``clk_core``
   * - ``rst_video_n``
     - in
     - 1
     - asynchronous
     - video reset, active low
   * - ``vid_live_valid``, ``vid_live_ready``
     - in, out
     - 1, 1
     - ``clk_video``
     - handshake of the live stream
   * - ``vid_live_data``
     - in
     - 16
     - ``clk_video``
     - two pixels, bits 7:0 the even column, bits 15:8 the odd column
   * - ``vid_live_sof``, ``vid_live_eol``
     - in
     - 1, 1
     - ``clk_video``
     - first beat of a frame, last beat of a row
   * - ``vid_prev_*``
     - as ``vid_live_*``
     -
     - ``clk_video``
     - previous-frame stream, replayed row-aligned with the live stream
   * - ``vm_valid``, ``vm_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - handshake of the vehicle-motion samples
   * - ``vm_data``
     - in
     - 64
     - ``clk_core``
     - vehicle-motion sample
   * - ``flt_frozen``, ``flt_misaligned``, ``flt_untextured``
     - out
     - 1 each
     - ``clk_core``
     - frame verdict, held until the next verdict. With the build option
       ``OFM_CONFIRM_FAULTS`` a flag is set only when two verdicts in a row raise it
       (Confirmed fault flags).
   * - ``sts_verdict_valid``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse in the first cycle that a new verdict shows on ``flt_*``
   * - ``sts_stream_error``
     - out
     - 1
     - ``clk_core``
     - a stream error is recorded in ``STREAM_STATUS``
   * - ``sts_irq``
     - out
     - 1
     - ``clk_core``
     - interrupt, high while ``IRQ_STATUS`` and ``IRQ_ENABLE`` share a set bit
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - both
     - see below
     - ``clk_axi``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot`` signals
   * - ``axi_phase``
     - out
     - 1
     - ``clk_core``
     - high in the ``clk_core`` cycle before each rising edge of ``clk_axi``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - ``clk_core``, static
     - scan shift enable, scan mode (held low in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk_core`` (chain 7 ``clk_video``)
     - scan chains; ``scan_out`` is low while ``scan_mode`` is low

The AXI4-Lite ports are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``,
``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. They change and
are sampled on the rising edges of ``clk_axi``, which is ``clk_core`` divided by two inside
the block. The chip's AXI master runs on ``clk_core`` and uses ``axi_phase`` as its clock
enable.

Video streams
-------------

A beat transfers on a rising edge of ``clk_video`` where valid and ready are both high. A
frame is 360 rows of 320 beats (640 pixels). ``sof`` is high on the first beat of row 0
only, and ``eol`` on the 320th beat of every row only. Frames may follow each other with no
idle beat in between, and valid may drop at any beat. The two streams carry the same frame
geometry, and the previous-frame stream is expected to deliver row ``y`` of frame ``N-1``
about when the live stream delivers row ``y`` of frame ``N``. Either stream may lead the
other by up to 16 rows (5,120 beats). After one stream's start of frame, the other stream
must therefore deliver at most 5,120 beats before its own start of frame. The block
buffers the two streams independently, and ready drops on a stream when its line buffer
is full.

A beat that breaks these rules is a stream error. The block then records the stream in
``STREAM_STATUS``, aborts the frame in progress and waits for a new start of frame on both
streams (see Frame pairing and aborts).

Vehicle-motion samples
----------------------

A sample transfers on a rising edge of ``clk_core`` where ``vm_valid`` and ``vm_ready`` are
both high. ``vm_ready`` is high whenever the core is out of reset, so samples may arrive
back to back.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - speed
     - unsigned, 2\ :sup:`-8` m/s
   * - 31:16
     - yaw rate
     - signed, 2\ :sup:`-12` rad/s, positive turning left
   * - 47:32
     - sequence
     - unsigned, changes from one sample to the next
   * - 48
     - speed valid
     - must be 1
   * - 49
     - yaw valid
     - must be 1
   * - 55:50
     - reserved
     - must be 0
   * - 63:56
     - check
     - exclusive OR of bytes 0 to 6

A sample is good when its check byte matches, bits 48 and 49 are set, bits 55:50 are clear,
and its sequence differs from that of the last good sample (until the first good sample
after a core reset, any sequence passes this last test). A good sample replaces the pending
sample. A sample that is not good is dropped, counted in ``SAMPLE_STATUS`` and flagged in
``IRQ_STATUS``.

Register map
------------

Addresses are byte addresses, and bits 1:0 are ignored. Reserved bits read 0, and a write
keeps only a field's own bits. Bit ``r`` of a region mask belongs to region ``r``. A write
to a read-only register is ignored and answered OKAY. An address outside the map reads 0
and is answered SLVERR, for reads and writes alike. ``axi_wstrb`` selects the bytes that a
write changes. W1C bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4F464D01
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - 0 ``flt_frozen``, 1 ``flt_misaligned``, 2 ``flt_untextured`` (confirmed with the
       build option), 3 a good sample has been received since reset, 4
       ``sts_stream_error``, 5 a frame is being processed
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 verdict given, 1 verdict that raises a fault flag (also with the build option,
       before any confirmation), 2 stream error, 3 sample rejected, 4 log overflow (a
       frame had more than 128 outliers)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 4:0, one enable for each ``IRQ_STATUS`` bit
   * - 0x010
     - ``FRAME_COUNT``
     - RO
     - 0
     - 15:0 verdicts given, 31:16 frames aborted (both wrap)
   * - 0x014
     - ``BLOCK_CYCLES``
     - RO
     - 0
     - 15:0 longest block time of the last frame with a verdict, 31:16 longest block
       time so far in the frame being processed (core cycles, saturating; cleared at
       each verdict and abort)
   * - 0x018
     - ``PROGRESS``
     - RO
     - 0
     - 6:0 block column being searched, 12:7 block row, 13 a frame is being processed,
       31:16 its frame number, or while bit 13 is low the number that the next frame
       will take; bits 12:0 keep the last block searched while bit 13 is low
   * - 0x01C
     - ``STREAM_STATUS``
     - W1C
     - 0
     - 0 live stream error, 1 previous stream error
   * - 0x020
     - ``CAL_FOCAL``
     - RW
     - 554
     - 9:0 focal length in pixels
   * - 0x024
     - ``CAL_HEIGHT``
     - RW
     - 1331
     - 11:0 camera height above the road, 2\ :sup:`-10` m
   * - 0x028
     - ``CAL_HORIZON``
     - RW
     - 180
     - 8:0 image row of the horizon
   * - 0x02C
     - ``CAL_CENTER``
     - RW
     - 320
     - 9:0 image column of the optical axis
   * - 0x030
     - ``CAL_DT``
     - RW
     - 17476
     - 15:0 frame interval, 2\ :sup:`-20` s
   * - 0x034
     - ``FLOW_MARGIN``
     - RW
     - 32
     - 7:0 allowed flow error, 1/16 pixel
   * - 0x038
     - ``TEX_MIN``
     - RW
     - 64
     - 13:0 smallest SAD gap between best and second-best match of a textured block
   * - 0x03C
     - ``FROZEN_SAD``
     - RW
     - 0
     - 13:0 largest SAD of a frozen block
   * - 0x040
     - ``VOTE_MIN``
     - RW
     - 60
     - 8:0 counted blocks that a region needs to vote
   * - 0x044
     - ``VOTE_THRESHOLDS``
     - RW
     - 0x222688
     - 3:0 frozen share, 7:4 untextured share, 11:8 outlier share (each in 1/16 of the
       counted blocks), 15:12 frozen regions, 19:16 untextured regions, 23:20 misaligned
       regions needed for a frame fault
   * - 0x048
     - ``SAMPLE_STATUS``
     - RO
     - 0
     - 15:0 sequence of the last good sample, 23:16 rejected samples (saturating),
       27:24 frames since the last good sample (saturating)
   * - 0x04C
     - ``SAMPLE_STALE``
     - RW
     - 2
     - 3:0 frames that a sample stays usable
   * - 0x050
     - ``LOG_FRAME``
     - RO
     - 0
     - 15:0 frame number of the readable log half, 16 the readable half holds a frame
   * - 0x054
     - ``LOG_COUNT``
     - RO
     - 0
     - 7:0 entries in the readable half (0 to 128), 19:8 outliers of its frame
   * - 0x058
     - ``FLAT_SAD``
     - RW
     - 256
     - 13:0 largest best SAD of an untextured block
   * - 0x060
     - ``REGION_VERDICT_A``
     - RO
     - 0
     - 11:0 regions that voted, 27:16 regions that voted frozen
   * - 0x064
     - ``REGION_VERDICT_B``
     - RO
     - 0
     - 11:0 regions that voted untextured, 27:16 regions that voted misaligned
   * - 0x100 + 8r
     - ``REGION_TALLY_A[r]``
     - RO
     - 0
     - 8:0 consistent blocks, 24:16 outlier blocks of region ``r`` (0 to 11)
   * - 0x104 + 8r
     - ``REGION_TALLY_B[r]``
     - RO
     - 0
     - 8:0 frozen blocks, 24:16 untextured blocks of region ``r``
   * - 0x800 + 8i
     - ``LOG_ENTRY_LO[i]``
     - RO
     - RAM
     - bits 31:0 of log entry ``i`` (0 to 127) of the readable half
   * - 0x804 + 8i
     - ``LOG_ENTRY_HI[i]``
     - RO
     - 0
     - bits 63:32 of the entry captured by the last ``LOG_ENTRY_LO`` read (0 before the
       first)

The verdict registers (``STATUS`` bits 2:0, ``FRAME_COUNT``, ``BLOCK_CYCLES`` bits 15:0,
``REGION_*``) and the readable log half change together, in the cycle of the verdict.
Calibration, margin, texture, flat, frozen, vote and stale registers are sampled when a
frame's processing starts, so a write during a frame takes effect with the next frame.

Confirmed fault flags
---------------------

The metal revision ``obelisk_ofm_eco_m1`` is built with the option ``OFM_CONFIRM_FAULTS``,
and the released levels ``obelisk_ofm``, ``obelisk_ofm_eco`` and ``obelisk_ofm_135``
without it. With the option, ``flt_frozen``, ``flt_misaligned`` and ``flt_untextured`` and
``STATUS`` bits 0 to 2 are set at a verdict that raises the flag when the last verdict
before it since the core reset raised it too, and cleared at a verdict that does not raise
it (specification, Confirmed fault flags). ``IRQ_STATUS`` bit 1, ``FRAME_COUNT``, the
region verdict and tally registers and the log follow each verdict as without the option.
``sts_verdict_valid`` pulses at every verdict, whether or not a flag changes.

The safety manager's software therefore sees a first raise at once in ``IRQ_STATUS`` bit 1
and in ``REGION_VERDICT_A`` and ``REGION_VERDICT_B``, while the pins and ``STATUS`` show
the flag only from the second verdict in a row that raises it. For one flag, starting from
a core reset:

.. list-table::
   :header-rows: 1

   * - Frame
     - Its verdict
     - ``IRQ_STATUS`` bit 1 at the verdict
     - Flag on the pin and in ``STATUS``
   * - 1
     - raises the flag
     - set
     - 0
   * - 2
     - raises the flag
     - set
     - 1
   * - 3
     - none (aborted)
     - unchanged
     - 1
   * - 4
     - does not raise it
     - unchanged
     - 0
   * - 5
     - raises the flag
     - set
     - 0
   * - 6
     - raises the flag
     - set
     - 1

``IRQ_STATUS`` bit 1 is W1C, so software that clears it after each interrupt sees it set
again at every verdict that raises a flag. ``STATUS`` bits 2:0 can read 0 while the region
verdict registers show enough regions for a fault, which is the first raise waiting for
its confirmation.

Log entries
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - block column
   * - 12:7
     - block row
   * - 18:13
     - best horizontal offset, signed pixels
   * - 23:19
     - best vertical offset, signed pixels
   * - 37:24
     - best SAD
   * - 49:38
     - expected horizontal flow, signed, 1/16 pixel
   * - 61:50
     - expected vertical flow, signed, 1/16 pixel
   * - 63:62
     - 0

An entry index at or above the readable half's count returns whatever the RAM holds, which
may be an entry of an older frame.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read of a log entry in the cycle of a log write
     - The write takes the RAM port. The read waits one core cycle and then returns the
       entry from the readable half, which the write never touches.
   * - ``LOG_ENTRY_LO`` and ``LOG_ENTRY_HI`` of one entry, with a half swap between them
     - The low-word read captures all 64 bits, so the high word belongs to the same entry
       of the same frame. Only another low-word read changes the capture.
   * - A walk over the log across a half swap
     - Entries can come from two frames. Read ``LOG_FRAME`` before and after the walk and
       repeat it when the two differ.
   * - More than 128 outliers in a frame
     - The first 128 in raster order are stored, and ``LOG_COUNT`` bits 19:8 count all.
       ``IRQ_STATUS`` bit 4 is set at the verdict.
   * - AXI write and AXI read pending in the same cycle
     - The slave serves one transfer at a time. When both are pending, the read goes first
       and returns the value from before the write.
   * - AXI write of 1 to a W1C bit in the cycle that the bit is set again
     - The bit stays set.
   * - Previous-frame bank write against a window fetch of the same bank
     - The write takes the bank. The whole search pipeline from bank address to lane
       accumulators holds for that cycle and reads no bank, so no row is lost or counted
       twice. The block time grows by one cycle.
   * - Live bank write against a template load from the same bank
     - The write takes the bank and the template load waits.
   * - Vehicle sample arriving during a frame
     - It is checked at once and becomes the pending sample. The predictor latches the
       pending sample when a frame's processing starts, so it is used from the next frame.
   * - Calibration write during a frame
     - It takes effect when the next frame's processing starts.
   * - Vehicle sample, or write of a register that frames latch, in the cycle in which a
       frame's processing starts
     - That frame may use the old or the new value. The next frame uses the new one.

Frame pairing and aborts
------------------------

With frames back to back, each stream's start of frame is taken as it arrives, and the
live and previous frames pair once both have started.

After a reset, a stream error or a video reset the block drops beats on each stream until
that stream offers a start of frame. A start of frame that arrives first is taken once the
search is ready (see Resets), and its frame goes on into its line buffer alone, without
stalling its stream. The two frames pair when the other stream's start of frame is taken,
which may be in the same cycle. If the other stream drops more than 5,120 beats (16 rows,
the offset that Video streams allows) before its own start of frame, the frame started
alone is given up as the 5,121st beat is dropped, and its stream again drops beats until
its next start of frame. A frame is 115,200 beats, so a reset between the two
start-of-frame beats never pairs live frame ``N+2`` with previous frame ``N``. A beat that
breaks the stream rules is itself dropped, and an erroneous ``sof`` never starts or pairs
a frame.

An abort (a stream error or a video reset) ends every frame that has no verdict yet: the
frame being searched and the frame being received. An error in block rows 0 to 3 of the
next frame may end the frame being searched or follow its verdict. From block row 4 on it
follows the verdict. The search stops at the end of the current block, the log half being
written is emptied, ``FRAME_COUNT`` bits 31:16 count one abort when it ends a frame, and
no verdict is given, so ``flt_*`` keep the previous verdict. An abort with no frame begun
is not counted, and a frame that runs alone counts as begun. With the build option the
abort neither confirms nor clears a flag (Confirmed fault flags). The line buffers are
then empty, and the writer and the scheduler both restart at block row 0 before the next
start of frame is taken.

When a beat of one stream breaks the rules, a beat of the other stream that reaches the
block with it may be checked in the frame that the error ends or after the abort, and
this order is free. If both beats are errors, both bits of ``STREAM_STATUS`` may be set,
with one abort.

Resets
------

Each reset pin is taken into every clock domain that it affects through a two-flop
synchronizer, and each domain enters and leaves reset on its own clock edge. Both clocks
must run while a reset pin is low. In scan mode the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - What keeps running
   * - ``rst_core_n``
     - 170 ns
     - all core and AXI registers, both video FIFOs (both sides), the ready outputs;
       ``flt_*`` read 0 and every register returns to its reset value, and with the
       build option the first verdict after it sets no flag
     - nothing of the block
   * - ``rst_video_n``
     - 170 ns
     - both video FIFOs (both sides) and the ready outputs; the core aborts the frames in
       progress (see Frame pairing and aborts)
     - registers, the verdict outputs, the log's readable half, the vehicle samples

170 ns covers 20 cycles of ``clk_core`` and 12.6 cycles of ``clk_video``: the
synchronizers of both domains and the Gray pointers crossing back. The flush of the
search that an abort needs does not lengthen the reset. It delays only the next start of
frame, which the writer takes once the search has finished its block and flushed, at most
350 core cycles after the abort.

``vid_*_ready`` drop at the second ``clk_video`` edge after either reset pin falls, so
beats still transfer on the first two edges. They stay low while either reset is applied
and rise only after the core side of each FIFO is out of reset. After ``rst_core_n``
falls, ``vm_ready`` drops at the second ``clk_core`` edge, and ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` clear at the third.
Each of these comes one edge later when a synchronizer's first stage resolves late. A
beat, sample or transfer taken before then is lost with the reset. ``vm_ready``,
``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low while the core is in reset. A
transfer offered in the first cycle after a reset pin rises waits until the block leaves
reset and is then accepted normally.
