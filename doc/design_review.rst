Obelisk-OFM design review
=========================

The plan was reviewed against the requirements alone, by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each finding below came
with its failing case, and the plan was fixed before the RTL was written. The last column
names the bench run (``+test=NAME``), assertion or layout run that shows the fix, or says
that the case is open and why.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With the previous-frame slot taken from ``row mod 32``, the next frame's rows 0 to 7
       land in the slot that block row 44 still reads, since 360 rows are 11 x 32 + 8.
     - high
     - The slot comes from a block-row count that runs across frames (mod 4), shared by
       writer and scheduler. A slot is written only after the scheduler releases it.
     - ``+test=back_to_back``, two frames with no gap, both verdicts against the model.
   * - Each FIFO pointer reset by only one reset pin leaves stale or impossible fill
       levels after a reset of one domain, and ready stays high into a core reset.
     - high
     - Each FIFO is reset as one unit by either pin, through a synchronizer in each
       domain. Ready rises only after the core side is out of reset. The writer waits for
       a new start of frame on both streams.
     - ``+test=reset_core``, ``+test=reset_video``, ``+test=reset_both`` and the bench's
       assertion that no beat is accepted in reset.
   * - About 4,500 um of clock wire from the southwest corner to row D needs over 20
       tree buffers, about 3.6 ns, over the 3.0 ns insertion limit.
     - high
     - A placed trunk of strong buffers with taps in each band, the tree builder below
       the taps, and the AXI clock gate at its tap.
     - Run R8: insertion 2.41 ns and skew 0.35 ns at the slow corner on the extracted
       layout (``make clock-check``, runs record clock-trunk).
   * - Turned end banks leave 22.8 um gaps, close the west channel and split their Metal4
       supply pins along the grid.
     - medium
     - No turned macro. The end banks stand upright at the lane band's ends, pins facing
       rows S and B across 80 um channels.
     - The floorplan check in CI and the first global route.
   * - At 100 km/h the expected flow below about row 292 exceeds the 8-pixel downward
       search, so a healthy camera shows about half outliers in the bottom regions.
     - medium
     - An unchecked class for blocks whose expected flow, widened by the margin, leaves
       the valid search range. Such blocks enter no tally and no log entry, and a region
       votes only with enough counted blocks.
     - ``+test=streams``, whose frame after the stream errors is the 100 km/h scene: no fault
       and every tally against the model.
   * - If only the fetch and the accumulators hold in a stall, one row is lost and
       another counted twice in every lane.
     - medium
     - The conflicting fetch cycle becomes an empty slot whose valid bit travels down the
       pipeline, so no lane accumulates it (this replaced the plan's hold of every
       register from F1 to L3; see the last table).
     - The RTL's assertion that every candidate accumulates eight rows, in every run, and
       ``+test=workload`` with full-rate write bursts.
   * - A half swap between the two reads of a 64-bit entry, a walk across a swap, a log
       write meeting an AXI read, and a log overflow have no defined outcome.
     - medium
     - A low-word read captures the entry, each half records its frame and counts,
       logging stops at 128, and the write takes the port while the read waits.
     - ``+test=misaligned`` (overflow, reads across the swap, and reads during the log writes
       of the mixed frame that follows).
   * - The 512x64 macro's input hold of about 1.0 ns at the slow corner leaves about
       -0.75 ns of hold slack behind a local register, more than the skew limit can
       cover by clock offset.
     - medium
     - Macro clocks advanced within the skew limit, about 1,000 hold cells budgeted in the
       pin channels, hold repaired at both corners.
     - Sign-off run S3: hold met in both modes at every corner. The first trunk layout
       (S2) missed hold by 37 ps at seven SRAM address inputs at the fast corner, which
       the repair on the extracted routed layout closed (runs record first-signoff).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With ``axi_rready`` and ``axi_bready`` registered, a master that holds ready high
       receives every response twice.
     - high
     - Both feed the next state of their valid register directly, within the 45% input
       budget.
     - ``+test=axi`` with ready held high and a check that each request gets exactly one
       response.
   * - An asynchronous reset assertion clears FIFO pointers and ready while the other
       domain keeps sampling them.
     - high
     - Every reset pin is synchronized into each domain that it affects, so each domain
       enters and leaves reset on its own clock edge. The minimum reset length covers
       both domains.
     - ``+test=reset_core`` and ``+test=reset_video``, each asserted in every cycle of a
       beat's crossing.
   * - A reset between the two start-of-frame beats pairs live frame N+2 with previous
       frame N from then on.
     - medium
     - A start of frame that arrives first is taken, and its frame goes on into the line
       buffer alone without stalling its stream. If the other stream drops more than
       5,120 beats (16 rows, the offset that the streams may have) before its own start of
       frame, the frame started alone is given up and its stream looks for its next start
       of frame. A frame is 115,200 beats, so frame ``N+2`` never pairs with frame ``N``,
       and streams with no idle beat pair again by the next frame.
     - ``+test=reset_both``.
   * - At highway speed the unchecked class hides frozen or untextured video in the lower
       regions.
     - medium
     - Untextured and frozen are decided first, whatever the expected flow. Unchecked
       applies only to the choice between consistent and outlier.
     - The longer regression's whole frames of the cases ``grey_lower_highway`` and
       ``frozen_lower_highway`` (100 km/h, lower third grey or frozen), and
       ``+test=reset_core`` and ``+test=reset_video``, whose recovery frames are the frozen
       and untextured scenes.
   * - After an aborted frame the writer and the scheduler have no common block-row count,
       and slots of block rows that never run are never released.
     - medium
     - An abort ends every frame without a verdict, flushes the search, empties the line
       buffers and restarts both units at block row 0 before the next start of frame.
     - ``+test=reset_video`` (abort in mid-frame and a full frame after it).
   * - The ECO's 55% budget on ``vm_ready`` leaves about 0.5 ns after a late clock leaf,
       and the frozen clock tree cannot be changed afterwards.
     - medium
     - The vehicle-motion and fault registers get an early leaf, and the 55% budget is
       checked on the routed base before the clock is frozen.
     - The early leaf is built (the seven registers of ``vm_ready``, ``flt_*`` and
       ``sts_*``, 0.25 ns ahead of the other registers). On run R8, with the base pins,
       ``make eco-budgets`` leaves 2.77 ns of slack on ``vm_ready`` at 55%, 2.12 ns on the
       vehicle-motion inputs at 55% and 2.87 ns on the fault and status outputs at 50%.
       The ECO revision, with the pins moved and the clock tree frozen, passes its whole
       sign-off run S6 at these budgets: ``vm_ready`` 2.613 ns, the inputs 2.006 ns,
       the fault and status outputs 2.836 ns of setup slack at the slow corner (runs
       record eco).

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With untextured decided by the SAD gap alone, a textured block whose true match
       lies outside the search range often shows a gap below ``TEX_MIN``. In the
       reference model, a healthy scene at 110, 120 and 130 km/h raised ``flt_untextured``
       in every frame tried, with 30% to 76% untextured blocks in the bottom regions.
     - high
     - A block is untextured only if its best SAD is also at most ``FLAT_SAD`` (256 by
       default), so a block with no good match anywhere falls through to unchecked.
     - ``+test=streams`` (100 km/h) and ``+test=reset_video`` (untextured scene), both against
       the model.
   * - With an upper band of about 170 um, the 64 template bits, each gathered from 16
       live-row registers into one multiplexer, overflowed global routing in that band
       (about 11,800 tracks over 3,763 cells, before the clock tree, on a trial synthesis
       of the RTL).
     - medium
     - The upper band takes a quarter of the free height, about 255 um, and the lane band
       shrinks to about 770 um. At 255 um the same trial overflowed about 1,100 tracks over
       573 cells, mostly in the 4.8 um gaps between neighbouring banks.
     - Run R7 closed the 5 um slots between banks to Metal2 and Metal4 and widened the
       channels (runs record clock-trunk); run R8 overflows 6 tracks on 6 edges at global
       route, with no router violation. The floorplan check runs in CI.
   * - The plan's stall holds every register from F1 to L3 from replicated stall registers.
       A DOUT register that takes its macro's output directly cannot hold, so a literal
       hold loses the word read just before the stall, and the hold costs about 6,000
       multiplexer cells and an enable tree across the block.
     - medium
     - The fetch turns the conflicting cycle into an empty slot. Each slot carries a valid
       bit with its row and pass tags, and the lanes skip an empty slot, so every row is
       accumulated exactly once. The block time grows by one cycle per conflict, as
       before.
     - The RTL's assertion that every candidate accumulates eight rows, in every run, and
       ``+test=workload`` (longest block 274 cycles).
   * - The ECO puts 55 of the 66 vehicle-motion pins under the south banks, which block
       Metal1 to Metal4, and no cell can be placed there. Each of those inputs carries up to
       1.5 mm of wire, about 223 fF, before its port buffer, and a timing model lumps it.
     - medium
     - The pins go over the southeast pocket that the floorplan keeps for them, east of
       the banks, at a pitch of four Metal4 tracks (release 1.1). Release 1.0 left the
       nets under the banks and gave no fix, on the reasoning that the controller's pin
       order rules one out; that was wrong, since the requirements fix the half edge and
       the order of the pins, not their pitch or span.
     - Run E3 (nets at most 369 um, no global-route overflow, no antenna diode) and its
       sign-off run S6. ``make model-check-views`` passes the ECO's models, the
       vehicle-motion inputs within 1 ps at the slow corner (runs record eco).
   * - A port delay computed before the parasitics are read counts from an early mean
       clock arrival. The shift-mode AXI input hold read 0.034 ns instead of sign-off's
       0.017 ns.
     - low
     - The project's timing scripts read the parasitics before the constraints.
     - ``make paths``, whose figures equal sign-off's (runs record base-paths).
   * - Timed flat with the resolved SDC view, the AXI ports receive up to 185 ps of
       reconvergence credit for the clock path that they share with the AXI clock gate,
       which is optimistic.
     - medium
     - The views time the AXI ports against a virtual clock of the AXI clock's waveform,
       which shares no path with the block, and shift each port delay so that the port's
       worst slack equals that under the project's constraints.
     - ``make sdc-views-timing``: with the credit left on, all 189 AXI paths that sign-off
       lists agree with sign-off within 28 ps in both revisions at the slow and fast
       corners, where the views of release 1.0 were up to 133 ps optimistic, and a copy
       that counts from the AXI clock fails.

