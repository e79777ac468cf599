Obelisk-OFM specification
=========================

Obelisk-OFM checks that the front camera's video is alive and plausible. It matches every
8x8 block of the live 640x360 frame against the previous frame, compares the measured
motion with the motion that the vehicle's yaw rate and wheel speed predict, and reports
frozen, misaligned or untextured video to the safety manager once a frame. It is one flat
IHP SG13G2 block, ``obelisk_ofm``, closed at 117.5 MHz at the slow corner (1.08 V,
125 C), with 33,400 cells planned at 16 lanes (Size) and 13 SRAM macros. The ports,
registers and reset rules are in the interface page (Obelisk-OFM interface). The Python
reference model in ``model/`` implements the search, the prediction, the classes, the
verdict and the log contents of this page bit for bit, and the fault outputs over a
sequence of verdicts with and without the confirmed fault flags. It has no notion of time,
so stalls, block times, aborts, frame pairing, the log halves and the AXI port are checked
by the testbench against this page directly.

Data flow
---------

The two video streams cross into the core clock through one asynchronous FIFO each. The
line writer packs four beats into one 64-bit word of eight pixels, keeps the row and
column of each stream, checks the streams, and writes live words into the live banks and
previous-frame words into the previous banks. When the rows that a block row's search
needs are in the banks, the block scheduler searches the 80 blocks of that row in raster
order. For each block, the template unit loads the block's eight live rows, the window
fetch reads three consecutive words of one previous-frame row per cycle, and 16 SAD lanes
compare the template row with 16 horizontal offsets of that 24-pixel window. The merge
unit reduces the lanes to the block's best and second-best match while the next block
runs. The flow predictor gives each block the flow that the vehicle's motion predicts,
the voting unit classes the block and keeps region tallies, and the outlier log stores
the blocks whose motion disagrees, for the AXI4-Lite port.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
   * - ``obelisk_ofm``
     - top level, port registers, wiring
     - all
   * - ``ofm_clock_reset``
     - reset synchronizers, AXI clock divider and gate, scan bypasses
     - all
   * - ``ofm_video_fifo`` (2)
     - asynchronous FIFO, 16 entries of 18 bits, Gray pointers
     - video to core
   * - ``ofm_line_writer``
     - packing, row and column counts, stream checks, frame pairing, bank writes
     - core
   * - ``ofm_block_scheduler``
     - block order, row availability, candidate sequence, edge masks, block time
     - core
   * - ``ofm_window_fetch``
     - previous-bank addresses, write-conflict stall, DOUT capture, window multiplexer
     - core
   * - ``ofm_template``
     - double-buffered template loaded from the live banks
     - core
   * - ``ofm_sad_lane`` (``LANES``)
     - eight absolute differences, adder tree, accumulator, best and second best
     - core
   * - ``ofm_best_merge``
     - reduces the lanes to the block result
     - core
   * - ``ofm_flow_predictor``
     - sample register and checks, expected flow of each block
     - core
   * - ``ofm_vote``
     - block classes, 12 region tallies, frame verdict
     - core
   * - ``ofm_outlier_log``
     - log RAM writes and reads
     - core
   * - ``ofm_axi_regs``
     - AXI4-Lite slave and register file
     - ``clk_axi``
   * - ``ofm_sram_512x64``, ``ofm_sram_256x64``
     - SRAM wrappers, BIST pins tied off, ``A_DLY`` tied to 1
     - core
   * - ``ofm_clock_gate``
     - clock-gate wrapper on ``sg13g2_slgcp_1``
     -
   * - ``ofm_sync``
     - two-flop synchronizer wrapper
     -

``LANES`` sizes the design. 16 lanes are planned and built, and they meet the 280-cycle
block budget below. The requirements accept 12 to 16 lanes, and 12 lanes would use 75% of
the row time.

Pixels and line buffers
-----------------------

A beat carries the pixels of columns ``2k`` (bits 7:0) and ``2k+1`` (bits 15:8). Four
beats form word ``w`` of a row, which holds column ``8w+j`` in bits ``8j+7:8j``, so a row
is 80 words. Rows are grouped into block rows of eight rows, and a frame has 45 block rows.

.. list-table::
   :header-rows: 1

   * - Banks
     - Contents
     - Bank of a word
     - Address
     - Words used
   * - ``u_prev_bank[0..7]``, 512x64
     - 32 previous-frame rows (4 block rows)
     - ``w mod 8``
     - ``(slot x 8 + y mod 8) x 10 + w / 8``
     - 320
   * - ``u_live_bank[0..3]``, 512x64
     - 24 live rows (3 block rows)
     - ``y mod 4``
     - ``(y mod 24) / 4 x 80 + w``
     - 480
   * - ``u_log_ram``, 256x64
     - outlier log, two halves of 128 entries
     - 
     - ``half x 128 + entry``
     - 256

