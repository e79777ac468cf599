// AXI4-Lite slave and register file
module ofm_axi_regs (
  input  logic         clk,
  input  logic         rst_n,

  // AXI4-Lite port
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Settings
  output logic [4:0]   irq_enable,
  output logic [9:0]   cal_focal,
  output logic [11:0]  cal_height,
  output logic [8:0]   cal_horizon,
  output logic [9:0]   cal_center,
  output logic [15:0]  cal_dt,
  output logic [7:0]   flow_margin,
  output logic [13:0]  tex_min,
  output logic [13:0]  frozen_sad,
  output logic [8:0]   vote_min,
  output logic [23:0]  vote_thresholds,
  output logic [3:0]   sample_stale,
  output logic [13:0]  flat_sad,

  // Clears of W1C bits, held for one cycle of this clock
  output logic [4:0]   irq_clear,
  output logic [1:0]   stream_clear,

  // Status of the core
  input  logic [5:0]   status,
  input  logic [4:0]   irq_status,
  input  logic [31:0]  frame_count,
  input  logic [31:0]  block_cycles,
  input  logic [31:0]  progress,
  input  logic [1:0]   stream_status,
  input  logic [27:0]  sample_status,
  input  logic [16:0]  log_frame,
  input  logic [19:0]  log_count,
  input  logic [31:0]  region_verdict_a,
  input  logic [31:0]  region_verdict_b,
  input  logic [431:0] region_tally,

  // Log entry reads, one request per toggle
  output logic         log_request,
  output logic [6:0]   log_index,
  input  logic         log_ack,
  input  logic [63:0]  log_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    READ_DATA,
    READ_LOG,
    READ_RESPONSE,
    WRITE_ADDRESS,
    WRITE_DATA,
    WRITE_RESPONSE
  } state_t;

  localparam logic [31:0] ID_VALUE = 32'h4F46_4D01;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  state_t      state_q;
  logic        awvalid_q;
  logic [11:0] awaddr_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        arvalid_q;
  logic [11:0] araddr_q;
  logic        captured_q;
  logic [9:0]  read_word;
  logic [9:0]  write_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        write_mapped;
  logic [31:0] write_mask;
  logic [8:0]  tally [16][4];

  function automatic logic mapped(logic [9:0] word);
    return word <= 10'd22 || word == 10'd24 || word == 10'd25 || (word >= 10'd64 && word <= 10'd87) || (word[9] && !word[8]);
  endfunction

  // Register the port inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= axi_awvalid;
      wvalid_q <= axi_wvalid;
      arvalid_q <= axi_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    awaddr_q <= axi_awaddr;
    wdata_q <= axi_wdata;
    wstrb_q <= axi_wstrb;
    araddr_q <= axi_araddr;
  end

  // Read multiplexer
  assign read_word = araddr_q[11:2];
  assign read_mapped = mapped(read_word);

  // Region tallies; the four unused entries of the 4-bit region index read 0
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 4; c++)
        tally[r][c] = r < 12 ? region_tally[36*(r%12) + 9*c +: 9] : 9'd0;
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      10'd0:  read_value = ID_VALUE;
      10'd1:  read_value = {26'd0, status};
      10'd2:  read_value = {27'd0, irq_status};
      10'd3:  read_value = {27'd0, irq_enable};
      10'd4:  read_value = frame_count;
      10'd5:  read_value = block_cycles;
      10'd6:  read_value = progress;
      10'd7:  read_value = {30'd0, stream_status};
      10'd8:  read_value = {22'd0, cal_focal};
      10'd9:  read_value = {20'd0, cal_height};
      10'd10: read_value = {23'd0, cal_horizon};
      10'd11: read_value = {22'd0, cal_center};
      10'd12: read_value = {16'd0, cal_dt};
      10'd13: read_value = {24'd0, flow_margin};
      10'd14: read_value = {18'd0, tex_min};
      10'd15: read_value = {18'd0, frozen_sad};
      10'd16: read_value = {23'd0, vote_min};
      10'd17: read_value = {8'd0, vote_thresholds};
      10'd18: read_value = {4'd0, sample_status};
      10'd19: read_value = {28'd0, sample_stale};
      10'd20: read_value = {15'd0, log_frame};
      10'd21: read_value = {12'd0, log_count};
      10'd22: read_value = {18'd0, flat_sad};
      10'd24: read_value = region_verdict_a;
      10'd25: read_value = region_verdict_b;
      default: begin
        if (read_word >= 10'd64 && read_word <= 10'd87) begin
          if (read_word[0])
            read_value = {7'd0, tally[read_word[4:1]][3], 7'd0, tally[read_word[4:1]][2]};
          else
            read_value = {7'd0, tally[read_word[4:1]][1], 7'd0, tally[read_word[4:1]][0]};
        end
        if (read_word[9] && !read_word[8] && read_word[0] && captured_q)
          read_value = log_data[63:32];
      end
    endcase
  end

  // Byte enables of a write
  assign write_word = awaddr_q[11:2];
  assign write_mapped = mapped(write_word);
  assign write_mask = {{8{wstrb_q[3]}}, {8{wstrb_q[2]}}, {8{wstrb_q[1]}}, {8{wstrb_q[0]}}};

  function automatic logic [31:0] update(logic [31:0] old, logic [31:0] data, logic [31:0] mask);
    return (old & ~mask) | (data & mask);
  endfunction

  // One transfer at a time; a pending read goes before a pending write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= 32'd0;
      log_request <= 1'b0;
      log_index <= 7'd0;
      captured_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (arvalid_q) begin
            axi_arready <= 1'b1;
            state_q <= READ_ADDRESS;
          end else if (awvalid_q && wvalid_q) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            state_q <= WRITE_ADDRESS;
          end
        end
        READ_ADDRESS: begin
          axi_arready <= 1'b0;
          state_q <= READ_DATA;
        end
        READ_DATA: begin
          if (read_word[9] && !read_word[8] && !read_word[0]) begin
            log_request <= !log_request;
            log_index <= read_word[7:1];
            state_q <= READ_LOG;
          end else begin
            axi_rdata <= read_value;
            axi_rresp <= read_mapped ? OKAY : SLVERR;
            axi_rvalid <= 1'b1;
            state_q <= READ_RESPONSE;
          end
        end
        READ_LOG: begin
          if (log_ack == log_request) begin
            axi_rdata <= log_data[31:0];
            axi_rresp <= OKAY;
            axi_rvalid <= 1'b1;
            captured_q <= 1'b1;
            state_q <= READ_RESPONSE;
          end
        end
        READ_RESPONSE: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state_q <= IDLE;
          end
        end
        WRITE_ADDRESS: begin
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
          state_q <= WRITE_DATA;
        end
        WRITE_DATA: begin
          axi_bresp <= write_mapped ? OKAY : SLVERR;
          axi_bvalid <= 1'b1;
          state_q <= WRITE_RESPONSE;
        end
        default: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Settings with their reset values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 5'd0;
      cal_focal <= 10'd554;
      cal_height <= 12'd1331;
      cal_horizon <= 9'd180;
      cal_center <= 10'd320;
      cal_dt <= 16'd17476;
      flow_margin <= 8'd32;
      tex_min <= 14'd64;
      frozen_sad <= 14'd0;
      vote_min <= 9'd60;
      vote_thresholds <= 24'h222688;
      sample_stale <= 4'd2;
      flat_sad <= 14'd256;
    end else if (state_q == WRITE_DATA) begin
      case (write_word)
        10'd3:  irq_enable <= 5'(update({27'd0, irq_enable}, wdata_q, write_mask));
        10'd8:  cal_focal <= 10'(update({22'd0, cal_focal}, wdata_q, write_mask));
        10'd9:  cal_height <= 12'(update({20'd0, cal_height}, wdata_q, write_mask));
        10'd10: cal_horizon <= 9'(update({23'd0, cal_horizon}, wdata_q, write_mask));
        10'd11: cal_center <= 10'(update({22'd0, cal_center}, wdata_q, write_mask));
        10'd12: cal_dt <= 16'(update({16'd0, cal_dt}, wdata_q, write_mask));
        10'd13: flow_margin <= 8'(update({24'd0, flow_margin}, wdata_q, write_mask));
        10'd14: tex_min <= 14'(update({18'd0, tex_min}, wdata_q, write_mask));
        10'd15: frozen_sad <= 14'(update({18'd0, frozen_sad}, wdata_q, write_mask));
        10'd16: vote_min <= 9'(update({23'd0, vote_min}, wdata_q, write_mask));
        10'd17: vote_thresholds <= 24'(update({8'd0, vote_thresholds}, wdata_q, write_mask));
        10'd19: sample_stale <= 4'(update({28'd0, sample_stale}, wdata_q, write_mask));
        10'd22: flat_sad <= 14'(update({18'd0, flat_sad}, wdata_q, write_mask));
        default: begin
        end
      endcase
    end
  end

  // W1C clears for one cycle of this clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_clear <= 5'd0;
      stream_clear <= 2'd0;
    end else begin
      irq_clear <= state_q == WRITE_DATA && write_word == 10'd2 ? wdata_q[4:0] & {5{wstrb_q[0]}} : 5'd0;
      stream_clear <= state_q == WRITE_DATA && write_word == 10'd7 ? wdata_q[1:0] & {2{wstrb_q[0]}} : 2'd0;
    end
  end

endmodule