Clock gating review
-------------------

Restoring the data clock gates changes the architecture, so the change was reviewed in the
same way, against the requirements and the specification's clock tree, with the records of
release 1.1 (runs R1, R4 and S4) as its cases.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Release 1.1 holds 42,612 cells against the planned 32,000. Its data clock gates were
       replaced by enables, and since the kit has no enable flip-flop about 2,100 registers
       each gained a multiplexer and inverters: 6,488 cells and 63,000 um2 more than run
       R1. Those registers are clocked on every core cycle, and the registers take 44.3 of
       the 80.2 mW of the workload.
     - medium
     - Every register group that loads rarely is clocked through a gate whose enable is its
       load condition of release 1.1 (specification, Clock gating).
     - Run R9: 33,381 cells. Run S7: the workload's power (runs record clock-gating).
   * - A gated register takes data from ungated registers of the same clock edge. If its
       gate puts it later than its source, the hold margin shrinks by the difference.
     - medium
     - The tree balances gated and ungated registers together, and the routed hold repair
       covers what the balance leaves.
     - The worst hold from free to gated registers at the fast corner is -0.012 ns before
       the routed repair and 0.019 ns after it (runs record clock-gating), and 0.109 ns in
       ``make gating-timing`` on sign-off's parasitics of release 1.2. Sign-off's hold
       slack in S7 and S8 and in the whole runs of release 1.2.
   * - A gate with its own tree below it puts its registers 0.4 to 0.5 ns behind the rest,
       and the tree builder, which balances each tap's tree to its latest register, then
       reaches 3.13 ns against the 3.0 ns limit.
     - high
     - Each group of at most 8 registers within 150 um gets its own copy of its gate, and
       the gates hang on taps of their own, fed ahead of the register taps.
     - ``make clock-check`` on run R10's final layout: 2.47 ns insertion, 0.43 ns skew.
   * - A gate behind the AXI clock gate adds a second gate delay and tree to the AXI
       branch, the latest of the tree: 3.09 ns of mean arrival before the balance.
     - medium
     - The AXI register map stays on enables. It loads on 0.0002% (settings) and 7.7% (read
       data) of the AXI cycles, and the AXI registers are clocked at half the core rate.
     - Run R10's trial with AXI gates (runs record clock-gating).
   * - A register with an asynchronous reset behind a gate that is closed in reset takes
       its reset value only at an edge of the reset itself. In the two-state bench the
       internal reset can be low from time zero, so the AXI settings read 0 after reset.
     - high
     - A gate in front of registers with an asynchronous reset also opens while that reset
       is low.
     - ``+test=axi`` (reset values of every register) and every bench run.
   * - The enables of the lanes' best and second-best gates and of the pass-description
       gates follow the fetch stall, a long path to a gate's setup check at the slow
       corner.
     - low
     - None needed beyond the layout.
     - ``make gating-timing`` on sign-off's parasitics of release 1.2: the setup slack of
       those enables is 2.447 ns at the slow corner in the functional mode.
   * - The locked die-area band (5.10 to 5.15 mm2) is the outline of the ungated netlist,
       so the smaller block fails it.
     - low
     - The die area of both revisions stood in ``signoff/pending`` with its reason until
       the locked band moved to 4.95 to 5.005 mm2 at release 1.2.
     - Sign-off ``goals`` in S7 and S8 (open, pending), and in the whole runs of release
       1.2 (passed, nothing pending).