The three words of a search window are consecutive, so they always fall in three
different previous banks. The previous-frame slot is ``R mod 4``, where ``R`` is the
running block-row count: it counts the block rows of every frame since reset or abort,
across frame boundaries, and both the writer and the scheduler keep it. A frame has 45
block rows, which is not a multiple of 4, so a slot taken from the row number alone would
let the next frame's first rows overwrite the rows that block row 44 still reads. Live
block rows use the ring ``y mod 24``, which wraps cleanly since 360 = 15 x 24.

Let ``D`` be the number of block rows that the scheduler has finished (running count).
Block row ``k`` (running count) of the previous frame is read by the searches of block
rows ``k-1``, ``k`` and ``k+1``, so its slot is free once block row ``k+1`` is finished.
The writer may therefore write block row ``W`` of either stream only while ``W <= D+2``.
The scheduler may start block row ``k`` when live block row ``k`` is complete and the
previous block rows ``k`` and ``k+1`` are complete, or, for the last block row of a frame,
when the previous frame is complete. With back-to-back frames, block rows 43 and 44 run
while the next frame's block rows 0 and 1 are written into the slots of block rows 41
and 42.

The writer registers the bank that it will write one cycle ahead, and a write always
takes its bank.

Stream checks
-------------

The writer counts beats and rows of each stream. A beat with ``sof`` anywhere but the
first beat of a frame, a missing or misplaced ``eol``, or a first beat of a frame without
``sof`` is a stream error. A start of frame with ``eol`` is one too, also while the writer
looks for a start of frame. The writer then drops the beat, sets the stream's bit in
``STREAM_STATUS``, aborts the frames in progress (interface, Frame pairing and aborts) and
looks for the next start of frame on both streams.

A start of frame found while the writer looks for one is taken, and its frame is written
alone until the other stream's start of frame pairs with it (interface, Frame pairing and
aborts). A 13-bit lead counter counts the beats that the other stream drops meanwhile, up
to the limit that the interface gives. When the frame written alone is given up, its
stream's counts of beats, rows and block rows return to 0.

Block search
------------

Block ``(b, c)`` has its top-left pixel at column ``8c`` and row ``8b`` (``b`` = 0 to 44,
``c`` = 0 to 79). Its candidates are the offsets ``dx`` = -16 to +15 and ``dy`` = -8 to +7,
and the SAD of a candidate is

``SAD(dx, dy) = sum over i, j = 0..7 of | live(8c+i, 8b+j) - prev(8c+dx+i, 8b+dy+j) |``

which is at most 16,320 and is held in 14 bits. A candidate whose 8x8 window leaves the
frame (``8c+dx < 0``, ``8c+dx+7 > 639``, ``8b+dy < 0`` or ``8b+dy+7 > 359``) is never a
match: its SAD is forced to 16,383. The offset (0, 0) is always inside the frame, so every
block has a valid match.

The search runs two halves, ``dx0`` = -16 and then 0. In each half ``dy`` runs from -8 to
+7, and for each ``dy`` the eight template rows ``r`` = 0 to 7 are compared with previous
rows ``8b+dy+r``, one row a cycle. The window fetch reads words ``c-2+h``, ``c-1+h`` and
``c+h`` with ``h`` = 0 for the first half and 2 for the second, and lane ``k`` takes the
eight pixels at offset ``k`` of that window, so it evaluates ``dx = dx0 + k``. Two halves of
16 rows of 8 cycles give the 512 candidates in 256 cycles.

Candidates are ordered by SAD, then by ``dx``, then by ``dy``. The best match is the first
candidate in that order and the second-best match is the next one. A lane sees its
candidates in increasing ``dx`` and then ``dy``, so it replaces its best only on a strictly
smaller SAD, and the merge unit breaks a tie of SADs between lanes by the smaller ``dx``.
The block result is the best SAD and offset and the second-best SAD.

Pipeline and stall
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F0
     - the scheduler picks the row, word base, half and offset, and reads the writer's
       registered bank request for the next cycle
   * - F1
     - bank address and read enable registered at the banks, SRAM read
   * - F2
     - DOUT captured beside each bank, live and previous banks alike
   * - F3
     - 8:1 multiplexer for each of the three word positions, 192-bit window register
   * - F4
     - window and template copies for each group of four lanes
   * - L1 to L3
     - absolute differences summed in pairs, row sum into the accumulator, best and
       second-best update at the end of each 8-row pass

