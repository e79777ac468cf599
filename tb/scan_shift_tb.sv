// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int VIDEO_CHAIN = 7;
  localparam int EXTRA_PATTERN = 64;

  // Shift clocks at 25 MHz
  // Both clocks start high, so the bench drives scan_in before the first rising edge.
  logic clk_core = 1'b1;
  logic clk_video = 1'b1;

  always #20 clk_core = ~clk_core;

  initial begin
    #7;
    forever #20 clk_video = ~clk_video;
  end

  // Block ports
  logic [7:0]  scan_in = '0;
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

  // Hold shift mode with both resets released
  obelisk_ofm dut (
    .clk_core          (clk_core),
    .rst_core_n        (1'b1),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .clk_video         (clk_video),
    .rst_video_n       (1'b1),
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

  // Run settings
  int max_length = 10000;
  int seed = 1;
  int traced_length [CHAINS];
  int traced_inverted [CHAINS];
  bit chain_passed [CHAINS];

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic wait_shift_edge(int chain);
    if (chain == VIDEO_CHAIN)
      @(negedge clk_video);
    else
      @(negedge clk_core);
  endtask

  // Shift one chain
  // Each step samples scan_out at a falling edge of the chain's clock and then drives the next
  // scan_in bit, so a bit driven at step n comes out at step n + length.
  task automatic run_chain(int chain);
    logic sent [$];
    logic seen [$];
    logic flush_value;
    logic [31:0] state;
    int step = 0;
    int known_at = -1;
    int marker_at = -1;
    int length;
    int pattern_end;
    int errors = 0;
    bit inverted;

    // Measure the length by flushing the unknown state
    while (known_at < 0 && step <= max_length) begin
      wait_shift_edge(chain);
      seen.push_back(scan_out[chain]);
      if (!$isunknown(scan_out[chain]))
        known_at = step;
      sent.push_back(1'b0);
      scan_in[chain] = 1'b0;
      step++;
    end
    if (known_at < 0) begin
      $display("scan_shift: chain %0d FAIL scan_out[%0d] stays unknown after %0d shifts", chain, chain, max_length);
      return;
    end
    flush_value = seen[known_at];
    inverted = flush_value;
    $display("scan_shift: chain %0d scan_out known after %0d shifts%s", chain, known_at,
             inverted ? ", inverted" : "");

    // Measure the length again with a single marker bit
    wait_shift_edge(chain);
    seen.push_back(scan_out[chain]);
    sent.push_back(1'b1);
    scan_in[chain] = 1'b1;
    step++;
    for (int count = 0; marker_at < 0 && count <= max_length; count++) begin
      wait_shift_edge(chain);
      seen.push_back(scan_out[chain]);
      if (scan_out[chain] !== flush_value)
        marker_at = step - (known_at + 1);
      sent.push_back(1'b0);
      scan_in[chain] = 1'b0;
      step++;
    end
    if (marker_at < 0) begin
      $display("scan_shift: chain %0d FAIL the marker bit never reached scan_out[%0d] in %0d shifts", chain, chain,
               max_length);
      return;
    end
    length = marker_at;
    $display("scan_shift: chain %0d marker out after %0d shifts", chain, length);

    // Compare with the traced length
    if (length != known_at) begin
      $display("scan_shift: chain %0d FAIL the flush gives %0d flops and the marker %0d", chain, known_at, length);
      errors++;
    end
    if (traced_length[chain] < 0) begin
      $display("scan_shift: chain %0d FAIL no traced length", chain);
      errors++;
    end else if (traced_length[chain] != length) begin
      $display("scan_shift: chain %0d FAIL %0d flops by shifting, %0d traced in the netlist", chain, length,
               traced_length[chain]);
      errors++;
    end else if (traced_inverted[chain] != int'(inverted)) begin
      $display("scan_shift: chain %0d FAIL inversion %0d by shifting, %0d traced", chain, inverted,
               traced_inverted[chain]);
      errors++;
    end

    // Shift a random pattern and drain it
    // Every output from the marker on is compared with the input length steps before it.
    state = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ chain;
    pattern_end = step + 2 * length + EXTRA_PATTERN;
    $display("scan_shift: chain %0d shifting %0d random bits", chain, pattern_end - step);
    while (step < pattern_end + length) begin
      wait_shift_edge(chain);
      seen.push_back(scan_out[chain]);
      if (step < pattern_end) begin
        state = next_random(state);
        sent.push_back(state[31]);
      end else begin
        sent.push_back(1'b0);
      end
      scan_in[chain] = sent[step];
      step++;
    end
    for (int index = known_at + 1 + length; index < step; index++) begin
      if (seen[index] !== (sent[index - length] ^ inverted)) begin
        if (errors < 8)
          $display("scan_shift: chain %0d FAIL step %0d reads %b, expected %b", chain, index, seen[index],
                   sent[index - length] ^ inverted);
        errors++;
      end
    end
    if (errors == 0) begin
      chain_passed[chain] = 1'b1;
      $display("scan_shift: chain %0d PASS %0d flops, %0d outputs compared", chain, length, step - (known_at + 1 + length));
    end else begin
      $display("scan_shift: chain %0d FAIL with %0d errors", chain, errors);
    end
  endtask

  // Run every chain at once
  initial begin
    int passed;

    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      traced_length[chain] = -1;
      traced_inverted[chain] = 0;
      void'($value$plusargs($sformatf("chain_length_%0d=%%d", chain), traced_length[chain]));
      void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), traced_inverted[chain]));
      if (traced_length[chain] < 0)
        $display("scan_shift: chain %0d has no traced length", chain);
      else
        $display("scan_shift: chain %0d traced length %0d", chain, traced_length[chain]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        run_chain(index);
      join_none
    end
    wait fork;

    // Report the result
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      passed += chain_passed[chain];
    if (passed == CHAINS) begin
      $display("SCAN SHIFT PASS %0d of %0d chains", passed, CHAINS);
      $finish;
    end
    $display("SCAN SHIFT FAIL %0d of %0d chains passed", passed, CHAINS);
    $fatal(1, "scan shift failed");
  end

  // End a run that hangs
  initial begin
    #1;
    #(40.0 * (5 * max_length + 200));
    $display("SCAN SHIFT FAIL time-out");
    $fatal(1, "scan shift timed out");
  end
endmodule