Surviving mutants
-----------------

The sign-off runs of release 1.2 caught 28 of the 30 mutants drawn over all modules and 18
of the 20 drawn in control logic. Each of the four survivors below is a gap in the bench,
not a fault of the design, so the RTL stays as it is and a bench run was sharpened against
the specification. Run M1 (sign-off's design, bench, coverage and mutants groups on RTL
commit 847dc7c, with the same draw as release 1.2) catches all four, so 30 of 30 mutants
over all modules and 20 of 20 in control logic are caught. Coverage stays at 100% of lines
and 98.3% of branches.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Mutants 18 and 28: ``u_vote.outlier2_q[1]`` stuck at 0 (``ofm_vote.sv`` line 297),
       and the same bit stuck at 0 in the outlier vote's comparison (line 311). A region
       whose outlier count has bit 1 set votes as if it had two outliers fewer, so a
       region at the outlier share's bound does not vote misaligned. No run had a region
       at that bound.
     - low
     - ``+test=classes`` sets ``VOTE_MIN`` and the outlier share from its own expectation
       so that one region's misaligned vote turns on bit 1 of its outlier count (region
       3, 23 outliers of 23 counted blocks, share 15).
     - Run M1: both mutants fail ``+test=classes``, since ``REGION_VERDICT_B`` reads
       0x00060000 against the expected 0x000E0000.
   * - Mutant 93: ``u_line_writer.video_was_up_q`` stuck at 1 (``ofm_line_writer.sv``).
       The abort request lasts as long as the video reset instead of one cycle, so the
       search flushes only after the reset ends, and a frame stays in
       processing through a video reset longer than the 350 core cycles that the abort
       may take. Every reset of the bench had the minimum length of 170 ns.
     - low
     - ``+test=reset_video`` ends with a video reset of 5 us in block (0, 0) of a frame.
       360 core cycles after the reset is asserted, with the reset still held,
       ``STATUS`` bit 5 and ``PROGRESS`` bit 13 must be low, the search must have ended
       at block (0, 0), and the abort counts once.
     - Run M1: the mutant fails ``+test=reset_video`` with ``STATUS`` 0x2C and
       ``PROGRESS`` 0x00122000 at that point.
   * - Mutant 106: ``column_q == LAST_COLUMN`` stuck at 1 in the block-time measurement
       (``ofm_block_scheduler.sv`` line 379), so a block time is also taken at each
       block's last fetch. In a running frame that time never exceeds the longest, but the
       block that an abort ends, which has no block time, shows its fetch time in
       ``BLOCK_CYCLES`` bits 31:16 until the flush.
     - low
     - The same long video reset in ``+test=reset_video``. Block (0, 0) has no block time
       before the abort, and the abort clears the figure, so bits 31:16 must read 0 in
       every read from the reset until the flush is over (36 reads).
     - Run M1: the mutant fails ``+test=reset_video`` with ``BLOCK_CYCLES`` 0x01030112
       about 210 core cycles after the reset is asserted.

