// Clock gate and register load activity
`timescale 1ns/1ps

// Counting window
// The window opens at the first core edge on which every reset inside the block is released after one of
// the reset pins was seen low, and closes at the end of the run. A reset pin that falls inside the window is
// counted, because the shares then mix reset time in.
module ofm_activity_window (
  input logic clk_core,
  input logic clk_video,
  input logic clk_axi,
  input logic rst_core_n,
  input logic rst_video_n,
  input logic core_rst_n,
  input logic axi_rst_n,
  input logic video_rst_n,
  input logic fifo_core_rst_n
);

  logic            armed = 1'b0;
  logic            counting = 1'b0;
  realtime         start_time = 0.0;
  longint unsigned core_cycles = 0;
  longint unsigned video_cycles = 0;
  longint unsigned axi_cycles = 0;
  int unsigned     resets_inside = 0;

  // Arm on a reset pin
  always @(rst_core_n or rst_video_n)
    if (rst_core_n === 1'b0 || rst_video_n === 1'b0)
      armed = 1'b1;

  // Count pin resets inside the window
  always @(negedge rst_core_n or negedge rst_video_n)
    if (counting)
      resets_inside++;

  // Open the window
  always @(posedge clk_core)
    if (armed && !counting && core_rst_n === 1'b1 && axi_rst_n === 1'b1 && video_rst_n === 1'b1
        && fifo_core_rst_n === 1'b1) begin
      counting <= 1'b1;
      start_time = $realtime;
    end

  // Count each clock
  always @(posedge clk_core)
    if (counting)
      core_cycles++;

  always @(posedge clk_video)
    if (counting)
      video_cycles++;

  always @(posedge clk_axi)
    if (counting)
      axi_cycles++;

  // Report the window
  final
    $display("GATE_ACTIVITY window %m core=%0d video=%0d axi=%0d start_ns=%0.3f end_ns=%0.3f resets_inside=%0d",
             core_cycles, video_cycles, axi_cycles, start_time, $realtime, resets_inside);

endmodule

// Clock gate counter
// The cell's latch is open while the clock is low, so the enable that counts is the one seen at the rising
// edge. The gated clock's own rising edges are counted too, as a check of that sampling.
module ofm_gate_counter (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint unsigned clocks = 0;
  longint unsigned enabled = 0;
  longint unsigned unknown = 0;
  longint unsigned tested = 0;
  longint unsigned pulses = 0;

  // Sample the enable
  always @(posedge clk)
    if (obelisk_ofm.u_activity_window.counting) begin
      clocks++;
      if (enable === 1'b1)
        enabled++;
      else if (enable !== 1'b0)
        unknown++;
      if (test_enable !== 1'b0)
        tested++;
    end

  // Count the gated clock
  always @(posedge gated_clk)
    if (obelisk_ofm.u_activity_window.counting)
      pulses++;

  // Report the gate
  final
    $display("GATE_ACTIVITY gate %m enabled=%0d clocks=%0d pulses=%0d unknown=%0d test_enable=%0d",
             enabled, clocks, pulses, unknown, tested);

endmodule

// Register load counter
// Counts the edges of a free-running clock on which an ungated register group loads.
module ofm_load_counter #(
  parameter string REGISTER = ""
) (
  input logic clk,
  input logic load
);

  longint unsigned clocks = 0;
  longint unsigned enabled = 0;
  longint unsigned unknown = 0;

  // Sample the load condition
  always @(posedge clk)
    if (obelisk_ofm.u_activity_window.counting) begin
      clocks++;
      if (load === 1'b1)
        enabled++;
      else if (load !== 1'b0)
        unknown++;
    end

  // Report the register group
  final
    $display("GATE_ACTIVITY register %m %s enabled=%0d clocks=%0d unknown=%0d", REGISTER, enabled, clocks,
             unknown);

endmodule

// Window in the block
bind obelisk_ofm ofm_activity_window u_activity_window (
  .clk_core        (clk_core),
  .clk_video       (clk_video),
  .clk_axi         (clk_axi),
  .rst_core_n      (rst_core_n),
  .rst_video_n     (rst_video_n),
  .core_rst_n      (core_rst_n),
  .axi_rst_n       (axi_rst_n),
  .video_rst_n     (video_rst_n),
  .fifo_core_rst_n (fifo_core_rst_n)
);

// Every clock gate
bind ofm_clock_gate ofm_gate_counter u_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

// Ungated register groups
bind ofm_block_scheduler ofm_load_counter #(.REGISTER("block_timer_q")) u_block_timer_load (
  .clk  (clk),
  .load (!flush_q && (first_accepted || (!(last_accepted && column_q == LAST_COLUMN) && timing_q)))
);

bind ofm_video_fifo ofm_load_counter #(.REGISTER("write_pointer_q")) u_write_pointer_load (
  .clk  (video_clk),
  .load (1'b1)
);

bind ofm_sad_lane ofm_load_counter #(.REGISTER("sum_q")) u_sum_load (
  .clk  (clk),
  .load (valid1_q)
);

bind ofm_template ofm_load_counter #(.REGISTER("written_q")) u_written_load (
  .clk  (clk),
  .load (!flush)
);

bind ofm_axi_regs ofm_load_counter #(
  .REGISTER("settings:cal_focal|cal_height|cal_horizon|cal_center|cal_dt|flow_margin|tex_min|frozen_sad|vote_min|vote_thresholds|flat_sad|irq_enable|sample_stale")
) u_settings_load (
  .clk  (clk),
  .load (state_q == WRITE_DATA)
);

bind ofm_axi_regs ofm_load_counter #(.REGISTER("axi_rdata")) u_read_data_load (
  .clk  (clk),
  .load ((state_q == READ_DATA && !(read_word[9] && !read_word[8] && !read_word[0]))
         || (state_q == READ_LOG && log_ack == log_request))
);
