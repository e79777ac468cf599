// Obelisk-OFM top-level testbench
`timescale 1ns/1ps
module ofm_tb;
  import ofm_tb_pkg::*;

  // Clocks and resets
  logic   clk_core = 1'b0;
  logic   clk_video = 1'b0;
  logic   rst_core_n = 1'b1;
  logic   rst_video_n = 1'b1;
  real    period_ns = 8.5106;
  longint core_half_ps;
  longint video_half_ps = 6734;
  longint video_start_ps;
  longint core_cycles = 0;

  localparam longint RESET_PS = 170000;

  // Block ports
  logic        vid_live_valid;
  logic        vid_live_ready;
  logic [15:0] vid_live_data;
  logic        vid_live_sof;
  logic        vid_live_eol;
  logic        vid_prev_valid;
  logic        vid_prev_ready;
  logic [15:0] vid_prev_data;
  logic        vid_prev_sof;
  logic        vid_prev_eol;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_phase;
  logic        vm_valid = 1'b0;
  logic        vm_ready;
  logic [63:0] vm_data = '0;
  logic        flt_frozen;
  logic        flt_misaligned;
  logic        flt_untextured;
  logic        sts_verdict_valid;
  logic        sts_stream_error;
  logic        sts_irq;
  logic [7:0]  scan_out;

  obelisk_ofm dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out),
    .clk_video         (clk_video),
    .rst_video_n       (rst_video_n),
    .vid_live_valid    (vid_live_valid),
    .vid_live_sof      (vid_live_sof),
    .vid_live_eol      (vid_live_eol),
    .vid_live_data     (vid_live_data),
    .vid_live_ready    (vid_live_ready),
    .vid_prev_valid    (vid_prev_valid),
    .vid_prev_sof      (vid_prev_sof),
    .vid_prev_eol      (vid_prev_eol),
    .vid_prev_data     (vid_prev_data),
    .vid_prev_ready    (vid_prev_ready),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_phase         (axi_phase),
    .vm_valid          (vm_valid),
    .vm_ready          (vm_ready),
    .vm_data           (vm_data),
    .flt_frozen        (flt_frozen),
    .flt_misaligned    (flt_misaligned),
    .flt_untextured    (flt_untextured),
    .sts_verdict_valid (sts_verdict_valid),
    .sts_stream_error  (sts_stream_error),
    .sts_irq           (sts_irq)
  );

  // Drivers
  ofm_tb_stream u_live (
    .clk_video (clk_video),
    .live      (1'b1),
    .ready     (vid_live_ready),
    .valid     (vid_live_valid),
    .data      (vid_live_data),
    .sof       (vid_live_sof),
    .eol       (vid_live_eol)
  );

  ofm_tb_stream u_prev (
    .clk_video (clk_video),
    .live      (1'b0),
    .ready     (vid_prev_ready),
    .valid     (vid_prev_valid),
    .data      (vid_prev_data),
    .sof       (vid_prev_sof),
    .eol       (vid_prev_eol)
  );

  ofm_tb_axi u_axi (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .axi_phase (axi_phase),
    .awvalid   (axi_awvalid),
    .awready   (axi_awready),
    .awaddr    (axi_awaddr),
    .wvalid    (axi_wvalid),
    .wready    (axi_wready),
    .wdata     (axi_wdata),
    .wstrb     (axi_wstrb),
    .bvalid    (axi_bvalid),
    .bready    (axi_bready),
    .bresp     (axi_bresp),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .araddr    (axi_araddr),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp)
  );

  // Run state
  string  test_name = "";
  int     errors = 0;
  bit     monitors_on = 1'b0;
  realtime watchdog_ns = 2.0e6;

  // ------------------------------------------------------------------
  // Messages

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void note(string message);
    $display("[%10.3f us] %s", now_us(), message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0.3f us] %s", now_us(), message);
  endfunction

  function automatic int total_errors();
    return errors + u_axi.errors;
  endfunction

  task automatic finish_run();
    int count;
    count = total_errors();
    note($sformatf("%0d core cycles, %0d AXI reads, %0d AXI writes, %0d live and %0d previous beats",
                   core_cycles, u_axi.reads, u_axi.writes, u_live.accepted, u_prev.accepted));
    if (count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", count, test_name);
    $finish;
  endtask

  // Stop a run that has failed too often or hangs
  always @(posedge clk_core)
    if (total_errors() >= 25) begin
      $display("BENCH FAIL: too many errors");
      finish_run();
    end

  initial begin
    #(1ns);
    forever begin
      #(100us);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s exceeded %0.1f us", test_name, watchdog_ns / 1000.0));
        dump_status();
        finish_run();
      end
    end
  end

  // Print the block's status registers when the port is free
  task automatic dump_status();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [11:0] addr [$];
    if (u_axi.busy) begin
      note("AXI port busy, no status read");
      return;
    end
    u_axi.busy = 1'b1;
    addr = {ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_FRAME_COUNT, ADDR_BLOCK_CYCLES, ADDR_PROGRESS, ADDR_STREAM_STATUS,
            ADDR_SAMPLE_STATUS, ADDR_LOG_FRAME, ADDR_LOG_COUNT};
    foreach (addr[i]) begin
      u_axi.read(addr[i], data, resp);
      note($sformatf("register %03h reads %h", addr[i], data));
    end
    note($sformatf("live beat %0d ready %b, previous beat %0d ready %b", u_live.frame_beat, vid_live_ready,
                   u_prev.frame_beat, vid_prev_ready));
    u_axi.unlock();
  endtask

  // ------------------------------------------------------------------
  // Clocks

  // Wait a number of picoseconds (up to about 1 ms) with delays of constant length, ending on a 1 ps delay.
  // A process that writes a clock or reset pin after a delay of variable length makes the simulator
  // evaluate the block's logic in its trigger phase, which costs about a third of the run time.
  task automatic delay_ps(longint value);
    for (int k = 29; k >= 0; k--)
      if (value > 1 && value - 1 >= (64'd1 << k)) begin
        case (k)
          0:  #1ps;
          1:  #2ps;
          2:  #4ps;
          3:  #8ps;
          4:  #16ps;
          5:  #32ps;
          6:  #64ps;
          7:  #128ps;
          8:  #256ps;
          9:  #512ps;
          10: #1024ps;
          11: #2048ps;
          12: #4096ps;
          13: #8192ps;
          14: #16384ps;
          15: #32768ps;
          16: #65536ps;
          17: #131072ps;
          18: #262144ps;
          19: #524288ps;
          20: #1048576ps;
          21: #2097152ps;
          22: #4194304ps;
          23: #8388608ps;
          24: #16777216ps;
          25: #33554432ps;
          26: #67108864ps;
          27: #134217728ps;
          28: #268435456ps;
          default: #536870912ps;
        endcase
        value -= 64'd1 << k;
      end
    #1ps;
  endtask

  // Start the clocks after the run settings are read at time 0
  initial begin
    #1ps;
    if (core_half_ps == 4255)
      forever
        #4255ps clk_core = ~clk_core;
    forever begin
      delay_ps(core_half_ps);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #1ps;
    delay_ps(video_start_ps);
    forever
      #6734ps clk_video = ~clk_video;
  end

  always @(posedge clk_core)
    core_cycles++;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Whether a time lies at least 60 ps from every edge of both clocks, which start 1 ps after time 0
  function automatic bit clear_of_edges(longint t);
    longint core_offset;
    longint video_offset;
    core_offset = (t - 1) % core_half_ps;
    video_offset = (t - 1 - video_start_ps) % video_half_ps;
    return core_offset >= 60 && core_half_ps - core_offset >= 60
        && video_offset >= 60 && video_half_ps - video_offset >= 60;
  endfunction

  // ------------------------------------------------------------------
  // Reset monitors

  int core_low = 0;
  int core_high = 0;
  int core_low_video = 0;
  int video_low_video = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      core_low++;
      core_high = 0;
    end else begin
      core_high++;
      core_low = 0;
    end
    if (monitors_on) begin

      // Check the core ports in reset
      if (core_low > 3) begin
        if (vm_ready !== 1'b0)
          fail("vm_ready is not low during the core reset");
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
          fail($sformatf("AXI ready high during the core reset (aw %b w %b ar %b)", axi_awready, axi_wready, axi_arready));
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
          fail("AXI response valid during the core reset");
        if ({flt_frozen, flt_misaligned, flt_untextured, sts_verdict_valid, sts_stream_error, sts_irq} !== 6'b0)
          fail("fault or status output not low during the core reset");
      end

      // Check the core ports out of reset
      if (core_high > 8) begin
        if (vm_ready !== 1'b1)
          fail($sformatf("vm_ready is %b while the core is out of reset", vm_ready));
        if ($isunknown({axi_phase, flt_frozen, flt_misaligned, flt_untextured, sts_verdict_valid, sts_stream_error, sts_irq}))
          fail("unknown value on a fault, status or phase output");
        if (scan_out !== 8'h00)
          fail($sformatf("scan_out is %h with scan_mode low", scan_out));
      end
    end
  end

  always @(posedge clk_video) begin
    core_low_video = rst_core_n === 1'b0 ? core_low_video + 1 : 0;
    video_low_video = rst_video_n === 1'b0 ? video_low_video + 1 : 0;
    if (monitors_on) begin

      // Check that no beat is accepted in reset
      if (core_low_video > 3 || video_low_video > 3) begin
        if (vid_live_ready !== 1'b0)
          fail($sformatf("vid_live_ready is %b with a reset pin low for %0d video cycles", vid_live_ready,
                         core_low_video > video_low_video ? core_low_video : video_low_video));
        if (vid_prev_ready !== 1'b0)
          fail($sformatf("vid_prev_ready is %b with a reset pin low for %0d video cycles", vid_prev_ready,
                         core_low_video > video_low_video ? core_low_video : video_low_video));
      end
      if ($isunknown({vid_live_ready, vid_prev_ready}))
        fail("unknown value on a video ready");
    end
  end

  // ------------------------------------------------------------------
  // Verdict monitor

  logic [2:0] verdict_flags [$];
  int         verdict_resets [$];
  int         core_resets = 0;
  int         verdicts_seen = 0;
  int         verdicts_checked = 0;
  event       verdict_seen;
  event       verdict_checked;
  logic [2:0] flags_before = 3'b000;
  logic       pulse_before = 1'b0;

  function automatic logic [2:0] flags_now();
    return {flt_untextured, flt_misaligned, flt_frozen};
  endfunction

  // Count core resets, so that each verdict knows whether one came after the verdict before
  always @(negedge rst_core_n)
    core_resets++;

  always @(posedge clk_core) begin
    if (monitors_on && core_high > 1) begin
      if (sts_verdict_valid === 1'b1) begin
        if (pulse_before === 1'b1)
          fail("sts_verdict_valid high for more than one cycle");
        verdict_flags.push_back(flags_now());
        verdict_resets.push_back(core_resets);
        verdicts_seen++;
        -> verdict_seen;
        note($sformatf("verdict %0d: frozen %b misaligned %b untextured %b", verdicts_seen, flt_frozen,
                       flt_misaligned, flt_untextured));
      end else if (flags_now() !== flags_before) begin
        fail($sformatf("flt_* changed from %b to %b without sts_verdict_valid", flags_before, flags_now()));
      end
    end
    flags_before = flags_now();
    pulse_before = sts_verdict_valid;
  end

  // ------------------------------------------------------------------
  // Vehicle samples

  // Register values written, for the samples and the register checks
  logic [31:0] shadow [logic [11:0]];

  bit          vm_busy = 1'b0;
  logic [15:0] sample_sequence = 16'd1;

  task automatic vm_lock();
    while (vm_busy)
      @(negedge clk_core);
    vm_busy = 1'b1;
  endtask

  task automatic vm_unlock();
    vm_busy = 1'b0;
  endtask

  // Offer one sample until it is taken; now = offer it at once
  task automatic vm_send(logic [63:0] sample, bit now = 0);
    if (!now)
      @(negedge clk_core);
    vm_valid = 1'b1;
    vm_data = sample;
    do
      @(posedge clk_core);
    while (vm_ready !== 1'b1);
    @(negedge clk_core);
    vm_valid = 1'b0;
  endtask

  // Offer samples in consecutive cycles
  task automatic vm_burst(logic [63:0] samples [$]);
    @(negedge clk_core);
    foreach (samples[i]) begin
      vm_valid = 1'b1;
      vm_data = samples[i];
      do
        @(posedge clk_core);
      while (vm_ready !== 1'b1);
      @(negedge clk_core);
    end
    vm_valid = 1'b0;
  endtask

  // The case's sample. Its yaw rate is replaced by one with the same yaw flow next to a step of that flow,
  // so that the latched yaw rate must be right to the bit for the expected flow to match.
  function automatic logic [63:0] case_sample_now();
    logic [15:0] yaw;
    yaw = step_yaw(case_sample[31:16], shadow[ADDR_CAL_FOCAL], shadow[ADDR_CAL_DT]);
    return make_sample(case_sample[15:0], yaw, sample_sequence, case_sample[55:48]);
  endfunction

  // The case's sample with the next sequence number
  function automatic logic [63:0] next_case_sample();
    sample_sequence++;
    return case_sample_now();
  endfunction

  // ------------------------------------------------------------------
  // Register access

  task automatic reset_shadow();
    foreach (REGS[i])
      if (REGS[i].writable != 0 && !REGS[i].w1c)
        shadow[REGS[i].addr] = REGS[i].reset;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    u_axi.read(addr, data, resp);
    if (resp !== (in_map(addr) ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("read of %03h answered %b", addr, resp));
    if (!in_map(addr) && data !== 32'h0)
      fail($sformatf("read outside the map at %03h returned %h", addr, data));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [1:0]  resp;
    logic [31:0] mask;
    u_axi.write(addr, data, strb, resp);
    if (resp !== (in_map(addr) ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("write of %03h answered %b", addr, resp));
    mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}} & writable_bits(addr);
    if (shadow.exists({addr[11:2], 2'b00}))
      shadow[{addr[11:2], 2'b00}] = (shadow[{addr[11:2], 2'b00}] & ~mask) | (data & mask);
  endtask

  task automatic check_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  // Write the case's registers
  task automatic apply_case_registers();
    for (int i = 0; i < reg_write_total; i++)
      reg_write(reg_writes[i][43:32], reg_writes[i][31:0]);
  endtask

  // ------------------------------------------------------------------
  // Frame expectations and verdict checks

  int  expected_frame [$];
  int  expected_number [$];
  bit  expected_clear_irq [$];
  int  verdicts_since_reset = 0;
  bit  resend_samples = 1'b1;
  bit  check_log = 1'b1;

  task automatic expect_frame(int f, int number, bit clear_irq = 1'b1);
    expected_frame.push_back(f);
    expected_number.push_back(number);
    expected_clear_irq.push_back(clear_irq);
  endtask

  function automatic logic [63:0] expected(int f, int line);
    return expect_value[f][line];
  endfunction

  // Fault flags expected on flt_* and in STATUS bits 2:0 since the last verdict, the flags that the last verdict
  // raised and the core resets counted at that verdict
  logic [2:0] flags_expected = 3'b000;
  logic [2:0] raised_last = 3'b000;
  int         raised_resets = 0;

  // Expect the fault flags of a verdict that raises raw. With OFM_CONFIRM_FAULTS a flag is set only when the
  // verdict before, the last one since the core reset, raised it too. An aborted frame gives no verdict, so it
  // changes nothing here.
  task automatic confirm_flags(logic [2:0] raw, int resets);
    logic [2:0] previous;
    previous = resets == raised_resets ? raised_last : 3'b000;
`ifdef OFM_CONFIRM_FAULTS
    flags_expected = raw & previous;
