// Clock gate
// The test enable passes the clock in scan mode. A gate in front of registers with an asynchronous reset also
// opens while that reset is low, so that they see clock edges in reset, as the AXI registers do.
module ofm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
