// Outlier log
module ofm_outlier_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Entries of the voting unit; the entry stays on write_entry until the next block
  input  logic        write_valid,
  input  logic [63:0] write_entry,

  // Frame events
  input  logic        verdict,
  input  logic [15:0] frame_number,
  input  logic        flush,

  // Reads of the register file, one request per toggle
  input  logic        read_request,
  input  logic [6:0]  read_index,
  output logic        read_ack,
  output logic [63:0] read_data,

  // Log RAM
  output logic        ram_enable,
  output logic        ram_write,
  output logic        ram_read,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_din,
  input  logic [63:0] ram_dout,

  // Status
  output logic [16:0] log_frame,
  output logic [19:0] log_count,
  output logic        overflow
);

  localparam logic [7:0] ENTRIES = 8'd128;

  logic        half_q;
  logic [7:0]  entries_q;
  logic [11:0] outliers_q;
  logic [16:0] log_frame_q;
  logic [19:0] log_count_q;
  logic        taken_q;
  logic        read1_q;
  logic        read2_q;
  logic        ack_q;
  logic [63:0] dout_q;
  logic        store;
  logic        fetch;
  logic        frame_clk;
  logic        entries_clk;
  logic        outliers_clk;
  logic        address_clk;

  assign store = write_valid && entries_q != ENTRIES;
  assign fetch = read_request != taken_q && !store;

  // Swap the halves and record the finished one at the verdict
  ofm_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (verdict || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_q <= 1'b0;
      log_frame_q <= 17'd0;
      log_count_q <= 20'd0;
    end else begin
      half_q <= !half_q;
      log_frame_q <= {1'b1, frame_number};
      log_count_q <= {outliers_q, entries_q};
    end
  end

  // Count the entries and outliers of the half being written
  ofm_clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (verdict || flush || store || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (entries_clk)
  );

  always_ff @(posedge entries_clk or negedge rst_n) begin
    if (!rst_n)
      entries_q <= 8'd0;
    else if (verdict || flush)
      entries_q <= 8'd0;
    else
      entries_q <= entries_q + 8'd1;
  end

  ofm_clock_gate u_outliers_gate (
    .clk         (clk),
    .enable      (verdict || flush || write_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (outliers_clk)
  );

  always_ff @(posedge outliers_clk or negedge rst_n) begin
    if (!rst_n)
      outliers_q <= 12'd0;
    else if (verdict || flush)
      outliers_q <= 12'd0;
    else
      outliers_q <= outliers_q + 12'd1;
  end

  assign overflow = outliers_q > 12'd128;

  // RAM registers; a write takes the port and a read waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_read <= 1'b0;
      taken_q <= 1'b0;
      read1_q <= 1'b0;
      read2_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      ram_enable <= store || fetch;
      ram_write <= store;
      ram_read <= fetch;
      if (fetch)
        taken_q <= read_request;
      read1_q <= fetch;
      read2_q <= read1_q;
      if (read2_q)
        ack_q <= !ack_q;
    end
  end

  ofm_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (store || fetch),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk)
    ram_addr <= store ? {half_q, entries_q[6:0]} : {!half_q, read_index};

  assign ram_din = write_entry;

  // DOUT changes only on reads, so its register is the entry capture
  always_ff @(posedge clk)
    dout_q <= ram_dout;

  assign read_ack = ack_q;
  assign read_data = dout_q;
  assign log_frame = log_frame_q;
  assign log_count = log_count_q;

endmodule