Every slot of the pipeline carries a valid bit with its row, pass and block tags. When
the writer's request for the next cycle hits one of the three banks being read, the
fetch reads no bank in that cycle and the scheduler holds, so the cycle becomes an empty
slot. The slot travels down the pipeline with its valid bit clear, and no lane
accumulates it. Every fetched row therefore reaches each lane exactly once, and an
assertion in the RTL checks that every candidate accumulates exactly eight rows. This
replaces a hold of every register from F1 to L3: a DOUT register that takes its macro's
output directly cannot hold, and the hold would have cost about 6,000 multiplexer cells
and an enable tree across the block, while the empty slot needs only the valid bit that
idle cycles need anyway.

The merge unit reads the results of two lanes a cycle, over eight cycles, and each lane
keeps its result for those eight cycles. The frame verdict follows the merge unit's result
of the frame's last block after 5 cycles. A frame's first block waits for the verdict of
the frame before it, so the processing of two frames never overlaps. That wait takes
about 20 cycles a frame and counts in no block time.

A block takes 256 search cycles plus its stall cycles and at most 8 cycles of hand-over.
The previous stream needs 8 words a block on average (640 words a block row), and 3 of
every 8 writes hit a bank being read, so a block stalls about 3 cycles on average. During
a burst at the full video rate a word arrives every 6.3 core cycles, which stalls about
16 cycles in 280, so a block takes at most 256 + 16 + 8 = 280 cycles. A block row of 80
blocks then takes 22,400 cycles (190.6 us), 51.5% of the 370.4 us that a block row has at
60 frames a second. The block time is counted from the cycle in which a block's first row
is fetched to the cycle in which the next block's first row is fetched, and for the last
block of a block row to its last fetch, stalls included. ``BLOCK_CYCLES`` holds the
longest. A frame's processing starts when its block (0, 0) starts, and the predictor
latches the sample, the calibration and the sample age then.

Flow predictor
--------------

The predictor uses the pending vehicle sample that it latched when the frame's processing
started, and the calibration sampled at that moment. All quantities are integers, ``/`` is
division rounded toward zero of non-negative values and ``>>>`` is an arithmetic shift.
For each frame it computes

* ``dist = (speed x CAL_DT) >> 18``, the distance travelled in 2\ :sup:`-10` m,
* ``fh = CAL_FOCAL x CAL_HEIGHT``,
* ``ex_yaw = -((CAL_FOCAL x yaw x CAL_DT) >>> 28)``, the yaw flow in 1/16 pixel.

For block ``(b, c)`` let ``yr = 8b + 4 - CAL_HORIZON`` and ``xr = 8c + 4 - CAL_CENTER``.
A point above the horizon (``yr <= 0``) is taken as far away, so ``ey = 0`` and
``ex = ex_yaw``. Below the horizon the point lies on a flat road, and with
``den = fh + yr x dist``

* ``ey = -((yr x yr x dist x 16) / den)``
* ``ex = ex_yaw - sign(xr) x ((|xr| x yr x dist x 16) / den)``

Both are then clamped to -2048 to +2047. The flow is the offset from a block's place in
the live frame to its place in the previous frame, in 1/16 pixel. Forward motion brings
the previous position nearer the horizon and nearer the optical axis, and a left turn
moves it to the left.

Both quotients are 0 when ``den`` is 0, which happens only with ``fh`` and ``dist`` both 0.

The sample's age counts the frames whose processing started since the last good sample:
a good sample clears it, and each start of a frame's processing adds one, saturating at
15. The sample is usable for a frame when a good sample has been received since reset, the
age before that frame's start is below 15, and the age counted with that frame's start is
at most ``SAMPLE_STALE``. A sample therefore serves ``SAMPLE_STALE`` frames for every
setting from 0 to 15, and a ``SAMPLE_STALE`` of 0 makes every block unchecked.
The age is in ``SAMPLE_STATUS`` bits 27:24.

Block classes
-------------

With the margin ``m = FLOW_MARGIN`` and the valid offset range of the block,
``dx`` from ``max(-16, -8c)`` to ``min(15, 632-8c)`` and ``dy`` from ``max(-8, -8b)`` to
``min(7, 352-8b)``, each block takes the first class whose rule holds:

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - untextured
     - ``second SAD - best SAD < TEX_MIN`` and ``best SAD <= FLAT_SAD``
   * - frozen
     - best offset (0, 0) and ``best SAD <= FROZEN_SAD``
   * - unchecked
     - the sample is not usable, or the box ``ex ± m``, ``ey ± m`` is not inside
       16 times the valid offset range
   * - consistent
     - ``|16 x best dx - ex| <= m`` and ``|16 x best dy - ey| <= m``
   * - outlier
     - any other block

