// Video stream driver
`timescale 1ns/1ps
module ofm_tb_stream
  import ofm_tb_pkg::*;
(
  input  logic        clk_video,
  input  logic        live,
  input  logic        ready,
  output logic        valid,
  output logic [15:0] data,
  output logic        sof,
  output logic        eol
);

  int      gap_permille = 0;
  bit      abort = 0;
  int      busy = 0;
  longint  accepted = 0;
  realtime accept_time = 0;
  realtime drive_time = -1;
  int      frame_beat = 0;
  int      frames_done = 0;
  bit      completed = 0;
  event    taken;

  initial begin
    valid = 1'b0;
    data = '0;
    sof = 1'b0;
    eol = 1'b0;
  end

  // Wait for the next drive point unless one was reached just now
  task automatic drive_point();
    if (drive_time != $realtime)
      @(negedge clk_video);
    drive_time = $realtime;
  endtask

  // Send beats first..first+count-1 of frame f; now = offer the first beat at once
  task automatic send(int f, int first, int count, bit now = 0, int inject = INJECT_NONE, int inject_at = -1);
    busy++;
    completed = 1'b0;
    for (int n = first; n < first + count; n++) begin
      if (now && n == first)
        drive_time = $realtime;
      else
        drive_point();

      // Insert idle cycles
      while (!(now && n == first) && gap_permille > 0 && random_range(0, 999) < gap_permille && !abort) begin
        valid = 1'b0;
        @(negedge clk_video);
        drive_time = $realtime;
      end
      if (abort)
        break;

      // Offer beat n
      valid = 1'b1;
      data = beat_data(live, f, n);
      sof = n == 0;
      eol = n % ROW_BEATS == ROW_BEATS - 1;
      if (n == inject_at) begin
        case (inject)
          INJECT_EXTRA_EOL: eol = 1'b1;
          INJECT_NO_EOL:    eol = 1'b0;
          INJECT_EXTRA_SOF: sof = 1'b1;
          INJECT_NO_SOF:    sof = 1'b0;
          default: ;
        endcase
      end
      frame_beat = n;

      // Wait for the transfer
      @(posedge clk_video iff (ready === 1'b1 || abort));
      if (ready !== 1'b1)
        break;
      accepted++;
      accept_time = $realtime;
      -> taken;
      if (n == FRAME_BEATS - 1)
        frames_done++;
      if (n == first + count - 1)
        completed = 1'b1;
    end
    busy--;
  endtask

  // Drop valid at the next drive point
  task automatic idle();
    drive_point();
    valid = 1'b0;
    sof = 1'b0;
    eol = 1'b0;
  endtask

  // Stop the current send and wait until it has returned
  task automatic stop();
    abort = 1'b1;
    while (busy != 0)
      @(posedge clk_video);
    abort = 1'b0;
  endtask

endmodule
