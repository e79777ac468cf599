// AXI4-Lite master and monitor
`timescale 1ns/1ps
module ofm_tb_axi
  import ofm_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        axi_phase,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  bit     hold_ready = 0;
  int     ready_delay = 0;
  int     channel_skew = 0;
  bit     checking = 0;
  bit     busy = 0;
  int     errors = 0;
  longint edges = 0;
  longint read_edge = 0;
  longint write_edge = 0;
  longint reads = 0;
  longint writes = 0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL [%0.3f us] axi: %s", $realtime / 1000.0, message);
  endtask

  // Serialize users of the port
  task automatic lock();
    while (busy)
      @(negedge clk_core);
    busy = 1'b1;
  endtask

  task automatic unlock();
    busy = 1'b0;
  endtask

  // Return at the next rising edge of clk_axi, before the block's registers update there
  task automatic axi_edge();
    do
      @(posedge clk_core);
    while (axi_phase !== 1'b1);
  endtask

  // Set the ready of a response channel after a random delay
  function automatic int ready_wait();
    if (hold_ready || ready_delay == 0)
      return 0;
    return random_range(0, ready_delay);
  endfunction

  // Address-read channel
  task automatic address_read(logic [11:0] addr, bit now = 0);
    if (!now)
      @(negedge clk_core);
    arvalid = 1'b1;
    araddr = addr;
    do
      axi_edge();
    while (arready !== 1'b1);
    @(negedge clk_core);
    arvalid = 1'b0;
  endtask

  // Read-data channel
  task automatic data_read(output logic [31:0] data, output logic [1:0] resp);
    int delay;
    delay = ready_wait();
    @(negedge clk_core);
    forever begin
      rready = hold_ready || delay == 0;
      axi_edge();
      if (rvalid === 1'b1 && rready) begin
        data = rdata;
        resp = rresp;
        break;
      end
      if (delay > 0)
        delay--;
      @(negedge clk_core);
    end
    @(negedge clk_core);
    rready = hold_ready;
  endtask

  // Address-write and write-data channels
  task automatic address_write(logic [11:0] addr, int delay, bit now);
    if (!now)
      @(negedge clk_core);
    repeat (2 * delay)
      @(negedge clk_core);
    awvalid = 1'b1;
    awaddr = addr;
    do
      axi_edge();
    while (awready !== 1'b1);
    @(negedge clk_core);
    awvalid = 1'b0;
  endtask

  task automatic data_write(logic [31:0] data, logic [3:0] strb, int delay, bit now);
    if (!now)
      @(negedge clk_core);
    repeat (2 * delay)
      @(negedge clk_core);
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    do
      axi_edge();
    while (wready !== 1'b1);
    @(negedge clk_core);
    wvalid = 1'b0;
  endtask

  task automatic address_data_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, bit now = 0);
    int address_delay;
    int data_delay;
    address_delay = 0;
    data_delay = 0;
    if (!now && channel_skew > 0) begin
      if (random_range(0, 1) == 1)
        address_delay = random_range(0, channel_skew);
      else
        data_delay = random_range(0, channel_skew);
    end
    fork
      address_write(addr, address_delay, now);
      data_write(data, strb, data_delay, now);
    join
  endtask

  // Write-response channel
  task automatic response_write(output logic [1:0] resp);
    int delay;
    delay = ready_wait();
    @(negedge clk_core);
    forever begin
      bready = hold_ready || delay == 0;
      axi_edge();
      if (bvalid === 1'b1 && bready) begin
        resp = bresp;
        break;
      end
      if (delay > 0)
        delay--;
      @(negedge clk_core);
    end
    @(negedge clk_core);
    bready = hold_ready;
  endtask

  // Whole transfers
  task automatic read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, input bit now = 0);
    address_read(addr, now);
    data_read(data, resp);
    reads++;
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp,
                       input bit now = 0);
    address_data_write(addr, data, strb, now);
    response_write(resp);
    writes++;
  endtask

  // Hold or release the response readies
  task automatic set_hold_ready(bit hold);
    @(negedge clk_core);
    hold_ready = hold;
    rready = hold;
    bready = hold;
  endtask

  // Protocol monitor at each rising edge of clk_axi
  longint address_reads = 0;
  longint data_reads = 0;
  longint address_writes = 0;
  longint data_writes = 0;
  longint responses = 0;
  logic        rvalid_wait = 1'b0;
  logic        bvalid_wait = 1'b0;
  logic [31:0] rdata_wait;
  logic [1:0]  rresp_wait;
  logic [1:0]  bresp_wait;

  always @(posedge clk_core) begin
    if (axi_phase === 1'b1) begin
      edges++;
      if (rst_core_n !== 1'b1) begin
        address_reads = 0;
        data_reads = 0;
        address_writes = 0;
        data_writes = 0;
        responses = 0;
        rvalid_wait = 1'b0;
        bvalid_wait = 1'b0;
      end else if (checking) begin
        if ($isunknown({awready, wready, bvalid, arready, rvalid}))
          fail("unknown handshake output");

        // Read responses: one for each accepted address, held until taken
        if (rvalid_wait && (rvalid !== 1'b1 || rdata !== rdata_wait || rresp !== rresp_wait))
          fail($sformatf("read response changed before rready: rvalid %b rdata %h", rvalid, rdata));
        if (rvalid === 1'b1 && rready) begin
          if (data_reads >= address_reads)
            fail("read response without a pending read (response sent twice)");
          data_reads++;
          read_edge = edges;
        end
        if (arvalid && arready === 1'b1)
          address_reads++;
        rvalid_wait = rvalid === 1'b1 && !rready;
        rdata_wait = rdata;
        rresp_wait = rresp;

        // Write responses: one for each accepted address and data pair
        if (bvalid_wait && (bvalid !== 1'b1 || bresp !== bresp_wait))
          fail($sformatf("write response changed before bready: bvalid %b bresp %b", bvalid, bresp));
        if (bvalid === 1'b1 && bready) begin
          if (responses >= address_writes || responses >= data_writes)
            fail("write response without a pending write (response sent twice)");
          responses++;
          write_edge = edges;
        end
        if (awvalid && awready === 1'b1)
          address_writes++;
        if (wvalid && wready === 1'b1)
          data_writes++;
        bvalid_wait = bvalid === 1'b1 && !bready;
        bresp_wait = bresp;
      end
    end
  end

endmodule