Untextured and frozen come first, because neither needs the predicted flow: a flat block
matches many offsets equally well, and a frozen block matches at (0, 0) exactly. The SAD
bound of the untextured rule matters at highway speed. A textured block whose true match
lies outside the search range matches nowhere well, and the gap between its two best
random matches is often below ``TEX_MIN``, so without the bound a healthy camera reports
untextured video at highway speed. Such a block has a best SAD in the thousands and is
then unchecked, as it should be. At
highway speed most of the bottom block rows are unchecked, so a healthy camera does not
show their blocks as outliers. A frozen block relies on sensor noise: a live camera never
gives a SAD of 0, but a scene with no noise and no motion would.

The box test includes its edges, so a box edge exactly on 16 times a range limit is
inside. With the default margin of 2 pixels, the blocks of block row 0 and of the edge
columns above the horizon can never be consistent or outliers, and only the frozen and
untextured rules count them.

Regions and verdict
-------------------

Region ``r = (b / 15) x 4 + c / 20`` holds 20 by 15 blocks, with region 0 at the top
left. For each region the voting unit counts the consistent, outlier, frozen and
untextured blocks of the frame, and ``n``, their sum. Unchecked blocks are not counted.
A region votes when ``n >= VOTE_MIN``, and its vote is the first of

* frozen when ``16 x frozen >= share_frozen x n``,
* untextured when ``16 x untextured >= share_untextured x n``,
* misaligned when ``16 x outlier >= share_outlier x n``,
* healthy otherwise.

``flt_frozen`` is set when at least ``regions_frozen`` regions vote frozen, and likewise
``flt_untextured`` and ``flt_misaligned``. The rules apply literally to zero settings: a
share of 0 makes every voting region vote that way, and a region count of 0 sets its flag
in every verdict. The shares and region counts are the fields of
``VOTE_THRESHOLDS``. The verdict outputs, the verdict registers and the log's readable half
change within 6 core cycles of the merge unit's result of the frame's last block, and
``sts_verdict_valid`` pulses in that cycle, because the safety manager samples the verdict
at a fixed offset. A frame that is aborted gives no verdict.

Confirmed fault flags
---------------------

A single disturbed frame, such as a wiper pass or a flash, gives a verdict that raises a
fault, and the safety manager trips on it. The build option ``OFM_CONFIRM_FAULTS`` (a
Verilog define) therefore makes each fault output wait for a second verdict. The metal
revision ``obelisk_ofm_eco_m1`` of the ECO revision is built with the option. The
released levels ``obelisk_ofm``, ``obelisk_ofm_eco`` and ``obelisk_ofm_135`` are built
without it, and their fault outputs follow each verdict as the previous section gives.

With the option, a verdict raises a flag when the previous section's rule holds for it.
``flt_frozen``, ``flt_misaligned`` and ``flt_untextured``, and ``STATUS`` bits 0 to 2 that
read them, are set at a verdict that raises the flag when the verdict before it raised the
flag too, and cleared at a verdict that does not raise it. The verdict before is the last
verdict given since the core reset. Each flag is confirmed on its own, so a frozen raise
followed by a misaligned raise sets neither flag. The top level keeps the flags raised by
the last verdict in ``fault_raised_q``, which loads with the fault outputs at each verdict.

.. list-table::
   :header-rows: 1

   * - Verdicts since the core reset, for one flag
     - The flag after the last
   * - raise
     - 0
   * - raise, raise
     - 1
   * - raise, raise, no raise
     - 0
   * - raise, no raise, raise
     - 0
   * - raise, aborted frame, raise
     - 1
   * - raise, raise, aborted frame
     - 1

After a core reset the first verdict sets no flag, because no verdict came before it. A
video reset does not clear ``fault_raised_q``. An aborted frame gives no verdict, so it
neither confirms nor clears a flag. A raise before the abort and a raise after it set the
flag, and a flag that is set stays set through the abort. The rules apply to zero settings
too, so a region count of 0, which raises its flag at every verdict, sets its flag from the
second verdict after the core reset on.

Everything else stays as each verdict gives it. ``IRQ_STATUS`` bit 1 is set at every
verdict that raises a flag, confirmed or not, so software sees a first raise at once. The
region verdict and tally registers, ``FRAME_COUNT`` and the log change at each verdict as
without the option. ``sts_verdict_valid`` pulses at every verdict, in the cycle in which
the fault outputs load, and the 6-cycle bound of the verdict holds, since the option adds
no cycle. All other outputs and registers and the 280-cycle block time are unchanged.

Outlier log
-----------

