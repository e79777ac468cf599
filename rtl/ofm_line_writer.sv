// Line writer
module ofm_line_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        video_up,

  // FIFO heads, live stream at index 0 and previous stream at index 1
  input  logic [1:0]  head_valid,
  input  logic [35:0] head_data,
  output logic [1:0]  head_pop,

  // Scheduler
  input  logic [3:0]  finished_rows,
  input  logic        flush,
  input  logic        search_ready,
  output logic [3:0]  live_rows,
  output logic [3:0]  prev_rows,
  output logic        frame_paired,
  output logic        abort_request,
  output logic        abort_in_frame,

  // Stream status
  input  logic [1:0]  status_clear,
  output logic [1:0]  stream_status,
  output logic        stream_error,

  // Live bank write, one cycle ahead of the bank registers
  output logic        live_write_valid,
  output logic [1:0]  live_write_bank,
  output logic [8:0]  live_write_addr,
  output logic [63:0] live_write_data,

  // Previous bank write, one cycle ahead of the bank registers
  output logic        prev_write_valid,
  output logic [2:0]  prev_write_bank,
  output logic [8:0]  prev_write_addr,
  output logic [63:0] prev_write_data
);

  typedef enum logic [1:0] {
    HUNT  = 2'd0,
    FRAME = 2'd2,
    GAP   = 2'd3
  } mode_t;

  localparam logic [8:0] LAST_BEAT = 9'd319;
  localparam logic [8:0] LAST_LINE = 9'd359;
  localparam logic [12:0] LEAD_BEATS = 13'd5120;

  mode_t       mode_q [2];
  logic [8:0]  beat_count [2];
  logic [8:0]  line_count [2];
  logic [2:0]  quad_q [2];
  logic [3:0]  band_q [2];
  logic [47:0] packed_beats [2];
  logic [1:0]  last_beat;
  logic [1:0]  sof_taken_q;
  logic [3:0]  rows_q [2];
  logic [1:0]  done1_q;
  logic [1:0]  done2_q;
  logic        video_was_up_q;
  logic        abort_q;
  logic        abort_in_frame_q;
  logic        paired_q;
  logic [1:0]  status_q;
  logic        error_q;

  logic [15:0] data [2];
  logic [1:0]  sof;
  logic [1:0]  eol;
  logic [1:0]  room;
  logic [1:0]  bad;
  logic [1:0]  error;
  logic [1:0]  take;
  logic [1:0]  drop;
  logic [1:0]  restart;
  logic [1:0]  sof_now;
  logic [1:0]  hunt_take;
  logic        lead_count;
  logic        lead_clk;
  logic [12:0] lead_q;
  logic        lead_full_q;
  logic        pair_now;
  logic        abort_now;
  logic        both_started;
  logic [1:0]  row_end;
  logic [1:0]  frame_end;
  logic [1:0]  word_end;
  logic [1:0]  band_end;
  logic [6:0]  word [2];
  logic [3:0]  band_ahead [2];
  logic        live_word_clk;
  logic        prev_word_clk;

  // Beat fields and checks
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      data[s] = head_data[18*s +: 16];
      sof[s] = head_data[18*s + 16];
      eol[s] = head_data[18*s + 17];
      word[s] = beat_count[s][8:2];
      band_ahead[s] = band_q[s] - finished_rows;
      room[s] = band_ahead[s][3] || band_ahead[s] <= 4'd2;
      // In a frame: sof, or eol off the last beat of a row. Between frames: a beat without sof, or
      // with eol. While hunting: a start of frame with eol.
      case (mode_q[s])
        FRAME:   bad[s] = sof[s] || eol[s] != last_beat[s];
        GAP:     bad[s] = !sof[s] || eol[s];
        default: bad[s] = sof[s] && eol[s];
      endcase
      error[s] = video_up && head_valid[s] && bad[s];
    end
  end

  assign abort_now = |error || !video_up;

  // Beats taken, dropped while hunting, or dropped as a stream error. A start of frame found while
  // hunting is taken once any abort has reached the search and the search is ready, and its frame
  // goes on into the line buffer alone, without stalling its stream. If the other stream drops
  // LEAD_BEATS beats and then one more before its own start of frame, the frame started alone is
  // given up with that beat and its stream hunts again.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      drop[s] = !abort_now && head_valid[s] && mode_q[s] == HUNT && !sof[s];
      hunt_take[s] = !abort_now && !abort_q && search_ready && head_valid[s] && room[s] && mode_q[s] == HUNT && sof[s];
    end
    for (int s = 0; s < 2; s++) begin
      restart[s] = mode_q[s] == FRAME && sof_taken_q[s] && drop[1-s] && lead_full_q;
      take[s] = (!abort_now && head_valid[s] && room[s] && !restart[s]
                 && (mode_q[s] == FRAME || mode_q[s] == GAP) && !bad[s]) || hunt_take[s];
      sof_now[s] = take[s] && sof[s];
      word_end[s] = beat_count[s][1:0] == 2'd3;
      row_end[s] = last_beat[s];
      band_end[s] = row_end[s] && line_count[s][2:0] == 3'd7;
      frame_end[s] = row_end[s] && line_count[s] == LAST_LINE;
    end
  end

  assign head_pop = take | drop | error;

  // Stream modes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        mode_q[s] <= HUNT;
        quad_q[s] <= 3'd0;
        band_q[s] <= 4'd0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (abort_now || restart[s])
          mode_q[s] <= HUNT;
        else if (take[s])
          mode_q[s] <= frame_end[s] ? GAP : FRAME;
        if (flush || restart[s]) begin
          quad_q[s] <= 3'd0;
          band_q[s] <= 4'd0;
        end else if (take[s]) begin
          if (row_end[s] && line_count[s][1:0] == 2'd3)
            quad_q[s] <= quad_q[s] == 3'd5 ? 3'd0 : quad_q[s] + 3'd1;
          if (band_end[s])
            band_q[s] <= band_q[s] + 4'd1;
        end
      end
    end
  end

  // Beats that the other stream drops while a frame runs alone
  assign lead_count = (sof_taken_q[0] && drop[1]) || (sof_taken_q[1] && drop[0]);

  ofm_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (|hunt_take || lead_count || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (lead_clk)
  );

  always_ff @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_q <= 13'd0;
      lead_full_q <= 1'b0;
    end else if (|hunt_take) begin
      lead_q <= 13'd0;
      lead_full_q <= 1'b0;
    end else begin
      lead_q <= lead_q + 13'd1;
      lead_full_q <= lead_full_q || lead_q == LEAD_BEATS - 13'd1;
    end
  end

  // Stream counters and packing, each group behind its own clock gate
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic       beat_clk;
    logic       line_clk;
    logic [2:0] pack_clk;
    logic [8:0] beat_q;
    logic       last_beat_q;
    logic [8:0] line_q;

    ofm_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (flush || restart[s] || take[s] || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (beat_clk)
    );

    // Flag the last beat of a row a beat ahead, to keep the 9-bit compare off the take path
    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_q <= 9'd0;
        last_beat_q <= 1'b0;
      end else if (flush || restart[s]) begin
        beat_q <= 9'd0;
        last_beat_q <= 1'b0;
      end else begin
        beat_q <= row_end[s] ? 9'd0 : beat_q + 9'd1;
        last_beat_q <= !row_end[s] && beat_q == LAST_BEAT - 9'd1;
      end
    end

    ofm_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (flush || restart[s] || (take[s] && row_end[s]) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n)
        line_q <= 9'd0;
      else if (flush || restart[s] || frame_end[s])
        line_q <= 9'd0;
      else
        line_q <= line_q + 9'd1;
    end

    // Pack four beats into a word, one gate for each of the first three beats
    for (genvar b = 0; b < 3; b++) begin : g_pack
      ofm_clock_gate u_pack_gate (
        .clk         (clk),
        .enable      (take[s] && beat_q[1:0] == 2'(b)),
        .test_enable (test_mode),
        .gated_clk   (pack_clk[b])
      );

      logic [15:0] pack_q;

      always_ff @(posedge pack_clk[b])
        pack_q <= data[s];
    end

    assign beat_count[s] = beat_q;
    assign last_beat[s] = last_beat_q;
    assign line_count[s] = line_q;
    assign packed_beats[s] = {g_pack[2].pack_q, g_pack[1].pack_q, g_pack[0].pack_q};
  end

  // Bank write requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_write_valid <= 1'b0;
      prev_write_valid <= 1'b0;
    end else begin
      live_write_valid <= take[0] && word_end[0];
      prev_write_valid <= take[1] && word_end[1];
    end
  end

  ofm_clock_gate u_live_word_gate (
    .clk         (clk),
    .enable      (take[0] && word_end[0]),
    .test_enable (test_mode),
    .gated_clk   (live_word_clk)
  );

  always_ff @(posedge live_word_clk) begin
    live_write_bank <= line_count[0][1:0];
    live_write_addr <= {quad_q[0], 6'd0} + {2'd0, quad_q[0], 4'd0} + {2'd0, word[0]};
    live_write_data <= {data[0], packed_beats[0]};
  end

  ofm_clock_gate u_prev_word_gate (
    .clk         (clk),
    .enable      (take[1] && word_end[1]),
    .test_enable (test_mode),
    .gated_clk   (prev_word_clk)
  );

  always_ff @(posedge prev_word_clk) begin
    prev_write_bank <= word[1][2:0];
    prev_write_addr <= {band_q[1][1:0], line_count[1][2:0], 3'd0} + {2'd0, band_q[1][1:0], line_count[1][2:0], 1'b0}
                       + {5'd0, word[1][6:3]};
    prev_write_data <= {data[1], packed_beats[1]};
  end

  // Complete block rows, counted once their last word is in the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done1_q <= 2'b00;
      done2_q <= 2'b00;
      rows_q[0] <= 4'd0;
      rows_q[1] <= 4'd0;
    end else begin
      done1_q <= take & band_end;
      done2_q <= done1_q & ~restart;
      for (int s = 0; s < 2; s++) begin
        if (flush || restart[s])
          rows_q[s] <= 4'd0;
        else if (done2_q[s])
          rows_q[s] <= rows_q[s] + 4'd1;
      end
    end
  end

  assign live_rows = rows_q[0];
  assign prev_rows = rows_q[1];

  // Frame pairs
  assign both_started = (sof_taken_q[0] || sof_now[0]) && (sof_taken_q[1] || sof_now[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_taken_q <= 2'b00;
      paired_q <= 1'b0;
    end else begin
      paired_q <= both_started && !abort_now;
      if (abort_now || both_started)
        sof_taken_q <= 2'b00;
      else
        sof_taken_q <= (sof_taken_q & ~restart) | sof_now;
    end
  end

  assign frame_paired = paired_q;

  // Aborts and stream status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_was_up_q <= 1'b0;
      abort_q <= 1'b0;
      abort_in_frame_q <= 1'b0;
      status_q <= 2'b00;
      error_q <= 1'b0;
    end else begin
      video_was_up_q <= video_up;
      abort_q <= |error || (video_was_up_q && !video_up);
      abort_in_frame_q <= mode_q[0] == FRAME || mode_q[1] == FRAME;
      status_q <= (status_q & ~status_clear) | error;
      error_q <= |error;
    end
  end

  assign abort_request = abort_q;
  assign abort_in_frame = abort_in_frame_q;
  assign stream_status = status_q;
  assign stream_error = error_q;

endmodule
