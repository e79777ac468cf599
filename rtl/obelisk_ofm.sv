// Obelisk-OFM optical-flow plausibility monitor
module obelisk_ofm #(
  parameter int LANES = 16
) (
  // Clock, reset and test
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Video streams
  input  logic        clk_video,
  input  logic        rst_video_n,
  input  logic        vid_live_valid,
  input  logic        vid_live_sof,
  input  logic        vid_live_eol,
  input  logic [15:0] vid_live_data,
  output logic        vid_live_ready,
  input  logic        vid_prev_valid,
  input  logic        vid_prev_sof,
  input  logic        vid_prev_eol,
  input  logic [15:0] vid_prev_data,
  output logic        vid_prev_ready,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_phase,

  // Vehicle motion
  input  logic        vm_valid,
  output logic        vm_ready,
  input  logic [63:0] vm_data,

  // Fault and status
  output logic        flt_frozen,
  output logic        flt_misaligned,
  output logic        flt_untextured,
  output logic        sts_verdict_valid,
  output logic        sts_stream_error,
  output logic        sts_irq
);

  // The search schedule covers dx = -16 to +15 with exactly 16 lanes
  if (LANES != 16) begin : g_lanes_unsupported
    ofm_lanes_must_be_16 u_stop ();
  end

  // Clocks and resets
  logic clk_axi;
  logic core_rst_n;
  logic axi_rst_n;
  logic video_rst_n;
  logic fifo_core_rst_n;
  logic video_up;

  // Streams
  logic [1:0]   head_valid;
  logic [35:0]  head_data;
  logic [1:0]   head_pop;
  logic [3:0]   live_rows;
  logic [3:0]   prev_rows;
  logic [3:0]   finished_rows;
  logic         flush;
  logic         search_ready;
  logic         frame_paired;
  logic         abort_request;
  logic         abort_in_frame;
  logic [1:0]   stream_status;
  logic         stream_error;
  logic         live_write_valid;
  logic [1:0]   live_write_bank;
  logic [8:0]   live_write_addr;
  logic [63:0]  live_write_data;
  logic         prev_write_valid;
  logic [2:0]   prev_write_bank;
  logic [8:0]   prev_write_addr;
  logic [63:0]  prev_write_data;

  // Scheduler
  logic         template_load;
  logic [1:0]   template_ring;
  logic [6:0]   template_column;
  logic         template_buffer;
  logic         template_done;
  logic         request_valid;
  logic [4:0]   request_ring_row;
  logic [7:0]   request_word;
  logic [2:0]   request_row;
  logic         request_buffer;
  logic [3:0]   request_dy;
  logic         request_half;
  logic         request_block_first;
  logic         request_block_last;
  logic [15:0]  request_mask;
  logic         request_stall;
  logic         frame_start;
  logic         block_start;
  logic [5:0]   block_row;
  logic [6:0]   block_column;
  logic         processing;
  logic [15:0]  frame_number;
  logic [31:0]  block_cycles;
  logic [15:0]  abort_count;

  // Banks
  logic [7:0]   prev_enable;
  logic [7:0]   prev_write;
  logic [7:0]   prev_read;
  logic [71:0]  prev_addr;
  logic [511:0] prev_dout;
  logic [3:0]   live_enable;
  logic [3:0]   live_write;
  logic [3:0]   live_read;
  logic [35:0]  live_addr;
  logic [255:0] live_dout;
  logic         log_enable;
  logic         log_write_enable;
  logic         log_read_enable;
  logic [7:0]   log_addr;
  logic [63:0]  log_din;
  logic [63:0]  log_dout;

  // Window and lanes
  logic [2:0]   template_row_select;
  logic         template_buffer_select;
  logic [63:0]  template_row;
  logic [351:0] group_window;
  logic [255:0] group_template;
  logic [3:0]   group_valid;
  logic [11:0]  group_row;
  logic [15:0]  group_dy;
  logic [3:0]   group_half;
  logic [3:0]   group_block_first;
  logic [3:0]   group_block_last;
  logic [15:0]  lane_mask;
  logic [223:0] lane_best_sad;
  logic [63:0]  lane_best_dy;
  logic [15:0]  lane_best_half;
  logic [223:0] lane_second_sad;
  logic [15:0]  lane_done;

  // Results
  logic         result_valid;
  logic [13:0]  result_best_sad;
  logic [5:0]   result_dx;
  logic [4:0]   result_dy;
  logic [13:0]  result_second_sad;
  logic         expect_valid;
  logic         expect_pop;
  logic [5:0]   expect_row;
  logic [6:0]   expect_column;
  logic [11:0]  expect_ex;
  logic [11:0]  expect_ey;
  logic [12:0]  expect_x_low;
  logic [12:0]  expect_x_high;
  logic [12:0]  expect_y_low;
  logic [12:0]  expect_y_high;
  logic         expect_unchecked;
  logic         sample_received;
  logic [27:0]  sample_status;
  logic         sample_rejected;
  logic         log_write;
  logic [63:0]  log_entry;
  logic         log_overflow;
  logic         verdict;
  logic [2:0]   fault;
  logic [4:0]   irq_status;
  logic [15:0]  verdict_count;
  logic [31:0]  region_verdict_a;
  logic [31:0]  region_verdict_b;
  logic [431:0] region_tally;
  logic [16:0]  log_frame;
  logic [19:0]  log_count;
  logic         log_request;
  logic [6:0]   log_index;
  logic         log_ack;
  logic [63:0]  log_data;

  // Settings
  logic [4:0]   irq_enable;
  logic [9:0]   cal_focal;
  logic [11:0]  cal_height;
  logic [8:0]   cal_horizon;
  logic [9:0]   cal_center;
  logic [15:0]  cal_dt;
  logic [7:0]   flow_margin;
  logic [13:0]  tex_min;
  logic [13:0]  frozen_sad;
  logic [8:0]   vote_min;
  logic [23:0]  vote_thresholds;
  logic [3:0]   sample_stale;
  logic [13:0]  flat_sad;
  logic [4:0]   irq_clear;
  logic [1:0]   stream_clear;

  // Port registers
  logic         vm_valid_q;
  logic [63:0]  vm_data_q;
  logic         vm_ready_q;
  logic         vm_ready_seen_q;
  logic [2:0]   fault_q;
  logic         verdict_valid_q;
  logic         stream_error_q;
  logic         irq_q;

  // Resets and clocks
  ofm_clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .clk_video       (clk_video),
    .rst_core_n      (rst_core_n),
    .rst_video_n     (rst_video_n),
    .scan_mode       (scan_mode),
    .clk_axi         (clk_axi),
    .axi_phase       (axi_phase),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .video_rst_n     (video_rst_n),
    .fifo_core_rst_n (fifo_core_rst_n),
    .video_up        (video_up)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // Video FIFOs
  ofm_video_fifo u_live_fifo (
    .video_clk   (clk_video),
    .video_rst_n (video_rst_n),
    .test_mode   (scan_mode),
    .in_valid    (vid_live_valid),
    .in_data     ({vid_live_eol, vid_live_sof, vid_live_data}),
    .in_ready    (vid_live_ready),
    .core_clk    (clk_core),
    .core_rst_n  (fifo_core_rst_n),
    .out_valid   (head_valid[0]),
    .out_data    (head_data[17:0]),
    .out_pop     (head_pop[0])
  );

  ofm_video_fifo u_prev_fifo (
    .video_clk   (clk_video),
    .video_rst_n (video_rst_n),
    .test_mode   (scan_mode),
    .in_valid    (vid_prev_valid),
    .in_data     ({vid_prev_eol, vid_prev_sof, vid_prev_data}),
    .in_ready    (vid_prev_ready),
    .core_clk    (clk_core),
    .core_rst_n  (fifo_core_rst_n),
    .out_valid   (head_valid[1]),
    .out_data    (head_data[35:18]),
    .out_pop     (head_pop[1])
  );

  // Line writer
  ofm_line_writer u_line_writer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (scan_mode),
    .video_up         (video_up),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .finished_rows    (finished_rows),
    .flush            (flush),
    .search_ready     (search_ready),
    .live_rows        (live_rows),
    .prev_rows        (prev_rows),
    .frame_paired     (frame_paired),
    .abort_request    (abort_request),
    .abort_in_frame   (abort_in_frame),
    .status_clear     (stream_clear & {2{axi_phase}}),
    .stream_status    (stream_status),
    .stream_error     (stream_error),
    .live_write_valid (live_write_valid),
    .live_write_bank  (live_write_bank),
    .live_write_addr  (live_write_addr),
    .live_write_data  (live_write_data),
    .prev_write_valid (prev_write_valid),
    .prev_write_bank  (prev_write_bank),
    .prev_write_addr  (prev_write_addr),
    .prev_write_data  (prev_write_data)
  );

  // Block scheduler
  ofm_block_scheduler u_block_scheduler (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (scan_mode),
    .live_rows           (live_rows),
    .prev_rows           (prev_rows),
    .frame_paired        (frame_paired),
    .abort_request       (abort_request),
    .abort_in_frame      (abort_in_frame),
    .finished_rows       (finished_rows),
    .flush               (flush),
    .search_ready        (search_ready),
    .template_load       (template_load),
    .template_ring       (template_ring),
    .template_column     (template_column),
    .template_buffer     (template_buffer),
    .template_done       (template_done),
    .request_valid       (request_valid),
    .request_ring_row    (request_ring_row),
    .request_word        (request_word),
    .request_row         (request_row),
    .request_buffer      (request_buffer),
    .request_dy          (request_dy),
    .request_half        (request_half),
    .request_block_first (request_block_first),
    .request_block_last  (request_block_last),
    .request_mask        (request_mask),
    .request_stall       (request_stall),
    .frame_start         (frame_start),
    .block_start         (block_start),
    .block_row           (block_row),
    .block_column        (block_column),
    .verdict             (verdict),
    .processing          (processing),
    .frame_number        (frame_number),
    .block_cycles        (block_cycles),
    .abort_count         (abort_count)
  );

  // Template
  ofm_template u_template (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (scan_mode),
    .load          (template_load),
    .load_ring     (template_ring),
    .load_column   (template_column),
    .load_buffer   (template_buffer),
    .flush         (flush),
    .load_done     (template_done),
    .write_valid   (live_write_valid),
    .write_bank    (live_write_bank),
    .write_addr    (live_write_addr),
    .bank_enable   (live_enable),
    .bank_write    (live_write),
    .bank_read     (live_read),
    .bank_addr     (live_addr),
    .bank_dout     (live_dout),
    .row_select    (template_row_select),
    .buffer_select (template_buffer_select),
    .template_row  (template_row)
  );

  // Window fetch
  ofm_window_fetch u_window_fetch (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .test_mode              (scan_mode),
    .request_valid          (request_valid),
    .request_ring_row       (request_ring_row),
    .request_word           (request_word),
    .request_row            (request_row),
    .request_buffer         (request_buffer),
    .request_dy             (request_dy),
    .request_half           (request_half),
    .request_block_first    (request_block_first),
    .request_block_last     (request_block_last),
    .request_mask           (request_mask),
    .request_stall          (request_stall),
    .write_valid            (prev_write_valid),
    .write_bank             (prev_write_bank),
    .write_addr             (prev_write_addr),
    .bank_enable            (prev_enable),
    .bank_write             (prev_write),
    .bank_read              (prev_read),
    .bank_addr              (prev_addr),
    .bank_dout              (prev_dout),
    .template_row_select    (template_row_select),
    .template_buffer_select (template_buffer_select),
    .template_row           (template_row),
    .group_window           (group_window),
    .group_template         (group_template),
    .group_valid            (group_valid),
    .group_row              (group_row),
    .group_dy               (group_dy),
    .group_half             (group_half),
    .group_block_first      (group_block_first),
    .group_block_last       (group_block_last),
    .lane_mask              (lane_mask)
  );

  // SAD lanes; lane k takes the eight pixels at offset k of the window
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ofm_sad_lane u_lane (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .test_mode    (scan_mode),
      .window       (group_window[88*(k/4) + 8*(k%4) +: 64]),
      .template_row (group_template[64*(k/4) +: 64]),
      .row_valid    (group_valid[k/4]),
      .row_index    (group_row[3*(k/4) +: 3]),
      .pass_dy      (group_dy[4*(k/4) +: 4]),
      .pass_half    (group_half[k/4]),
      .pass_masked  (lane_mask[k]),
      .block_first  (group_block_first[k/4]),
      .block_last   (group_block_last[k/4]),
      .best_sad     (lane_best_sad[14*k +: 14]),
      .best_dy      (lane_best_dy[4*k +: 4]),
      .best_half    (lane_best_half[k]),
      .second_sad   (lane_second_sad[14*k +: 14]),
      .block_done   (lane_done[k])
    );
  end

  // Merge
  ofm_best_merge u_best_merge (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (scan_mode),
    .lanes_done        (lane_done[0]),
    .lane_best_sad     (lane_best_sad),
    .lane_best_dy      (lane_best_dy),
    .lane_best_half    (lane_best_half),
    .lane_second_sad   (lane_second_sad),
    .result_valid      (result_valid),
    .result_best_sad   (result_best_sad),
    .result_dx         (result_dx),
    .result_dy         (result_dy),
    .result_second_sad (result_second_sad)
  );

  // Vehicle-motion port registers; a sample crossed when valid met the ready of that edge
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vm_valid_q <= 1'b0;
      vm_ready_q <= 1'b0;
      vm_ready_seen_q <= 1'b0;
    end else begin
      vm_valid_q <= vm_valid;
      vm_ready_q <= 1'b1;
      vm_ready_seen_q <= vm_ready_q;
    end
  end

  always_ff @(posedge clk_core)
    vm_data_q <= vm_data;

  assign vm_ready = vm_ready_q;

  // Flow predictor
  ofm_flow_predictor u_flow_predictor (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (scan_mode),
    .sample_valid     (vm_valid_q && vm_ready_seen_q),
    .sample_data      (vm_data_q),
    .cal_focal        (cal_focal),
    .cal_height       (cal_height),
    .cal_horizon      (cal_horizon),
    .cal_center       (cal_center),
    .cal_dt           (cal_dt),
    .flow_margin      (flow_margin),
    .sample_stale     (sample_stale),
    .frame_start      (frame_start),
    .block_start      (block_start),
    .block_row        (block_row),
    .block_column     (block_column),
    .flush            (flush),
    .expect_valid     (expect_valid),
    .expect_pop       (expect_pop),
    .expect_row       (expect_row),
    .expect_column    (expect_column),
    .expect_ex        (expect_ex),
    .expect_ey        (expect_ey),
    .expect_x_low     (expect_x_low),
    .expect_x_high    (expect_x_high),
    .expect_y_low     (expect_y_low),
    .expect_y_high    (expect_y_high),
    .expect_unchecked (expect_unchecked),
    .sample_received  (sample_received),
    .sample_status    (sample_status),
    .sample_rejected  (sample_rejected)
  );

  // Voting unit
  ofm_vote u_vote (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (scan_mode),
    .tex_min           (tex_min),
    .flat_sad          (flat_sad),
    .frozen_sad        (frozen_sad),
    .vote_min          (vote_min),
    .vote_thresholds   (vote_thresholds),
    .frame_start       (frame_start),
    .abort_request     (abort_request),
    .flush             (flush),
    .result_valid      (result_valid),
    .result_best_sad   (result_best_sad),
    .result_dx         (result_dx),
    .result_dy         (result_dy),
    .result_second_sad (result_second_sad),
    .expect_valid      (expect_valid),
    .expect_pop        (expect_pop),
    .expect_row        (expect_row),
    .expect_column     (expect_column),
    .expect_ex         (expect_ex),
    .expect_ey         (expect_ey),
    .expect_x_low      (expect_x_low),
    .expect_x_high     (expect_x_high),
    .expect_y_low      (expect_y_low),
    .expect_y_high     (expect_y_high),
    .expect_unchecked  (expect_unchecked),
    .log_write         (log_write),
    .log_entry         (log_entry),
    .log_overflow      (log_overflow),
    .verdict           (verdict),
    .fault             (fault),
    .stream_error      (stream_error),
    .sample_rejected   (sample_rejected),
    .irq_clear         (irq_clear & {5{axi_phase}}),
    .irq_status        (irq_status),
    .verdict_count     (verdict_count),
    .region_verdict_a  (region_verdict_a),
    .region_verdict_b  (region_verdict_b),
    .region_tally      (region_tally)
  );

  // Outlier log
  ofm_outlier_log u_outlier_log (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (scan_mode),
    .write_valid  (log_write),
    .write_entry  (log_entry),
    .verdict      (verdict),
    .frame_number (frame_number),
    .flush        (flush),
    .read_request (log_request),
    .read_index   (log_index),
    .read_ack     (log_ack),
    .read_data    (log_data),
    .ram_enable   (log_enable),
    .ram_write    (log_write_enable),
    .ram_read     (log_read_enable),
    .ram_addr     (log_addr),
    .ram_din      (log_din),
    .ram_dout     (log_dout),
    .log_frame    (log_frame),
    .log_count    (log_count),
    .overflow     (log_overflow)
  );

  // Fault and status port registers