Every outlier block is written, in raster order, as one entry into the half of the log
RAM that belongs to the frame being searched. Logging stops at 128 entries and the rest
are counted. At the verdict the halves swap, the frame's number and counts move to
``LOG_FRAME`` and ``LOG_COUNT``, and the new write half starts empty. The frame number
counts, from 0, the frames whose start-of-frame pair was accepted since the core reset,
aborted ones included. Unchecked blocks are never logged.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``clk_core``
     - port ``clk_core``
     - 8.5106 ns
     - func
   * - ``clk_axi``
     - output of the AXI clock gate, which passes every second ``clk_core`` pulse
     - 17.0212 ns
     - func
   * - ``clk_video``
     - port ``clk_video``, asynchronous
     - 13.468 ns
     - func
   * - ``clk_core``, ``clk_video``
     - the same ports, driven by the tester
     - 40.0 ns
     - shift

A ``clk_core`` toggle register enables the AXI clock gate (``sg13g2_slgcp_1``) every second
cycle, so ``clk_axi`` rises on edges 1, 3, 5 and so on of ``clk_core`` and stays in phase
with it. Paths between ``clk_core`` and ``clk_axi`` are synchronous. ``axi_phase`` is the
toggle register itself. In scan mode the gate's test enable passes every ``clk_core``
edge. Registers that load rarely sit behind data clock gates of their own (Clock gating).
Only the video FIFOs' Gray pointers, their reset requests and the reset pins cross
between asynchronous clocks, each through a two-flop synchronizer.

The modes are ``func`` and ``shift``, with ``scan_mode`` and ``scan_en`` held by case
analysis in both. Eight scan chains are stitched by location after the first global
placement: chains 0 to 6 hold the ``clk_core`` and ``clk_axi`` registers and chain 7 the
``clk_video`` registers, so no chain crosses a clock, and no chain ends on a synchronizer's
first stage. ``scan_out`` is gated by ``scan_mode``.

Clock gating
------------

Every group of registers that loads rarely is clocked through a data clock gate, an
``ofm_clock_gate`` wrapper on ``sg13g2_slgcp_1``. The gate's enable is exactly the load
condition of the group's registers, so they load on the same cycles as with an enable.
Where the registers have an asynchronous reset, the enable also holds while
that reset is low, so that they see clock edges in reset. The test enable is
``scan_mode``, so every gate passes the clock in scan mode. A gated register takes
data from ungated registers of the same clock edge. That is a hold relation between two
leaves of one balanced tree (Clock tree), and the routed hold repair covers what the
balance leaves.

The shares below count the cycles on which each gate's enable is high, against the
cycles of its own clock and of ``clk_core``, in the sustained workload (run G1, ``make
gate-activity``: 940,559 core cycles). The registers are the synthesized flip-flops that
each gate clocks (run R9). Every gate sits in its unit's area of the floorplan, and the
layout gives each group of at most 8 of its registers a copy of the gate beside them
(Clock tree).

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Registers
     - Load condition
     - Share of its clock
     - Gate copies and place
   * - template rows
     - 16
     - 1,024
     - the row's capture in the loading buffer
     - 0.19%
     - 173, upper band west
   * - live FIFO entries
     - 16
     - 288
     - a beat written at the entry's pointer (``clk_video``)
     - 1.21% (0.77% of core cycles)
     - 64, west end of the upper band
   * - previous FIFO entries
     - 16
     - 288
     - the same
     - 1.21% (0.77% of core cycles)
     - 64, northwest of the lane band
   * - FIFO heads and read pointers, each FIFO
     - 2
     - 18 and 10
     - a head load
     - 12.2%
     - 7, beside their FIFO's reader
   * - line-writer beat and line counters
     - 4
     - 10 and 9 a stream
     - a beat taken, a frame given up or a flush; a row end, a frame given up or a flush
     - 12.2%, 0.04%
     - 8, between the lane and upper bands
   * - line-writer lead counter
     - 1
     - 14 (run R11)
     - a start of frame taken while the writer looks for one, or a beat of the other
       stream dropped while a frame is written alone
     - 0.0001% (run G2)
     - 2, between the lane and upper bands
   * - line-writer packing
     - 6
     - 16 each
     - a beat taken at its place in the word
     - 3.06%
     - 22, north of the lane band and in the upper band
   * - line-writer words (live, previous)
     - 2
     - 75, 76
     - the fourth beat of a word
     - 3.06%
     - 36, upper band and north of the lane band
   * - lane best and second best
     - 32
     - 19 and 14 a lane
     - the end of a pass that improves on them
     - 1.58%, 2.73%
     - 97, lane band
   * - pass descriptions, each lane group
     - 4
     - 10 or 11
     - a pass's last row, when valid
     - 12.2%
     - 8, lane band
   * - merge total
     - 1
     - 37
     - a lane pair read
     - 3.06%
     - 8, gap between banks 6 and 7
   * - vote thresholds
     - 1
     - 75
     - a frame start
     - 0.0001%
     - 18, east end
   * - vote stages 1 and 2, region votes
     - 3
     - 72, 105, 48
     - a block result, its count, its region's vote
     - 0.38%
     - 57, upper band
   * - region tallies
     - 12
     - 45 each
     - a count in the region, a flush or a verdict
     - 0.03%
     - 112, northeast
   * - verdict words
     - 1
     - 512
     - a verdict
     - 0.0001%
     - 65, northeast
   * - log counts, frame and address
     - 4
     - 8, 12, 38, 8
     - a stored entry, an outlier, a verdict, a RAM access
     - 0.0001% or less
     - 12, upper band east
   * - scheduler block, next row, times and counts
     - 8
     - 12 to 16
     - a block start, a row's last block, a measurement, a verdict, a frame pair, an abort
     - 0.38% or less
     - 16, upper band east
   * - predictor sample, rejects, calibration, pending block
     - 4
     - 49, 8, 97, 13
     - a good sample, a rejected one, a frame start, a block start
     - 0.38% or less
     - 30, east end
   * - predictor engine, divider, denominator, flow
     - 4
     - 174, 92, 24, 24
     - the states that load each
     - 15.9%, 11.0%, 6.0%, 0.38%
     - 57, east of the lane band

