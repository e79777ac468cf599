// Block classes, region tallies and frame verdict
module ofm_vote (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Thresholds from the register file
  input  logic [13:0]  tex_min,
  input  logic [13:0]  flat_sad,
  input  logic [13:0]  frozen_sad,
  input  logic [8:0]   vote_min,
  input  logic [23:0]  vote_thresholds,

  // Frame control
  input  logic         frame_start,
  input  logic         abort_request,
  input  logic         flush,

  // Block result of the merge unit
  input  logic         result_valid,
  input  logic [13:0]  result_best_sad,
  input  logic [5:0]   result_dx,
  input  logic [4:0]   result_dy,
  input  logic [13:0]  result_second_sad,

  // Expected flow of the same block
  input  logic         expect_valid,
  output logic         expect_pop,
  input  logic [5:0]   expect_row,
  input  logic [6:0]   expect_column,
  input  logic [11:0]  expect_ex,
  input  logic [11:0]  expect_ey,
  input  logic [12:0]  expect_x_low,
  input  logic [12:0]  expect_x_high,
  input  logic [12:0]  expect_y_low,
  input  logic [12:0]  expect_y_high,
  input  logic         expect_unchecked,

  // Outlier log
  output logic         log_write,
  output logic [63:0]  log_entry,
  input  logic         log_overflow,

  // Verdict, one cycle ahead of the verdict registers
  output logic         verdict,
  output logic [2:0]   fault,

  // Interrupts
  input  logic         stream_error,
  input  logic         sample_rejected,
  input  logic [4:0]   irq_clear,
  output logic [4:0]   irq_status,

  // Verdict registers
  output logic [15:0]  verdict_count,
  output logic [31:0]  region_verdict_a,
  output logic [31:0]  region_verdict_b,
  output logic [431:0] region_tally
);

  typedef enum logic [2:0] {
    CONSISTENT = 3'd0,
    OUTLIER    = 3'd1,
    FROZEN     = 3'd2,
    UNTEXTURED = 3'd3,
    UNCHECKED  = 3'd4
  } class_t;

  localparam logic [5:0] LAST_ROW = 6'd44;
  localparam logic [6:0] LAST_COLUMN = 7'd79;

  // Thresholds of the frame
  logic [13:0]  tex_min_q;
  logic [13:0]  flat_sad_q;
  logic [13:0]  frozen_sad_q;
  logic [8:0]   vote_min_q;
  logic [23:0]  thresholds_q;
  logic         dead_q;

  // Stage 1: class
  logic         valid1_q;
  class_t       class1_q;
  logic [3:0]   region1_q;
  logic         last1_q;
  logic [63:0]  entry1_q;
  logic [13:0]  gap;
  logic [12:0]  dx16;
  logic [12:0]  dy16;
  logic         untextured;
  logic         frozen;
  logic         consistent;
  class_t       block_class;
  logic [1:0]   region_row;
  logic [1:0]   region_column;

  // Stage 2: tallies
  logic [8:0]   tally [16][4];
  logic [8:0]   counted [16];
  logic         clear;
  logic [8:0]   tally_next [4];
  logic [8:0]   counted_next;
  logic         valid2_q;
  logic         last2_q;
  logic [3:0]   region2_q;
  logic [8:0]   frozen2_q;
  logic [8:0]   untextured2_q;
  logic [8:0]   outlier2_q;
  logic [8:0]   counted2_q;
  logic [8:0]   current [4];
  logic [8:0]   current_counted;
  logic         counts;

  // Stage 3: region votes
  logic         last3_q;
  logic [11:0]  voted_q;
  logic [11:0]  voted_frozen_q;
  logic [11:0]  voted_untextured_q;
  logic [11:0]  voted_misaligned_q;
  logic         votes;
  logic         frozen_hit;
  logic         untextured_hit;
  logic         outlier_hit;

  // Stage 4: flags
  logic         verdict_q;
  logic [2:0]   fault_q;
  logic [3:0]   frozen_regions;
  logic [3:0]   untextured_regions;
  logic [3:0]   misaligned_regions;

  // Verdict registers
  logic [15:0]  verdict_count_q;
  logic [31:0]  region_verdict_a_q;
  logic [31:0]  region_verdict_b_q;
  logic [431:0] region_tally_q;
  logic [4:0]   irq_q;

  // Gated clocks
  logic         threshold_clk;
  logic         stage1_clk;
  logic         stage2_clk;
  logic         verdict_clk;
  logic         voted_clk;

  // Latch the thresholds when a frame's processing starts
  ofm_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (frame_start || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      tex_min_q <= 14'd0;
      flat_sad_q <= 14'd0;
      frozen_sad_q <= 14'd0;
      vote_min_q <= 9'd0;
      thresholds_q <= 24'd0;
    end else begin
      tex_min_q <= tex_min;
      flat_sad_q <= flat_sad;
      frozen_sad_q <= frozen_sad;
      vote_min_q <= vote_min;
      thresholds_q <= vote_thresholds;
    end
  end

  // An abort discards every result until the flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dead_q <= 1'b0;
    else if (abort_request)
      dead_q <= 1'b1;
    else if (flush)
      dead_q <= 1'b0;
  end

  assign expect_pop = result_valid;

  // Stage 1: class of the block
  assign gap = result_second_sad - result_best_sad;
  assign dx16 = {{3{result_dx[5]}}, result_dx, 4'd0};
  assign dy16 = {{4{result_dy[4]}}, result_dy, 4'd0};
  assign untextured = gap < tex_min_q && result_best_sad <= flat_sad_q;
  assign frozen = result_dx == 6'd0 && result_dy == 5'd0 && result_best_sad <= frozen_sad_q;
  assign consistent = $signed(expect_x_low) <= $signed(dx16) && $signed(dx16) <= $signed(expect_x_high)
                      && $signed(expect_y_low) <= $signed(dy16) && $signed(dy16) <= $signed(expect_y_high);

  always_comb begin
    if (untextured)
      block_class = UNTEXTURED;
    else if (frozen)
      block_class = FROZEN;
    else if (expect_unchecked)
      block_class = UNCHECKED;
    else if (consistent)
      block_class = CONSISTENT;
    else
      block_class = OUTLIER;
  end

  assign region_row = expect_row >= 6'd30 ? 2'd2 : expect_row >= 6'd15 ? 2'd1 : 2'd0;
  assign region_column = expect_column >= 7'd60 ? 2'd3 : expect_column >= 7'd40 ? 2'd2
                         : expect_column >= 7'd20 ? 2'd1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid1_q <= 1'b0;
    else
      valid1_q <= result_valid && !dead_q;
  end

  ofm_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    class1_q <= block_class;
    region1_q <= {region_row, region_column};
    last1_q <= expect_row == LAST_ROW && expect_column == LAST_COLUMN;
    entry1_q <= {2'b00, expect_ey, expect_ex, result_best_sad, result_dy, result_dx, expect_row, expect_column};
  end

  // Stage 2: count the block in its region and log an outlier
  assign counts = valid1_q && !dead_q && class1_q != UNCHECKED;

  always_comb begin
    for (int c = 0; c < 4; c++)
      current[c] = tally[region1_q][c] + {8'd0, counts && class1_q == class_t'(c)};
    current_counted = counted[region1_q] + {8'd0, counts};
  end

  // Each region's counts sit behind a clock gate and share one next value
  assign clear = flush || verdict_q;

  always_comb begin
    for (int c = 0; c < 4; c++)
      tally_next[c] = clear ? 9'd0 : current[c];
    counted_next = clear ? 9'd0 : current_counted;
  end

  for (genvar r = 0; r < 12; r++) begin : g_region
    logic       region_clk;
    logic [8:0] tally_q [4];
    logic [8:0] counted_q;

    ofm_clock_gate u_region_gate (
      .clk         (clk),
      .enable      (clear || (counts && region1_q == 4'(r)) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (region_clk)
    );

    always_ff @(posedge region_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int c = 0; c < 4; c++)
          tally_q[c] <= 9'd0;
        counted_q <= 9'd0;
      end else begin
        for (int c = 0; c < 4; c++)
          tally_q[c] <= tally_next[c];
        counted_q <= counted_next;
      end
    end

    assign tally[r] = tally_q;
    assign counted[r] = counted_q;
  end

  // Region numbers stop at 11; the four unused entries of the 4-bit index read 0
  for (genvar r = 12; r < 16; r++) begin : g_unused_region
    assign tally[r] = '{default: 9'd0};
    assign counted[r] = 9'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2_q <= 1'b0;
      log_write <= 1'b0;
    end else begin
      valid2_q <= valid1_q && !dead_q;
      log_write <= valid1_q && !dead_q && class1_q == OUTLIER;
    end
  end

  ofm_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1_q),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    last2_q <= last1_q;
    region2_q <= region1_q;
    outlier2_q <= current[2'(OUTLIER)];
    frozen2_q <= current[2'(FROZEN)];
    untextured2_q <= current[2'(UNTEXTURED)];
    counted2_q <= current_counted;
    log_entry <= entry1_q;
  end

  // Stage 3: vote of the region just counted
  assign votes = counted2_q >= vote_min_q;
  assign frozen_hit = {frozen2_q, 4'd0} >= {9'd0, thresholds_q[3:0]} * {4'd0, counted2_q};
  assign untextured_hit = {untextured2_q, 4'd0} >= {9'd0, thresholds_q[7:4]} * {4'd0, counted2_q};
  assign outlier_hit = {outlier2_q, 4'd0} >= {9'd0, thresholds_q[11:8]} * {4'd0, counted2_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last3_q <= 1'b0;
    else if (flush || verdict_q)
      last3_q <= 1'b0;
    else
      last3_q <= valid2_q && last2_q && !dead_q;
  end

  ofm_clock_gate u_voted_gate (
    .clk         (clk),
    .enable      (flush || verdict_q || valid2_q || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (voted_clk)
  );

  always_ff @(posedge voted_clk or negedge rst_n) begin
    if (!rst_n) begin
      voted_q <= 12'd0;
      voted_frozen_q <= 12'd0;
      voted_untextured_q <= 12'd0;
      voted_misaligned_q <= 12'd0;
    end else if (flush || verdict_q) begin
      voted_q <= 12'd0;
      voted_frozen_q <= 12'd0;
      voted_untextured_q <= 12'd0;
      voted_misaligned_q <= 12'd0;
    end else begin
      voted_q[region2_q] <= votes;
      voted_frozen_q[region2_q] <= votes && frozen_hit;
      voted_untextured_q[region2_q] <= votes && !frozen_hit && untextured_hit;
      voted_misaligned_q[region2_q] <= votes && !frozen_hit && !untextured_hit && outlier_hit;
    end
  end

  // Stage 4: frame flags
  function automatic logic [3:0] population(logic [11:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 12; i++)
      total = total + {3'd0, bits[i]};
    return total;
  endfunction

  assign frozen_regions = population(voted_frozen_q);
  assign untextured_regions = population(voted_untextured_q);
  assign misaligned_regions = population(voted_misaligned_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_q <= 1'b0;
      fault_q <= 3'b000;
    end else begin
      verdict_q <= last3_q && !dead_q;
      fault_q[0] <= frozen_regions >= thresholds_q[15:12];
      fault_q[1] <= misaligned_regions >= thresholds_q[23:20];
      fault_q[2] <= untextured_regions >= thresholds_q[19:16];
    end
  end

  assign verdict = verdict_q;
  assign fault = fault_q;

  // Verdict registers, changed in the cycle of the verdict
  ofm_clock_gate u_verdict_gate (
    .clk         (clk),
    .enable      (verdict_q || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (verdict_clk)
  );

  always_ff @(posedge verdict_clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_count_q <= 16'd0;
      region_verdict_a_q <= 32'd0;
      region_verdict_b_q <= 32'd0;
      region_tally_q <= '0;
    end else begin
      verdict_count_q <= verdict_count_q + 16'd1;
      region_verdict_a_q <= {4'd0, voted_frozen_q, 4'd0, voted_q};
      region_verdict_b_q <= {4'd0, voted_misaligned_q, 4'd0, voted_untextured_q};
      for (int r = 0; r < 12; r++)
        region_tally_q[36*r +: 36] <= {tally[r][2'(UNTEXTURED)], tally[r][2'(FROZEN)], tally[r][2'(OUTLIER)],
                                      tally[r][2'(CONSISTENT)]};
    end
  end

  assign verdict_count = verdict_count_q;
  assign region_verdict_a = region_verdict_a_q;
  assign region_verdict_b = region_verdict_b_q;
  assign region_tally = region_tally_q;

  // Interrupt status; a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq_q <= 5'd0;
    else
      irq_q <= (irq_q & ~irq_clear)
               | {verdict_q && log_overflow, sample_rejected, stream_error, verdict_q && fault_q != 3'b000, verdict_q};
  end

  assign irq_status = irq_q;

  // Check the block order and the verdict latency
  expect_ready: assert property (@(posedge clk) disable iff (!rst_n) result_valid |-> expect_valid);
  logic last_result;

  assign last_result = result_valid && expect_row == LAST_ROW && expect_column == LAST_COLUMN && !dead_q;

  verdict_latency: assert property (@(posedge clk) disable iff (!rst_n) $past(last_result, 4) |-> verdict_q || dead_q);

endmodule