`ifdef OFM_CONFIRM_FAULTS
  // Confirmed fault flags (build option OFM_CONFIRM_FAULTS, the metal revision of the ECO revision):
  // a flag is set at a verdict that raises it when the verdict before, the last one since the core
  // reset, raised it too, and cleared at a verdict that does not raise it. An aborted frame gives no
  // verdict, so it neither confirms nor clears.
  logic [2:0] fault_raised_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      fault_raised_q <= 3'b000;
    else if (verdict)
      fault_raised_q <= fault;
  end

  wire [2:0] fault_next = fault & fault_raised_q;
`else
  // Without the option each flag follows the verdict that raises it
  wire [2:0] fault_next = fault;
`endif

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fault_q <= 3'b000;
      verdict_valid_q <= 1'b0;
      stream_error_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      if (verdict)
        fault_q <= fault_next;
      verdict_valid_q <= verdict;
      stream_error_q <= stream_status != 2'b00;
      irq_q <= |(irq_status & irq_enable);
    end
  end

  assign flt_frozen = fault_q[0];
  assign flt_misaligned = fault_q[1];
  assign flt_untextured = fault_q[2];
  assign sts_verdict_valid = verdict_valid_q;
  assign sts_stream_error = stream_error_q;
  assign sts_irq = irq_q;

  // Register file
  ofm_axi_regs u_axi_regs (
    .clk              (clk_axi),
    .rst_n            (axi_rst_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .irq_enable       (irq_enable),
    .cal_focal        (cal_focal),
    .cal_height       (cal_height),
    .cal_horizon      (cal_horizon),
    .cal_center       (cal_center),
    .cal_dt           (cal_dt),
    .flow_margin      (flow_margin),
    .tex_min          (tex_min),
    .frozen_sad       (frozen_sad),
    .vote_min         (vote_min),
    .vote_thresholds  (vote_thresholds),
    .sample_stale     (sample_stale),
    .flat_sad         (flat_sad),
    .irq_clear        (irq_clear),
    .stream_clear     (stream_clear),
    .status           ({processing, stream_error_q, sample_received, fault_q[2], fault_q[1], fault_q[0]}),
    .irq_status       (irq_status),
    .frame_count      ({abort_count, verdict_count}),
    .block_cycles     (block_cycles),
    .progress         ({frame_number, 2'b00, processing, block_row, block_column}),
    .stream_status    (stream_status),
    .sample_status    (sample_status),
    .log_frame        (log_frame),
    .log_count        (log_count),
    .region_verdict_a (region_verdict_a),
    .region_verdict_b (region_verdict_b),
    .region_tally     (region_tally),
    .log_request      (log_request),
    .log_index        (log_index),
    .log_ack          (log_ack),
    .log_data         (log_data)
  );

  // Memories
  ofm_sram_512x64 u_prev_bank [7:0] (
    .clk    (clk_core),
    .enable (prev_enable),
    .write  (prev_write),
    .read   (prev_read),
    .addr   (prev_addr),
    .din    ({8{prev_write_data}}),
    .dout   (prev_dout)
  );

  ofm_sram_512x64 u_live_bank [3:0] (
    .clk    (clk_core),
    .enable (live_enable),
    .write  (live_write),
    .read   (live_read),
    .addr   (live_addr),
    .din    ({4{live_write_data}}),
    .dout   (live_dout)
  );

  ofm_sram_256x64 u_log_ram (
    .clk    (clk_core),
    .enable (log_enable),
    .write  (log_write_enable),
    .read   (log_read_enable),
    .addr   (log_addr),
    .din    (log_din),
    .dout   (log_dout)
  );

endmodule
