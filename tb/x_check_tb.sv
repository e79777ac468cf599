// Unknown-output check after reset
`timescale 1ns/1ps
module x_check_tb;
  // Hold the resets for 24 core cycles (204 ns, 15 video cycles), above the 170 ns minimum
  localparam int RESET_CORE_CYCLES = 24;
  localparam int RUN_CORE_CYCLES = 400;
  localparam int WATCH_CORE_CYCLES = 100;

  // Functional clocks
  logic clk_core = 1'b0;
  logic clk_video = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_video_n = 1'b0;

  always #4.2553 clk_core = ~clk_core;

  initial begin
    #3;
    forever #6.734 clk_video = ~clk_video;
  end

  // Block ports
  wire  [7:0]  scan_out;
  wire         vid_live_ready;
  wire         vid_prev_ready;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire  [1:0]  axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_phase;
  wire         vm_ready;
  wire         flt_frozen;
  wire         flt_misaligned;
  wire         flt_untextured;
  wire         sts_verdict_valid;
  wire         sts_stream_error;
  wire         sts_irq;

  // Hold functional mode with every input idle
  obelisk_ofm dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .clk_video         (clk_video),
    .rst_video_n       (rst_video_n),
    .vid_live_valid    (1'b0),
    .vid_live_sof      (1'b0),
    .vid_live_eol      (1'b0),
    .vid_live_data     (16'd0),
    .vid_live_ready    (vid_live_ready),
    .vid_prev_valid    (1'b0),
    .vid_prev_sof      (1'b0),
    .vid_prev_eol      (1'b0),
    .vid_prev_data     (16'd0),
    .vid_prev_ready    (vid_prev_ready),
    .axi_awvalid       (1'b0),
    .axi_awready       (axi_awready),
    .axi_awaddr        (12'd0),
    .axi_wvalid        (1'b0),
    .axi_wready        (axi_wready),
    .axi_wdata         (32'd0),
    .axi_wstrb         (4'd0),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (1'b0),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (1'b0),
    .axi_arready       (axi_arready),
    .axi_araddr        (12'd0),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (1'b0),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_phase         (axi_phase),
    .vm_valid          (1'b0),
    .vm_ready          (vm_ready),
    .vm_data           (64'd0),
    .flt_frozen        (flt_frozen),
    .flt_misaligned    (flt_misaligned),
    .flt_untextured    (flt_untextured),
    .sts_verdict_valid (sts_verdict_valid),
    .sts_stream_error  (sts_stream_error),
    .sts_irq           (sts_irq)
  );

  // Control outputs, judged
  // The expected column holds the level that the interface gives for an idle block out of
  // reset, or x where it gives none and only a known level is required.
  localparam int CONTROLS = 16;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "vid_live_ready", "vid_prev_ready", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready",
    "axi_rvalid", "vm_ready", "flt_frozen", "flt_misaligned", "flt_untextured",
    "sts_verdict_valid", "sts_stream_error", "sts_irq", "axi_phase", "scan_out"};
  localparam logic [7:0] CONTROL_EXPECTED [CONTROLS] = '{
    8'd1, 8'd1, 8'bx, 8'bx, 8'd0, 8'bx,
    8'd0, 8'd1, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd0, 8'bx, 8'd0};
  localparam bit CONTROL_VIDEO [CONTROLS] = '{
    1, 1, 0, 0, 0, 0,
    0, 0, 0, 0, 0,
    0, 0, 0, 0, 0};

  logic [7:0] control_value [CONTROLS];

  always_comb begin
    control_value[0] = {7'd0, vid_live_ready};
    control_value[1] = {7'd0, vid_prev_ready};
    control_value[2] = {7'd0, axi_awready};
    control_value[3] = {7'd0, axi_wready};
    control_value[4] = {7'd0, axi_bvalid};
    control_value[5] = {7'd0, axi_arready};
    control_value[6] = {7'd0, axi_rvalid};
    control_value[7] = {7'd0, vm_ready};
    control_value[8] = {7'd0, flt_frozen};
    control_value[9] = {7'd0, flt_misaligned};
    control_value[10] = {7'd0, flt_untextured};
    control_value[11] = {7'd0, sts_verdict_valid};
    control_value[12] = {7'd0, sts_stream_error};
    control_value[13] = {7'd0, sts_irq};
    control_value[14] = {7'd0, axi_phase};
    control_value[15] = scan_out;
  end

  int checked_count [CONTROLS];
  int unknown_count [CONTROLS];
  int wrong_count [CONTROLS];
  logic [7:0] first_wrong [CONTROLS];

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  // Check the outputs of one clock domain
  task automatic check_controls(bit video);
    for (int index = 0; index < CONTROLS; index++) begin
      logic [7:0] value;
      if (CONTROL_VIDEO[index] != video)
        continue;
      value = control_value[index];
      checked_count[index]++;
      if ($isunknown(value)) begin
        unknown_count[index]++;
      end else if (!$isunknown(CONTROL_EXPECTED[index]) && value != CONTROL_EXPECTED[index]) begin
        if (wrong_count[index] == 0)
          first_wrong[index] = value;
        wrong_count[index]++;
      end
    end
  endtask

  // Reset, run and watch
  initial begin
    int failures;
    int video_edges;

    $display("x_check: both resets low, scan_mode and scan_en low, every input idle");
    video_edges = 0;
    fork
      repeat (RESET_CORE_CYCLES) @(posedge clk_core);
      forever begin
        @(posedge clk_video);
        video_edges++;
      end
    join_any
    disable fork;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_video_n = 1'b1;
    $display("x_check: resets released at %0.1f ns after %0d core and %0d video cycles", $realtime,
             RESET_CORE_CYCLES, video_edges);

    repeat (RUN_CORE_CYCLES - WATCH_CORE_CYCLES) @(posedge clk_core);
    $display("x_check: watching the outputs for %0d core cycles", WATCH_CORE_CYCLES);
    fork
      repeat (WATCH_CORE_CYCLES) begin
        @(negedge clk_core);
        check_controls(1'b0);
      end
      forever begin
        @(negedge clk_video);
        check_controls(1'b1);
      end
    join_any
    disable fork;

    // Report control outputs
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      string verdict;
      string shown;
      shown = index == CONTROLS - 1 ? $sformatf("%b", control_value[index]) : $sformatf("%b", control_value[index][0]);
      if (checked_count[index] == 0) begin
        verdict = "FAIL never sampled";
        failures++;
      end else if (unknown_count[index] > 0) begin
        verdict = $sformatf("FAIL unknown at %0d of %0d edges", unknown_count[index], checked_count[index]);
        failures++;
      end else if (wrong_count[index] > 0) begin
        verdict = $sformatf("FAIL reads %0h at %0d of %0d edges, expected %0h", first_wrong[index],
                            wrong_count[index], checked_count[index], CONTROL_EXPECTED[index]);
        failures++;
      end else begin
        verdict = $sformatf("ok at %0d edges", checked_count[index]);
      end
      $display("x_check: control %s %s %s", padded(CONTROL_NAME[index], 18), padded(shown, 8), verdict);
    end

    // Report data outputs
    // The interface gives no value for these while their valid is low, so they are only shown.
    $display("x_check: data    %s %b%s", padded("axi_bresp", 18), axi_bresp, $isunknown(axi_bresp) ? " unknown" : "");
    $display("x_check: data    %s %b%s", padded("axi_rresp", 18), axi_rresp, $isunknown(axi_rresp) ? " unknown" : "");
    $display("x_check: data    %s %h%s", padded("axi_rdata", 18), axi_rdata, $isunknown(axi_rdata) ? " unknown" : "");

    if (failures == 0) begin
      $display("X CHECK PASS %0d control outputs known after reset", CONTROLS);
      $finish;
    end
    $display("X CHECK FAIL %0d control outputs unknown or wrong after reset", failures);
    $fatal(1, "x check failed");
  end

  // End a run that hangs
  initial begin
    #100us;
    $display("X CHECK FAIL time-out");
    $fatal(1, "x check timed out");
  end
endmodule
