// Testbench package
package ofm_tb_pkg;

  // Register map
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_STATUS           = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_COUNT      = 12'h010;
  localparam logic [11:0] ADDR_BLOCK_CYCLES     = 12'h014;
  localparam logic [11:0] ADDR_PROGRESS         = 12'h018;
  localparam logic [11:0] ADDR_STREAM_STATUS    = 12'h01C;
  localparam logic [11:0] ADDR_CAL_FOCAL        = 12'h020;
  localparam logic [11:0] ADDR_CAL_HEIGHT       = 12'h024;
  localparam logic [11:0] ADDR_CAL_HORIZON      = 12'h028;
  localparam logic [11:0] ADDR_CAL_CENTER       = 12'h02C;
  localparam logic [11:0] ADDR_CAL_DT           = 12'h030;
  localparam logic [11:0] ADDR_FLOW_MARGIN      = 12'h034;
  localparam logic [11:0] ADDR_TEX_MIN          = 12'h038;
  localparam logic [11:0] ADDR_FROZEN_SAD       = 12'h03C;
  localparam logic [11:0] ADDR_VOTE_MIN         = 12'h040;
  localparam logic [11:0] ADDR_VOTE_THRESHOLDS  = 12'h044;
  localparam logic [11:0] ADDR_SAMPLE_STATUS    = 12'h048;
  localparam logic [11:0] ADDR_SAMPLE_STALE     = 12'h04C;
  localparam logic [11:0] ADDR_LOG_FRAME        = 12'h050;
  localparam logic [11:0] ADDR_LOG_COUNT        = 12'h054;
  localparam logic [11:0] ADDR_FLAT_SAD         = 12'h058;
  localparam logic [11:0] ADDR_REGION_VERDICT_A = 12'h060;
  localparam logic [11:0] ADDR_REGION_VERDICT_B = 12'h064;
  localparam logic [11:0] ADDR_REGION_TALLY     = 12'h100;
  localparam logic [11:0] ADDR_LOG_ENTRY        = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4F46_4D01;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Frame geometry
  localparam int ROW_BEATS   = 320;
  localparam int FRAME_ROWS  = 360;
  localparam int FRAME_BEATS = ROW_BEATS * FRAME_ROWS;
  localparam int BLOCKS      = 3600;
  localparam int EXPECT_LINES = 156;
  localparam int MAX_FRAMES  = 4;
  localparam int MAX_REG_WRITES = 256;

  // Stream error injections
  localparam int INJECT_NONE      = 0;
  localparam int INJECT_EXTRA_EOL = 1;
  localparam int INJECT_NO_EOL    = 2;
  localparam int INJECT_EXTRA_SOF = 3;
  localparam int INJECT_NO_SOF    = 4;

  // Register description: address, reset value, writable bits, W1C
  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] reset;
    logic [31:0] writable;
    logic        w1c;
  } reg_info_t;

  localparam int REG_COUNT = 25;
  localparam reg_info_t REGS [REG_COUNT] = '{
    '{ADDR_ID,               32'h4F46_4D01, 32'h0000_0000, 1'b0},
    '{ADDR_STATUS,           32'h0000_0000, 32'h0000_0000, 1'b0},
    '{ADDR_IRQ_STATUS,       32'h0000_0000, 32'h0000_001F, 1'b1},
    '{ADDR_IRQ_ENABLE,       32'h0000_0000, 32'h0000_001F, 1'b0},
    '{ADDR_FRAME_COUNT,      32'h0000_0000, 32'h0000_0000, 1'b0},
    '{ADDR_BLOCK_CYCLES,     32'h0000_0000, 32'h0000_0000, 1'b0},
    '{ADDR_PROGRESS,         32'h0000_0000, 32'h0000_0000, 1'b0},
    '{ADDR_STREAM_STATUS,    32'h0000_0000, 32'h0000_0003, 1'b1},
    '{ADDR_CAL_FOCAL,        32'd554,       32'h0000_03FF, 1'b0},
    '{ADDR_CAL_HEIGHT,       32'd1331,      32'h0000_0FFF, 1'b0},
    '{ADDR_CAL_HORIZON,      32'd180,       32'h0000_01FF, 1'b0},
    '{ADDR_CAL_CENTER,       32'd320,       32'h0000_03FF, 1'b0},
    '{ADDR_CAL_DT,           32'd17476,     32'h0000_FFFF, 1'b0},
    '{ADDR_FLOW_MARGIN,      32'd32,        32'h0000_00FF, 1'b0},
    '{ADDR_TEX_MIN,          32'd64,        32'h0000_3FFF, 1'b0},
    '{ADDR_FROZEN_SAD,       32'd0,         32'h0000_3FFF, 1'b0},
    '{ADDR_VOTE_MIN,         32'd60,        32'h0000_01FF, 1'b0},
    '{ADDR_VOTE_THRESHOLDS,  32'h0022_2688, 32'h00FF_FFFF, 1'b0},
    '{ADDR_SAMPLE_STATUS,    32'h0000_0000, 32'h0000_0000, 1'b0},
    '{ADDR_SAMPLE_STALE,     32'd2,         32'h0000_000F, 1'b0},
    '{ADDR_LOG_FRAME,        32'h0000_0000, 32'h0000_0000, 1'b0},
    '{ADDR_LOG_COUNT,        32'h0000_0000, 32'h0000_0000, 1'b0},
    '{ADDR_FLAT_SAD,         32'd256,       32'h0000_3FFF, 1'b0},
    '{ADDR_REGION_VERDICT_A, 32'h0000_0000, 32'h0000_0000, 1'b0},
    '{ADDR_REGION_VERDICT_B, 32'h0000_0000, 32'h0000_0000, 1'b0}
  };

  function automatic bit in_map(logic [11:0] addr);
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    return (a <= ADDR_FLAT_SAD) || a == ADDR_REGION_VERDICT_A || a == ADDR_REGION_VERDICT_B
        || (a >= ADDR_REGION_TALLY && a <= 12'h15C) || (a >= ADDR_LOG_ENTRY && a <= 12'hBFC);
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] addr);
    foreach (REGS[i])
      if (REGS[i].addr == {addr[11:2], 2'b00})
        return REGS[i].reset;
    return 32'h0;
  endfunction

  function automatic logic [31:0] writable_bits(logic [11:0] addr);
    foreach (REGS[i])
      if (REGS[i].addr == {addr[11:2], 2'b00} && !REGS[i].w1c)
        return REGS[i].writable;
    return 32'h0;
  endfunction

  // Pixel functions of the test cases, modulo 2**32
  function automatic logic [7:0] tex(logic [31:0] seed, logic [31:0] x, logic [31:0] y);
    logic [31:0] h;
    h = (x * 32'd73856093) ^ (y * 32'd19349663) ^ (seed * 32'd83492791);
    h = h ^ (h >> 13);
    h = h * 32'd1540483477;
    h = h ^ (h >> 15);
    return h[7:0];
  endfunction

  function automatic logic [7:0] noise(logic [31:0] seed, logic [31:0] x, logic [31:0] y);
    return tex(seed ^ 32'hA5A5_A5A5, x, y) >> 7;
  endfunction

  // Case data
  logic [63:0] frame_word   [MAX_FRAMES];
  logic [15:0] motion       [MAX_FRAMES][BLOCKS];
  logic [63:0] expect_value [MAX_FRAMES][EXPECT_LINES];
  logic [43:0] reg_writes   [MAX_REG_WRITES];
  logic [63:0] case_sample;
  int          frame_total;
  int          reg_write_total;
  string       case_name;
  string       frame_case [MAX_FRAMES];

  logic [15:0] motion_file [BLOCKS];
  logic [63:0] expect_file [EXPECT_LINES];
  logic [63:0] frame_file  [MAX_FRAMES];
  logic [63:0] sample_file [1];

  function automatic logic [31:0] frame_seed(int f);
    return frame_word[f][31:0];
  endfunction

  function automatic bit frame_noise(int f);
    return frame_word[f][32];
  endfunction

  // Load a case folder into the frame slots from first on; returns an empty string or the reason it failed.
  // The register writes and the sample are those of the case loaded last.
  function automatic string load_case(string name, int first = 0);
    string dir;
    int    count;
    dir = {"tests/cases/", name, "/"};
    case_name = name;

    // Read the frame list
    foreach (frame_file[i])
      frame_file[i] = '1;
    $readmemh({dir, "frames.hex"}, frame_file);
    count = 0;
    foreach (frame_file[i]) begin
      if (frame_file[i] === '1 || $isunknown(frame_file[i]))
        break;
      if (frame_file[i][63:33] != 0)
        return $sformatf("%sframes.hex line %0d has bits above 32 set", dir, i);
      if (first + i >= MAX_FRAMES)
        return {dir, "frames.hex has more frames than the bench holds"};
      frame_word[first + i] = frame_file[i];
      frame_case[first + i] = $sformatf("%s frame %0d", name, i);
      count++;
    end
    if (count == 0)
      return {dir, "frames.hex is missing or empty"};
    frame_total = first + count;

    // Read motion and expectations of each frame
    for (int f = 0; f < count; f++) begin
      foreach (motion_file[b])
        motion_file[b] = '1;
      $readmemh($sformatf("%smotion_%0d.hex", dir, f), motion_file);
      foreach (motion_file[b]) begin
        if (motion_file[b] === '1 || $isunknown(motion_file[b]))
          return $sformatf("%smotion_%0d.hex is missing or short (line %0d)", dir, f, b);
        motion[first + f][b] = motion_file[b];
      end
      foreach (expect_file[l])
        expect_file[l] = '1;
      $readmemh($sformatf("%sexpect_%0d.hex", dir, f), expect_file);
      foreach (expect_file[l]) begin
        if (expect_file[l] === '1 || $isunknown(expect_file[l]))
          return $sformatf("%sexpect_%0d.hex is missing or short (line %0d)", dir, f, l);
        expect_value[first + f][l] = expect_file[l];
      end
    end

    // Read the register writes up to the end marker
    foreach (reg_writes[i])
      reg_writes[i] = '0;
    $readmemh({dir, "regs.hex"}, reg_writes);
    reg_write_total = -1;
    foreach (reg_writes[i])
      if (reg_writes[i] === 44'hFFF_FFFF_FFFF) begin
        reg_write_total = i;
        break;
      end
    if (reg_write_total < 0)
      return {dir, "regs.hex is missing or has no end marker"};

    // Read the vehicle sample
    sample_file[0] = '1;
    $readmemh({dir, "sample.hex"}, sample_file);
    if (sample_file[0] === '1 || $isunknown(sample_file[0]))
      return {dir, "sample.hex is missing"};
    case_sample = sample_file[0];
    return "";
  endfunction

  // Previous and live pictures of frame f
  function automatic logic [7:0] prev_pixel(int f, int x, int y);
    logic [15:0] m;
    m = motion[f][(y / 8) * 80 + x / 8];
    if (m[11])
      return 8'd128;
    return tex(frame_seed(f), x, y);
  endfunction

  function automatic logic [7:0] live_pixel(int f, int x, int y);
    logic [15:0] m;
    int dx, dy;
    logic [8:0] sum;
    m = motion[f][(y / 8) * 80 + x / 8];
    if (m[11])
      return 8'd128;
    dx = int'($signed(m[5:0]));
    dy = int'($signed(m[10:6]));
    sum = {1'b0, tex(frame_seed(f), x + dx, y + dy)};
    if (frame_noise(f))
      sum = sum + {1'b0, noise(frame_seed(f), x, y)};
    return sum > 9'd255 ? 8'd255 : sum[7:0];
  endfunction

  // Beat n of frame f: pixels of columns 2k and 2k+1 of row n / 320
  function automatic logic [15:0] beat_data(bit live, int f, int n);
    int x, y;
    y = n / ROW_BEATS;
    x = 2 * (n % ROW_BEATS);
    if (live)
      return {live_pixel(f, x + 1, y), live_pixel(f, x, y)};
    return {prev_pixel(f, x + 1, y), prev_pixel(f, x, y)};
  endfunction

  // Block results of a case frame, from blocks_F.hex
  logic [63:0] block_result [BLOCKS];

  function automatic string load_blocks(string name, int f);
    string path;
    path = $sformatf("tests/cases/%s/blocks_%0d.hex", name, f);
    foreach (block_result[b])
      block_result[b] = '1;
    $readmemh(path, block_result);
    foreach (block_result[b])
      if (block_result[b] === '1 || $isunknown(block_result[b]))
        return $sformatf("%s is missing or short (line %0d)", path, b);
    return "";
  endfunction

  function automatic int block_best_sad(int b);
    return int'(block_result[b][13:0]);
  endfunction

  function automatic int block_second_sad(int b);
    return int'(block_result[b][27:14]);
  endfunction

  function automatic int block_dx(int b);
    return int'($signed(block_result[b][33:28]));
  endfunction

  function automatic int block_dy(int b);
    return int'($signed(block_result[b][38:34]));
  endfunction

  // Yaw flow of the specification, -((CAL_FOCAL x yaw x CAL_DT) >>> 28)
  function automatic longint yaw_flow(logic [15:0] yaw, logic [31:0] focal, logic [31:0] dt);
    longint product;
    product = longint'(focal[9:0]) * longint'($signed(yaw)) * longint'(dt[15:0]);
    return -(product >>> 28);
  endfunction

  // Yaw rate nearest to yaw with the same yaw flow, at which inverting bit 2 crosses a step of the flow
  function automatic logic [15:0] step_yaw(logic [15:0] yaw, logic [31:0] focal, logic [31:0] dt);
    longint flow;
    int     trial;
    flow = yaw_flow(yaw, focal, dt);
    for (int distance = 0; distance < 256; distance++)
      for (int side = -1; side <= 1; side += 2) begin
        trial = int'($signed(yaw)) + side * distance;
        if (trial < -32768 || trial > 32767)
          continue;
        if (yaw_flow(16'(trial), focal, dt) == flow && yaw_flow(16'(trial) ^ 16'h0004, focal, dt) != flow)
          return 16'(trial);
      end
    return yaw;
  endfunction

  // Fault flags {untextured, misaligned, frozen} raised by the region votes of REGION_VERDICT_A and _B under the
  // region counts of VOTE_THRESHOLDS
  function automatic logic [2:0] flags_from_regions(logic [31:0] votes_a, logic [31:0] votes_b,
                                                    logic [31:0] thresholds);
    logic [2:0] flags;
    flags[0] = $countones(votes_a[27:16]) >= int'(thresholds[15:12]);
    flags[1] = $countones(votes_b[27:16]) >= int'(thresholds[23:20]);
    flags[2] = $countones(votes_b[11:0]) >= int'(thresholds[19:16]);
    return flags;
  endfunction

  // Vehicle sample with its check byte
  function automatic logic [63:0] make_sample(logic [15:0] speed, logic [15:0] yaw, logic [15:0] sequence_number,
                                               logic [7:0] flags = 8'h03);
    logic [63:0] s;
    s = {8'h00, flags, sequence_number, yaw, speed};
    s[63:56] = s[7:0] ^ s[15:8] ^ s[23:16] ^ s[31:24] ^ s[39:32] ^ s[47:40] ^ s[55:48];
    return s;
  endfunction

  // Test generator shared by the drivers, xorshift32
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

endpackage