The groups of eight or more registers that load on fewer than a quarter of the cycles and
stay on enables are the AXI register map's settings (149 registers, loaded on 0.0002% of
the ``clk_axi`` cycles) and its read data (32, 7.7%). They are clocked by ``clk_axi``,
behind the AXI clock gate, and a second gate level put the AXI registers about 0.5 ns
later than the rest of the tree in run R10, whose balanced tree then reached 3.13 ns
against the 3.0 ns limit. The lanes' accumulators (98%), the block timer (99%), the
template's written flags and the FIFO write pointers (every cycle) load too often to gain
from a gate.

The enables of the lanes' best and second-best gates and of the pass-description gates
follow the fetch stall, which empties a slot of the pipeline (Pipeline and stall). Their
clock-gating setup slack at the slow corner is reported apart by ``make gating-timing``.

Size
----

The requirements estimate about 32,000 cells from the lane count. The first synthesis of
the gated RTL (run R9) holds 33,381 cells at 16 lanes, 976 of them buffers and 2 ties,
with 8,183 registers and 142 clock gates (141 data clock gates and the AXI clock gate),
in 644,840 um\ :sup:`2` of standard cells. A lane synthesized alone was about 930 cells
in run R1, and its two gates now replace 33 of its multiplexers, so the 16 lanes hold
about 14,400 cells and the rest of the block, which the lane count does not change, about
19,000. The planned size is therefore 33,400 cells at 16 lanes. 12 lanes, the fewest that
the requirements accept, would hold about 29,800. Without the data clock gates (run R4)
every gated register needs a multiplexer of its own, and the block held 42,612 cells.

Floorplan
---------

The 13 macros cover 12 x 784.48 x 191.34 + 784.48 x 118.78 = 1.894 mm\ :sup:`2`. The core
is sized so that the synthesized standard cells (before scan replacement, without taps or
fill) and the macros fill 52% of it, with an aspect ratio of 1.5. The plan's estimate of
0.63 mm\ :sup:`2` of cells gives a core of about 2,700 by 1,800 um, and the flow computes
the outline from each synthesis. The synthesis of run R9 gave 0.645 mm\ :sup:`2` of
cells, so (0.645 + 1.894) / 0.52 = 4.88 mm\ :sup:`2` and a core of 2,706.24 by
1,803.06 um, in a die of 2,726.40 by 1,825.74 um. From south to north:

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - row S
     - 191 um
     - ``u_prev_bank[0..2]``, flipped so that their pins face north, pushed west, with a
       southeast pocket of at least 200 um and a southwest pocket for the clock entry
   * - lane band
     - about 770 um
     - ``u_prev_bank[3]`` upright at the west end, on a 150 um channel above row S, pins
       facing south; ``u_prev_bank[4]`` at the east end, 129 um from the east edge, on a
       200 um channel below row B, pins facing north; lanes, window multiplexer, scheduler
       and merge in the middle; previous-bank writer in the northwest; voting and
       predictor in the east
   * - row B
     - 191 um
     - ``u_prev_bank[5..7]``, pins facing south
   * - row C
     - 191 um
     - ``u_live_bank[0..2]``, back to back with row B, pins facing north
   * - upper band
     - about 255 um
     - live captures, template assembly, live writer, FIFOs at the west end
   * - row D
     - 191 um
     - ``u_live_bank[3]`` and ``u_log_ram`` in the west part, pins facing south; the AXI
       pins and logic to the east

