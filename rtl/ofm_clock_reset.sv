// Resets and AXI clock
module ofm_clock_reset (
  input  logic clk_core,
  input  logic clk_video,
  input  logic rst_core_n,
  input  logic rst_video_n,
  input  logic scan_mode,
  output logic clk_axi,
  output logic axi_phase,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic video_rst_n,
  output logic fifo_core_rst_n,
  output logic video_up
);

  logic core_reset_sync;
  logic core_video_sync;
  logic video_reset_sync;
  logic phase_q;
  logic axi_reset_q;

  // Core domain: the core reset, and the video reset for the FIFO read sides and the abort
  ofm_sync u_core_reset_sync (
    .clk      (clk_core),
    .data_in  (rst_core_n),
    .data_out (core_reset_sync)
  );

  ofm_sync u_core_video_sync (
    .clk      (clk_core),
    .data_in  (rst_video_n),
    .data_out (core_video_sync)
  );

  assign core_rst_n = scan_mode ? rst_core_n : core_reset_sync;
  assign video_up = scan_mode ? rst_video_n : core_video_sync;
  assign fifo_core_rst_n = scan_mode ? rst_core_n && rst_video_n : core_reset_sync && core_video_sync;

  // Video domain: either pin resets the FIFO write sides and the ready outputs
  ofm_sync u_video_reset_sync (
    .clk      (clk_video),
    .data_in  (rst_core_n && rst_video_n),
    .data_out (video_reset_sync)
  );

  assign video_rst_n = scan_mode ? rst_core_n && rst_video_n : video_reset_sync;

  // AXI clock: the gate passes every second core pulse, and every pulse in scan mode
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      phase_q <= 1'b0;
    else
      phase_q <= !phase_q;
  end

  assign axi_phase = phase_q;

  // Pass every pulse during the core reset too, so that the AXI registers see clock edges while in reset
  ofm_clock_gate u_axi_clock_gate (
    .clk         (clk_core),
    .enable      (phase_q || !core_rst_n),
    .test_enable (scan_mode),
    .gated_clk   (clk_axi)
  );

  // AXI domain enters and leaves reset on its own edge
  always_ff @(posedge clk_axi)
    axi_reset_q <= core_rst_n;

  assign axi_rst_n = scan_mode ? rst_core_n : axi_reset_q;

endmodule
