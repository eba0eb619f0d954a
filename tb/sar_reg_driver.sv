// ----------------------------------------------------------------------------
// sar_reg_driver.sv : four-phase register host and handshake checks
// ----------------------------------------------------------------------------

module sar_reg_driver (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import sar_bench_pkg::*;

  localparam int ACCESS_LIMIT = 16;
  localparam int RESET_GRACE  = 8;
  localparam int WATCHDOG     = 600;

  longint reg_cycle      = 0;
  int     acks_this_req  = 0;
  int     reset_run      = 0;
  int     core_reset_run = 0;
  bit     disturbed      = 0;
  bit     last_ack       = 0;
  bit     last_req       = 0;
  int unsigned accesses  = 0;
  int     worst_ack_wait = 0;

  initial begin
    reg_req   = 0;
    reg_write = 0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // ==========================================================================
  // Handshake checks
  // ==========================================================================

  always @(posedge clk_reg) begin
    reg_cycle++;
    reset_run      = rst_reg_n ? 0 : reset_run + 1;
    core_reset_run = rst_core_n ? 0 : core_reset_run + 1;
    if (!rst_reg_n || !rst_core_n)
      disturbed = 1;

    if (reset_run > RESET_GRACE) begin
      if (reg_ack !== 1'b0 || reg_rdata !== '0)
        sb.fail("reg_ack or reg_rdata not 0 during the register reset");
    end else if (reset_run == 0 && !$isunknown(last_req)) begin
      if (reg_ack === 1'b1 && !last_ack) begin
        if (!last_req)
          sb.fail("reg_ack rose without a request");
        acks_this_req++;
        if (acks_this_req > 1)
          sb.fail("one request acknowledged twice");
      end
      if (reg_ack === 1'b0 && last_ack && last_req && rst_reg_n)
        sb.fail("reg_ack fell while reg_req was still high");
    end
    if (!last_req && reg_ack === 1'b0)
      acks_this_req = 0;
    last_ack = reg_ack === 1'b1;
    last_req = reg_req;
  end

  // reg_ack and reg_rdata are clk_reg flops and change only at its rising edge
  always @(reg_ack or reg_rdata) begin
    if (reg_cycle > 2 && clk_reg !== 1'b1)
      sb.fail($sformatf("reg_ack or reg_rdata changed at %0.3f ns, away from a rising edge of clk_reg",
                        $realtime));
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================

  // One four-phase access. Returns 0 in acked when a register reset cut it.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit acked);
    longint start;
    bit     quiet;
    rdata = '0;
    acked = 0;

    @(posedge clk_reg);
    while (reg_ack !== 1'b0 || !rst_reg_n)
      @(posedge clk_reg);
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    reg_req   <= 1;
    disturbed = !rst_reg_n || !rst_core_n;
    start = reg_cycle;

    do begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        reg_req <= 0;
        return;
      end
      if (reg_cycle - start > WATCHDOG) begin
        sb.fail($sformatf("no reg_ack for the access to %04h", addr));
        reg_req <= 0;
        return;
      end
    end while (reg_ack !== 1'b1);

    quiet = !disturbed;
    if (quiet && reg_cycle - start > ACCESS_LIMIT + 1)
      sb.fail($sformatf("reg_ack came %0d clk_reg cycles after reg_req", reg_cycle - start - 1));
    if (reg_cycle - start > worst_ack_wait && quiet)
      worst_ack_wait = int'(reg_cycle - start - 1);
    rdata = reg_rdata;
    if (write && rdata !== '0)
      sb.fail($sformatf("reg_rdata %08h after a write, expected 0", rdata));
    acked = 1;
    accesses++;
    reg_req <= 0;

    start = reg_cycle;
    do begin
      @(posedge clk_reg);
      if (!rst_reg_n)
        return;
      if (reg_cycle - start > WATCHDOG) begin
        sb.fail($sformatf("reg_ack stayed high after the access to %04h", addr));
        return;
      end
    end while (reg_ack !== 1'b0);
    if (quiet && !disturbed && reg_cycle - start > ACCESS_LIMIT + 1)
      sb.fail($sformatf("reg_ack fell %0d clk_reg cycles after reg_req", reg_cycle - start - 1));
  endtask

  // A read whose request stays high after reg_ack, until drop_request
  task automatic hold_read(input logic [15:0] addr, output logic [31:0] value);
    longint start;
    @(posedge clk_reg);
    while (reg_ack !== 1'b0 || !rst_reg_n)
      @(posedge clk_reg);
    reg_write <= 0;
    reg_addr  <= addr;
    reg_req   <= 1;
    start = reg_cycle;
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b1 && reg_cycle - start <= WATCHDOG);
    if (reg_ack !== 1'b1)
      sb.fail($sformatf("no reg_ack for the held read of %04h", addr));
    value = reg_rdata;
  endtask

  task automatic drop_request();
    reg_req <= 0;
  endtask

  // A request raised for length cycles and dropped without waiting for reg_ack
  task automatic request_pulse(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                               input int length);
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    reg_req   <= 1;
    repeat (length) @(posedge clk_reg);
    reg_req <= 0;
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] value);
    bit acked;
    access(0, addr, '0, value, acked);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    bit          acked;
    access(1, addr, value, unused, acked);
  endtask

endmodule