All eight previous banks face the lane band, so the 192-bit window never crosses a macro
row. Only the template words, the previous-frame writes, the log entries and the
predictor's settings cross rows B and C, through a 129 um channel at the west end and a
258 um gap between banks 6 and 7. The east banks of rows B and C end flush with the east
edge, because with three equal channels of 129 um the gap between banks 6 and 7 overflowed
global routing while the east channel carried little. The few um between two abutting
banks are closed to Metal2 and Metal4, so that global routing does not count them as a way
across the rows. The channel of ``u_prev_bank[4]`` holds the pins of two banks (4 and 7),
whose read data turns west into the lanes at its mouth. It overflowed at 100 and 150 um and
is 200 um. No macro is turned, so every bank's Metal4 supply pins run north to south under
the Metal5 straps. The southeast pocket holds the vehicle-motion and fault registers,
beside both the east pins of this revision and the south pins of the ECO revision, and the
spare cells.

Video pins, with ``clk_video`` and ``rst_video_n``, are on the west edge, AXI pins on the
north edge east of row D's macros, and the vehicle-motion and fault pins at the southern
end of the east edge. ``clk_core``, ``rst_core_n`` and the scan pins are at the southwest
corner. Each pin is placed in the floorplan at the place that the integration notes give
it (``flow/pin_plan.csv``, written from the notes' table), so a new layout keeps every pin.
Every port has a buffer beside its pin. Signals use Metal1 to Metal5. The grid uses Metal1
rails and Metal5 and TopMetal1 straps, with Metal5 straps across every bank's Metal4
supply pins, and its block pins are on TopMetal1. TopMetal2 belongs to the chip.

Clock tree
----------

The farthest sinks (row D, the AXI logic and ``u_prev_bank[4]``) lie about 4.5 mm of wire
from the clock corner. The tree builder alone would put over 20 buffers in series there,
about 3.6 ns, which misses the 3.0 ns insertion limit. A placed trunk of strong buffers
(``sg13g2_buf_16``, at most 600 um apart, with a rule of double width and spacing)
therefore runs from the southwest corner up the west channel and east along the lane band
and the upper band. Three taps hang on the lane band's spine and two on the upper band's,
each at the median of an equal share of its band's registers, and every register goes to
the nearest tap of its band. The bands divide at the south edge of row B, so that no tap's
tree crosses the macro rows. The AXI clock gate sits at the end of the upper spine, at the
median of its registers. The tree builder works only below the taps and the gate. Each
macro's clock pin has a buffer of its own beside the pin, fed from the trunk ahead of the
nearest tap.

A gated register waits for its gate as well. The registers of each data clock gate are
therefore split into groups of at most 8 within 150 um, and each group gets a copy of the
gate at its median, with the gate's clock, enable and test enable, and one
``sg13g2_buf_4`` behind the copy drives the group, so that a gated register ends only the
gate's and the buffer's delay, about 0.25 ns, behind its gate's clock pin. The gates hang
on taps of their own, one beside each register tap and fed from the trunk ahead of it. The
tree builder gets the gates' taps but not the nets behind the gates, sees each gate's
delay, and balances the gated registers against the others. A single gate with a tree of
its own below it put its registers 0.4 to 0.5 ns behind the rest, and the tree, balanced
to them, reached 3.13 ns. Trees of their own behind the copies took 5,800 clock cells and
ended 0.2 ns later, and a copy without its buffer gave its registers a 244 ps clock edge
at the typical corner, over sign-off's 150 ps (run R10).

The taps lie at different depths of the trunk, so after the tree is built the balance step
puts buffers ahead of the earlier taps until the mean arrival at each tap's registers is
within 40 ps of the latest tap's. It brings the macro clock pins and the early leaf to
0.25 ns ahead of that time, which gives the SRAM read paths that much more time (review
finding 8) and keeps the spread within the skew limit.

.. list-table::
   :header-rows: 1

   * - Part
     - Slow-corner budget
   * - trunk
     - 1.8 ns
   * - AXI clock gate or data clock gate
     - 0.3 ns
   * - leaf tree
     - 0.8 ns
   * - total, at most
     - 3.0 ns, skew at most 0.6 ns

The vehicle-motion ready register and the fault registers take an early leaf, so that the
ECO revision's port budget of 55% (``vm_ready``) holds on the frozen tree: with an
insertion delay of 2.5 ns, 8.511 - 4.681 - 0.255 - 2.5 = 1.07 ns remain for clock to
output and the output wire.

SRAM timing
-----------

The 512x64 macro's clock-to-DOUT is 6.4 ns at the slow corner (5.2 ns for the 256x64), so
the DOUT register sits within about 50 um of the pins with no logic in between, which
leaves about 1 ns of the 8.51 ns period after uncertainty, setup and derates. The
macros' input hold at the slow corner is about 1.0 ns on ``A_DIN`` and 0.9 ns on
``A_ADDR``. The macro clock pins are advanced against the registers that drive them,
within the 0.6 ns skew limit, and hold-delay cells in the pin channels cover the rest.
Hold is repaired at both the slow and the fast corner with a margin of 0.1 ns after the
clock tree, and again with a margin of 0.05 ns on the extracted routed layout, since the
estimates before routing left SRAM address inputs short of hold at the fast corner.

Verification
------------

The top-level testbench checks the block against the reference model's results. Its
runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - sustained workload
     - both streams as fast as the block accepts them, longest block time against 280
       cycles and against the time measured at the ports, activity for power
   * - healthy scene at 100 km/h
     - no fault, class counts of every region and the outlier log against the model
   * - frozen, untextured and misaligned scenes
     - the matching fault, region votes and tallies
   * - back-to-back frames
     - every block of block rows 43 and 44 and of the next frame's first rows
   * - resets
     - each reset alone in mid-traffic and both together, at the minimum length, from
       a random start, in each cycle of a transfer between clocks, and an access in the
       first cycle after each reset
   * - write bursts
     - full-rate previous-frame bursts during the search, and the RTL's accumulation
       assertion
   * - outlier log
     - reads across a half swap, a full log with its overflow count, and a read in the
       cycle of a log write
   * - AXI and samples
     - register access, response handshakes with ``rready`` and ``bready`` held high,
       rejected and stale samples

After layout, the project's own checks cover what sign-off does not measure. The
floorplan check holds the outline, the 52% starting utilization, the macro rows and
channels, the pins and the scan chains to this page. The clock check measures the
insertion delay and skew of the final layout. The scan shift simulation traces every
chain in the final netlist and shifts a random pattern through it, and the four-state
simulation of the final netlist finds every control output known after reset. The
clock gates' load shares are measured on the workload, their enable checks and the paths
from free to gated registers are timed in both revisions on sign-off's parasitics, and
sign-off's workload power is split by group and held to its total. The integration notes'
pin tables are held to each revision's abstract. Each of these is shown failing on broken
inputs.

ECO revision
------------

The ECO revision ``obelisk_ofm_eco`` serves the chip's revised floorplan, in which the
vehicle-bus controller sits below the east half of the south edge. It is made by
``eco/eco.tcl`` on the routed base database, so the base's RTL and scripts stay as they are
and ``make`` rebuilds both. The script moves the 66 vehicle-motion pins to the south edge
over the southeast pocket, east of the south banks and inside the east half of that edge, at
a pitch of four Metal4 tracks in the order of ``eco/pin_order.csv``, keeps every other pin, reroutes the
moved nets incrementally, and repairs them by buffering and sizing only, on the extracted
routed result. The clock tree is frozen: every clock net and its drivers are held, so no
clock cell is added, moved or resized and no flop changes leaf. At most 600 cells may be
added or moved. The result must stay equivalent to the frozen RTL.

Its constraints in ``constraints/eco/`` read the base's and then give the vehicle-motion
input and ``vm_ready`` 55% (4.68 ns) and the fault and status outputs 50% (4.26 ns) of the
core period outside the block. The scan shift mode keeps the base's constraints.

The ECO has its own checks: its constraints against the base's, the clock insertion delay
and skew, the scan shift and the reset outputs of its netlist, and its own sign-off
configuration, which holds the clock tree, logic, outline and every other pin to the base
and bounds the cells added or moved.

The metal revision ``obelisk_ofm_eco_m1`` is the ECO revision's layout changed in metal
only, with spare cells of the southeast pocket, to carry the confirmed fault flags
(Confirmed fault flags). It keeps the ECO revision's outline, pins, clocks and port
budgets.

RTL freeze
----------

Up to release 1.4 the RTL is frozen at commit 847dc7c, its last change to ``rtl/``. The
first freeze, at commit b4f6be0 after the first full layout and sign-off pass, was lifted
for one change: the data clock gates (Clock gating), whose reasons were the size of
release 1.1 (42,612 cells against the planned 32,000, run R4) and the clock power of its
workload (15.3 of 80.2 mW in run P1). A later change to the RTL needs a reason from a
report, a review or a failing test, and that reason is recorded in the design review.

Release 1.5 changes the RTL once more, for the confirmed fault flags (Confirmed fault
flags). The reason is a change of function that the chip asks for, because a single
disturbed frame trips the safety manager. The change sits behind a build option whose
default is the function of the other levels. The design review records the change
(Confirmed fault flags).

Release 1.6 mends three faults that were found at the ports of every level: frame pairing
that did not resume after a reset when the streams have no idle beat, a sample that never
went stale with ``SAMPLE_STALE`` at 15, and a start of frame with ``eol`` that was not a
stream error. The mend is in the line writer and the flow predictor, which every level
shares, so every level is laid out again. The design review records the faults (Faults
found at the ports).