`else
    flags_expected = raw;
`endif
    raised_last = raw;
    raised_resets = resets;
  endtask

  // Compare the verdict registers and the readable log half with expect_F
  task automatic check_verdict_registers(int f, int number, logic [2:0] flags, string what);
    logic [31:0] frame_before;
    logic [31:0] frame_after;
    logic [31:0] low;
    logic [31:0] high;
    int          stored;

    check_reg(ADDR_STATUS, {29'h0, flags}, 32'h7, {what, " STATUS"});
    check_reg(ADDR_REGION_VERDICT_A, expected(f, 1), 32'hFFFF_FFFF, {what, " REGION_VERDICT_A"});
    check_reg(ADDR_REGION_VERDICT_B, expected(f, 2), 32'hFFFF_FFFF, {what, " REGION_VERDICT_B"});
    for (int r = 0; r < 12; r++) begin
      check_reg(ADDR_REGION_TALLY + 12'(8 * r), expected(f, 3 + 2 * r), 32'hFFFF_FFFF,
                $sformatf("%s REGION_TALLY_A[%0d]", what, r));
      check_reg(ADDR_REGION_TALLY + 12'(8 * r + 4), expected(f, 4 + 2 * r), 32'hFFFF_FFFF,
                $sformatf("%s REGION_TALLY_B[%0d]", what, r));
    end
    check_reg(ADDR_LOG_COUNT, expected(f, 27), 32'hFFFF_FFFF, {what, " LOG_COUNT"});
    reg_read(ADDR_LOG_FRAME, frame_before);
    if (frame_before !== {15'h0, 1'b1, 16'(number)})
      fail($sformatf("%s LOG_FRAME reads %h, expected frame %0d with bit 16 set", what, frame_before, number));
    if (!check_log)
      return;

    // Walk the stored entries
    stored = int'(expected(f, 27) & 64'hFF);
    for (int i = 0; i < stored; i++) begin
      reg_read(ADDR_LOG_ENTRY + 12'(8 * i), low);
      reg_read(ADDR_LOG_ENTRY + 12'(8 * i + 4), high);
      if ({high, low} !== expected(f, 28 + i))
        fail($sformatf("%s log entry %0d reads %h, expected %h", what, i, {high, low}, expected(f, 28 + i)));
    end
    reg_read(ADDR_LOG_FRAME, frame_after);
    if (frame_after !== frame_before)
      fail($sformatf("%s LOG_FRAME changed during the log walk (%h to %h)", what, frame_before, frame_after));
  endtask

  task automatic check_verdict(int index, logic [2:0] flags, int resets);
    int          f;
    int          number;
    bit          clear_irq;
    logic [31:0] data;
    logic [31:0] votes_a;
    logic [31:0] votes_b;
    logic [31:0] irq;
    logic [31:0] enable;
    string       what;

    if (expected_frame.size() == 0) begin
      fail($sformatf("verdict %0d with no frame expected", index));
      return;
    end
    f = expected_frame.pop_front();
    number = expected_number.pop_front();
    clear_irq = expected_clear_irq.pop_front();
    verdicts_since_reset++;
    what = $sformatf("verdict %0d (%s)", index, f < 0 ? "no expectation" : frame_case[f]);

    // Keep the sample fresh
    if (resend_samples) begin
      vm_lock();
      vm_send(next_case_sample());
      vm_unlock();
    end

    // A frame with no expectation gets only the frame checks, and the flags of its region votes
    if (f < 0) begin
      u_axi.lock();
      check_reg(ADDR_LOG_FRAME, {15'h0, 1'b1, 16'(number)}, 32'hFFFF_FFFF, {what, " LOG_FRAME"});
      check_reg(ADDR_FRAME_COUNT, verdicts_since_reset, 32'h0000_FFFF, {what, " FRAME_COUNT"});
      check_reg(ADDR_STATUS, {29'h0, flags}, 32'h7, {what, " STATUS"});

      // Take the raised flags from the region votes read back
      reg_read(ADDR_REGION_VERDICT_A, votes_a);
      reg_read(ADDR_REGION_VERDICT_B, votes_b);
      confirm_flags(flags_from_regions(votes_a, votes_b, shadow[ADDR_VOTE_THRESHOLDS]), resets);
      if (flags !== flags_expected)
        fail($sformatf("%s: flt_* (untextured, misaligned, frozen) %b, expected %b from the region votes", what,
                       flags, flags_expected));
      reg_read(ADDR_BLOCK_CYCLES, data);
      if (data[15:0] < 256 || data[15:0] > 280)
        fail($sformatf("%s: BLOCK_CYCLES[15:0] is %0d, outside 256..280", what, data[15:0]));
      if (clear_irq)
        reg_write(ADDR_IRQ_STATUS, 32'h13);
      u_axi.unlock();
      note($sformatf("%s checked without an expectation", what));
      return;
    end

    confirm_flags(expected(f, 0)[2:0], resets);
    if (flags !== flags_expected)
      fail($sformatf("%s: flt_* (untextured, misaligned, frozen) %b, expected %b (raised %b)", what, flags,
                     flags_expected, expected(f, 0)[2:0]));

    u_axi.lock();
    check_verdict_registers(f, number, flags_expected, what);
    check_reg(ADDR_FRAME_COUNT, verdicts_since_reset, 32'h0000_FFFF, {what, " FRAME_COUNT"});
    reg_read(ADDR_BLOCK_CYCLES, data);
    if (data[15:0] < 256 || data[15:0] > 280)
      fail($sformatf("%s: BLOCK_CYCLES[15:0] is %0d, outside 256..280", what, data[15:0]));

    // Check the interrupt bits of the verdict
    reg_read(ADDR_IRQ_STATUS, irq);
    reg_read(ADDR_IRQ_ENABLE, enable);
    if (irq[0] !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS %h without the verdict bit", what, irq));
    if (irq[1] !== (expected(f, 0)[2:0] != 0))
      fail($sformatf("%s: IRQ_STATUS %h, fault bit expected %b", what, irq, expected(f, 0)[2:0] != 0));
    if (irq[4] !== (expected(f, 27)[19:8] > 128))
      fail($sformatf("%s: IRQ_STATUS %h, overflow bit expected %b", what, irq, expected(f, 27)[19:8] > 128));
    @(posedge clk_core);
    if (sts_irq !== |(irq[4:0] & enable[4:0]))
      fail($sformatf("%s: sts_irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, sts_irq, irq, enable));
    if (clear_irq) begin
      reg_write(ADDR_IRQ_STATUS, 32'h13);
      check_reg(ADDR_IRQ_STATUS, 32'h0, 32'h13, {what, " IRQ_STATUS after clearing"});
    end
    u_axi.unlock();
    note($sformatf("%s checked", what));
  endtask

  initial begin
    int index;
    index = 0;
    forever begin
      while (verdicts_seen <= index)
        @(verdict_seen);
      index++;
      check_verdict(index, verdict_flags.pop_front(), verdict_resets.pop_front());
      verdicts_checked = index;
      -> verdict_checked;
    end
  end

  task automatic wait_verdicts(int count);
    while (verdicts_checked < count)
      @(verdict_checked);
  endtask

  // ------------------------------------------------------------------
  // Streams

  bit live_complete = 1'b0;
  bit prev_complete = 1'b0;

  // Send frames back to back on one stream, then drop valid. A tail of beats from the end of a frame, which
  // carry no sof, goes first.
  task automatic play_stream(bit live, int frames [$], bit now, int tail = 0);
    if (tail > 0) begin
      if (live) begin
        u_live.send(frames[0], FRAME_BEATS - tail, tail, now);
        if (!u_live.completed)
          return;
      end else begin
        u_prev.send(frames[0], FRAME_BEATS - tail, tail, now);
        if (!u_prev.completed)
          return;
      end
    end
    foreach (frames[i]) begin
      if (live) begin
        u_live.send(frames[i], 0, FRAME_BEATS, now && i == 0 && tail == 0);
        if (!u_live.completed)
          return;
      end else begin
        u_prev.send(frames[i], 0, FRAME_BEATS, now && i == 0 && tail == 0);
        if (!u_prev.completed)
          return;
      end
    end
    if (live) begin
      u_live.idle();
      live_complete = 1'b1;
    end else begin
      u_prev.idle();
      prev_complete = 1'b1;
    end
  endtask

  task automatic play(int frames [$], bit now = 0, int live_tail = 0, int prev_tail = 0);
    live_complete = 1'b0;
    prev_complete = 1'b0;
    fork
      play_stream(1'b1, frames, now, live_tail);
      play_stream(1'b0, frames, now, prev_tail);
    join_none
  endtask

  // Stop both streams; hold = keep offering the current beats
  task automatic stop_streams(bit hold);
    fork
      u_live.stop();
      u_prev.stop();
    join
    if (!hold)
      fork
        u_live.idle();
        u_prev.idle();
      join
  endtask

  task automatic wait_beats(longint live_beats, longint prev_beats);
    while (u_live.accepted < live_beats || u_prev.accepted < prev_beats)
      @(posedge clk_video);
  endtask

  // ------------------------------------------------------------------
  // Bring-up

  task automatic load(string name, int first = 0);
    string problem;
    problem = load_case(name, first);
    if (problem != "") begin
      fail({"test case not readable: ", problem});
      finish_run();
    end
    note($sformatf("case %s: %0d frames, %0d register writes, sample %h", name, frame_total - first,
                   reg_write_total, case_sample));
    if (first == 0)
      sample_sequence = case_sample[47:32];
  endtask

  // Both pins low for about 300 ns, the video pin released a little after the core pin
  task automatic power_on_reset();
    longint length;
    length = 300000 + random_range(0, 20000);
    assert_reset(1'b1, 1'b1, 2000, length, length + random_range(0, 20000));
    wait_release();
  endtask

  // Power-on reset, case registers and the first sample
  task automatic bring_up();
    reset_shadow();

    // Assert both resets with a falling edge, so that asynchronous resets act
    power_on_reset();
    repeat (12)
      @(posedge clk_core);
    monitors_on = 1'b1;
    u_axi.checking = 1'b1;
    u_axi.lock();
    check_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after reset");
    apply_case_registers();
    u_axi.unlock();
    vm_lock();
    vm_send(case_sample_now());
    vm_unlock();
    note("block out of reset, case registers written, sample sent");
  endtask

  // ------------------------------------------------------------------
  // Reset pulses

  // The reset pins are driven only by a process that waits on delays of constant length, for the same
  // reason as the clocks.
  bit     reset_core_pin;
  bit     reset_video_pin;
  longint reset_at_ps = 0;
  longint reset_core_ps;
  longint reset_video_ps;
  int     resets_asserted = 0;
  int     resets_released = 0;
  event   reset_asserted;
  event   reset_released;

  task automatic drive_reset_pins();
    delay_ps(reset_at_ps - now_ps());
    if (reset_core_pin)
      rst_core_n = 1'b0;
    if (reset_video_pin)
      rst_video_n = 1'b0;
    resets_asserted++;
    -> reset_asserted;
    if (reset_core_pin && reset_video_pin && reset_video_ps > reset_core_ps) begin
      delay_ps(reset_core_ps);
      rst_core_n = 1'b1;
      delay_ps(reset_video_ps - reset_core_ps);
      rst_video_n = 1'b1;
    end else begin
      delay_ps(reset_core_pin ? reset_core_ps : reset_video_ps);
      if (reset_core_pin)
        rst_core_n = 1'b1;
      if (reset_video_pin)
        rst_video_n = 1'b1;
    end
    resets_released++;
    -> reset_released;
  endtask

  // Assert the reset pins at a time clear of clock edges, so that the release 170 ns later is clear too, and
  // return when they are low
  task automatic assert_reset(bit core, bit video, longint at_ps, longint length_ps = RESET_PS,
                              longint video_length_ps = RESET_PS);
    int count;
    if (at_ps <= now_ps())
      fail($sformatf("reset asked for %0d ps, which has passed", at_ps));
    while (at_ps <= now_ps() || !clear_of_edges(at_ps) || !clear_of_edges(at_ps + length_ps)
           || !clear_of_edges(at_ps + video_length_ps))
      at_ps += 37;
    reset_core_pin = core;
    reset_video_pin = video;
    reset_at_ps = at_ps;
    reset_core_ps = length_ps;
    reset_video_ps = video ? video_length_ps : length_ps;
    count = resets_asserted;
    fork
      drive_reset_pins();
    join_none
    while (resets_asserted == count)
      @(reset_asserted);
  endtask

  // Return in the time step in which the pins rise
  task automatic wait_release();
    while (resets_released < resets_asserted)
      @(reset_released);
  endtask

  // Registers that keep their values across a video reset
  localparam int KEPT_COUNT = REG_COUNT + 25;
  logic [31:0] kept [KEPT_COUNT];

  function automatic logic [11:0] kept_address(int i);
    if (i < REG_COUNT)
      return REGS[i].addr;
    if (i < REG_COUNT + 24)
      return ADDR_REGION_TALLY + 12'(4 * (i - REG_COUNT));
    return ADDR_LOG_ENTRY + 12'h4;
  endfunction

  function automatic logic [31:0] kept_mask(logic [11:0] addr);
    case (addr)
      ADDR_STATUS:        return 32'hFFFF_FFDF;
      ADDR_FRAME_COUNT:   return 32'h0000_FFFF;
      ADDR_BLOCK_CYCLES:  return 32'h0000_FFFF;
      ADDR_PROGRESS:      return 32'h0000_0000;
      ADDR_SAMPLE_STATUS: return 32'h00FF_0000;
      default:            return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic read_kept();
    for (int i = 0; i < KEPT_COUNT; i++)
      reg_read(kept_address(i), kept[i]);
  endtask

  task automatic compare_kept(string what);
    logic [31:0] data;
    logic [11:0] addr;
    for (int i = 0; i < KEPT_COUNT; i++) begin
      addr = kept_address(i);
      reg_read(addr, data);
      if ((data & kept_mask(addr)) !== (kept[i] & kept_mask(addr)))
        fail($sformatf("%s: register %03h changed from %h to %h", what, addr, kept[i], data));
      if (addr == ADDR_FRAME_COUNT && data[31:16] !== kept[i][31:16] + 16'd1)
        fail($sformatf("%s: FRAME_COUNT went from %h to %h, expected one more abort", what, kept[i], data));
    end
  endtask

  // Every register at its reset value, apart from what the first accesses changed
  task automatic check_reset_values(string what);
    logic [31:0] mask;
    foreach (REGS[i]) begin
      case (REGS[i].addr)
        ADDR_STATUS:        mask = 32'hFFFF_FFD7;
        ADDR_BLOCK_CYCLES:  mask = 32'h0000_FFFF;
        ADDR_PROGRESS:      mask = 32'hFFFF_0000;
        ADDR_SAMPLE_STATUS: mask = 32'h00FF_0000;
        default:            mask = 32'hFFFF_FFFF;
      endcase
      check_reg(REGS[i].addr, REGS[i].reset, mask, what);
    end
    for (int r = 0; r < 24; r++)
      check_reg(ADDR_REGION_TALLY + 12'(4 * r), 32'h0, 32'hFFFF_FFFF, what);
    check_reg(ADDR_LOG_ENTRY + 12'h4, 32'h0, 32'hFFFF_FFFF, {what, " LOG_ENTRY_HI"});
  endtask

  // Reset points: the reset is asserted at a set offset from a live beat entering its FIFO

  int      frame_number = 0;
  longint  pair_live = 0;
  longint  pair_prev = 0;
  int      restart_frames [$];

  function automatic logic [11:0] first_read_address(int k);
    case (k % 4)
      0:       return ADDR_ID;
      1:       return ADDR_CAL_FOCAL;
      2:       return ADDR_VOTE_THRESHOLDS;
      default: return ADDR_SAMPLE_STALE;
    endcase
  endfunction

  // One reset at the minimum length; restart 1 offers restart_frames on both streams in the first cycle after
  // it, restart 2 starts the live pairing program there, restart 0 leaves the streams as they are
  localparam int RESTART_NONE = 0;
  localparam int RESTART_BOTH = 1;
  localparam int RESTART_LIVE = 2;

  logic [31:0] first_data;
  logic [1:0]  first_resp;
  bit          first_done;
  logic [63:0] first_sample;

  task automatic first_accesses(logic [11:0] addr, bit now);

    // Offer early accesses only after the block has had its synchronizer cycles to enter reset
    if (!now)
      repeat (4)
        @(posedge clk_core);
    fork
      vm_send(first_sample, now);
      u_axi.read(addr, first_data, first_resp, now);
    join
    first_done = 1'b1;
  endtask

  task automatic reset_point(bit core, bit video, int k, longint at_ps, int restart, bit compare, string what);
    logic [11:0] first_addr;
    logic [31:0] first_value;
    bit          early;

    early = k % 2 == 1;
    first_addr = first_read_address(k);
    if (core || first_addr == ADDR_ID)
      first_value = reset_value(first_addr);
    else
      first_value = shadow[first_addr];

    // Keep AXI and samples free of transfers across the reset
    u_axi.lock();
    vm_lock();
    first_sample = next_case_sample();
    first_done = 1'b0;
    assert_reset(core, video, at_ps);
    note($sformatf("%s %0d: reset asserted at live beat %0d of the frame", what, k, u_live.frame_beat));

    // On odd points keep offering the beats and offer the sample and read during the reset
    if (restart == RESTART_BOTH)
      stop_streams(early);
    if (early)
      fork
        first_accesses(first_addr, 1'b0);
      join_none
    wait_release();

    // Offer the accesses in the first cycle after the reset
    pair_live = u_live.accepted;
    pair_prev = u_prev.accepted;
    if (restart == RESTART_BOTH)
      play(restart_frames, 1'b1);
    if (restart == RESTART_LIVE)
      fork
        live_pairing_program();
      join_none
    if (!early)
      first_accesses(first_addr, 1'b1);
    while (!first_done)
      @(posedge clk_core);
    if (first_resp !== RESP_OKAY || first_data !== first_value)
      fail($sformatf("%s %0d: first read of %03h after the reset gave %h (%b), expected %h", what, k, first_addr,
                     first_data, first_resp, first_value));
    vm_unlock();

    // Check the registers after the reset
    if (core) begin
      verdicts_since_reset = 0;
      frame_number = 0;
      reset_shadow();
      check_reset_values($sformatf("%s %0d", what, k));
      check_reg(ADDR_SAMPLE_STATUS, {16'h0, first_sample[47:32]}, 32'h00FF_FFFF, $sformatf("%s %0d sample", what, k));
      check_reg(ADDR_STATUS, 32'h8, 32'h8, $sformatf("%s %0d good sample", what, k));
      apply_case_registers();
    end else begin
      frame_number++;
      if (compare)
        compare_kept($sformatf("%s %0d", what, k));
      check_reg(ADDR_SAMPLE_STATUS, {16'h0, first_sample[47:32]}, 32'h0000_FFFF, $sformatf("%s %0d sample", what, k));
    end
    u_axi.unlock();
  endtask

  // Live stream after a reset between the start-of-frame beats: two rows of frame 0, then frame 1 beside the
  // previous stream's frame 1
  task automatic live_pairing_program();
    int done;
    done = u_prev.frames_done;
    u_live.send(0, 0, 2 * ROW_BEATS, 1'b1);
    u_live.idle();
    while (u_prev.frames_done <= done)
      @(posedge clk_video);
    u_live.send(1, 0, FRAME_BEATS);
    u_live.idle();
  endtask

  // Sweep the reset over eight video cycles and the core phases after a beat crossing, from random traffic
  task automatic reset_sweep(bit core, bit video, int points, string what);
    longint settle;
    longint reference;
    longint offset;

    for (int k = 0; k < points; k++) begin
      settle = k % 4 == 3 ? random_range(7700, 8300) : random_range(40, 1500);
      wait_beats(pair_live + settle, pair_prev + settle);
      if (video && !core) begin
        u_axi.lock();
        read_kept();
        u_axi.unlock();
      end
      @(u_live.taken);
      reference = longint'(u_live.accept_time * 1000.0);
      offset = (k % 8) * 2 * video_half_ps + ((3 * k + k / 8) % 8) * core_half_ps / 4 + 20;
      reset_point(core, video, k, reference + offset, RESTART_BOTH, 1'b1, what);
    end
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic run_one_frame(string name);
    int frames [$];
    load(name);
    bring_up();
    expect_frame(0, 0);
    frames = {0};
    play(frames);
    wait_verdicts(1);
  endtask

  // Frames of a case back to back with no idle beat
  task automatic run_all_frames(string name);
    int frames [$];
    load(name);
    bring_up();
    for (int f = 0; f < frame_total; f++) begin
      expect_frame(f, f);
      frames.push_back(f);
    end
    play(frames);
    wait_verdicts(frame_total);
  endtask

  // Poll PROGRESS until a frame is being processed and check its number. Streams that have sent every beat
  // without a pair end the run, since no verdict can follow.
  task automatic wait_pair(int number, string what);
    logic [31:0] progress;
    forever begin
      u_axi.lock();
      reg_read(ADDR_PROGRESS, progress);
      u_axi.unlock();
      if (progress[13] === 1'b1)
        break;
      if (live_complete && prev_complete) begin
        fail($sformatf("%s: both streams sent every beat and no frame pair formed", what));
        dump_status();
        finish_run();
      end
      repeat (64)
        @(posedge clk_core);
    end
    if (progress[31:16] !== 16'(number))
      fail($sformatf("%s: PROGRESS %h, expected frame %0d", what, progress, number));
    else
      note($sformatf("%s: frame %0d is being processed", what, number));
  endtask

  // After a video reset, both streams offer the end of a frame and then the case's frames with no idle beat,
  // the previous stream 400 to 800 beats behind the live one, so each live frame must pair with its previous
  // frame. Then a live start of frame taken straight after the frames while the previous stream starts its next
  // frame without sof. The live frame never pairs, so the abort leaves the frame number alone. Last, the live
  // stream runs 8 to 63 beats ahead and a video reset comes 0 to 2 core cycles after its start of frame 0 is
  // taken, before the previous one is. Previous frame 0 must be given up and live frame 1 must pair with previous
  // frame 1 as frame 2.
  task automatic test_back_to_back();
    int          frames [$];
    logic [31:0] count_before;
    int          tail;
    int          lag;
    int          cycles;
    longint      start;
    longint      prev_start;

    load("back_to_back");
    bring_up();
    tail = random_range(2000, 4000);
    lag = random_range(400, 800);
    assert_reset(1'b0, 1'b1, now_ps() + 1000 + random_range(0, 20000));
    wait_release();
    note($sformatf("video reset, then %0d live and %0d previous beats from the end of a frame before frame 0",
                   tail, tail + lag));
    for (int f = 0; f < frame_total; f++) begin
      expect_frame(f, f);
      frames.push_back(f);
    end
    play(frames, 1'b1, tail, tail + lag);
    wait_pair(0, "frames 400 to 800 beats apart");
    wait_verdicts(frame_total);
    while (!live_complete || !prev_complete)
      @(posedge clk_video);
    u_axi.lock();
    reg_read(ADDR_FRAME_COUNT, count_before);
    u_axi.unlock();

    // Let the live start of frame reach the writer before the previous stream's bad first beat
    u_live.send(0, 0, 8);
    u_live.idle();
    repeat (40)
      @(posedge clk_core);
    u_prev.send(0, 0, 8, 1'b0, INJECT_NO_SOF, 0);
    u_prev.idle();
    repeat (60)
      @(posedge clk_core);
    u_axi.lock();
    check_reg(ADDR_STREAM_STATUS, 32'h2, 32'hFFFF_FFFF, "previous frame without sof after a live sof");
    check_reg(ADDR_FRAME_COUNT, {count_before[31:16] + 16'd1, count_before[15:0]}, 32'hFFFF_FFFF,
              "previous frame without sof after a live sof, FRAME_COUNT");
    reg_write(ADDR_STREAM_STATUS, 32'h3);
    reg_write(ADDR_IRQ_STATUS, 32'h04);
    u_axi.unlock();

    // Start the previous stream a few beats behind the live one
    lag = random_range(8, 63);
    cycles = random_range(0, 2);
    frames = {0, 1};
    expect_frame(1, 2);
    live_complete = 1'b0;
    prev_complete = 1'b0;
    start = u_live.accepted;
    prev_start = u_prev.accepted;
    fork
      play_stream(1'b1, frames, 1'b0);
      begin
        while (u_live.accepted < start + lag)
          @(posedge clk_video);
        play_stream(1'b0, frames, 1'b0);
      end
    join_none

    // Reset the video side right after the live start of frame is taken
    while (u_live.accepted == start)
      @(u_live.taken);
    assert_reset(1'b0, 1'b1, now_ps() + 20 + cycles * 2 * core_half_ps);
    note($sformatf("video reset %0d core cycles after the live start of frame, the previous stream %0d beats behind",
                   cycles, lag));
    if (u_prev.accepted != prev_start)
      fail("the previous start of frame was taken before the video reset");
    wait_release();
    wait_pair(2, "reset between the start-of-frame beats");
    wait_verdicts(frame_total + 1);
  endtask

  // Sustained workload: longest block time against the time measured from outside
  task automatic test_workload();
    int          frames [$];
    longint      row_start [45];
    logic [31:0] progress;
    logic [31:0] cycles;
    logic [31:0] partial;
    bit          partial_read;
    int          row;
    int          last_row;
    real         average;
    int          longest;

    load("workload");
    bring_up();
    expect_frame(0, 0);
    frames = {0};
    play(frames);
    foreach (row_start[i])
      row_start[i] = -1;
    last_row = -1;
    partial_read = 1'b0;

    // Poll PROGRESS until the verdict
    while (verdicts_seen == 0) begin
      u_axi.lock();
      reg_read(ADDR_PROGRESS, progress);
      if (progress[13] === 1'b1) begin
        row = int'(progress[12:7]);
        if (row != last_row && row < 45 && row_start[row] < 0) begin
          row_start[row] = core_cycles;
          if (row > 0 && row_start[row - 1] >= 0)
            note($sformatf("block row %0d started, block row %0d took %0d cycles", row, row - 1,
                           row_start[row] - row_start[row - 1]));
          if (row == 2)
            $display("FIGURE steady_from_ns %0d", longint'($realtime));
          if (row == 44)
            $display("FIGURE steady_to_ns %0d", longint'($realtime));
        end
        last_row = row;
        if (row == 44 && !partial_read) begin
          reg_read(ADDR_BLOCK_CYCLES, cycles);
          partial = cycles[31:16];
          partial_read = 1'b1;
          note($sformatf("BLOCK_CYCLES[31:16] in block row 44: %0d", partial));
        end
      end
      u_axi.unlock();
      repeat (16)
        @(posedge clk_core);
    end
    wait_verdicts(1);

    // Compare the reported block time with the measured one
    u_axi.lock();
    reg_read(ADDR_BLOCK_CYCLES, cycles);
    u_axi.unlock();
    longest = int'(cycles[15:0]);
    if (row_start[1] < 0 || row_start[44] < 0 || !partial_read) begin
      fail("PROGRESS never showed block rows 1 and 44, so the block time could not be measured");
    end else begin
      average = real'(row_start[44] - row_start[1]) / (43.0 * 80.0);
      note($sformatf("block time: longest %0d cycles reported, %0.1f measured on average over block rows 1 to 43",
                     longest, average));
      if (real'(longest) < average)
        fail($sformatf("reported longest block time %0d is below the measured average %0.1f", longest, average));
      if (partial > longest || partial < 256)
        fail($sformatf("BLOCK_CYCLES[31:16] in block row 44 was %0d, final longest %0d", partial, longest));
    end
    if (longest > 280)
      fail($sformatf("longest block time %0d exceeds 280 cycles", longest));
    $display("FIGURE block_cycles %0d", longest);
  endtask

  // Poll PROGRESS until it shows a frame number and at least a block row and column. Bit 13 must be set
  // while the block position moves on.
  bit progress_flag_failed = 1'b0;

  task automatic wait_progress(int number, int row, int column);
    logic [31:0] progress;
    logic [31:0] last;
    last = '1;
    forever begin
      u_axi.lock();
      reg_read(ADDR_PROGRESS, progress);
      u_axi.unlock();
      if (progress[31:16] == last[31:16] && progress[12:0] != last[12:0] && progress[13] !== 1'b1
          && !progress_flag_failed) begin
        fail($sformatf("PROGRESS %h: block position moves from %h while bit 13 is low", progress, last[12:0]));
        progress_flag_failed = 1'b1;
      end
      last = progress;
      if (int'(progress[31:16]) == number
          && (int'(progress[12:7]) > row || (int'(progress[12:7]) == row && int'(progress[6:0]) >= column)))
        return;
      if (int'(progress[31:16]) > number) begin
        fail($sformatf("PROGRESS %h passed frame %0d before block row %0d column %0d was seen", progress, number,
                       row, column));
        return;
      end
      repeat (16)
        @(posedge clk_core);
    end
  endtask

  // Misaligned scene, then the mixed scene right behind it: log overflow, frame 0's log read while frame 1
  // writes its own, a low word read before the half swap and its high word after it, and the mixed frame's
  // register write and sample, made during frame 0, taking effect with frame 1
  task automatic test_misaligned();
    int          frames [$];
    int          entry;
    int          stored;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] again;
    logic [31:0] frame_word;
    logic [63:0] old_entry;

    load("misaligned");
    bring_up();
    load("mixed", 1);
    frames = {0, 1};
    expect_frame(0, 0);
    expect_frame(1, 1);
    stored = int'(expect_value[0][27] & 64'hFF);
    if (expect_value[0][27][19:8] <= 128)
      fail($sformatf("%s has %0d outliers, so the log does not overflow", frame_case[0], expect_value[0][27][19:8]));
    play(frames);

    // Give frame 1 its registers and sample once frame 0 is being searched
    wait_progress(0, 1, 0);
    u_axi.lock();
    apply_case_registers();
    u_axi.unlock();
    vm_lock();
    vm_send(next_case_sample());
    vm_unlock();
    note("registers and sample of the mixed scene sent during frame 0");
    wait_verdicts(1);

    // Change every sampled register once frame 1 is being searched; frame 1 must still match the model
    wait_progress(1, 0, 1);
    u_axi.lock();
    reg_write(ADDR_CAL_FOCAL, 32'd700);
    reg_write(ADDR_CAL_HEIGHT, 32'd2000);
    reg_write(ADDR_CAL_HORIZON, 32'd40);
    reg_write(ADDR_CAL_CENTER, 32'd200);
    reg_write(ADDR_CAL_DT, 32'd30000);
    reg_write(ADDR_FLOW_MARGIN, 32'd8);
    reg_write(ADDR_TEX_MIN, 32'd200);
    reg_write(ADDR_FROZEN_SAD, 32'd0);
    reg_write(ADDR_FLAT_SAD, 32'd1000);
    reg_write(ADDR_VOTE_MIN, 32'd10);
    reg_write(ADDR_VOTE_THRESHOLDS, 32'h0011_1111);
    reg_write(ADDR_SAMPLE_STALE, 32'd0);
    u_axi.unlock();
    note("calibration, class and vote registers changed during frame 1");

    // Walk frame 0's log while frame 1 writes its own
    for (int walk = 0; walk < 24; walk++) begin
      u_axi.lock();
      for (int i = 0; i < stored; i++) begin
        reg_read(ADDR_LOG_ENTRY + 12'(8 * i), low);
        reg_read(ADDR_LOG_ENTRY + 12'(8 * i + 4), high);
        if ({high, low} !== expect_value[0][28 + i])
          fail($sformatf("log walk %0d during frame 1: entry %0d reads %h, expected %h", walk, i, {high, low},
                         expect_value[0][28 + i]));
      end
      reg_read(ADDR_LOG_FRAME, frame_word);
      if (frame_word !== 32'h0001_0000)
        fail($sformatf("LOG_FRAME %h during frame 1", frame_word));
      u_axi.unlock();
    end
    note("frame 0's log read back 24 times during frame 1");

  // Read a low word before the swap and its high word after it
    entry = stored - 1;
    old_entry = expect_value[0][28 + entry];
    wait_progress(1, 44, 79);
    u_axi.lock();
    reg_read(ADDR_LOG_ENTRY + 12'(8 * entry), low);
    if (verdicts_seen != 1)
      fail("the low-word read before the half swap came too late");
    if (low !== old_entry[31:0])
      fail($sformatf("LOG_ENTRY_LO[%0d] before the swap reads %h, expected %h", entry, low, old_entry[31:0]));
    while (verdicts_seen < 2)
      @(verdict_seen);
    repeat (4)
      @(posedge clk_core);
    reg_read(ADDR_LOG_ENTRY + 12'(8 * entry + 4), high);
    reg_read(ADDR_LOG_ENTRY + 12'(8 * entry + 4), again);
    if (high !== old_entry[63:32] || again !== old_entry[63:32])
      fail($sformatf("LOG_ENTRY_HI[%0d] after the swap reads %h and %h, expected the captured %h", entry, high, again,
                     old_entry[63:32]));
    reg_read(ADDR_LOG_ENTRY + 12'(8 * entry), low);
    reg_read(ADDR_LOG_ENTRY + 12'(8 * entry + 4), high);
    if ({high, low} !== expect_value[1][28 + entry])
      fail($sformatf("log entry %0d of frame 1 reads %h, expected %h", entry, {high, low},
                     expect_value[1][28 + entry]));
    if (high === old_entry[63:32])
      fail($sformatf("log entry %0d has the same high word in both frames, so the capture is not shown", entry));
    u_axi.unlock();
    note("high word captured across the half swap");
    wait_verdicts(2);
    while (!live_complete || !prev_complete)
      @(posedge clk_video);
    sof_with_eol(1, "previous sof with eol after a whole frame");
  endtask

  // Expectation of frame f from the case's block results, the written registers and the sample, by the
  // specification's flow predictor, class rules, regions and log
  task automatic expect_from_blocks(int f, bit usable, logic [15:0] speed, logic [15:0] yaw);
    int          tally [12][4];
    int          counted;
    int          region;
    int          row;
    int          column;
    int          best;
    int          dx;
    int          dy;
    int          kind;
    int          margin;
    int          outliers;
    longint      travel;
    longint      fh;
    longint      ex_yaw;
    longint      yr;
    longint      xr;
    longint      den;
    longint      ex;
    longint      ey;
    logic [11:0] voted;
    logic [11:0] voted_frozen;
    logic [11:0] voted_untextured;
    logic [11:0] voted_misaligned;
    logic [2:0]  flags;
    logic [31:0] thresholds;

    for (int l = 0; l < EXPECT_LINES; l++)
      expect_value[f][l] = '0;
    foreach (tally[r, k])
      tally[r][k] = 0;
    travel = (longint'(speed) * longint'(shadow[ADDR_CAL_DT][15:0])) >> 18;
    fh = longint'(shadow[ADDR_CAL_FOCAL][9:0]) * longint'(shadow[ADDR_CAL_HEIGHT][11:0]);
    ex_yaw = yaw_flow(yaw, shadow[ADDR_CAL_FOCAL], shadow[ADDR_CAL_DT]);
    margin = int'(shadow[ADDR_FLOW_MARGIN][7:0]);
    outliers = 0;

    for (int b = 0; b < BLOCKS; b++) begin
      row = b / 80;
      column = b % 80;
      best = block_best_sad(b);
      dx = block_dx(b);
      dy = block_dy(b);

      // Predict the block's flow
      yr = 8 * row + 4 - longint'(shadow[ADDR_CAL_HORIZON][8:0]);
      xr = 8 * column + 4 - longint'(shadow[ADDR_CAL_CENTER][9:0]);
      ex = ex_yaw;
      ey = 0;
      if (yr > 0) begin
        den = fh + yr * travel;
        if (den != 0) begin
          ey = -((yr * yr * travel * 16) / den);
          ex = ex_yaw - (xr > 0 ? 1 : xr < 0 ? -1 : 0) * (((xr < 0 ? -xr : xr) * yr * travel * 16) / den);
        end
      end
      ex = ex > 2047 ? 2047 : ex < -2048 ? -2048 : ex;
      ey = ey > 2047 ? 2047 : ey < -2048 ? -2048 : ey;

      // Take the first class whose rule holds
      if (block_second_sad(b) - best < int'(shadow[ADDR_TEX_MIN]) && best <= int'(shadow[ADDR_FLAT_SAD]))
        kind = 3;
      else if (dx == 0 && dy == 0 && best <= int'(shadow[ADDR_FROZEN_SAD]))
        kind = 2;
      else if (!usable || ex - margin < 16 * (column == 0 ? 0 : column == 1 ? -8 : -16)
               || ex + margin > 16 * (column == 79 ? 0 : column == 78 ? 8 : 15)
               || ey - margin < 16 * (row == 0 ? 0 : -8) || ey + margin > 16 * (row == 44 ? 0 : 7))
        kind = 4;
      else if ((16 * dx - ex <= margin && ex - 16 * dx <= margin) && (16 * dy - ey <= margin && ey - 16 * dy <= margin))
        kind = 0;
      else
        kind = 1;
      if (kind == 4)
        continue;
      region = (row / 15) * 4 + column / 20;
      tally[region][kind]++;

      // Log the first 128 outliers in raster order
      if (kind == 1) begin
        if (outliers < 128)
          expect_value[f][28 + outliers] = {2'b00, 12'(ey), 12'(ex), 14'(best), 5'(dy), 6'(dx), 6'(row), 7'(column)};
        outliers++;
      end
    end

    // Vote as the specification's region rules say
    thresholds = shadow[ADDR_VOTE_THRESHOLDS];
    voted = '0;
    voted_frozen = '0;
    voted_untextured = '0;
    voted_misaligned = '0;
    for (int r = 0; r < 12; r++) begin
      counted = tally[r][0] + tally[r][1] + tally[r][2] + tally[r][3];
      if (counted < int'(shadow[ADDR_VOTE_MIN]))
        continue;
      voted[r] = 1'b1;
      if (16 * tally[r][2] >= int'(thresholds[3:0]) * counted)
        voted_frozen[r] = 1'b1;
      else if (16 * tally[r][3] >= int'(thresholds[7:4]) * counted)
        voted_untextured[r] = 1'b1;
      else if (16 * tally[r][1] >= int'(thresholds[11:8]) * counted)
        voted_misaligned[r] = 1'b1;
    end
    flags[0] = $countones(voted_frozen) >= int'(thresholds[15:12]);
    flags[1] = $countones(voted_misaligned) >= int'(thresholds[23:20]);
    flags[2] = $countones(voted_untextured) >= int'(thresholds[19:16]);

    // Fill the lines in the order of expect_F.hex
    expect_value[f][0] = {61'd0, flags};
    expect_value[f][1] = {32'd0, 4'd0, voted_frozen, 4'd0, voted};
    expect_value[f][2] = {32'd0, 4'd0, voted_misaligned, 4'd0, voted_untextured};
    for (int r = 0; r < 12; r++) begin
      expect_value[f][3 + 2 * r] = {32'd0, 7'd0, 9'(tally[r][1]), 7'd0, 9'(tally[r][0])};
      expect_value[f][4 + 2 * r] = {32'd0, 7'd0, 9'(tally[r][3]), 7'd0, 9'(tally[r][2])};
    end
    expect_value[f][27] = {44'd0, 12'(outliers), 8'(outliers > 128 ? 128 : outliers)};
    frame_case[f] = {frame_case[f], usable ? " with the bench's calibration" : " without a usable sample"};
  endtask

  // Put the untextured rule on its SAD bound for the untextured case: TEX_MIN at its maximum, so that the rule
  // turns on the best SAD alone, and FLAT_SAD one below an odd best SAD, so that bit 0 of that SAD decides the
  // block's class. The block is the first whose best match lies at dx = -5 or +11, which lane 11 finds.
  task automatic set_flat_bound();
    int    chosen;
    string problem;
    problem = load_blocks("untextured", 0);
    if (problem != "") begin
      fail({"test case not readable: ", problem});
      finish_run();
    end
    chosen = -1;
    for (int b = 0; b < BLOCKS && chosen < 0; b++)
      if ((block_dx(b) == -5 || block_dx(b) == 11) && block_best_sad(b) % 2 == 1)
        chosen = b;
    if (chosen < 0) begin
      fail("untextured frame 0 has no odd best SAD at dx = -5 or +11");
      finish_run();
    end
    note($sformatf("block %0d has best SAD %0d at (%0d, %0d), FLAT_SAD set one below", chosen, block_best_sad(chosen),
                   block_dx(chosen), block_dy(chosen)));
    u_axi.lock();
    reg_write(ADDR_SAMPLE_STALE, 32'd0);
    reg_write(ADDR_TEX_MIN, 32'h3FFF);
    reg_write(ADDR_FLAT_SAD, 32'(block_best_sad(chosen) - 1));
    u_axi.unlock();
  endtask

  // Put one region's misaligned vote on bit 1 of its outlier count. The region has an outlier count with bit 1
  // set and votes neither frozen nor untextured. The outlier share is set so that it votes misaligned with its
  // count and would not with two outliers fewer, and VOTE_MIN to its counted blocks, so that it votes.
  task automatic set_outlier_bound(int f, logic [15:0] speed, logic [15:0] yaw);
    logic [31:0] thresholds;
    string       name;
    int          chosen;
    int          share;
    int          counted;
    int          outliers;
    int          frozen;
    int          untextured;

    thresholds = shadow[ADDR_VOTE_THRESHOLDS];
    chosen = -1;
    share = 0;
    counted = 0;
    outliers = 0;
    for (int r = 0; r < 12 && chosen < 0; r++) begin
      outliers = int'(expect_value[f][3 + 2 * r][24:16]);
      frozen = int'(expect_value[f][4 + 2 * r][8:0]);
      untextured = int'(expect_value[f][4 + 2 * r][24:16]);
      counted = int'(expect_value[f][3 + 2 * r][8:0]) + outliers + frozen + untextured;
      if (counted == 0 || outliers % 4 < 2 || 16 * frozen >= int'(thresholds[3:0]) * counted
          || 16 * untextured >= int'(thresholds[7:4]) * counted)
        continue;
      for (int s = 0; s < 16 && chosen < 0; s++)
        if (16 * (outliers - 2) < s * counted && s * counted <= 16 * outliers) begin
          chosen = r;
          share = s;
        end
    end
    if (chosen < 0) begin
      fail($sformatf("%s has no region whose misaligned vote can turn on bit 1 of its outlier count", frame_case[f]));
      return;
    end
    note($sformatf("region %0d: %0d outliers of %0d counted blocks, outlier share set to %0d and VOTE_MIN to %0d",
                   chosen, outliers, counted, share, counted));

    // Write the vote registers and make the expectation again with them
    u_axi.lock();
    reg_write(ADDR_VOTE_MIN, 32'(counted));
    reg_write(ADDR_VOTE_THRESHOLDS, {thresholds[31:12], 4'(share), thresholds[7:0]});
    u_axi.unlock();
    name = frame_case[f];
    expect_from_blocks(f, 1'b1, speed, yaw);
    frame_case[f] = name;
    if (expect_value[f][2][16 + chosen] !== 1'b1)
      fail($sformatf("region %0d does not vote misaligned in the expectation", chosen));
  endtask

  // Calibration and class rules from the bench's own expectation: one untextured frame with TEX_MIN 0, so every
  // flat block matches every candidate inside the frame with SAD 0 and is classed by its first candidate. Only
  // block (0, 0) has (0, 0) first, so a candidate outside the frame that is not masked takes its frozen class
  // away. A low focal length and camera height and the horizon near the top make the road flow of most blocks
  // depend on the low bits of its dividend, and the flat blocks of block row 1 fill the log with it.
  task automatic test_classes();
    int          frames [$];
    string       problem;
    logic [63:0] sample;
    load("untextured");
    problem = load_blocks("untextured", 0);
    if (problem != "") begin
      fail({"test case not readable: ", problem});
      finish_run();
    end
    bring_up();
    u_axi.lock();
    reg_write(ADDR_TEX_MIN, 32'd0);
    reg_write(ADDR_FROZEN_SAD, 32'd32);
    reg_write(ADDR_CAL_FOCAL, 32'd200);
    reg_write(ADDR_CAL_HEIGHT, 32'd60);
    reg_write(ADDR_CAL_HORIZON, 32'd5);
    u_axi.unlock();
    case_sample[15:0] = 16'd1000;
    sample = next_case_sample();
    vm_lock();
    vm_send(sample);
    vm_unlock();
    expect_from_blocks(0, 1'b1, sample[15:0], sample[31:16]);
    set_outlier_bound(0, sample[15:0], sample[31:16]);
    note($sformatf("expectation made for speed %0d and yaw rate %0d, %0d outliers", sample[15:0],
                   $signed(sample[31:16]), expect_value[0][27][19:8]));
    if (expect_value[0][4][8:0] == 0)
      fail("the untextured frame gives region 0 no frozen block");
    expect_frame(0, 0);
    frames = {0};
    play(frames);
    wait_verdicts(1);
  endtask

  // Core reset alone: sweep, every register at its reset value, then a whole frame of the frozen scene
  task automatic test_reset_core();
    load("frozen");
    bring_up();
    restart_frames = {0};
    play(restart_frames);
    reset_sweep(1'b1, 1'b0, 16, "core reset");
    expect_frame(0, 0);
    wait_verdicts(1);
    while (!live_complete || !prev_complete)
      @(posedge clk_video);
    sof_with_eol(0, "live sof with eol after a whole frame");
  endtask

  // Video reset alone: sweep with registers kept, a whole frame of the untextured scene, then an abort that
  // keeps its verdict, and a long reset in the first block of the frame after it
  task automatic test_reset_video();
    logic [31:0] progress;
    logic [63:0] bad;
    int          verdict_number;
    load("untextured");
    bring_up();

    // Give the registers values other than their reset values
    u_axi.lock();
    reg_write(ADDR_IRQ_ENABLE, 32'h08);
    u_axi.unlock();
    set_flat_bound();
    expect_from_blocks(0, 1'b0, 16'd0, 16'd0);
    vm_lock();
    bad = next_case_sample();
    bad[63:56] = ~bad[63:56];
    vm_send(bad);
    vm_unlock();

    restart_frames = {0, 0};
    play(restart_frames);
    reset_sweep(1'b0, 1'b1, 16, "video reset");
    expect_frame(0, frame_number);
    wait_verdicts(1);

    // Abort the next frame in mid-traffic; the verdict, registers and log stay
    wait_beats(pair_live + FRAME_BEATS + 2000, pair_prev + FRAME_BEATS + 2000);
    verdict_number = frame_number;
    frame_number++;
    restart_frames = {0};
    u_axi.lock();
    read_kept();
    u_axi.unlock();
    reset_point(1'b0, 1'b1, 0, now_ps() + 1000 + random_range(0, 20000), RESTART_BOTH, 1'b1,
                "video reset after a verdict");
    u_axi.lock();
    check_verdict_registers(0, verdict_number, flags_expected, "after the aborted frame");
    u_axi.unlock();

    // The next frame starts at block row 0 with the next frame number
    forever begin
      u_axi.lock();
      reg_read(ADDR_PROGRESS, progress);
      u_axi.unlock();
      if (progress[13] === 1'b1)
        break;
      repeat (64)
        @(posedge clk_core);
    end
    if (progress[31:16] !== 16'(frame_number) || progress[12:7] !== 6'd0)
      fail($sformatf("PROGRESS %h after the abort, expected frame %0d at block row 0", progress, frame_number));
    abort_first_block();
  endtask

  // Abort a frame in its first block with a long video reset. No block time of the frame is complete, so
  // BLOCK_CYCLES bits 31:16 must read 0 throughout. The search must have ended its block and flushed within
  // 350 core cycles of the abort, while the reset is still held, and the abort counts once.
  localparam longint LONG_RESET_PS = 5000000;
  localparam int     FLUSH_CYCLES = 350;

  task automatic abort_first_block();
    logic [31:0] progress;
    logic [31:0] count_before;
    logic [31:0] cycles;
    longint      start;
    int          reads;
    bit          reported;

    u_axi.lock();
    reg_read(ADDR_FRAME_COUNT, count_before);
    reg_read(ADDR_PROGRESS, progress);
    if (progress[13] !== 1'b1 || progress[12:0] !== 13'd0)
      fail($sformatf("PROGRESS %h before the long video reset, expected block (0, 0) being searched", progress));
    check_reg(ADDR_BLOCK_CYCLES, 32'h0, 32'hFFFF_0000, "BLOCK_CYCLES in the frame's first block");

    // Hold the video reset for 5 us
    assert_reset(1'b0, 1'b1, now_ps() + 1000, LONG_RESET_PS, LONG_RESET_PS);
    start = core_cycles;
    note($sformatf("video reset of %0d ns asserted in block (0, 0) of frame %0d", LONG_RESET_PS / 1000,
                   progress[31:16]));
    fork
      stop_streams(1'b0);
    join_none

    // Read BLOCK_CYCLES back to back until the flush must be over
    reads = 0;
    reported = 1'b0;
    while (core_cycles < start + FLUSH_CYCLES + 8) begin
      reg_read(ADDR_BLOCK_CYCLES, cycles);
      reads++;
      if (cycles[31:16] !== 16'd0 && !reported) begin
        fail($sformatf("BLOCK_CYCLES %h %0d core cycles into the long video reset, expected 0 in bits 31:16", cycles,
                       core_cycles - start));
        reported = 1'b1;
      end
    end

    // Check that the frame ended while the reset is still held
    check_reg(ADDR_STATUS, 32'h0, 32'h20, $sformatf("STATUS %0d core cycles into the long video reset",
                                                    core_cycles - start));
    reg_read(ADDR_PROGRESS, progress);
    if (progress[13] !== 1'b0 || progress[12:0] !== 13'd0)
      fail($sformatf("PROGRESS %h %0d core cycles into the long video reset, expected the search ended at block (0, 0)",
                     progress, core_cycles - start));
    check_reg(ADDR_FRAME_COUNT, {count_before[31:16] + 16'd1, count_before[15:0]}, 32'hFFFF_FFFF,
              "FRAME_COUNT during the long video reset");
    check_reg(ADDR_BLOCK_CYCLES, 32'h0, 32'hFFFF_0000, "BLOCK_CYCLES during the long video reset");
    if (rst_video_n !== 1'b0)
      fail("the long video reset ended before its checks");
    note($sformatf("%0d reads of BLOCK_CYCLES and the frame checks made in the first %0d core cycles of the reset",
                   reads, core_cycles - start));
    u_axi.unlock();

    // Count one abort in all, once the reset has ended
    wait_release();
    repeat (400)
      @(posedge clk_core);
    u_axi.lock();
    check_reg(ADDR_FRAME_COUNT, {count_before[31:16] + 16'd1, count_before[15:0]}, 32'hFFFF_FFFF,
              "FRAME_COUNT after the long video reset");
    check_reg(ADDR_BLOCK_CYCLES, 32'h0, 32'hFFFF_0000, "BLOCK_CYCLES after the long video reset");
    u_axi.unlock();
  endtask

  // Both resets: a sweep, then a reset between the two start-of-frame beats
  task automatic test_reset_both();
    longint lag;
    load("back_to_back");
    if (frame_total < 2) begin
      fail("case back_to_back needs two frames");
      return;
    end
    bring_up();
    restart_frames = {0};
    play(restart_frames);
    reset_sweep(1'b1, 1'b1, 8, "reset of both");

    // Clear the frame in progress with one more reset and keep the streams idle
    wait_beats(pair_live + 200, pair_prev + 200);
    stop_streams(1'b0);
    reset_point(1'b1, 1'b1, 8, now_ps() + 1000 + random_range(0, 20000), RESTART_NONE, 1'b0, "reset of both");
    repeat (40)
      @(posedge clk_core);

    // Start the previous stream and reset before the live start of frame
    lag = random_range(1, 12);
    fork
      begin
        u_prev.send(0, 0, FRAME_BEATS);
        u_prev.send(1, 0, FRAME_BEATS);
        u_prev.idle();
      end
    join_none
    while (u_prev.accepted < pair_prev + lag)
      @(posedge clk_video);
    reset_point(1'b1, 1'b1, 9, now_ps() + 1000 + random_range(0, 10000), RESTART_LIVE, 1'b0,
                "reset between the start-of-frame beats");

    // The held live frame 0 must be dropped, so that live frame 1 pairs with previous frame 1 as frame 0.
    // Pairing the held frame instead makes live frame 1's sof arrive in the middle of a frame.
    while (u_prev.frames_done < 1 || u_live.accepted < pair_live + 2 * ROW_BEATS + 24 * ROW_BEATS
           || u_prev.accepted < pair_prev + FRAME_BEATS + 24 * ROW_BEATS)
      @(posedge clk_video);
    wait_progress(0, 1, 0);
    u_axi.lock();
    check_reg(ADDR_STREAM_STATUS, 32'h0, 32'hFFFF_FFFF, "after the reset between the start-of-frame beats");
    check_reg(ADDR_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "after the reset between the start-of-frame beats");
    u_axi.unlock();
    note("live frame 1 paired with previous frame 1 as frame 0");
    stop_streams(1'b0);
  endtask

  // Register map and handshakes
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] mask;
    logic [1:0]  resp;
    logic [1:0]  write_resp;
    logic [11:0] addr;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    logic [63:0] bad;

    case_sample = make_sample(16'h1B58, 16'h0000, 16'd1);
    reg_write_total = 0;
    bring_up_without_sample();
    u_axi.lock();

    // Reset values and the identification
    foreach (REGS[i])
      check_reg(REGS[i].addr, REGS[i].reset, 32'hFFFF_FFFF, "reset value");
    for (int r = 0; r < 24; r++)
      check_reg(ADDR_REGION_TALLY + 12'(4 * r), 32'h0, 32'hFFFF_FFFF, "reset value");
    for (int i = 0; i < 4; i++)
      check_reg(ADDR_LOG_ENTRY + 12'(8 * i + 4), 32'h0, 32'hFFFF_FFFF, "LOG_ENTRY_HI reset value");
    for (int i = 1; i < 4; i++)
      check_reg(12'(i), ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
    note("reset values checked");

    // Addresses outside the map
    unmapped = {12'h05C, 12'h05E, 12'h068, 12'h0FC, 12'h160, 12'h164, 12'h7FC, 12'hC00, 12'hC04, 12'hFFC, 12'hFFF};
    for (int i = 0; i < 8; i++) begin
      do
        addr = 12'(random_range(0, 4095));
      while (in_map(addr));
      unmapped.push_back(addr);
    end
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (REGS[i])
      check_reg(REGS[i].addr, REGS[i].reset, 32'hFFFF_FFFF, "after writes outside the map");
    note("addresses outside the map answered SLVERR");

    // Writable bits, byte strobes and read-only registers
    foreach (REGS[i]) begin
      addr = REGS[i].addr;
      mask = REGS[i].writable;
      if (mask == 0 || REGS[i].w1c)
        continue;
      reg_write(addr, 32'hFFFF_FFFF);
      check_reg(addr, mask, 32'hFFFF_FFFF, "all ones");
      reg_write(addr, 32'h0);
      check_reg(addr, 32'h0, 32'hFFFF_FFFF, "all zeros");
      for (int b = 0; b < 4; b++) begin
        reg_write(addr, 32'hFFFF_FFFF, 4'(1 << b));
        check_reg(addr, mask & (32'hFFFF_FFFF >> (24 - 8 * b)), 32'hFFFF_FFFF, $sformatf("byte strobe %0d", b));
      end
      new_value = random32();
      reg_write(addr, new_value, 4'(random_range(0, 15)));
      check_reg(addr, shadow[addr], 32'hFFFF_FFFF, "random strobes");
      reg_write(addr, REGS[i].reset);
    end
    read_only = {ADDR_ID, ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_BLOCK_CYCLES, ADDR_PROGRESS, ADDR_SAMPLE_STATUS,
                 ADDR_LOG_FRAME, ADDR_LOG_COUNT, ADDR_REGION_VERDICT_A, ADDR_REGION_VERDICT_B, ADDR_REGION_TALLY,
                 12'h15C, 12'h800, 12'h804, 12'hBFC};
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF);
    foreach (REGS[i])
      check_reg(REGS[i].addr, REGS[i].reset, 32'hFFFF_FFFF, "after writes to read-only registers");
    check_reg(12'h804, 32'h0, 32'hFFFF_FFFF, "LOG_ENTRY_HI after a write");
    note("writable bits, strobes and read-only registers checked");

    // Read and write pending in the same cycle: the read goes first
    for (int trial = 0; trial < 6; trial++) begin
      if (trial == 3)
        u_axi.set_hold_ready(1'b1);
      addr = trial % 2 == 0 ? ADDR_CAL_DT : ADDR_VOTE_THRESHOLDS;
      reg_read(addr, old_value);
      new_value = random32() & writable_bits(addr);
      fork
        begin
          u_axi.address_read(addr);
          u_axi.data_read(data, resp);
        end
        begin
          u_axi.address_data_write(addr, new_value, 4'hF);
          u_axi.response_write(write_resp);
        end
      join
      if (data !== old_value || resp !== RESP_OKAY || write_resp !== RESP_OKAY)
        fail($sformatf("read beside a write of %03h returned %h (%b), expected the old %h", addr, data, resp,
                       old_value));
      if (u_axi.read_edge > u_axi.write_edge)
        fail("the write beside a read was answered first");
      shadow[addr] = new_value;
      check_reg(addr, new_value, 32'hFFFF_FFFF, "after a read beside a write");
    end
    note("read and write pending together checked");

    // Back-to-back transfers with the readies held high
    for (int i = 0; i < 40; i++) begin
      addr = REGS[random_range(0, REG_COUNT - 1)].addr;
      if (random_range(0, 1) == 1 && writable_bits(addr) != 0) begin
        reg_write(addr, random32());
      end else begin
        reg_read(addr, data);
        if (shadow.exists(addr) && data !== shadow[addr])
          fail($sformatf("register %03h reads %h, expected %h", addr, data, shadow[addr]));
      end
    end

    // Two reads issued back to back with the readies held high
    fork
      begin
        u_axi.address_read(ADDR_ID);
        u_axi.address_read(ADDR_CAL_DT);
      end
      begin
        u_axi.data_read(old_value, resp);
        u_axi.data_read(new_value, write_resp);
      end
    join
    if (old_value !== ID_VALUE || new_value !== shadow[ADDR_CAL_DT])
      fail($sformatf("two reads in a row returned %h and %h", old_value, new_value));
    u_axi.set_hold_ready(1'b0);

    // Random response delays and channel skew
    u_axi.ready_delay = 4;
    u_axi.channel_skew = 3;
    for (int i = 0; i < 40; i++) begin
      addr = REGS[random_range(0, REG_COUNT - 1)].addr;
      if (random_range(0, 1) == 1 && writable_bits(addr) != 0) begin
        reg_write(addr, random32(), 4'(random_range(0, 15)));
      end else begin
        reg_read(addr, data);
        if (shadow.exists(addr) && data !== shadow[addr])
          fail($sformatf("register %03h reads %h, expected %h", addr, data, shadow[addr]));
      end
    end
    u_axi.ready_delay = 0;
    u_axi.channel_skew = 0;
    note("back-to-back and delayed transfers checked");

    // Interrupt enable against sts_irq, with a rejected sample
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    u_axi.unlock();
    bad = make_sample(16'h1B58, 16'h0000, 16'd2);
    bad[63:56] = ~bad[63:56];
    vm_send(bad);
    u_axi.lock();
    repeat (8)
      @(posedge clk_core);
    check_reg(ADDR_IRQ_STATUS, 32'h08, 32'hFFFF_FFFF, "IRQ_STATUS after a rejected sample");
    if (sts_irq !== 1'b0)
      fail("sts_irq high with IRQ_ENABLE clear");
    reg_write(ADDR_IRQ_ENABLE, 32'h17);
    repeat (8)
      @(posedge clk_core);
    if (sts_irq !== 1'b0)
      fail("sts_irq high with the sample bit not enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h08);
    repeat (8)
      @(posedge clk_core);
    if (sts_irq !== 1'b1)
      fail("sts_irq low with the sample bit set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h08, 4'h0);
    reg_write(ADDR_IRQ_STATUS, 32'h17);
    check_reg(ADDR_IRQ_STATUS, 32'h08, 32'hFFFF_FFFF, "IRQ_STATUS after writes that clear nothing");
    reg_write(ADDR_IRQ_STATUS, 32'h08);
    check_reg(ADDR_IRQ_STATUS, 32'h00, 32'hFFFF_FFFF, "IRQ_STATUS after clearing");
    repeat (8)
      @(posedge clk_core);
    if (sts_irq !== 1'b0)
      fail("sts_irq high after IRQ_STATUS was cleared");
    u_axi.unlock();
    note("interrupt enable and clear checked");
  endtask

  // Vehicle samples: checks, counts, bursts and the first sample after a reset
  task automatic test_samples();
    logic [63:0] samples [$];
    logic [63:0] sample;
    longint      first_cycle;
    int          rejected;

    case_sample = make_sample(16'h1B58, 16'hFF80, 16'd0);
    reg_write_total = 0;
    bring_up_without_sample();
    rejected = 0;

    // The first sample after reset is good whatever its sequence
    vm_send(make_sample(16'h1B58, 16'hFF80, 16'd0));
    check_samples(16'd0, 0, 1'b1, 1'b0, "first sample, sequence 0");
    vm_send(make_sample(16'h1B58, 16'hFF80, 16'd0));
    check_samples(16'd0, 1, 1'b1, 1'b1, "repeated sequence");
    vm_send(make_sample(16'h1C00, 16'hFF80, 16'd5));
    check_samples(16'd5, 1, 1'b1, 1'b1, "good sample");

    // Bad check byte and bad flags are rejected and keep the pending sample
    sample = make_sample(16'h1C00, 16'hFF80, 16'd6);
    sample[63:56] = sample[63:56] ^ 8'h01;
    vm_send(sample);
    check_samples(16'd5, 2, 1'b1, 1'b1, "bad check byte");
    vm_send(make_sample(16'h1C00, 16'hFF80, 16'd7, 8'h02));
    check_samples(16'd5, 3, 1'b1, 1'b1, "speed not valid");
    vm_send(make_sample(16'h1C00, 16'hFF80, 16'd8, 8'h01));
    check_samples(16'd5, 4, 1'b1, 1'b1, "yaw not valid");
    for (int b = 2; b < 8; b++) begin
      vm_send(make_sample(16'h1C00, 16'hFF80, 16'(7 + b), 8'h03 | 8'(1 << b)));
      check_samples(16'd5, 3 + b, 1'b1, 1'b1, $sformatf("reserved bit %0d set", 48 + b));
    end
    rejected = 10;

    // Clear the rejection flag
    u_axi.lock();
    reg_write(ADDR_IRQ_STATUS, 32'h08);
    u_axi.unlock();
    check_samples(16'd5, rejected, 1'b1, 1'b0, "after clearing IRQ_STATUS");

    // Samples in consecutive cycles
    samples = {};
    for (int i = 20; i < 25; i++)
      samples.push_back(make_sample(16'h1C00 + 16'(i), 16'hFF80, 16'(i)));
    first_cycle = core_cycles;
    vm_burst(samples);
    if (core_cycles - first_cycle > 8)
      fail($sformatf("five samples in a row took %0d cycles", core_cycles - first_cycle));
    check_samples(16'd24, rejected, 1'b1, 1'b0, "five good samples in a row");
    sample = make_sample(16'h1C00, 16'hFF80, 16'd30);
    samples = {sample, sample, make_sample(16'h1C00, 16'hFF80, 16'd31), make_sample(16'h1C00, 16'hFF80, 16'd32, 8'h07),
               make_sample(16'h1C00, 16'hFF80, 16'd32)};
    vm_burst(samples);
    rejected += 2;
    check_samples(16'd32, rejected, 1'b1, 1'b1, "good and bad samples in a row");

    // The rejection count saturates
    samples = {};
    for (int i = 0; i < 260; i++) begin
      sample = make_sample(16'h1C00, 16'hFF80, 16'(100 + i));
      sample[63:56] = ~sample[63:56];
      samples.push_back(sample);
    end
    vm_burst(samples);
    check_samples(16'd32, 255, 1'b1, 1'b1, "260 rejected samples");

    // After a core reset the counts clear and any sequence is good once
    u_axi.lock();
    vm_lock();
    assert_reset(1'b1, 1'b0, now_ps() + 1000 + random_range(0, 20000));
    wait_release();
    vm_send(make_sample(16'h1C00, 16'hFF80, 16'd32), 1'b1);
    vm_unlock();
    reset_shadow();
    u_axi.unlock();
    check_samples(16'd32, 0, 1'b1, 1'b0, "same sequence after a core reset");
  endtask

  task automatic check_samples(logic [15:0] sequence_number, int rejected, bit good, bit irq, string what);
    repeat (6)
      @(posedge clk_core);
    u_axi.lock();
    check_reg(ADDR_SAMPLE_STATUS, {8'h0, 8'(rejected), sequence_number}, 32'h00FF_FFFF, what);
    check_reg(ADDR_STATUS, {28'h0, good, 3'b000}, 32'hFFFF_FFFF, {what, ", STATUS"});
    check_reg(ADDR_IRQ_STATUS, {28'h0, irq, 3'b000}, 32'hFFFF_FFFF, {what, ", IRQ_STATUS"});
    u_axi.unlock();
  endtask

  // Power-on reset alone, for runs without a case
  task automatic bring_up_without_sample();
    reset_shadow();
    power_on_reset();
    repeat (12)
      @(posedge clk_core);
    monitors_on = 1'b1;
    u_axi.checking = 1'b1;
    note("block out of reset");
  endtask

  // Stream errors, then a whole frame with random gaps on both streams
  // aborts: -1 leaves FRAME_COUNT bits 31:16 unchecked, otherwise they must have grown by exactly that many
  task automatic stream_error(int stream, int inject, int at, logic [1:0] status, int aborts, string what);
    logic [31:0] count_before;

    u_axi.lock();
    reg_read(ADDR_FRAME_COUNT, count_before);
    u_axi.unlock();

    // Stop the live stream at an extra sof and let the other stream run two rows on, so that the held start
    // of frame, if the block takes the erroneous beat as one, is dropped again. A frame without sof is sent
    // on the live stream alone, so that no start of frame is left held.
    // Drop valid after each stream's last beat, since a valid left high offers that beat again.
    fork
      begin
        u_live.send(0, 0, inject == INJECT_EXTRA_SOF ? at + 1 : at + 4, 1'b0, stream == 0 ? inject : 0, at);
        u_live.idle();
      end
      begin
        u_prev.send(0, 0, inject == INJECT_EXTRA_SOF ? at + 1 + 2 * ROW_BEATS : (inject == INJECT_NO_SOF ? 0 : at + 4),
                    1'b0, stream == 1 ? inject : 0, at);
        u_prev.idle();
      end
    join
    stop_streams(1'b0);
    repeat (60)
      @(posedge clk_core);
    check_stream_error(status, aborts, count_before, what);
  endtask

  // Check and clear a recorded stream error
  task automatic check_stream_error(logic [1:0] status, int aborts, logic [31:0] count_before, string what);
    if (sts_stream_error !== 1'b1)
      fail({what, ": sts_stream_error low after a stream error"});
    u_axi.lock();
    check_reg(ADDR_STREAM_STATUS, {30'h0, status}, 32'hFFFF_FFFF, what);
    check_reg(ADDR_STATUS, 32'h10, 32'h10, {what, ", STATUS"});
    check_reg(ADDR_IRQ_STATUS, 32'h04, 32'h1F, {what, ", IRQ_STATUS"});
    if (aborts >= 0)
      check_reg(ADDR_FRAME_COUNT, {count_before[31:16] + 16'(aborts), count_before[15:0]}, 32'hFFFF_FFFF, {what, ", FRAME_COUNT"});
    reg_write(ADDR_STREAM_STATUS, 32'h3);
    reg_write(ADDR_IRQ_STATUS, 32'h04);
    check_reg(ADDR_STREAM_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", after clearing"});
    check_reg(ADDR_STATUS, 32'h00, 32'h10, {what, ", STATUS after clearing"});
    u_axi.unlock();
    repeat (8)
      @(posedge clk_core);
    if (sts_stream_error !== 1'b0)
      fail({what, ": sts_stream_error high after STREAM_STATUS was cleared"});
    note({what, " recorded and cleared"});
  endtask

  // A start of frame with eol on one stream, offered after the other stream's start of frame, then 599 more
  // beats on each. It is a stream error, so the frame begun on the other stream is aborted and no pair forms.
  task automatic sof_with_eol(int stream, string what);
    logic [31:0] count_before;
    logic [31:0] progress_before;
    logic [31:0] progress;

    u_axi.lock();
    reg_read(ADDR_FRAME_COUNT, count_before);
    reg_read(ADDR_PROGRESS, progress_before);
    u_axi.unlock();
    fork
      begin
        if (stream == 0)
          u_prev.send(0, 0, 600);
        else
          u_live.send(0, 0, 600);
      end
      begin
        repeat (40)
          @(posedge clk_core);
        if (stream == 0)
          u_live.send(0, 0, 600, 1'b0, INJECT_EXTRA_EOL, 0);
        else
          u_prev.send(0, 0, 600, 1'b0, INJECT_EXTRA_EOL, 0);
      end
    join
    stop_streams(1'b0);
    repeat (60)
      @(posedge clk_core);

    // Check that no frame is being processed
    u_axi.lock();
    reg_read(ADDR_PROGRESS, progress);
    u_axi.unlock();
    if (progress[13] !== 1'b0 || progress[31:16] !== progress_before[31:16])
      fail($sformatf("%s: PROGRESS %h, expected no frame processed and frame number %0d", what, progress,
                     progress_before[31:16]));
    check_stream_error(stream == 0 ? 2'b01 : 2'b10, 1, count_before, what);
  endtask

  // Stream errors around a whole frame with random gaps on both streams
  task automatic test_streams();
    int          frames [$];
    logic [31:0] status;
    logic [31:0] progress;

    load("healthy_100kmh");
    bring_up();
    sof_with_eol(0, "live sof with eol after the reset");
    sof_with_eol(1, "previous sof with eol while hunting");
    stream_error(0, INJECT_EXTRA_EOL, 5, 2'b01, 1, "live eol at beat 5");
    stream_error(1, INJECT_NO_EOL, ROW_BEATS - 1, 2'b10, 1, "previous eol missing at the end of row 0");

    // A whole frame with random gaps
    u_live.gap_permille = 300;
    u_prev.gap_permille = 500;
    expect_frame(0, 2);
    frames = {0};
    play(frames);
    wait_verdicts(1);
    while (!live_complete || !prev_complete)
      @(posedge clk_video);
    u_live.gap_permille = 0;
    u_prev.gap_permille = 0;

    // A first beat without sof after a whole frame, then a sof in the middle of a frame
    stream_error(0, INJECT_NO_SOF, 0, 2'b01, -1, "live frame without sof");
    stream_error(0, INJECT_EXTRA_SOF, 700, 2'b01, 1, "live sof at beat 700");

    // The next frame must be taken without a stream error and searched
    pair_live = u_live.accepted;
    pair_prev = u_prev.accepted;
    frames = {0};
    play(frames);
    wait_beats(pair_live + 30 * ROW_BEATS, pair_prev + 30 * ROW_BEATS);
    u_axi.lock();
    reg_read(ADDR_STREAM_STATUS, status);
    reg_read(ADDR_PROGRESS, progress);
    u_axi.unlock();
    if (status !== 32'h0 || progress[31:16] !== 16'd4 || progress[12:7] == 6'd0)
      fail($sformatf("frame after the errors: STREAM_STATUS %h and PROGRESS %h, expected no error and frame 4 past block row 0",
                     status, progress));
    else
      note("frame after the errors is searched");
    stop_streams(1'b0);
  endtask

  // Stale sample: no new sample after the first, over four frames
  task automatic test_stale();
    int          frames [$];
    logic [31:0] data;
    load("healthy_100kmh");
    bring_up();
    resend_samples = 1'b0;
    frames = {0, 0, 0, 0};
    expect_frame(0, 0);
    expect_frame(0, 1);
    expect_frame(-1, 2);
    expect_frame(-1, 3);
    play(frames);
    for (int v = 1; v <= 4; v++) begin
      wait_verdicts(v);
      u_axi.lock();
      reg_read(ADDR_SAMPLE_STATUS, data);
      note($sformatf("sample age %0d after verdict %0d", data[27:24], v));
      if (data[27:24] != v && data[27:24] != v + 1)
        fail($sformatf("SAMPLE_STATUS %h after verdict %0d, expected an age of %0d or %0d", data, v, v, v + 1));
      if (v >= 3)
        for (int r = 0; r < 12; r++)
          check_reg(ADDR_REGION_TALLY + 12'(8 * r), 32'h0, 32'hFFFF_FFFF,
                    $sformatf("frame %0d with a stale sample, region %0d", v - 1, r));
      u_axi.unlock();
    end
  endtask

  // SAMPLE_STALE 15: one sample, then 16 frames, each aborted by a video reset in block row 0, then a whole frame
  // in which every block must be unchecked, since the sample has served its 15 frames
  task automatic test_stale_limit();
    int          frames [$];
    string       problem;
    string       name;
    logic [63:0] sample;
    logic [31:0] progress;
    logic [31:0] data;
    int          checked;

    load("healthy_100kmh");
    problem = load_blocks("healthy_100kmh", 0);
    if (problem != "") begin
      fail({"test case not readable: ", problem});
      finish_run();
    end
    bring_up();
    resend_samples = 1'b0;
    u_axi.lock();
    reg_write(ADDR_SAMPLE_STALE, 32'd15);
    u_axi.unlock();

    // Count the blocks that the sample would check, then expect none checked
    sample = case_sample_now();
    name = frame_case[0];
    expect_from_blocks(0, 1'b1, sample[15:0], sample[31:16]);
    checked = 0;
    for (int r = 0; r < 12; r++)
      checked += int'(expect_value[0][3 + 2 * r][8:0]) + int'(expect_value[0][3 + 2 * r][24:16]);
    if (checked == 0)
      fail("the sample checks no block of the frame, so its expiry cannot show");
    frame_case[0] = name;
    expect_from_blocks(0, 1'b0, 16'd0, 16'd0);
    note($sformatf("the sample would check %0d blocks", checked));

    // Abort 16 frames once their search has begun
    frames = {0};
    for (int k = 1; k <= 16; k++) begin
      play(frames);
      do begin
        repeat (64)
          @(posedge clk_core);
        u_axi.lock();
        reg_read(ADDR_PROGRESS, progress);
        u_axi.unlock();
      end while (progress[13] !== 1'b1 || progress[31:16] !== 16'(k - 1)
                 || (progress[12:7] == 6'd0 && progress[6:0] < 7'd10));
      assert_reset(1'b0, 1'b1, now_ps() + 1000 + random_range(0, 20000));
      stop_streams(1'b0);
      wait_release();
      repeat (8)
        @(posedge clk_core);
      u_axi.lock();
      reg_read(ADDR_SAMPLE_STATUS, data);
      u_axi.unlock();
      if (int'(data[27:24]) != (k < 15 ? k : 15))
        fail($sformatf("SAMPLE_STATUS %h after %0d aborted frames, expected an age of %0d", data, k,
                       k < 15 ? k : 15));
    end
    u_axi.lock();
    check_reg(ADDR_FRAME_COUNT, {16'd16, 16'd0}, 32'hFFFF_FFFF, "after 16 aborted frames");
    u_axi.unlock();
    note("16 frames aborted in block row 0, sample age 15");

    // The next frame has no usable sample
    expect_frame(0, 16);
    play(frames);
    wait_verdicts(1);
  endtask

  // Set the region counts of VOTE_THRESHOLDS for the next frame, 0 for a flag to raise and 15 for one not to
  // raise, and make frame 0's flags again with them
  task automatic set_raised(logic [2:0] raise);
    logic [31:0] thresholds;
    thresholds = shadow[ADDR_VOTE_THRESHOLDS];
    thresholds[15:12] = raise[0] ? 4'd0 : 4'd15;
    thresholds[23:20] = raise[1] ? 4'd0 : 4'd15;
    thresholds[19:16] = raise[2] ? 4'd0 : 4'd15;
    u_axi.lock();
    reg_write(ADDR_VOTE_THRESHOLDS, thresholds);
    u_axi.unlock();
    expect_value[0][0] = {61'd0, flags_from_regions(expect_value[0][1][31:0], expect_value[0][2][31:0], thresholds)};
  endtask

  // Compare the fault outputs after a verdict with the flags that the sequence gives, confirmed or raw
  task automatic check_sequence_flags(logic [2:0] confirmed, logic [2:0] raw, string what);
    logic [2:0] flags;
`ifdef OFM_CONFIRM_FAULTS
    flags = confirmed;
`else
    flags = raw;
`endif
    if (flags_now() !== flags)
      fail($sformatf("%s: flt_* (untextured, misaligned, frozen) %b, expected %b", what, flags_now(), flags));
    else
      note($sformatf("%s: flt_* %b", what, flags));
  endtask

  // Confirmed fault flags over five verdicts of the frozen frame, with an abort before the fourth and a core
  // reset before the fifth. Each flag is raised by a region count of 0 or kept low by one of 15.
  task automatic test_confirm();
    int frames [$];
    load("frozen");
    bring_up();
    if (flags_from_regions(expect_value[0][1][31:0], expect_value[0][2][31:0], shadow[ADDR_VOTE_THRESHOLDS])
        !== expect_value[0][0][2:0])
      fail("the flags of the frozen frame's region votes differ from its expectation");
    frames = {0};

    // Raise frozen and misaligned once
    set_raised(3'b011);
    expect_frame(0, 0);
    play(frames);
    wait_verdicts(1);
    check_sequence_flags(3'b000, 3'b011, "verdict 1, frozen and misaligned raised once");

    // Raise frozen twice in a row, clear misaligned, raise untextured once
    set_raised(3'b101);
    expect_frame(0, 1);
    play(frames);
    wait_verdicts(2);
    check_sequence_flags(3'b001, 3'b101, "verdict 2, frozen raised twice in a row");

    // Clear frozen, raise misaligned after a clear and untextured twice
    set_raised(3'b110);
    expect_frame(0, 2);
    play(frames);
    wait_verdicts(3);
    check_sequence_flags(3'b100, 3'b110, "verdict 3, misaligned raised, cleared and raised");

    // Abort the next frame with a video reset once it has taken its registers, and restart it
    play(frames);
    wait_progress(3, 1, 0);
    set_raised(3'b011);
    u_axi.lock();
    read_kept();
    u_axi.unlock();
    frame_number = 3;
    restart_frames = {0};
    reset_point(1'b0, 1'b1, 0, now_ps() + 1000 + random_range(0, 20000), RESTART_BOTH, 1'b1,
                "video reset");
    u_axi.lock();
    check_verdict_registers(0, 2, flags_expected, "after the aborted frame 3");
    u_axi.unlock();
    check_sequence_flags(3'b100, 3'b110, "after the aborted frame 3");

    // Raise misaligned again across the aborted frame, frozen after a clear, untextured no more
    expect_frame(0, frame_number);
    wait_verdicts(4);
    check_sequence_flags(3'b010, 3'b011, "verdict 4, misaligned raised on both sides of an aborted frame");

    // Raise every flag after a core reset
    reset_point(1'b1, 1'b0, 0, now_ps() + 1000 + random_range(0, 20000), RESTART_NONE, 1'b0,
                "core reset");
    set_raised(3'b111);
    expect_frame(0, 0);
    play(frames);
    wait_verdicts(5);
    check_sequence_flags(3'b000, 3'b111, "verdict 5, the first after a core reset");
  endtask

  // ------------------------------------------------------------------
  // Run selection

  initial begin
    string text;
    string name;
    int    seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if ($value$plusargs("seed=%d", seed))
      random_state = seed == 0 ? 32'h1234_5678 : seed;
    else
      random_state = 32'h1234_5678 ^ $urandom;
    seed = random_state;
    core_half_ps = longint'(period_ns * 500.0);
    video_start_ps = 1000 + random_range(0, 13000);
    note($sformatf("run %s, seed %0d, clk_core %0d ps, clk_video %0d ps", test_name, seed, 2 * core_half_ps,
                   2 * video_half_ps));
`ifdef OFM_CONFIRM_FAULTS
    note("fault flags confirmed over two verdicts (OFM_CONFIRM_FAULTS)");
`endif

    case (test_name)
      "workload":     begin watchdog_ns = 14.0e6; test_workload();                  end
      "healthy":      begin watchdog_ns = 14.0e6; run_one_frame("healthy_100kmh");  end
      "frozen":       begin watchdog_ns = 14.0e6; run_one_frame("frozen");          end
      "untextured":   begin watchdog_ns = 14.0e6; run_one_frame("untextured");      end
      "misaligned":   begin watchdog_ns = 24.0e6; test_misaligned();                end
      "back_to_back": begin watchdog_ns = 36.0e6; test_back_to_back();              end
      "reset_core":   begin watchdog_ns = 18.0e6; test_reset_core();                end
      "reset_video":  begin watchdog_ns = 20.0e6; test_reset_video();               end
      "reset_both":   begin watchdog_ns = 18.0e6; test_reset_both();                end
      "axi":          begin watchdog_ns = 1.0e6;  test_axi();                       end
      "samples":      begin watchdog_ns = 1.0e6;  test_samples();                   end
      "streams":      begin watchdog_ns = 18.0e6; test_streams();                   end
      "stale":        begin watchdog_ns = 45.0e6; test_stale();                     end
      "stale_limit":  begin watchdog_ns = 16.0e6; test_stale_limit();               end
      "classes":      begin watchdog_ns = 14.0e6; test_classes();                   end
      "confirm":      begin watchdog_ns = 56.0e6; test_confirm();                   end
      "all_frames": begin
        if (!$value$plusargs("case=%s", name))
          name = "back_to_back";
        watchdog_ns = 45.0e6;
        run_all_frames(name);
      end
      default: fail({"unknown run ", test_name});
    endcase

    // Let the checks of the last verdict finish
    while (verdicts_checked != verdicts_seen)
      @(verdict_checked);
    if (expected_frame.size() != 0)
      fail($sformatf("%0d expected verdicts did not come", expected_frame.size()));
    finish_run();
  end

endmodule
