Beat packing lost in synthesis (R3)
===================================

The mutant check first simulates the RTL as synthesis reads it, with no mutant. On RTL
609cb8f the workload run failed there while every bench run passed on the RTL itself::

   BENCH FAIL [8001.374 us] verdict 1 (workload frame 0): flt_* (untextured, misaligned,
   frozen) 010, expected 000
   BENCH FAIL ... REGION_TALLY_A[4]: register 120 reads 007a00a9, expected 00000123

Each unit was in turn replaced by its synthesis reading in an RTL simulation of the
workload. Only the line writer failed. A trace of its outputs showed the same addresses
and times in both, but bits 47:16 of every written word were zero in the synthesis
reading. The packing statement ``pack_q[s][16*beat_q[s][1:0] +: 16] <= data[s]`` was
read with an index of 0 for every beat. The statement is now a case on the beat number,
and the workload passes on both readings.

The data clock gates were removed in the same commit, before the cause was known. They
were not the cause, but they are not restored: every register behind one took data from
an ungated register of the same edge, and the AXI gate is now the only clock gate.

After the fix the mutant check passed with 9 survivors (run of commit b4f6be0)::

   survivor: ofm_flow_predictor.sv:378  'state_q == BLOCK_NY || state_q == BLOCK_NX' stuck at 1
   survivor: ofm_window_fetch.sv:167    lane_mask bit 0 stuck at 0
   survivor: ofm_flow_predictor.sv:178  yaw_q[2] inverted
   survivor: ofm_sad_lane.sv:83         g_lane[11] best_sad[0] stuck at 0
   survivor: ofm_line_writer.sv:257     video_was_up_q stuck at 1
   survivor: ofm_line_writer.sv:239     'sof_taken_q[1] || sof_now[1]' stuck at 1
   survivor: ofm_vote.sv:200            result_valid inverted in the logic of region1_q
   survivor: ofm_flow_predictor.sv:387  phase_q stuck at 1 in the logic of dividend_q
   survivor: ofm_flow_predictor.sv:179  frame_start stuck at 1 in the logic of horizon_q

Six of them are now caught by checks added to the bench from the specification, each seen
failing with its mutant and passing without it:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Caught by
   * - ``horizon_q`` loaded outside a frame start
     - ``+test=misaligned``: calibration written while the second frame is searched
   * - ``yaw_q[2]`` inverted
     - ``+test=misaligned``: a yaw rate on a step of the yaw flow, seen in a log entry
   * - lane 11 ``best_sad[0]`` stuck at 0
     - ``+test=reset_video``: ``FLAT_SAD`` just below an odd best SAD of lane 11
   * - ``lane_mask`` bit 0 stuck at 0
     - ``+test=classes`` (new run)
   * - divider ``phase_q`` stuck at 1
     - ``+test=classes``: small focal length and height with a high speed
   * - ``sof_taken_q[1] || sof_now[1]`` stuck at 1
     - ``+test=back_to_back``: a live start of frame with no previous one

Three stay, because no input at the ports can show them:

* ``den_q`` loaded in every multiply state. The value loaded is the same in every state
  before the division that reads it.
* ``region1_q`` loaded on the inverse of ``result_valid``. The block's row and column are
  already held for over 80 cycles when its result arrives, so the register takes the
  same value a cycle earlier.
* ``video_was_up_q`` stuck at 1. It only moves the end of the abort's flush to the end of
  the video reset, and the interface bounds neither, so verdicts and counts are the same.
