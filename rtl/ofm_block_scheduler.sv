// Block scheduler
module ofm_block_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Line writer
  input  logic [3:0]  live_rows,
  input  logic [3:0]  prev_rows,
  input  logic        frame_paired,
  input  logic        abort_request,
  input  logic        abort_in_frame,
  output logic [3:0]  finished_rows,
  output logic        flush,
  output logic        search_ready,

  // Template loads
  output logic        template_load,
  output logic [1:0]  template_ring,
  output logic [6:0]  template_column,
  output logic        template_buffer,
  input  logic        template_done,

  // F0 request to the window fetch
  output logic        request_valid,
  output logic [4:0]  request_ring_row,
  output logic [7:0]  request_word,
  output logic [2:0]  request_row,
  output logic        request_buffer,
  output logic [3:0]  request_dy,
  output logic        request_half,
  output logic        request_block_first,
  output logic        request_block_last,
  output logic [15:0] request_mask,
  input  logic        request_stall,

  // Block and frame events
  output logic        frame_start,
  output logic        block_start,
  output logic [5:0]  block_row,
  output logic [6:0]  block_column,
  input  logic        verdict,

  // Status
  output logic        processing,
  output logic [15:0] frame_number,
  output logic [31:0] block_cycles,
  output logic [15:0] abort_count
);

  localparam logic [5:0] LAST_ROW = 6'd44;
  localparam logic [6:0] LAST_COLUMN = 7'd79;
  localparam logic [5:0] ABORT_CYCLES = 6'd63;

  // Current block
  logic        active_q;
  logic [5:0]  row_q;
  logic [6:0]  column_q;
  logic [1:0]  slot_q;
  logic        buffer_q;
  logic        half_q;
  logic [3:0]  dy_q;
  logic [2:0]  pass_row_q;

  // Next block
  logic [5:0]  next_row_q;
  logic [6:0]  next_column_q;
  logic [3:0]  next_count_q;
  logic [1:0]  next_ring_q;
  logic        next_buffer_q;
  logic        next_loading_q;
  logic        next_loaded_q;

  // Frame control
  logic [3:0]  finished_q;
  logic        aborting_q;
  logic [5:0]  abort_timer_q;
  logic        flush_q;
  logic [1:0]  frames_open_q;
  logic [15:0] pair_count_q;
  logic [15:0] frame_number_q;
  logic [15:0] abort_count_q;
  logic        processing_q;
  logic        frame_start_q;
  logic        block_start_q;

  // Block time
  logic        timing_q;
  logic [15:0] block_timer_q;
  logic [15:0] frame_longest_q;
  logic [15:0] last_longest_q;
  logic        measure_q;
  logic [15:0] measured_q;

  logic        accepted;
  logic        first_accepted;
  logic        last_issue;
  logic        last_accepted;
  logic        block_free;
  logic        next_first_of_frame;
  logic        next_last_row;
  logic        live_ready;
  logic        prev_ready;
  logic        next_available;
  logic        next_row_clk;
  logic        block_clk;
  logic        pair_count_clk;
  logic        abort_count_clk;
  logic        frame_number_clk;
  logic        longest_clk;
  logic        last_longest_clk;
  logic        measured_clk;
  logic        buffer_free;
  logic        halted;
  logic        load_go;
  logic        start_go;
  logic        row_masked;
  logic [15:0] column_mask;
  logic [15:0] measured;
  logic        measure;
  logic [3:0]  live_ahead;
  logic [3:0]  prev_ahead;
  logic [15:0] timer_next;

  // Issue of the current block
  assign accepted = active_q && !request_stall;
  assign last_issue = half_q && dy_q == 4'd15 && pass_row_q == 3'd7;
  assign first_accepted = accepted && !half_q && dy_q == 4'd0 && pass_row_q == 3'd0;
  assign last_accepted = accepted && last_issue;
  assign block_free = !active_q || last_accepted;

  // Rows that the next block needs
  assign next_first_of_frame = next_row_q == 6'd0 && next_column_q == 7'd0;
  assign next_last_row = next_row_q == LAST_ROW;
  assign live_ahead = live_rows - next_count_q;
  assign prev_ahead = prev_rows - next_count_q;
  assign live_ready = !live_ahead[3] && live_ahead != 4'd0;
  assign prev_ready = !prev_ahead[3] && (prev_ahead > (next_last_row ? 4'd0 : 4'd1));
  assign next_available = live_ready && prev_ready;

  // The other buffer is free once the current block has passed its first eight rows
  assign buffer_free = !active_q || half_q || dy_q != 4'd0;
  assign halted = aborting_q || flush_q;
  assign load_go = !next_loading_q && !next_loaded_q && next_available && buffer_free && !halted;
  assign start_go = block_free && next_loaded_q && !halted && !(next_first_of_frame && processing_q);

  // Next block and its template
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_column_q <= 7'd0;
      next_buffer_q <= 1'b0;
      next_loading_q <= 1'b0;
      next_loaded_q <= 1'b0;
    end else if (flush_q) begin
      next_column_q <= 7'd0;
      next_loading_q <= 1'b0;
      next_loaded_q <= 1'b0;
    end else if (start_go) begin
      next_buffer_q <= !next_buffer_q;
      next_loaded_q <= 1'b0;
      next_column_q <= next_column_q != LAST_COLUMN ? next_column_q + 7'd1 : 7'd0;
    end else if (load_go) begin
      next_loading_q <= 1'b1;
    end else if (template_done) begin
      next_loading_q <= 1'b0;
      next_loaded_q <= 1'b1;
    end
  end

  // Step the next block row after the last column
  ofm_clock_gate u_next_row_gate (
    .clk         (clk),
    .enable      (flush_q || (start_go && next_column_q == LAST_COLUMN) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (next_row_clk)
  );

  always_ff @(posedge next_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row_q <= 6'd0;
      next_count_q <= 4'd0;
      next_ring_q <= 2'd0;
    end else if (flush_q) begin
      next_row_q <= 6'd0;
      next_count_q <= 4'd0;
      next_ring_q <= 2'd0;
    end else begin
      next_row_q <= next_last_row ? 6'd0 : next_row_q + 6'd1;
      next_count_q <= next_count_q + 4'd1;
      next_ring_q <= next_ring_q == 2'd2 ? 2'd0 : next_ring_q + 2'd1;
    end
  end

  assign template_load = load_go;
  assign template_ring = next_ring_q;
  assign template_column = next_column_q;
  assign template_buffer = next_buffer_q;

  // Take the block at its start
  ofm_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (start_go || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q <= 6'd0;
      column_q <= 7'd0;
      slot_q <= 2'd0;
      buffer_q <= 1'b0;
    end else begin
      row_q <= next_row_q;
      column_q <= next_column_q;
      slot_q <= next_count_q[1:0];
      buffer_q <= next_buffer_q;
    end
  end

  // Candidate sequence: two halves of 16 offsets of 8 rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      half_q <= 1'b0;
      dy_q <= 4'd0;
      pass_row_q <= 3'd0;
    end else if (start_go) begin
      active_q <= 1'b1;
      half_q <= 1'b0;
      dy_q <= 4'd0;
      pass_row_q <= 3'd0;
    end else if (accepted) begin
      pass_row_q <= pass_row_q + 3'd1;
      if (pass_row_q == 3'd7) begin
        dy_q <= dy_q + 4'd1;
        if (dy_q == 4'd15)
          half_q <= !half_q;
      end
      if (last_issue)
        active_q <= 1'b0;
    end
  end

  // Edge masks of the current pass
  assign row_masked = (row_q == 6'd0 && !dy_q[3]) || (row_q == LAST_ROW && dy_q > 4'd8);

  always_comb begin
    column_mask = 16'h0000;
    if (!half_q && column_q == 7'd0)
      column_mask = 16'hFFFF;
    if (!half_q && column_q == 7'd1)
      column_mask = 16'h00FF;
    if (half_q && column_q == LAST_COLUMN - 7'd1)
      column_mask = 16'hFE00;
    if (half_q && column_q == LAST_COLUMN)
      column_mask = 16'hFFFE;
  end

  // F0 request
  assign request_valid = active_q;
  assign request_ring_row = {slot_q, 3'b000} + {1'b0, dy_q} + {2'b00, pass_row_q} + 5'd24;
  assign request_word = {1'b0, column_q} + {6'd0, half_q, 1'b0} - 8'd2;
  assign request_row = pass_row_q;
  assign request_buffer = buffer_q;
  assign request_dy = dy_q;
  assign request_half = half_q;
  assign request_block_first = !half_q && dy_q == 4'd0;
  assign request_block_last = half_q && dy_q == 4'd15;
  assign request_mask = column_mask | {16{row_masked}};

  // Finished block rows and abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_q <= 4'd0;
      aborting_q <= 1'b0;
      abort_timer_q <= 6'd0;
      flush_q <= 1'b0;
    end else begin
      flush_q <= aborting_q && !active_q && abort_timer_q == 6'd0 && !abort_request;
      if (flush_q)
        finished_q <= 4'd0;
      else if (last_accepted && column_q == LAST_COLUMN)
        finished_q <= finished_q + 4'd1;
      if (abort_request) begin
        aborting_q <= 1'b1;
        abort_timer_q <= ABORT_CYCLES;
      end else if (aborting_q && !active_q) begin
        if (abort_timer_q == 6'd0)
          aborting_q <= 1'b0;
        else
          abort_timer_q <= abort_timer_q - 6'd1;
      end
    end
  end

  assign finished_rows = finished_q;
  assign flush = flush_q;
  assign search_ready = !halted;

  // Frames, their numbers and aborts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_open_q <= 2'd0;
      processing_q <= 1'b0;
      frame_start_q <= 1'b0;
      block_start_q <= 1'b0;
    end else begin
      frame_start_q <= start_go && next_first_of_frame;
      block_start_q <= start_go;
      if (flush_q) begin
        frames_open_q <= 2'd0;
        processing_q <= 1'b0;
      end else begin
        frames_open_q <= frames_open_q + {1'b0, frame_paired} - {1'b0, verdict};
        if (start_go && next_first_of_frame)
          processing_q <= 1'b1;
        else if (verdict)
          processing_q <= 1'b0;
      end
    end
  end

  // Count frame pairs, aborts and frame numbers, each behind its own gate
  ofm_clock_gate u_pair_count_gate (
    .clk         (clk),
    .enable      (frame_paired || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (pair_count_clk)
  );

  always_ff @(posedge pair_count_clk or negedge rst_n) begin
    if (!rst_n)
      pair_count_q <= 16'd0;
    else
      pair_count_q <= pair_count_q + 16'd1;
  end

  ofm_clock_gate u_abort_count_gate (
    .clk         (clk),
    .enable      ((abort_request && !aborting_q && (frames_open_q != 2'd0 || abort_in_frame)) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (abort_count_clk)
  );

  always_ff @(posedge abort_count_clk or negedge rst_n) begin
    if (!rst_n)
      abort_count_q <= 16'd0;
    else
      abort_count_q <= abort_count_q + 16'd1;
  end

  ofm_clock_gate u_frame_number_gate (
    .clk         (clk),
    .enable      (flush_q || verdict || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (frame_number_clk)
  );

  always_ff @(posedge frame_number_clk or negedge rst_n) begin
    if (!rst_n)
      frame_number_q <= 16'd0;
    else if (flush_q)
      frame_number_q <= pair_count_q;
    else
      frame_number_q <= frame_number_q + 16'd1;
  end

  assign frame_start = frame_start_q;
  assign block_start = block_start_q;
  assign block_row = row_q;
  assign block_column = column_q;
  assign processing = processing_q;
  assign frame_number = frame_number_q;
  assign abort_count = abort_count_q;

  // Block time from first fetch to the next block's first fetch, or to the last fetch of a row
  assign timer_next = &block_timer_q ? block_timer_q : block_timer_q + 16'd1;
  assign measure = (first_accepted && timing_q) || (last_accepted && column_q == LAST_COLUMN);
  assign measured = first_accepted ? block_timer_q : timer_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_q <= 1'b0;
      block_timer_q <= 16'd0;
    end else begin
      if (flush_q) begin
        timing_q <= 1'b0;
      end else if (first_accepted) begin
        timing_q <= 1'b1;
        block_timer_q <= 16'd1;
      end else if (last_accepted && column_q == LAST_COLUMN) begin
        timing_q <= 1'b0;
      end else if (timing_q) begin
        block_timer_q <= timer_next;
      end
    end
  end

  // Keep the longest block time of the frame, and of the last frame from its verdict on
  ofm_clock_gate u_longest_gate (
    .clk         (clk),
    .enable      (flush_q || verdict || (measure_q && measured_q > frame_longest_q) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (longest_clk)
  );

  always_ff @(posedge longest_clk or negedge rst_n) begin
    if (!rst_n)
      frame_longest_q <= 16'd0;
    else if (flush_q || verdict)
      frame_longest_q <= 16'd0;
    else
      frame_longest_q <= measured_q;
  end

  ofm_clock_gate u_last_longest_gate (
    .clk         (clk),
    .enable      (verdict || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (last_longest_clk)
  );

  always_ff @(posedge last_longest_clk or negedge rst_n) begin
    if (!rst_n)
      last_longest_q <= 16'd0;
    else
      last_longest_q <= frame_longest_q;
  end

  // Compare a block time in the cycle after it ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      measure_q <= 1'b0;
    else
      measure_q <= measure;
  end

  ofm_clock_gate u_measured_gate (
    .clk         (clk),
    .enable      (measure),
    .test_enable (test_mode),
    .gated_clk   (measured_clk)
  );

  always_ff @(posedge measured_clk)
    measured_q <= measured;

  assign block_cycles = {frame_longest_q, last_longest_q};

endmodule
