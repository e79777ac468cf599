// Two-flop synchronizer
module ofm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_q [2];

  always_ff @(posedge clk) begin
    stage_q[0] <= data_in;
    stage_q[1] <= stage_q[0];
  end

  assign data_out = stage_q[1];

endmodule
