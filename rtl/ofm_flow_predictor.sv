// Flow predictor
module ofm_flow_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Vehicle samples taken at the port
  input  logic        sample_valid,
  input  logic [63:0] sample_data,

  // Calibration from the register file
  input  logic [9:0]  cal_focal,
  input  logic [11:0] cal_height,
  input  logic [8:0]  cal_horizon,
  input  logic [9:0]  cal_center,
  input  logic [15:0] cal_dt,
  input  logic [7:0]  flow_margin,
  input  logic [3:0]  sample_stale,

  // Frames and blocks of the scheduler
  input  logic        frame_start,
  input  logic        block_start,
  input  logic [5:0]  block_row,
  input  logic [6:0]  block_column,
  input  logic        flush,

  // Expected flow of each block, in block order
  output logic        expect_valid,
  input  logic        expect_pop,
  output logic [5:0]  expect_row,
  output logic [6:0]  expect_column,
  output logic [11:0] expect_ex,
  output logic [11:0] expect_ey,
  output logic [12:0] expect_x_low,
  output logic [12:0] expect_x_high,
  output logic [12:0] expect_y_low,
  output logic [12:0] expect_y_high,
  output logic        expect_unchecked,

  // Sample status
  output logic        sample_received,
  output logic [27:0] sample_status,
  output logic        sample_rejected
);

  typedef enum logic [3:0] {
    IDLE,
    FRAME_DIST,
    FRAME_FH,
    FRAME_FDT,
    FRAME_YAW,
    FRAME_SIGN,
    BLOCK_SETUP,
    BLOCK_T,
    BLOCK_NY,
    BLOCK_NX,
    BLOCK_DIV_Y,
    BLOCK_DIV_X,
    BLOCK_FLOW,
    BLOCK_READY
  } state_t;

  // Sample checks
  logic [7:0]  check;
  logic        good;
  logic        received_q;
  logic [15:0] sequence_q;
  logic [7:0]  rejected_q;
  logic [3:0]  age_q;
  logic [15:0] pending_speed_q;
  logic [15:0] pending_yaw_q;
  logic        rejected_event_q;

  // Frame values
  logic [9:0]  focal_q;
  logic [11:0] height_q;
  logic [8:0]  horizon_q;
  logic [9:0]  center_q;
  logic [15:0] dt_q;
  logic [7:0]  margin_q;
  logic [15:0] speed_q;
  logic [15:0] yaw_q;
  logic        usable_q;
  logic [3:0]  age_next;
  logic [13:0] dist_q;
  logic [21:0] fh_q;
  logic [15:0] ex_yaw_q;

  // Engine
  state_t      state_q;
  logic        frame_pending_q;
  logic        block_pending_q;
  logic [5:0]  pending_row_q;
  logic [6:0]  pending_column_q;
  logic [5:0]  row_q;
  logic [6:0]  column_q;
  logic [9:0]  yr_q;
  logic [10:0] xr_q;
  logic        above;
  logic [41:0] product_q;
  logic [25:0] multiplicand_q;
  logic [15:0] multiplier_q;
  logic [3:0]  step_q;
  logic [26:0] product_upper;
  logic [41:0] product_next;
  logic        step_last;
  logic        multiplying;
  logic [23:0] den_q;
  logic [24:0] remainder_q;
  logic [13:0] dividend_q;
  logic [13:0] quotient_q;
  logic        phase_q;
  logic [25:0] difference_q;
  logic [24:0] trial;
  logic [24:0] remainder_next;
  logic [13:0] quotient_next;
  logic        division_last;
  logic [13:0] qy_q;
  logic [13:0] qx;
  logic [9:0]  xr_magnitude;
  logic [15:0] yaw_magnitude;
  logic        yaw_remainder;
  logic [11:0] ex_q;
  logic [11:0] ey_q;
  logic [16:0] ex_wide;
  logic [16:0] ey_wide;
  logic [12:0] x_low;
  logic [12:0] x_high;
  logic [12:0] y_low;
  logic [12:0] y_high;
  logic [12:0] dx_low;
  logic [12:0] dx_high;
  logic [12:0] dy_low;
  logic [12:0] dy_high;
  logic        sample_clk;
  logic        rejected_clk;
  logic        calibration_clk;
  logic        pending_clk;
  logic        engine_clk;
  logic        den_clk;
  logic        divider_clk;
  logic        flow_clk;

  // Check a sample: check byte, valid bits, reserved bits and a new sequence
  always_comb begin
    check = 8'h00;
    for (int i = 0; i < 7; i++)
      check = check ^ sample_data[8*i +: 8];
  end

  assign good = check == sample_data[63:56] && sample_data[49:48] == 2'b11 && sample_data[55:50] == 6'd0
                && (!received_q || sample_data[47:32] != sequence_q);

  assign age_next = &age_q ? age_q : age_q + 4'd1;

  // Take a good sample
  ofm_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      ((sample_valid && good) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      received_q <= 1'b0;
      sequence_q <= 16'd0;
      pending_speed_q <= 16'd0;
      pending_yaw_q <= 16'd0;
    end else begin
      received_q <= 1'b1;
      sequence_q <= sample_data[47:32];
      pending_speed_q <= sample_data[15:0];
      pending_yaw_q <= sample_data[31:16];
    end
  end

  // Count rejected samples, up to 255
  ofm_clock_gate u_rejected_gate (
    .clk         (clk),
    .enable      ((sample_valid && !good && !(&rejected_q)) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (rejected_clk)
  );

  always_ff @(posedge rejected_clk or negedge rst_n) begin
    if (!rst_n)
      rejected_q <= 8'd0;
    else
      rejected_q <= rejected_q + 8'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q <= 4'd0;
      rejected_event_q <= 1'b0;
    end else begin
      rejected_event_q <= sample_valid && !good;
      if (sample_valid && good)
        age_q <= 4'd0;
      else if (frame_start)
        age_q <= age_next;
    end
  end

  assign sample_received = received_q;
  assign sample_status = {age_q, rejected_q, sequence_q};
  assign sample_rejected = rejected_event_q;

  // Latch the sample and the calibration when a frame's processing starts
  ofm_clock_gate u_calibration_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (test_mode),
    .gated_clk   (calibration_clk)
  );

  always_ff @(posedge calibration_clk) begin
    focal_q <= cal_focal;
    height_q <= cal_height;
    horizon_q <= cal_horizon;
    center_q <= cal_center;
    dt_q <= cal_dt;
    margin_q <= flow_margin;
    speed_q <= pending_speed_q;
    yaw_q <= pending_yaw_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      usable_q <= 1'b0;
    else if (frame_start)
      usable_q <= received_q && !(&age_q) && age_next <= sample_stale;
  end

  // Serial multiplier, least significant multiplier bit first, adding into the upper part and shifting right
  assign product_upper = {1'b0, product_q[41:16]} + (multiplier_q[0] ? {1'b0, multiplicand_q} : 27'd0);
  assign product_next = {product_upper, product_q[15:1]};
  assign step_last = step_q == 4'd15;
  assign multiplying = state_q == FRAME_DIST || state_q == FRAME_FH || state_q == FRAME_FDT || state_q == FRAME_YAW
                       || state_q == BLOCK_T || state_q == BLOCK_NY || state_q == BLOCK_NX;

  // Restoring divider step in two cycles: subtract, then select
  assign trial = {remainder_q[23:0], dividend_q[13]};
  assign remainder_next = difference_q[25] ? trial : difference_q[24:0];
  assign quotient_next = {quotient_q[12:0], !difference_q[25]};
  assign division_last = phase_q && step_q == 4'd13;

  assign above = yr_q[9] || yr_q == 10'd0;
  assign xr_magnitude = xr_q[10] ? 10'(-xr_q) : xr_q[9:0];
  assign yaw_magnitude = yaw_q[15] ? -yaw_q : yaw_q;
  assign yaw_remainder = product_q[27:0] != 28'd0;

  // Engine: frame constants first, then one block at a time once the last one is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      frame_pending_q <= 1'b0;
      block_pending_q <= 1'b0;
    end else if (flush) begin
      state_q <= IDLE;
      frame_pending_q <= 1'b0;
      block_pending_q <= 1'b0;
    end else begin
      if (frame_start)
        frame_pending_q <= 1'b1;
      if (block_start)
        block_pending_q <= 1'b1;
      case (state_q)
        IDLE: begin
          if (frame_pending_q) begin
            frame_pending_q <= frame_start;
            state_q <= FRAME_DIST;
          end else if (block_pending_q) begin
            block_pending_q <= block_start;
            state_q <= BLOCK_SETUP;
          end
        end
        FRAME_DIST: begin
          if (step_last)
            state_q <= FRAME_FH;
        end
        FRAME_FH: begin
          if (step_last)
            state_q <= FRAME_FDT;
        end
        FRAME_FDT: begin
          if (step_last)
            state_q <= FRAME_YAW;
        end
        FRAME_YAW: begin
          if (step_last)
            state_q <= FRAME_SIGN;
        end
        FRAME_SIGN: begin
          state_q <= IDLE;
        end
        BLOCK_SETUP: begin
          state_q <= above ? BLOCK_FLOW : BLOCK_T;
        end
        BLOCK_T: begin
          if (step_last)
            state_q <= BLOCK_NY;
        end
        BLOCK_NY: begin
          if (step_last)
            state_q <= BLOCK_NX;
        end
        BLOCK_NX: begin
          if (step_last)
            state_q <= BLOCK_DIV_Y;
        end
        BLOCK_DIV_Y: begin
          if (division_last)
            state_q <= BLOCK_DIV_X;
        end
        BLOCK_DIV_X: begin
          if (division_last)
            state_q <= BLOCK_FLOW;
        end
        BLOCK_FLOW: begin
          state_q <= BLOCK_READY;
        end
        default: begin
          if (expect_pop)
            state_q <= IDLE;
        end
      endcase
    end
  end

  ofm_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (block_start),
    .test_enable (test_mode),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_row_q <= block_row;
    pending_column_q <= block_column;
  end

  // Multiplier registers and the operands of each multiply, clocked in the states that load any of them
  ofm_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (multiplying || state_q == IDLE || state_q == FRAME_SIGN || state_q == BLOCK_SETUP
                  || ((state_q == BLOCK_DIV_Y || state_q == BLOCK_DIV_X) && phase_q)),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (multiplying) begin
      product_q <= step_last ? 42'd0 : product_next;
      multiplier_q <= {1'b0, multiplier_q[15:1]};
      step_q <= step_q + 4'd1;
    end
    if ((state_q == BLOCK_DIV_Y || state_q == BLOCK_DIV_X) && phase_q)
      step_q <= division_last ? 4'd0 : step_q + 4'd1;
    case (state_q)
      IDLE: begin
        product_q <= 42'd0;
        step_q <= 4'd0;
        multiplicand_q <= {10'd0, speed_q};
        multiplier_q <= dt_q;
        row_q <= pending_row_q;
        column_q <= pending_column_q;
        yr_q <= {1'b0, pending_row_q, 3'd4} - {1'b0, horizon_q};
        xr_q <= {1'b0, pending_column_q, 3'd4} - {1'b0, center_q};
      end
      FRAME_DIST: begin
        if (step_last) begin
          dist_q <= product_next[31:18];
          multiplicand_q <= {14'd0, height_q};
          multiplier_q <= {6'd0, focal_q};
        end
      end
      FRAME_FH: begin
        if (step_last) begin
          fh_q <= product_next[21:0];
          multiplicand_q <= {10'd0, dt_q};
          multiplier_q <= {6'd0, focal_q};
        end
      end
      FRAME_FDT: begin
        if (step_last) begin
          multiplicand_q <= product_next[25:0];
          multiplier_q <= yaw_magnitude;
        end
      end
      FRAME_YAW: begin
        if (step_last)
          product_q <= product_next;
      end
      FRAME_SIGN: begin
        if (yaw_q[15])
          ex_yaw_q <= {2'd0, product_q[41:28]} + {15'd0, yaw_remainder};
        else
          ex_yaw_q <= -{2'd0, product_q[41:28]};
      end
      BLOCK_SETUP: begin
        product_q <= 42'd0;
        step_q <= 4'd0;
        multiplicand_q <= {12'd0, dist_q};
        multiplier_q <= {7'd0, yr_q[8:0]};
      end
      BLOCK_T: begin
        if (step_last) begin
          multiplicand_q <= {3'd0, product_next[22:0]};
          multiplier_q <= {7'd0, yr_q[8:0]};
        end
      end
      BLOCK_NY: begin
        if (step_last)
          multiplier_q <= {6'd0, xr_magnitude};
      end
      BLOCK_NX: begin
        if (step_last)
          product_q <= product_next;
      end
      default: begin
      end
    endcase
  end

  // Denominator, from t = yr x dist held as the multiplicand of the last two multiplies
  ofm_clock_gate u_den_gate (
    .clk         (clk),
    .enable      (state_q == BLOCK_NY || state_q == BLOCK_NX),
    .test_enable (test_mode),
    .gated_clk   (den_clk)
  );

  always_ff @(posedge den_clk)
    den_q <= {2'd0, fh_q} + {1'b0, multiplicand_q[22:0]};

  // Divider registers, clocked in the states that load any of them; the numerators are yr x t x 16 and |xr| x t x 16
  ofm_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (state_q == BLOCK_DIV_Y || state_q == BLOCK_DIV_X || (state_q == BLOCK_NY && step_last)
                  || (state_q == BLOCK_NX && step_last) || (state_q == BLOCK_SETUP && above)),
    .test_enable (test_mode),
    .gated_clk   (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (state_q == BLOCK_DIV_Y || state_q == BLOCK_DIV_X) begin
      phase_q <= !phase_q;
      difference_q <= {1'b0, trial} - {2'b00, den_q};
      if (phase_q) begin
        remainder_q <= remainder_next;
        dividend_q <= {dividend_q[12:0], 1'b0};
        quotient_q <= quotient_next;
      end
    end
    if (state_q == BLOCK_NY && step_last) begin
      remainder_q <= {3'd0, product_next[31:10]};
      dividend_q <= {product_next[9:0], 4'd0};
    end
    if (state_q == BLOCK_NX && step_last) begin
      quotient_q <= 14'd0;
      phase_q <= 1'b0;
    end
    if (state_q == BLOCK_DIV_Y && division_last) begin
      qy_q <= den_q == 24'd0 ? 14'd0 : quotient_next;
      remainder_q <= {2'd0, product_q[32:10]};
      dividend_q <= {product_q[9:0], 4'd0};
      quotient_q <= 14'd0;
    end
    if (state_q == BLOCK_SETUP && above) begin
      qy_q <= 14'd0;
      quotient_q <= 14'd0;
    end
  end

  // Both quotients are 0 when the denominator is 0
  assign qx = den_q == 24'd0 ? 14'd0 : quotient_q;

  // Expected flow, clamped to 12 bits
  always_comb begin
    ey_wide = -{3'd0, qy_q};
    if (xr_q[10])
      ex_wide = {ex_yaw_q[15], ex_yaw_q} + {3'd0, qx};
    else if (xr_q != 11'd0)
      ex_wide = {ex_yaw_q[15], ex_yaw_q} - {3'd0, qx};
    else
      ex_wide = {ex_yaw_q[15], ex_yaw_q};
  end

  function automatic logic [11:0] clamp(logic [16:0] value);
    if ($signed(value) > 17'sd2047)
      return 12'h7FF;
    if ($signed(value) < -17'sd2048)
      return 12'h800;
    return value[11:0];
  endfunction

  ofm_clock_gate u_flow_gate (
    .clk         (clk),
    .enable      (state_q == BLOCK_FLOW),
    .test_enable (test_mode),
    .gated_clk   (flow_clk)
  );

  always_ff @(posedge flow_clk) begin
    ex_q <= clamp(ex_wide);
    ey_q <= clamp(ey_wide);
  end

  // Flow box against 16 times the block's valid offset range
  assign x_low = {ex_q[11], ex_q} - {5'd0, margin_q};
  assign x_high = {ex_q[11], ex_q} + {5'd0, margin_q};
  assign y_low = {ey_q[11], ey_q} - {5'd0, margin_q};
  assign y_high = {ey_q[11], ey_q} + {5'd0, margin_q};

  always_comb begin
    dx_low = -13'sd256;
    if (column_q == 7'd0)
      dx_low = 13'd0;
    if (column_q == 7'd1)
      dx_low = -13'sd128;
    dx_high = 13'd240;
    if (column_q == 7'd78)
      dx_high = 13'd128;
    if (column_q == 7'd79)
      dx_high = 13'd0;
    dy_low = row_q == 6'd0 ? 13'd0 : -13'sd128;
    dy_high = row_q == 6'd44 ? 13'd0 : 13'd112;
  end

  // Expected flow of the block, held until the voting unit takes it
  assign expect_valid = state_q == BLOCK_READY;
  assign expect_row = row_q;
  assign expect_column = column_q;
  assign expect_ex = ex_q;
  assign expect_ey = ey_q;
  assign expect_x_low = x_low;
  assign expect_x_high = x_high;
  assign expect_y_low = y_low;
  assign expect_y_high = y_high;
  assign expect_unchecked = !usable_q || $signed(x_low) < $signed(dx_low) || $signed(x_high) > $signed(dx_high)
                            || $signed(y_low) < $signed(dy_low) || $signed(y_high) > $signed(dy_high);

endmodule
