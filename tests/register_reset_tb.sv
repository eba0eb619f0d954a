// ----------------------------------------------------------------------------
// register_reset_tb.sv : register values across core and register resets
// ----------------------------------------------------------------------------

module register_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_FLOWS   = 32;
  localparam int CORE_RESET  = 128;
  localparam int REG_RESET   = 8;
  localparam int ACK_LIMIT   = 64;
  localparam int REGISTERS   = 19;
  localparam int PHASES      = 5;
  localparam int READS       = REGISTERS * PHASES;
  localparam int WATCHDOG_NS = 50000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core   = 0;
  logic clk_reg    = 0;
  logic clk_scan   = 0;
  logic rst_core_n = 0;
  logic rst_reg_n  = 0;

  always #0.4545 clk_core = ~clk_core;
  always #2.0    clk_reg  = ~clk_reg;

  // ==========================================================================
  // Inputs
  // ==========================================================================

  // Links are held down, so no cell, credit or event moves a counter.
  logic                 scan_en      = 0;
  logic                 scan_mode    = 0;
  logic [15:0]          scan_in      = '0;
  logic                 cin_valid    = 0;
  logic [511:0]         cin_data     = '0;
  logic [5:0]           cin_flow     = '0;
  logic                 cout_ready   = 1;
  logic [NUM_FLOWS-1:0] cout_pause   = '0;
  logic [4:0]           ptx_credit   = '0;
  logic [4:0]           ptx_peer_up  = '0;
  logic [4:0]           prx_valid    = '0;
  logic [4:0]           prx_first    = '0;
  logic [127:0]         prx_data [5] = '{default: '0};
  logic [31:0]          prx_hdr  [5] = '{default: '0};
  logic [4:0]           prx_peer_up  = '0;
  logic                 reg_req      = 0;
  logic                 reg_write    = 0;
  logic [15:0]          reg_addr     = '0;
  logic [31:0]          reg_wdata    = '0;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic [15:0]  scan_out;
  logic         cin_ready;
  logic         cout_valid;
  logic [511:0] cout_data;
  logic [5:0]   cout_flow;
  logic [4:0]   ptx_valid;
  logic [4:0]   ptx_first;
  logic [127:0] ptx_data [5];
  logic [31:0]  ptx_hdr  [5];
  logic [4:0]   ptx_up;
  logic [4:0]   prx_credit;
  logic [4:0]   prx_up;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  fairmont_sar dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .clk_scan     (clk_scan),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cin_valid    (cin_valid),
    .cin_ready    (cin_ready),
    .cin_data     (cin_data),
    .cin_flow     (cin_flow),
    .cout_valid   (cout_valid),
    .cout_ready   (cout_ready),
    .cout_data    (cout_data),
    .cout_flow    (cout_flow),
    .cout_pause   (cout_pause),
    .ptx0_valid   (ptx_valid[0]),
    .ptx0_first   (ptx_first[0]),
    .ptx0_data    (ptx_data[0]),
    .ptx0_hdr     (ptx_hdr[0]),
    .ptx0_up      (ptx_up[0]),
    .ptx0_credit  (ptx_credit[0]),
    .ptx0_peer_up (ptx_peer_up[0]),
    .ptx1_valid   (ptx_valid[1]),
    .ptx1_first   (ptx_first[1]),
    .ptx1_data    (ptx_data[1]),
    .ptx1_hdr     (ptx_hdr[1]),
    .ptx1_up      (ptx_up[1]),
    .ptx1_credit  (ptx_credit[1]),
    .ptx1_peer_up (ptx_peer_up[1]),
    .ptx2_valid   (ptx_valid[2]),
    .ptx2_first   (ptx_first[2]),
    .ptx2_data    (ptx_data[2]),
    .ptx2_hdr     (ptx_hdr[2]),
    .ptx2_up      (ptx_up[2]),
    .ptx2_credit  (ptx_credit[2]),
    .ptx2_peer_up (ptx_peer_up[2]),
    .ptx3_valid   (ptx_valid[3]),
    .ptx3_first   (ptx_first[3]),
    .ptx3_data    (ptx_data[3]),
    .ptx3_hdr     (ptx_hdr[3]),
    .ptx3_up      (ptx_up[3]),
    .ptx3_credit  (ptx_credit[3]),
    .ptx3_peer_up (ptx_peer_up[3]),
    .ptx4_valid   (ptx_valid[4]),
    .ptx4_first   (ptx_first[4]),
    .ptx4_data    (ptx_data[4]),
    .ptx4_hdr     (ptx_hdr[4]),
    .ptx4_up      (ptx_up[4]),
    .ptx4_credit  (ptx_credit[4]),
    .ptx4_peer_up (ptx_peer_up[4]),
    .prx0_valid   (prx_valid[0]),
    .prx0_first   (prx_first[0]),
    .prx0_data    (prx_data[0]),
    .prx0_hdr     (prx_hdr[0]),
    .prx0_peer_up (prx_peer_up[0]),
    .prx0_credit  (prx_credit[0]),
    .prx0_up      (prx_up[0]),
    .prx1_valid   (prx_valid[1]),
    .prx1_first   (prx_first[1]),
    .prx1_data    (prx_data[1]),
    .prx1_hdr     (prx_hdr[1]),
    .prx1_peer_up (prx_peer_up[1]),
    .prx1_credit  (prx_credit[1]),
    .prx1_up      (prx_up[1]),
    .prx2_valid   (prx_valid[2]),
    .prx2_first   (prx_first[2]),
    .prx2_data    (prx_data[2]),
    .prx2_hdr     (prx_hdr[2]),
    .prx2_peer_up (prx_peer_up[2]),
    .prx2_credit  (prx_credit[2]),
    .prx2_up      (prx_up[2]),
    .prx3_valid   (prx_valid[3]),
    .prx3_first   (prx_first[3]),
    .prx3_data    (prx_data[3]),
    .prx3_hdr     (prx_hdr[3]),
    .prx3_peer_up (prx_peer_up[3]),
    .prx3_credit  (prx_credit[3]),
    .prx3_up      (prx_up[3]),
    .prx4_valid   (prx_valid[4]),
    .prx4_first   (prx_first[4]),
    .prx4_data    (prx_data[4]),
    .prx4_hdr     (prx_hdr[4]),
    .prx4_peer_up (prx_peer_up[4]),
    .prx4_credit  (prx_credit[4]),
    .prx4_up      (prx_up[4]),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // ==========================================================================
  // Register table
  // ==========================================================================

  string       name        [REGISTERS];
  logic [15:0] address     [REGISTERS];
  logic [31:0] reset_value [REGISTERS];
  logic [31:0] fields      [REGISTERS];
  logic [31:0] written     [REGISTERS];
  bit          writable    [REGISTERS];

  function automatic void entry(int index, string entry_name, logic [15:0] entry_address,
                                logic [31:0] entry_reset, logic [31:0] entry_fields,
                                bit entry_writable, logic [31:0] entry_written);
    name[index]        = entry_name;
    address[index]     = entry_address;
    reset_value[index] = entry_reset;
    fields[index]      = entry_fields;
    writable[index]    = entry_writable;
    written[index]     = entry_written;
  endfunction

  function automatic void fill_table(logic [31:0] block_id);
    entry(0, "ID",            16'h0000, block_id,      32'hFFFF_FFFF, 0, '0);
    entry(1, "CONFIG",        16'h0004, 32'h0000_0820, 32'h0000_FFFF, 0, '0);
    entry(2, "TX_MASK",       16'h0008, '0,            32'h0000_001F, 1, 32'h15);
    entry(3, "RX_MASK",       16'h000C, '0,            32'h0000_001F, 1, 32'h0A);
    entry(4, "ALIGN_TIMEOUT", 16'h0010, 32'd192,       32'h0000_FFFF, 1, 32'h1234);
    for (int k = 0; k < 5; k++) begin
      entry(5 + k,  $sformatf("CHECK_ERR%0d", k), 16'h0020 + 16'(4 * k), '0, '1, 1, 32'h5A5A_0000 + k);
      entry(10 + k, $sformatf("ERASED%0d", k),    16'h0040 + 16'(4 * k), '0, '1, 1, 32'h5A5A_0005 + k);
    end
    entry(15, "REBUILT",  16'h0060, '0, '1, 1, 32'h5A5A_000A);
    entry(16, "LOST",     16'h0064, '0, '1, 1, 32'h5A5A_000B);
    entry(17, "TX_CELLS", 16'h0068, '0, '1, 1, 32'h5A5A_000C);
    entry(18, "RX_CELLS", 16'h006C, '0, '1, 1, 32'h5A5A_000D);
  endfunction

  // ==========================================================================
  // Register host
  // ==========================================================================

  int reads = 0;
  int wrong = 0;

  // A failed run has to exit with an error status for the make targets to
  // see it, and only an error sets that status.
  task automatic finish_failed(string verdict);
    $error("register reset failed");
    $display("FAIL register reset: %s", verdict);
    $finish;
  endtask

  // Starts on a rising edge of clk_reg and returns on the edge at which
  // reg_ack is seen low again.
  task automatic access(string register_name, string phase, logic write,
                        logic [15:0] register_address, logic [31:0] write_data,
                        output logic [31:0] read_data);
    int cycles;

    reg_write <= write;
    reg_addr  <= register_address;
    reg_wdata <= write_data;
    reg_req   <= 1;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    if (reg_ack !== 1'b1)
      finish_failed($sformatf("no reg_ack for %s %s", register_name, phase));
    read_data = reg_rdata;

    reg_req <= 0;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_LIMIT);
    if (reg_ack !== 1'b0)
      finish_failed($sformatf("no reg_ack for %s %s", register_name, phase));
  endtask

  task automatic write_all(string phase);
    logic [31:0] ignored;

    for (int index = 0; index < REGISTERS; index++)
      if (writable[index])
        access(name[index], phase, 1, address[index], written[index], ignored);
  endtask

  task automatic read_all(string phase, bit after_writes);
    logic [31:0] value;
    logic [31:0] expected;
    int          phase_wrong = 0;

    for (int index = 0; index < REGISTERS; index++) begin
      access(name[index], phase, 0, address[index], '0, value);
      expected = after_writes && writable[index] ? written[index] & fields[index] : reset_value[index];
      reads++;
      if (value !== expected) begin
        wrong++;
        phase_wrong++;
        $display("FAIL register reset: %s reads %08h %s, expected %08h", name[index], value, phase, expected);
      end
    end
    $display("note %s: %0d registers read, %0d wrong", phase, REGISTERS, phase_wrong);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both fall together and each rises after its own minimum, which
  // releases the register side first and the core side last.
  task automatic both_resets();
    rst_core_n <= 0;
    rst_reg_n  <= 0;
    fork
      begin
        repeat (CORE_RESET) @(posedge clk_core);
        rst_core_n <= 1;
      end
      begin
        repeat (REG_RESET) @(posedge clk_reg);
        rst_reg_n <= 1;
      end
    join
    @(posedge clk_reg);
  endtask

  task automatic core_reset();
    @(posedge clk_core);
    rst_core_n <= 0;
    repeat (CORE_RESET) @(posedge clk_core);
    rst_core_n <= 1;
    @(posedge clk_reg);
  endtask

  // The first read is requested at the edge that releases the reset.
  task automatic register_reset();
    rst_reg_n <= 0;
    repeat (REG_RESET) @(posedge clk_reg);
    rst_reg_n <= 1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : watchdog
    #(WATCHDOG_NS);
    finish_failed($sformatf("no verdict after %0d ns", WATCHDOG_NS));
  end

  initial begin : run
    logic [31:0] block_id;

    if (!$value$plusargs("block_id=%h", block_id))
      finish_failed("cannot run (no +block_id=HEX)");
    fill_table(block_id);

    // Power-on
    both_resets();
    read_all("after power-on reset", 0);

    // Written values
    write_all("in the writes");
    read_all("after the writes", 1);

    // Register reset alone
    register_reset();
    read_all("after the register reset", 1);

    // Core reset alone
    core_reset();
    read_all("after the core reset", 0);

    // Both resets together
    write_all("in the writes before both resets");
    both_resets();
    read_all("after both resets", 0);

    // Verdict
    if (wrong == 0) begin
      $display("PASS register reset: %0d reads in %0d phases", reads, PHASES);
      $finish;
    end
    finish_failed($sformatf("%0d of %0d reads wrong", wrong, reads));
  end

endmodule
