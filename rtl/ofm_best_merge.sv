// Best match merge
module ofm_best_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         lanes_done,
  input  logic [223:0] lane_best_sad,
  input  logic [63:0]  lane_best_dy,
  input  logic [15:0]  lane_best_half,
  input  logic [223:0] lane_second_sad,
  output logic         result_valid,
  output logic [13:0]  result_best_sad,
  output logic [5:0]   result_dx,
  output logic [4:0]   result_dy,
  output logic [13:0]  result_second_sad
);

  // A candidate set: its best SAD, offset (dx + 16, dy + 8) and second-best SAD
  typedef struct packed {
    logic [13:0] best;
    logic [4:0]  dx;
    logic [3:0]  dy;
    logic [13:0] second;
  } entry_t;

  logic       reading_q;
  logic [2:0] pair_index_q;
  logic       reading;
  entry_t     left;
  entry_t     right;
  entry_t     pair_q;
  logic       pair_valid_q;
  logic       pair_first_q;
  logic       pair_last_q;
  entry_t     total_q;
  logic       total_valid_q;
  logic       total_clk;

  // Merge two sets; a tie of SADs goes to the smaller dx
  function automatic entry_t merge(entry_t a, entry_t b);
    entry_t result;
    if ({a.best, a.dx} <= {b.best, b.dx}) begin
      result = a;
      result.second = a.second < b.best ? a.second : b.best;
    end else begin
      result = b;
      result.second = b.second < a.best ? b.second : a.best;
    end
    return result;
  endfunction

  // Read two lanes a cycle, from the cycle of lanes_done on; the lanes keep their result for eight cycles
  assign reading = lanes_done || reading_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      pair_index_q <= 3'd0;
    end else begin
      if (reading) begin
        pair_index_q <= pair_index_q + 3'd1;
        reading_q <= pair_index_q != 3'd7;
      end
    end
  end

  // Lane k evaluates dx = k - 16 in the first half and dx = k in the second
  assign left.best = lane_best_sad[28*pair_index_q +: 14];
  assign left.dx = {lane_best_half[2*pair_index_q], pair_index_q, 1'b0};
  assign left.dy = lane_best_dy[8*pair_index_q +: 4];
  assign left.second = lane_second_sad[28*pair_index_q +: 14];
  assign right.best = lane_best_sad[28*pair_index_q + 14 +: 14];
  assign right.dx = {lane_best_half[2*pair_index_q + 1], pair_index_q, 1'b1};
  assign right.dy = lane_best_dy[8*pair_index_q + 4 +: 4];
  assign right.second = lane_second_sad[28*pair_index_q + 14 +: 14];

  always_ff @(posedge clk)
    pair_q <= merge(left, right);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      pair_first_q <= 1'b0;
      pair_last_q <= 1'b0;
      total_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= reading;
      pair_first_q <= reading && pair_index_q == 3'd0;
      pair_last_q <= reading && pair_index_q == 3'd7;
      total_valid_q <= pair_valid_q && pair_last_q;
    end
  end

  ofm_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (pair_valid_q),
    .test_enable (test_mode),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk)
    total_q <= pair_first_q ? pair_q : merge(total_q, pair_q);

  assign result_valid = total_valid_q;
  assign result_best_sad = total_q.best;
  assign result_dx = {1'b0, total_q.dx} - 6'd16;
  assign result_dy = {1'b0, total_q.dy} - 5'd8;
  assign result_second_sad = total_q.second;

endmodule
