// Video FIFO
module ofm_video_fifo (

  // Write side at the port
  input  logic        video_clk,
  input  logic        video_rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [17:0] in_data,
  output logic        in_ready,

  // Read side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        out_valid,
  output logic [17:0] out_data,
  input  logic        out_pop
);

  logic [17:0] entries [16];

  // Write side
  logic        in_valid_q;
  logic        ready_seen_q;
  logic [17:0] in_data_q;
  logic [4:0]  write_pointer_q;
  logic [4:0]  write_gray_q;
  logic [4:0]  read_gray_sync;
  logic [4:0]  read_pointer_sync;
  logic        core_alive_sync;
  logic        beat;
  logic [4:0]  write_pointer_next;
  logic [4:0]  fill;

  // Read side
  logic [4:0]  read_pointer_q;
  logic [4:0]  read_gray_q;
  logic [4:0]  write_gray_sync;
  logic        core_alive_q;
  logic        available;
  logic        load;
  logic [4:0]  read_pointer_next;
  logic        head_clk;
  logic        pointer_clk;

  function automatic logic [4:0] to_gray(logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(logic [4:0] value);
    logic [4:0] binary;
    binary[4] = value[4];
    for (int i = 3; i >= 0; i--)
      binary[i] = binary[i+1] ^ value[i];
    return binary;
  endfunction

  // Port registers; a beat crossed the port when valid met the ready of that edge
  always_ff @(posedge video_clk) begin
    in_data_q <= in_data;
  end

  assign beat = in_valid_q && ready_seen_q;
  assign write_pointer_next = write_pointer_q + {4'd0, beat};
  assign read_pointer_sync = from_gray(read_gray_sync);
  assign fill = write_pointer_next - read_pointer_sync;

  // Ready leaves room for the beat that may cross at the next edge
  always_ff @(posedge video_clk or negedge video_rst_n) begin
    if (!video_rst_n) begin
      in_valid_q <= 1'b0;
      ready_seen_q <= 1'b0;
      in_ready <= 1'b0;
      write_pointer_q <= 5'd0;
      write_gray_q <= 5'd0;
    end else begin
      in_valid_q <= in_valid;
      ready_seen_q <= in_ready;
      in_ready <= core_alive_sync && ({1'b0, fill} + {5'd0, in_ready}) <= 6'd15;
      write_pointer_q <= write_pointer_next;
      write_gray_q <= to_gray(write_pointer_next);
    end
  end

  // Each entry takes the port register through its own clock gate when the write pointer selects it
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic [17:0] entry_q;

    ofm_clock_gate u_entry_gate (
      .clk         (video_clk),
      .enable      (beat && write_pointer_q[3:0] == 4'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= in_data_q;

    assign entries[i] = entry_q;
  end

  ofm_sync #(.WIDTH(5)) u_read_gray_sync (
    .clk      (video_clk),
    .data_in  (read_gray_q),
    .data_out (read_gray_sync)
  );

  ofm_sync u_alive_sync (
    .clk      (video_clk),
    .data_in  (core_alive_q),
    .data_out (core_alive_sync)
  );

  // Read side with a registered head
  ofm_sync #(.WIDTH(5)) u_write_gray_sync (
    .clk      (core_clk),
    .data_in  (write_gray_q),
    .data_out (write_gray_sync)
  );

  assign available = read_gray_q != write_gray_sync;
  assign load = available && (!out_valid || out_pop);
  assign read_pointer_next = read_pointer_q + 5'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      core_alive_q <= 1'b0;
    end else begin
      core_alive_q <= 1'b1;
      if (load)
        out_valid <= 1'b1;
      else if (out_pop)
        out_valid <= 1'b0;
    end
  end

  // Step the read pointer and its Gray copy through their own clock gate
  ofm_clock_gate u_pointer_gate (
    .clk         (core_clk),
    .enable      (load || !core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer_q <= 5'd0;
      read_gray_q <= 5'd0;
    end else begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= to_gray(read_pointer_next);
    end
  end

  // Take the head through its own clock gate
  ofm_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    out_data <= entries[read_pointer_q[3:0]];

endmodule