Hand-off review
---------------

Release 1.2 was reviewed as a chip team receives a hard block: what its router, its antenna
and density checks, its test tools and its flat timing read from the views. The cases are
the views of release 1.2 and their checks.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The abstract's antenna lines come from the abstract writer, which counts on each
       pin only the metal on the pin's own layers and up to the first via (``axi_wdata[3]``:
       0.06 um2 of Metal4 against 76.17 um2 in the routed net). A chip wire into such a pin
       can break the antenna rule in the GDS while the chip's own check passes.
     - high
     - The layout session counts each signal pin's whole net from the routed layout (merged
       metal and cuts by layer, the sinks' gate area, the drivers' and diodes' diffusion)
       and writes those figures in place of the writer's (integration notes, Antenna
       figures).
     - ``make antenna-views``: every figure of the 241 signal pins of each revision equals
       a recount from the routed DEF; a copy with one changed gate area fails.
   * - Sign-off checks antennas with OpenROAD's checker on the routed layout, and the kit's
       antenna deck excuses every gate of a net that holds a diode anywhere, even one that
       only a higher metal joins to it. Neither would show such a gate in the GDS.
     - medium
     - None needed: the stricter copy of the deck finds no marker on either layout.
     - ``make antenna-strict``: 0 markers on each GDS; a small layout with an inverter on a
       100 um2 plate gives 14.
   * - The scan chains are described in prose only, so the chip's test tools cannot stitch
       or order them.
     - medium
     - Each revision delivers its chains as a DEF SCANCHAINS view traced from the delivered
       netlist, and the integration notes give the shift and capture protocol.
     - ``make scan-views-check``: the view equals a fresh trace of the netlist; a copy with
       two flops swapped fails.
   * - The SDC views were compared with sign-off on the AXI ports only. On every port path
       of both modes, four shift-mode paths at the slow corner were 32 to 66 ps off
       sign-off, because the delivered parasitics came from the layout tool's extraction,
       about 7% above sign-off's in net capacitance.
     - medium
     - The views' parasitics are extracted as sign-off extracts them, and the check covers
       every port path of both modes at both corners.
     - ``make sdc-views-timing``: all 1,778 port paths of each revision within 0.5 ps of
       sign-off; copies with the AXI credit and with a late ``vm_valid`` fail.

