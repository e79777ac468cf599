// SAD lane
module ofm_sad_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [63:0] window,
  input  logic [63:0] template_row,
  input  logic        row_valid,
  input  logic [2:0]  row_index,
  input  logic [3:0]  pass_dy,
  input  logic        pass_half,
  input  logic        pass_masked,
  input  logic        block_first,
  input  logic        block_last,
  output logic [13:0] best_sad,
  output logic [3:0]  best_dy,
  output logic        best_half,
  output logic [13:0] second_sad,
  output logic        block_done
);

  localparam logic [13:0] SAD_MASKED = 14'h3FFF;

  logic [8:0]  pair_q [4];
  logic [3:0]  borrow_q;
  logic        valid1_q;
  logic [2:0]  row1_q;
  logic [13:0] sum_q;
  logic        pass_done_q;
  logic [7:0]  folded [8];
  logic [7:0]  borrow;
  logic [13:0] carried;
  logic [13:0] candidate;
  logic        below_best;
  logic        below_second;
  logic        best_clk;
  logic        second_clk;

  // |a - b| is (a - b) with its bits inverted when it borrows, plus one; the ones are added in L2
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [8:0] forward;
      forward = {1'b0, template_row[8*i +: 8]} - {1'b0, window[8*i +: 8]};
      borrow[i] = forward[8];
      folded[i] = forward[7:0] ^ {8{forward[8]}};
    end
  end

  // L1: absolute differences in pairs
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      pair_q[i] <= {1'b0, folded[2*i]} + {1'b0, folded[2*i+1]} + {8'd0, borrow[2*i]};
    for (int i = 0; i < 4; i++)
      borrow_q[i] <= borrow[2*i+1];
    row1_q <= row_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid1_q <= 1'b0;
    else
      valid1_q <= row_valid;
  end

  // L2: row sum into the pass accumulator
  assign carried = row1_q == 3'd0 ? 14'd0 : sum_q;

  always_ff @(posedge clk) begin
    if (valid1_q)
      sum_q <= carried + {5'd0, pair_q[0]} + {5'd0, pair_q[1]} + {5'd0, pair_q[2]} + {5'd0, pair_q[3]}
               + {13'd0, borrow_q[0]} + {13'd0, borrow_q[1]} + {13'd0, borrow_q[2]} + {13'd0, borrow_q[3]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass_done_q <= 1'b0;
    else
      pass_done_q <= valid1_q && row1_q == 3'd7;
  end

  // L3: best and second best at the end of a pass; the pass description holds for eight rows
  assign candidate = pass_masked ? SAD_MASKED : sum_q;
  assign below_best = candidate < best_sad;
  assign below_second = candidate < second_sad;

  ofm_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (pass_done_q && (block_first || below_best)),
    .test_enable (test_mode),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_sad <= candidate;
    best_dy <= pass_dy;
    best_half <= pass_half;
  end

  ofm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (pass_done_q && (block_first || below_best || below_second)),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (block_first)
      second_sad <= SAD_MASKED;
    else if (below_best)
      second_sad <= best_sad;
    else
      second_sad <= candidate;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_done <= 1'b0;
    else
      block_done <= pass_done_q && block_last;
  end

  // Check that every candidate accumulates rows 0 to 7 exactly once
  logic [2:0] rows_taken_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rows_taken_q <= 3'd0;
    else if (valid1_q)
      rows_taken_q <= row1_q + 3'd1;
  end

  eight_rows: assert property (@(posedge clk) disable iff (!rst_n) valid1_q |-> row1_q == rows_taken_q);

endmodule
