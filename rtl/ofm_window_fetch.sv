// Window fetch
module ofm_window_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // F0 request of the scheduler
  input  logic         request_valid,
  input  logic [4:0]   request_ring_row,
  input  logic [7:0]   request_word,
  input  logic [2:0]   request_row,
  input  logic         request_buffer,
  input  logic [3:0]   request_dy,
  input  logic         request_half,
  input  logic         request_block_first,
  input  logic         request_block_last,
  input  logic [15:0]  request_mask,
  output logic         request_stall,

  // Previous-frame write, registered one cycle ahead by the writer
  input  logic         write_valid,
  input  logic [2:0]   write_bank,
  input  logic [8:0]   write_addr,

  // Previous banks
  output logic [7:0]   bank_enable,
  output logic [7:0]   bank_write,
  output logic [7:0]   bank_read,
  output logic [71:0]  bank_addr,
  input  logic [511:0] bank_dout,

  // Template row select at F3
  output logic [2:0]   template_row_select,
  output logic         template_buffer_select,
  input  logic [63:0]  template_row,

  // Lane groups at F4
  output logic [351:0] group_window,
  output logic [255:0] group_template,
  output logic [3:0]   group_valid,
  output logic [11:0]  group_row,
  output logic [15:0]  group_dy,
  output logic [3:0]   group_half,
  output logic [3:0]   group_block_first,
  output logic [3:0]   group_block_last,
  output logic [15:0]  lane_mask
);

  // Sideband of a fetched row
  typedef struct packed {
    logic        valid;
    logic [2:0]  select;
    logic [2:0]  row;
    logic        buffer;
    logic [3:0]  dy;
    logic        half;
    logic        block_first;
    logic        block_last;
    logic [15:0] mask;
  } side_t;

  side_t        side1_q;
  side_t        side_read_q;
  side_t        side2_q;
  side_t        side3_q;
  side_t        request_side;
  logic [2:0]   first_bank;
  logic [8:0]   row_base;
  logic [7:0]   read_banks;
  logic [7:0]   write_banks;
  logic         conflict;
  logic [63:0]  dout_q [8];
  logic [191:0] window_q;
  logic [3:0]   pass_clk;

  // F0: banks and row address of the three words
  assign first_bank = request_word[2:0];
  assign row_base = {request_ring_row, 3'b000} + {2'b00, request_ring_row, 1'b0} + {{5{request_word[7]}}, request_word[6:3]};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      read_banks[j] = request_valid && j[2:0] - first_bank <= 3'd2;
      write_banks[j] = write_valid && write_bank == j[2:0];
    end
  end

  // Give the bank to the write, read no bank and hold the scheduler for one cycle
  assign conflict = |(read_banks & write_banks);
  assign request_stall = conflict;

  assign request_side.valid = request_valid && !conflict;
  assign request_side.select = first_bank;
  assign request_side.row = request_row;
  assign request_side.buffer = request_buffer;
  assign request_side.dy = request_dy;
  assign request_side.half = request_half;
  assign request_side.block_first = request_block_first;
  assign request_side.block_last = request_block_last;
  assign request_side.mask = request_mask;

  // F1: bank registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 8'h00;
      bank_write <= 8'h00;
      bank_read <= 8'h00;
    end else begin
      for (int j = 0; j < 8; j++) begin
        bank_write[j] <= write_banks[j];
        bank_read[j] <= read_banks[j] && !conflict;
        bank_enable[j] <= write_banks[j] || (read_banks[j] && !conflict);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++)
      bank_addr[9*j +: 9] <= write_banks[j] ? write_addr : row_base + {8'd0, j[2:0] < first_bank};
  end

  // Sideband of the access and of the DOUT it leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side1_q <= '0;
      side_read_q <= '0;
      side2_q <= '0;
    end else begin
      side1_q <= request_side;
      side_read_q <= side1_q;
      side2_q <= side_read_q;
    end
  end

  // F2: DOUT straight into its register
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++)
      dout_q[j] <= bank_dout[64*j +: 64];
  end

  // F3: word multiplexers and window register; the empty slot of a conflict passes with its valid bit clear
  always_ff @(posedge clk) begin
    window_q[63:0] <= dout_q[side2_q.select];
    window_q[127:64] <= dout_q[side2_q.select + 3'd1];
    window_q[191:128] <= dout_q[side2_q.select + 3'd2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      side3_q <= '0;
    else
      side3_q <= side2_q;
  end

  assign template_row_select = side2_q.row;
  assign template_buffer_select = side2_q.buffer;

  // F4: window, template and row copies for each group of four lanes
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_window[88*g +: 88] <= window_q[32*g +: 88];
      group_template[64*g +: 64] <= template_row;
      group_row[3*g +: 3] <= side3_q.row;
    end
  end

  // Latch each group's pass description with the pass's last row, for the lanes' end-of-pass update
  for (genvar g = 0; g < 4; g++) begin : g_pass
    ofm_clock_gate u_pass_gate (
      .clk         (clk),
      .enable      (side3_q.valid && side3_q.row == 3'd7),
      .test_enable (test_mode),
      .gated_clk   (pass_clk[g])
    );

    always_ff @(posedge pass_clk[g]) begin
      group_dy[4*g +: 4] <= side3_q.dy;
      group_half[g] <= side3_q.half;
      group_block_first[g] <= side3_q.block_first;
      group_block_last[g] <= side3_q.block_last;
      lane_mask[4*g +: 4] <= side3_q.mask[4*g +: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      group_valid <= 4'h0;
    else
      group_valid <= {4{side3_q.valid}};
  end

endmodule