Review of release 1.3 for the 135 MHz level
-------------------------------------------

Release 1.3's layouts were read for what a faster speed grade in the ECO revision's slot
would need (the issue that asks for the level). The 135 MHz level takes up the first two
findings; the third stays as release 1.3 lists it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix in the 135 MHz level
     - Covered by
   * - Inside the released block, inputs without a diode reach about 192 of the kit's
       antenna ratio of 200 on Metal5, so almost any chip wire on Metal5 or above joined to
       such a pin breaks the rule at a gate inside the block.
     - high
     - A diode (``sg13g2_antennanp``) on the port net of every input that drives a cell,
       beside the first cell that it drives: 167 before the clock tree and the two clock
       inputs after it (``flow/l135/port_diodes.tcl``). ``clk_video`` alone would have kept
       a ratio of 109 on Metal4 had the clocks been left out, as the first layout did.
     - ``make antenna-views``: every pin's figures, the diode's diffusion included, equal a
       recount from the routed DEF; ``make antenna-strict``: 0 markers on the level's GDS.
   * - The base's global route keeps 16 tracks over capacity on 15 edges, which only the
       detailed router resolves.
     - medium
     - Placement density 0.55 and via stacks at most two cuts wide under the TopMetal1 straps,
       whose full-width stacks took half the vertical tracks of the lane band's strap
       columns: 3 tracks on 3 edges remain (not met; runs record speed-grade-135).
     - the global router's overflow line of each layout run, L1 to L10
   * - The block is delivered unfilled, and the platform's fill misses the density minima.
     - medium
     - Not taken up by the level.
     - runs T1 and T2 (release 1.3)

