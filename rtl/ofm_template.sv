// Template loader and buffers
module ofm_template (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Load requests of the scheduler
  input  logic         load,
  input  logic [1:0]   load_ring,
  input  logic [6:0]   load_column,
  input  logic         load_buffer,
  input  logic         flush,
  output logic         load_done,

  // Live write, registered one cycle ahead by the writer
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [8:0]   write_addr,

  // Live banks
  output logic [3:0]   bank_enable,
  output logic [3:0]   bank_write,
  output logic [3:0]   bank_read,
  output logic [35:0]  bank_addr,
  input  logic [255:0] bank_dout,

  // Row select at F3
  input  logic [2:0]   row_select,
  input  logic         buffer_select,
  output logic [63:0]  template_row
);

  logic [8:0]  base_q [2];
  logic        buffer_q;
  logic [1:0]  pending_q [4];
  logic [7:0]  written_q;
  logic        loading_q;
  logic [3:0]  issue_valid_q;
  logic [3:0]  issue_upper_q;
  logic [3:0]  read_valid_q;
  logic [3:0]  read_upper_q;
  logic [3:0]  capture_valid_q;
  logic [3:0]  capture_upper_q;
  logic [63:0] capture_q [4];
  logic [3:0]  write_banks;
  logic [3:0]  issue;
  logic [3:0]  upper;
  logic [7:0]  written_next;
  logic [15:0] row_enable;
  logic [15:0] row_clk;
  logic        base_clk;
  logic [63:0] rows [16];

  // Issue one of the two reads of each bank unless the writer takes the bank
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_banks[j] = write_valid && write_bank == j[1:0];
      issue[j] = pending_q[j] != 2'b00 && !write_banks[j];
      upper[j] = !pending_q[j][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++)
        pending_q[j] <= 2'b00;
      loading_q <= 1'b0;
      written_q <= 8'h00;
      buffer_q <= 1'b0;
    end else if (flush) begin
      for (int j = 0; j < 4; j++)
        pending_q[j] <= 2'b00;
      loading_q <= 1'b0;
    end else if (load) begin
      for (int j = 0; j < 4; j++)
        pending_q[j] <= 2'b11;
      loading_q <= 1'b1;
      written_q <= 8'h00;
      buffer_q <= load_buffer;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (issue[j])
          pending_q[j][upper[j]] <= 1'b0;
      end
      written_q <= written_next;
      if (written_next == 8'hFF)
        loading_q <= 1'b0;
    end
  end

  // Addresses of the block's rows 0 to 3 and 4 to 7
  ofm_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_q[0] <= {load_ring, 1'b0, 6'd0} + {2'd0, load_ring, 1'b0, 4'd0} + {2'd0, load_column};
    base_q[1] <= {load_ring, 1'b1, 6'd0} + {2'd0, load_ring, 1'b1, 4'd0} + {2'd0, load_column};
  end

  // Bank registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 4'h0;
      bank_write <= 4'h0;
      bank_read <= 4'h0;
    end else begin
      bank_write <= write_banks;
      bank_read <= issue;
      bank_enable <= write_banks | issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      bank_addr[9*j +: 9] <= write_banks[j] ? write_addr : base_q[upper[j]];
  end

  // Follow each read to the edge that captures its DOUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 4'h0;
      read_valid_q <= 4'h0;
      capture_valid_q <= 4'h0;
    end else begin
      issue_valid_q <= issue;
      read_valid_q <= issue_valid_q;
      capture_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_upper_q <= upper;
    read_upper_q <= issue_upper_q;
    capture_upper_q <= read_upper_q;
  end

  // F2: capture every bank's DOUT beside its pins, with no logic in between
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      capture_q[j] <= bank_dout[64*j +: 64];
  end

  always_comb begin
    written_next = written_q;
    for (int j = 0; j < 4; j++) begin
      if (capture_valid_q[j])
        written_next[j + 4 * int'(capture_upper_q[j])] = 1'b1;
    end
  end

  assign load_done = loading_q && written_next == 8'hFF && !flush && !load;

  // Buffer rows take the capture of the bank of their row (row r in bank r mod 4), each through its own clock gate
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 8; r++)
        row_enable[8*p + r] = capture_valid_q[r % 4] && capture_upper_q[r % 4] == (r >= 4) && buffer_q == p[0];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_row
    logic [63:0] row_q;

    ofm_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable[i]),
      .test_enable (test_mode),
      .gated_clk   (row_clk[i])
    );

    always_ff @(posedge row_clk[i])
      row_q <= capture_q[i%4];

    assign rows[i] = row_q;
  end

  // F3: template row register
  always_ff @(posedge clk)
    template_row <= rows[{buffer_select, row_select}];

endmodule
