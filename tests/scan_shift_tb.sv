// ----------------------------------------------------------------------------
// scan_shift_tb.sv : pattern shifted through every scan chain
// ----------------------------------------------------------------------------

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_FLOWS = 32;
  localparam int CHAINS    = 16;
  localparam int EXTRA     = 64;

  // ==========================================================================
  // Chain record
  // ==========================================================================

  // Each chain's length and parity come from the layout's record. A flop
  // gives out QN, so scan_out carries scan_in inverted when a chain has an
  // odd length.
  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest  = 0;

  initial begin : read_record
    string path;
    string line;
    string in_name;
    string out_name;
    int    handle;
    int    chain;
    int    chain_length;
    int    chain_inverted;
    int    found;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "FAIL scan shift: cannot run (no +chains=FILE)");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "FAIL scan shift: cannot run (cannot open %s)", path);
    $display("read: %s", path);
    found = 0;
    for (int k = 0; k < CHAINS; k++)
      length[k] = 0;
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d %s %s %d %d", chain, in_name, out_name, chain_length, chain_inverted) == 5) begin
        if (chain < 0 || chain >= CHAINS || in_name != $sformatf("scan_in[%0d]", chain)
            || out_name != $sformatf("scan_out[%0d]", chain) || chain_length < 1)
          $fatal(1, "FAIL scan shift: cannot run (record line '%s' not understood)", line);
        length[chain]   = chain_length;
        inverted[chain] = chain_inverted[0];
        longest         = chain_length > longest ? chain_length : longest;
        found++;
      end
    end
    $fclose(handle);
    if (found != CHAINS)
      $fatal(1, "FAIL scan shift: cannot run (%0d chains in %s, %0d expected)", found, path, CHAINS);
    for (int k = 0; k < CHAINS; k++)
      if (length[k] == 0)
        $fatal(1, "FAIL scan shift: cannot run (chain %0d missing from %s)", k, path);
  end

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic        clk_scan = 0;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;

  always #5.0 clk_scan = ~clk_scan;

  // Functional clocks stand still and every input other than the scan
  // ports is held low.
  fairmont_sar dut (
    .clk_core     (1'b0),
    .clk_reg      (1'b0),
    .clk_scan     (clk_scan),
    .rst_core_n   (1'b1),
    .rst_reg_n    (1'b1),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cin_valid    (1'b0),
    .cin_ready    (),
    .cin_data     ('0),
    .cin_flow     ('0),
    .cout_valid   (),
    .cout_ready   (1'b0),
    .cout_data    (),
    .cout_flow    (),
    .cout_pause   ({NUM_FLOWS{1'b0}}),
    .ptx0_valid   (), .ptx0_first (), .ptx0_data (), .ptx0_hdr (), .ptx0_up (),
    .ptx0_credit  (1'b0), .ptx0_peer_up (1'b0),
    .ptx1_valid   (), .ptx1_first (), .ptx1_data (), .ptx1_hdr (), .ptx1_up (),
    .ptx1_credit  (1'b0), .ptx1_peer_up (1'b0),
    .ptx2_valid   (), .ptx2_first (), .ptx2_data (), .ptx2_hdr (), .ptx2_up (),
    .ptx2_credit  (1'b0), .ptx2_peer_up (1'b0),
    .ptx3_valid   (), .ptx3_first (), .ptx3_data (), .ptx3_hdr (), .ptx3_up (),
    .ptx3_credit  (1'b0), .ptx3_peer_up (1'b0),
    .ptx4_valid   (), .ptx4_first (), .ptx4_data (), .ptx4_hdr (), .ptx4_up (),
    .ptx4_credit  (1'b0), .ptx4_peer_up (1'b0),
    .prx0_valid   (1'b0), .prx0_first (1'b0), .prx0_data ('0), .prx0_hdr ('0), .prx0_peer_up (1'b0),
    .prx0_credit  (), .prx0_up (),
    .prx1_valid   (1'b0), .prx1_first (1'b0), .prx1_data ('0), .prx1_hdr ('0), .prx1_peer_up (1'b0),
    .prx1_credit  (), .prx1_up (),
    .prx2_valid   (1'b0), .prx2_first (1'b0), .prx2_data ('0), .prx2_hdr ('0), .prx2_peer_up (1'b0),
    .prx2_credit  (), .prx2_up (),
    .prx3_valid   (1'b0), .prx3_first (1'b0), .prx3_data ('0), .prx3_hdr ('0), .prx3_peer_up (1'b0),
    .prx3_credit  (), .prx3_up (),
    .prx4_valid   (1'b0), .prx4_first (1'b0), .prx4_data ('0), .prx4_hdr ('0), .prx4_peer_up (1'b0),
    .prx4_credit  (), .prx4_up (),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (),
    .reg_rdata    ()
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Every chain gets its own xorshift sequence, so two chains that swap
  // their tails can't pass by showing each other's bits.
  bit pattern [CHAINS][];

  function automatic void make_patterns(int shifts);
    for (int k = 0; k < CHAINS; k++) begin
      logic [31:0] state = 32'h2545_F491 ^ (32'h9E37_79B9 * (k + 1));
      pattern[k] = new[shifts];
      for (int i = 0; i < shifts; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][i] = state[0];
      end
    end
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  initial begin
    int shifts;
    int compared   [CHAINS];
    int mismatches [CHAINS];
    int failed_chains;
    int flops;
    logic expected;

    #1;
    failed_chains = 0;
    flops         = 0;
    shifts        = longest + EXTRA;
    make_patterns(shifts);
    for (int k = 0; k < CHAINS; k++) begin
      compared[k]   = 0;
      mismatches[k] = 0;
    end

    // Bit i enters on the i-th rising edge, and leaves the last flop of a
    // chain of length L on edge i + L - 1.
    for (int i = 0; i < shifts; i++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern[k][i];
      @(posedge clk_scan);
      @(negedge clk_scan);
      for (int k = 0; k < CHAINS; k++) begin
        if (i >= length[k] - 1) begin
          expected = pattern[k][i - length[k] + 1] ^ inverted[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= 3)
              $error("chain %0d, shift %0d: scan_out %b, expected %b", k, i, scan_out[k], expected);
          end
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: %5d flops, %s, %4d bits compared, %4d wrong", k, length[k],
               inverted[k] ? "inverted" : "not inverted", compared[k], mismatches[k]);
      flops += length[k];
      if (mismatches[k] != 0 || compared[k] < EXTRA)
        failed_chains++;
    end
    $display("note: zero-delay shift with both scan controls high, capture is not simulated");
    if (failed_chains == 0)
      $display("PASS scan shift: %0d chains, %0d flops, %0d shifts each (longest chain %0d + %0d)",
               CHAINS, flops, shifts, longest, EXTRA);
    else
      $display("FAIL scan shift: %0d of %0d chains wrong after %0d shifts", failed_chains, CHAINS, shifts);
    $finish;
  end

endmodule