Confirmed fault flags (release 1.5)
-----------------------------------

Release 1.5 changes the function of the fault outputs in the metal revision
``obelisk_ofm_eco_m1`` of the ECO revision, behind the build option ``OFM_CONFIRM_FAULTS``
(specification, Confirmed fault flags). The first row is the change and its reason. The
second is a finding about the spare cells that a metal-only change can use, and it stays
open.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - One disturbed frame (a wiper pass, a flash) gives a verdict that raises a fault, and
       the fault outputs trip the safety manager on that single verdict.
     - medium
     - With the option, each of ``flt_*`` and ``STATUS`` bits 0 to 2 is set only when the
       verdict and the last verdict before it since the core reset both raise the flag.
       ``IRQ_STATUS`` bit 1, the verdict registers and the log stay raw, so software sees
       a first raise at once. The option's default is the function of the other levels.
     - The reference model's tests of the option (a single raise, two in a row, raise,
       clear and raise, an abort between two raises, a core reset, a region count of 0),
       which fail when the model's rule is broken (``--inject single-verdict``). The
       bench's confirm run and its confirmed-flag checks in every run, on the RTL and on
       the metal revision's netlists (run S24: bench, gatesim), and the nine deliberate
       faults of the new RTL lines, each of which fails the bench (S24: faults).
   * - A metal-only change outside the southeast pocket has no spare cell within reach.
       The only spares are the pocket's 38 gates (8 ``nand2``, 8 ``nor2``, 6 ``inv``, 4
       ``buf_2``, 4 ``mux2``, 4 ``a21oi``, 4 ``o21ai``) and 12 scan flops
       (``sg13g2_sdfrbpq_1``), each with a tie cell of its own, created after global
       placement (``flow/finish.tcl``). A fix in the lanes, the window fetch or the AXI
       register map, which lies about 1.6 mm north of the pocket, needs a base-layer
       respin.
     - medium
     - None in this revision. The next base-layer layout should carry spare gates and
       flops spread over every unit's area, about 1% of each unit's cell area with their
       ties, in the pocket's mix of about three gates to a flop. Each flop takes its
       unit's clock and reset before the clock tree is built, so that the tree takes it as
       a sink and a later metal change does not touch the tree.
     - Open. No layout carries the spread spares yet.

The share is derived from the pocket's set and the unit sizes. By the kit's cell sizes the
pocket's 38 gates take 330 um\ :sup:`2`, its 12 flops 762 um\ :sup:`2` and their 50 tie
cells 363 um\ :sup:`2`, 1,455 um\ :sup:`2` in all, which is 0.23% of the 644,840
um\ :sup:`2` of standard cells of run R9, all in one corner. The unit sizes come from the
first synthesis (run R1), where a lane synthesized alone was about 930 cells, the vote
unit 3,800, the window fetch 3,400, the predictor 3,100 and the template 2,400. At R1's
mean cell area of 18.2 um\ :sup:`2` (657,217 um\ :sup:`2` over 36,124 cells) these are
estimates of about 16,900 um\ :sup:`2` for a lane and 69,000, 62,000, 56,000 and 44,000
um\ :sup:`2` for the others, and the remaining units (line writer, FIFOs, scheduler,
merge, log, AXI register map, clock and reset) share about 155,000 um\ :sup:`2`. 1% of a
lane, about 170 um\ :sup:`2`, holds one spare flop and five gates with their ties
(151 um\ :sup:`2`), enough to add a register and its logic in that lane. At 0.4%
(68 um\ :sup:`2`) a lane could not hold one flop with its tie (71 um\ :sup:`2`). 1% of
the whole block is about 6,450 um\ :sup:`2`, about 4.4 times the pocket's set, and the
5,000 um\ :sup:`2` beyond the pocket add about 0.1 point to the 52% starting utilization
of the 4.88 mm\ :sup:`2` core unless the outline counts them.

Faults found at the ports (release 1.6)
---------------------------------------

Three faults of the line writer and the flow predictor were found at the ports of every
level, with and without ``OFM_CONFIRM_FAULTS``. Each is mended where it arises, and each
row's test fails on the RTL before the mend.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - After a reset, with streams that have no idle beat, frame pairing never resumes. A
       start of frame was held, stalling its stream, while the other stream dropped beats,
       and it was dropped at the other's 321st beat. An offset of more than 320 beats
       never paired, and a hold that ended in a drop delayed its stream by the whole wait,
       so the next starts of frame were again too far apart. No verdict came again.
     - high
     - The first start of frame is taken and its frame goes on into the line buffer alone,
       so its stream is not stalled. The allowed offset is 16 rows (5,120 beats), one
       number for the streams and the pairing rule (interface, Video streams and Frame
       pairing and aborts).
     - ``+test=back_to_back``: streams 400 to 800 beats apart after a video reset, where
       each live frame must pair with its own previous frame and give the model's verdict,
       and a video reset 0 to 2 core cycles after the live start of frame 0 with the
       streams 8 to 63 beats apart, where live frame 1 must pair with previous frame 1.
       Before the mend no pair formed in either case.
   * - With ``SAMPLE_STALE`` at 15 a sample never goes stale. The age saturates at 15, so
       the test "age at most ``SAMPLE_STALE``" always held, and the last good sample was
       used for ever.
     - medium
     - A sample is unusable once the saturated age reads 15 before the frame start, so it
       serves ``SAMPLE_STALE`` frames for every setting. ``SAMPLE_STATUS`` bits 27:24
       still saturate at 15.
     - ``+test=stale_limit``: ``SAMPLE_STALE`` at 15, one sample and 16 aborted frames,
       then a whole frame in which every block must be unchecked. Before the mend its
       region tallies and votes counted the sample's classes.
   * - A start of frame that also carries ``eol`` is not a stream error. Between frames
       only a missing ``sof`` was checked, and while hunting no beat was checked, so the
       beat started and paired a frame.
     - medium
     - ``eol`` on a start of frame is a stream error between frames and while hunting, so
       the beat is dropped and aborts as any stream error does.
     - ``+test=streams`` on each stream after a reset, ``+test=reset_core`` (live) and
       ``+test=misaligned`` (previous) after a whole frame. Before the mend none of them
       saw a stream error.
