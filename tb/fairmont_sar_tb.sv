// ----------------------------------------------------------------------------
// fairmont_sar_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

module fairmont_sar_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sar_model::*;
  import sar_bench_pkg::*;

  localparam int NUM_FLOWS = 32;
  localparam int ENTRIES   = 256 / NUM_FLOWS;
  localparam int PAUSE_ALONE = (2 * ENTRIES - 5) * NUM_FLOWS;
  localparam int CORE_RESET_MIN = 128;
  localparam int REG_RESET_MIN  = 8;
  localparam int REG_PERIOD_PS  = 4000;
  localparam int SWEEP_STEPS    = 9;
  localparam real REG_PERIOD_NS = 4.0;
  localparam longint RUN_LIMIT  = 120000;
  localparam int GROUP_FILL     = 3 * CLOSE_WAIT + 4;
  localparam int EGRESS_LIMIT   = 11;
  localparam int RX_SLOTS       = 32;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ID_ADDR        = 16'h0000;
  localparam logic [15:0] CONFIG_ADDR    = 16'h0004;
  localparam logic [15:0] TX_MASK_ADDR   = 16'h0008;
  localparam logic [15:0] RX_MASK_ADDR   = 16'h000C;
  localparam logic [15:0] TIMEOUT_ADDR   = 16'h0010;
  localparam logic [15:0] STATUS_ADDR    = 16'h0014;
  localparam logic [15:0] CHECK_ERR_ADDR = 16'h0020;
  localparam logic [15:0] ERASED_ADDR    = 16'h0040;
  localparam logic [15:0] REBUILT_ADDR   = 16'h0060;
  localparam logic [15:0] LOST_ADDR      = 16'h0064;
  localparam logic [15:0] TX_CELLS_ADDR  = 16'h0068;
  localparam logic [15:0] RX_CELLS_ADDR  = 16'h006C;

  localparam logic [31:0] ID_VALUE      = 32'h5341_5201;
  localparam logic [31:0] CONFIG_VALUE  = {16'h0, 8'(ENTRIES), 8'(NUM_FLOWS)};
  localparam logic [31:0] TIMEOUT_RESET = 32'd192;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns  = 0.909;
  bit   clocks_on  = 1;
  logic clk_core   = 0;
  logic clk_reg    = 0;
  logic clk_scan   = 0;
  logic rst_core_n = 0;
  logic rst_reg_n  = 0;

  initial begin : core_clock
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $rtoi(period_ns * 500.0) / 1000.0;
    while (clocks_on) begin
      #(period_ns - high) clk_core = 1;
      #(high) clk_core = 0;
    end
  end

  // The register clock starts at a random phase against clk_core.
  initial begin : reg_clock
    #($urandom_range(REG_PERIOD_PS - 1) / 1000.0);
    while (clocks_on) begin
      #(REG_PERIOD_NS / 2) clk_reg = 1;
      #(REG_PERIOD_NS / 2) clk_reg = 0;
    end
  end

  function automatic int core_period_ps();
    return $rtoi(period_ns * 1000.0 + 0.5);
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [15:0]          scan_out;
  logic                 cin_valid;
  logic                 cin_ready;
  logic [511:0]         cin_data;
  logic [5:0]           cin_flow;
  logic                 cout_valid;
  logic                 cout_ready;
  logic [511:0]         cout_data;
  logic [5:0]           cout_flow;
  logic [NUM_FLOWS-1:0] cout_pause = '0;

  logic [4:0]           ptx_valid;
  logic [4:0]           ptx_first;
  logic [4:0][127:0]    ptx_data;
  logic [4:0][31:0]     ptx_hdr;
  logic [4:0]           ptx_up;
  logic [4:0]           ptx_credit;
  logic [4:0]           ptx_peer_up;

  logic [4:0]           prx_valid;
  logic [4:0]           prx_first;
  logic [4:0][127:0]    prx_data;
  logic [4:0][31:0]     prx_hdr;
  logic [4:0]           prx_peer_up;
  logic [4:0]           prx_credit;
  logic [4:0]           prx_up;

  logic                 reg_req;
  logic                 reg_write;
  logic [15:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;

  fairmont_sar dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .clk_scan     (clk_scan),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'h0),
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
  // Links, far end and drivers
  // ==========================================================================

  // In far mode the receive links carry the far block's own groups and the
  // transmit links end in its receiver.
  bit far_mode = 0;

  logic [4:0]        far_tx_valid;
  logic [4:0]        far_tx_first;
  logic [4:0][127:0] far_tx_data;
  logic [4:0][31:0]  far_tx_hdr;
  logic [4:0]        far_tx_up;
  logic [4:0]        far_tx_credit;
  logic [4:0]        far_tx_peer_up;
  logic [4:0]        far_rx_valid;
  logic [4:0]        far_rx_first;
  logic [4:0][127:0] far_rx_data;
  logic [4:0][31:0]  far_rx_hdr;
  logic [4:0]        far_rx_credit;
  logic [4:0]        far_rx_up;
  logic [4:0]        far_rx_peer_up;

  logic [4:0]        link_credit;
  logic [4:0]        link_peer_up;
  logic [4:0]        out_credit;
  logic [4:0]        out_peer_up;

  sar_link_model u_link (
    .clk         (clk_core),
    .src_valid   (far_mode ? far_tx_valid : ptx_valid),
    .src_first   (far_mode ? far_tx_first : ptx_first),
    .src_data    (far_mode ? far_tx_data : ptx_data),
    .src_hdr     (far_mode ? far_tx_hdr : ptx_hdr),
    .src_up      (far_mode ? far_tx_up : ptx_up),
    .src_credit  (link_credit),
    .src_peer_up (link_peer_up),
    .dst_valid   (prx_valid),
    .dst_first   (prx_first),
    .dst_data    (prx_data),
    .dst_hdr     (prx_hdr),
    .dst_peer_up (prx_peer_up),
    .dst_credit  (prx_credit),
    .dst_up      (prx_up)
  );

  sar_link_model u_out_link (
    .clk         (clk_core),
    .src_valid   (far_mode ? ptx_valid : 5'b0),
    .src_first   (ptx_first),
    .src_data    (ptx_data),
    .src_hdr     (ptx_hdr),
    .src_up      (far_mode ? ptx_up : 5'b0),
    .src_credit  (out_credit),
    .src_peer_up (out_peer_up),
    .dst_valid   (far_rx_valid),
    .dst_first   (far_rx_first),
    .dst_data    (far_rx_data),
    .dst_hdr     (far_rx_hdr),
    .dst_peer_up (far_rx_peer_up),
    .dst_credit  (far_rx_credit),
    .dst_up      (far_rx_up)
  );

  assign ptx_credit    = far_mode ? out_credit : link_credit;
  assign ptx_peer_up   = far_mode ? out_peer_up : link_peer_up;
  assign far_tx_credit  = far_mode ? link_credit : 5'b0;
  assign far_tx_peer_up = far_mode ? link_peer_up : 5'b0;

  sar_far_end #(.NUM_FLOWS(NUM_FLOWS)) u_far (
    .clk        (clk_core),
    .tx_valid   (far_tx_valid),
    .tx_first   (far_tx_first),
    .tx_data    (far_tx_data),
    .tx_hdr     (far_tx_hdr),
    .tx_up      (far_tx_up),
    .tx_credit  (far_tx_credit),
    .tx_peer_up (far_tx_peer_up),
    .rx_valid   (far_rx_valid),
    .rx_first   (far_rx_first),
    .rx_credit  (far_rx_credit),
    .rx_up      (far_rx_up),
    .rx_peer_up (far_rx_peer_up)
  );

  sar_tx_checker u_tx_check (
    .clk     (clk_core),
    .valid   (ptx_valid),
    .first   (ptx_first),
    .data    (ptx_data),
    .hdr     (ptx_hdr),
    .peer_up (ptx_peer_up)
  );

  sar_cin_driver #(.NUM_FLOWS(NUM_FLOWS)) u_cin (
    .clk       (clk_core),
    .cin_valid (cin_valid),
    .cin_ready (cin_ready),
    .cin_data  (cin_data),
    .cin_flow  (cin_flow)
  );

  sar_cout_monitor #(.NUM_FLOWS(NUM_FLOWS)) u_cout (
    .clk        (clk_core),
    .cout_valid (cout_valid),
    .cout_ready (cout_ready),
    .cout_data  (cout_data),
    .cout_flow  (cout_flow),
    .cout_pause (cout_pause)
  );

  sar_reg_driver u_reg (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // ==========================================================================
  // Cycle count, reset tracking and port checks in reset
  // ==========================================================================

  int  core_low_run  = 0;
  int  core_high_run = 0;
  bit  finishing     = 0;

  always @(negedge clk_core)
    sb.cycle++;

  always @(posedge clk_core) begin
    core_low_run  = rst_core_n ? 0 : core_low_run + 1;
    core_high_run = rst_core_n ? core_high_run + 1 : 0;

    if (!rst_core_n && !sb.in_core_reset)
      sb.core_reset();
    else if (rst_core_n && sb.in_core_reset)
      sb.in_core_reset = 0;

    // Port states from 8 cycles after the fall of rst_core_n
    if (core_low_run > 10) begin
      if (cin_ready !== 1'b0 || cout_valid !== 1'b0)
        sb.fail("cin_ready or cout_valid not 0 in core reset");
      if (ptx_valid !== '0 || ptx_up !== '0)
        sb.fail("ptx_valid or ptx_up not 0 in core reset");
      if (prx_up !== '0 || prx_credit !== '0)
        sb.fail("prx_up or prx_credit not 0 in core reset");
    end
    if (core_high_run == 10 && (ptx_up !== '1 || prx_up !== '1))
      sb.fail("ptx_up or prx_up not high 8 cycles after the core reset");
    if (core_high_run > 10) begin
      if ($isunknown({cin_ready, cout_valid, ptx_valid, ptx_up, prx_up, prx_credit}))
        sb.fail("control output unknown after the core reset");
      if (scan_out !== '0)
        sb.fail("scan_out not 0 in functional mode");
    end

    if (sb.cycle > RUN_LIMIT)
      sb.fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));

    if (sb.failures > 0 && !finishing) begin
      finishing = 1;
      $display("FIGURE cycles %0d", sb.cycle);
      $finish;
    end
  end

  // Core outputs are clk_core flops and change only at its rising edge
  always @(cin_ready or cout_valid or cout_data or cout_flow or ptx_valid or ptx_first or ptx_data
           or ptx_hdr or ptx_up or prx_credit or prx_up) begin
    if (sb != null && sb.cycle > 2 && clk_core !== 1'b1)
      sb.fail($sformatf("a clk_core output changed at %0.3f ns, away from a rising edge of clk_core",
                        $realtime));
  end

  // ==========================================================================
  // Reset synchronizer checks
  // ==========================================================================

  // Each reset pin is caught by a two-stage synchronizer and then passes the
  // top reset register, the unit reset register and the port flop, so the
  // ports follow the first stage four rising edges later. These checks hold
  // the hold false path on rst_core_n and rst_reg_n. Whatever the phase of a
  // pin change, the ports move only at a rising edge of their own clock, in
  // the cycle that a clean or a metastable capture gives, and never on their own.

  logic core_image_early;
  logic core_image_late;
  logic core_image_settled;
  logic reg_image_early;
  logic reg_image_late;
  logic reg_image_settled;

  sar_reset_image u_core_image (
    .clk     (clk_core),
    .pin     (rst_core_n),
    .early   (core_image_early),
    .late    (core_image_late),
    .settled (core_image_settled)
  );

  sar_reset_image u_reg_image (
    .clk     (clk_reg),
    .pin     (rst_reg_n),
    .early   (reg_image_early),
    .late    (reg_image_late),
    .settled (reg_image_settled)
  );

  // Every _up output is the synchronized core reset itself
  core_up_follows_reset: assert property (
    @(posedge clk_core) disable iff (!core_image_settled)
      {ptx_up, prx_up} === {10{core_image_early}} || {ptx_up, prx_up} === {10{core_image_late}})
    else sb.fail($sformatf("core_up_follows_reset: ptx_up %05b prx_up %05b, the synchronized rst_core_n gives %b or %b",
                           ptx_up, prx_up, core_image_early, core_image_late));

  // No transfer is offered or granted on a clk_core port in reset
  core_closed_in_reset: assert property (
    @(posedge clk_core) disable iff (!core_image_settled)
      !core_image_early && !core_image_late |-> {cin_ready, cout_valid, ptx_valid, prx_credit} === '0)
    else sb.fail($sformatf("core_closed_in_reset: cin_ready %b cout_valid %b ptx_valid %05b prx_credit %05b",
                           cin_ready, cout_valid, ptx_valid, prx_credit));

  // The register port is cleared from the cycle that the reset reaches it
  reg_closed_in_reset: assert property (
    @(posedge clk_reg) disable iff (!reg_image_settled)
      !reg_image_early && !reg_image_late |-> reg_ack === 1'b0 && reg_rdata === '0)
    else sb.fail($sformatf("reg_closed_in_reset: reg_ack %b reg_rdata %08h", reg_ack, reg_rdata));

  // An acknowledge falls after the request or when the reset reaches the
  // port, and never earlier. Two cycles of reg_req are read because the
  // simulator may let the block take a request driven at the same edge.
  reg_ack_held_until_reset: assert property (
    @(posedge clk_reg) disable iff (!reg_image_settled)
      $fell(reg_ack) |-> !$past(reg_req, 1) || !$past(reg_req, 2) || !reg_image_early || !reg_image_late)
    else sb.fail("reg_ack_held_until_reset: reg_ack fell with reg_req high and the register reset not yet at the port");

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  task automatic note(string text);
    $display("[%0d] %s", sb.cycle, text);
  endtask

  function automatic int rate(longint count, longint window);
    return int'(count * 1000 / window);
  endfunction

  function automatic bit links_ready();
    if (!(ptx_up === '1 && prx_up === '1 && ptx_peer_up === '1 && prx_peer_up === '1))
      return 0;
    for (int k = 0; k < PLANES; k++)
      if ((far_mode ? u_out_link.transmitter_credits[k] : u_link.transmitter_credits[k]) == 0)
        return 0;
    return 1;
  endfunction

  // Links up both ways, and the first credits back at the transmitter
  task automatic wait_links_up();
    int waited;
    waited = 0;
    while (!links_ready()) begin
      cycles(1);
      waited++;
      if (waited > 2000) begin
        sb.fail("plane links did not come up");
        return;
      end
    end
    cycles(16);
  endtask

  task automatic set_latencies(int forward_low, int forward_high, int return_low, int return_high);
    for (int k = 0; k < PLANES; k++) begin
      u_link.forward_latency[k] = $urandom_range(forward_high, forward_low);
      u_link.return_latency[k]  = $urandom_range(return_high, return_low);
    end
  endtask

  task automatic traffic(int period, int spread = 0, int flow_order = 0);
    u_cin.period        = period;
    u_cin.period_spread = spread;
    u_cin.burst         = 0;
    u_cin.budget        = -1;
    u_cin.flow_order    = flow_order;
    u_cin.enabled       = 1;
  endtask

  // A given number of cells of one flow, back to back
  task automatic send_cells(int flow, int count);
    u_cin.flow_order = u_cin.FLOW_FIXED;
    u_cin.fixed_flow = flow;
    u_cin.period     = 1;
    u_cin.burst      = 0;
    u_cin.budget     = count;
    u_cin.enabled    = 1;
    while (u_cin.budget != 0)
      cycles(1);
  endtask

  task automatic stop_traffic();
    int waited;
    u_cin.enabled = 0;
    waited = 0;
    while (u_cin.holding && waited < 5000) begin
      cycles(1);
      waited++;
    end
    if (u_cin.holding)
      sb.fail("cin: the last cell was never accepted");
  endtask

  // Stops cin and waits until every expected cell has left cout
  task automatic drain(int limit = 4000);
    int waited;
    stop_traffic();
    u_far.sending = 0;
    waited = 0;
    while (sb.outstanding() > 0 && waited < limit) begin
      cycles(16);
      waited += 16;
    end
    if (sb.outstanding() > 0) begin
      sb.report_missing();
      dump_registers();
      sb.fail($sformatf("%0d cells not delivered %0d cycles after traffic stopped", sb.outstanding(), limit));
    end
    cycles(200);
  endtask

  task automatic restart_links(int length);
    for (int k = 0; k < PLANES; k++)
      u_link.restart_until[k] = sb.cycle + length;
  endtask

  // ==========================================================================
  // Reset pulses at drawn phases
  // ==========================================================================

  // Offset after a rising edge at which a reset pin changes. Half of the
  // draws fall within 3 ps of a rising edge, before it, after it or on it.
  function automatic int reset_phase_ps(int period_ps);
    int offset;
    if ($urandom_range(1) == 0)
      return int'($urandom_range(period_ps - 1));
    offset = int'($urandom_range(6)) - 3;
    return offset < 0 ? period_ps + offset : offset;
  endfunction

  task automatic core_phase(int offset_ps);
    @(posedge clk_core);
    #(offset_ps / 1000.0);
  endtask

  task automatic reg_phase(int offset_ps);
    @(posedge clk_reg);
    #(offset_ps / 1000.0);
  endtask

  // The pin stays low for at least length cycles, so a late phase on the
  // fall and an early one on the rise never shorten the pulse.
  task automatic core_reset_edges(int length, int fall_ps, int rise_ps);
    core_phase(fall_ps);
    rst_core_n = 0;
    #(length * period_ns);
    core_phase(rise_ps);
    rst_core_n = 1;
  endtask

  task automatic reg_reset_edges(int length, int fall_ps, int rise_ps);
    reg_phase(fall_ps);
    rst_reg_n = 0;
    #(length * REG_PERIOD_NS);
    reg_phase(rise_ps);
    rst_reg_n = 1;
  endtask

  // Phases of a sweep: within 3 ps of the edge on both sides and on it,
  // then drawn ones
  function automatic int sweep_phase_ps(int step, int period_ps);
    if (step > 6)
      return int'($urandom_range(period_ps - 1));
    return step < 3 ? period_ps - 3 + step : step - 3;
  endfunction

  task automatic core_reset_pulse(int length);
    core_reset_edges(length, reset_phase_ps(core_period_ps()), reset_phase_ps(core_period_ps()));
  endtask

  task automatic reg_reset_pulse(int length);
    reg_reset_edges(length, reset_phase_ps(REG_PERIOD_PS), reset_phase_ps(REG_PERIOD_PS));
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic read_register(logic [15:0] addr, output logic [31:0] value);
    u_reg.read(addr, value);
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] value);
    if (addr[15:2] == TX_MASK_ADDR[15:2])
      sb.tx_mask = value[4:0];
    if (addr[15:2] == RX_MASK_ADDR[15:2])
      sb.rx_mask = value[4:0];
    u_reg.write(addr, value);
  endtask

  task automatic expect_register(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    u_reg.read(addr, value);
    if (value !== expected)
      sb.fail($sformatf("%s: register %04h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  // A plane left marked down by a timeout is erased at once in the next
  // groups if its cell comes last, so cells are sent until every mark clears.
  task automatic clear_marks();
    logic [31:0] status;
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_register(STATUS_ADDR, status);
      if (status[14:10] == 5'b0)
        return;
      u_cin.period  = 1;
      u_cin.burst   = 0;
      u_cin.budget  = 8;
      u_cin.enabled = 1;
      cycles(300);
      drain();
    end
    sb.fail($sformatf("STATUS %08h: a plane stays marked down with cells arriving on it", status));
  endtask

  task automatic clear_counters();
    clear_marks();
    for (int k = 0; k < PLANES; k++) begin
      write_register(CHECK_ERR_ADDR + 16'(4 * k), 0);
      write_register(ERASED_ADDR + 16'(4 * k), 0);
    end
    write_register(REBUILT_ADDR, 0);
    write_register(LOST_ADDR, 0);
    write_register(TX_CELLS_ADDR, 0);
    write_register(RX_CELLS_ADDR, 0);
    sb.clear_counters();
  endtask

  task automatic dump_registers();
    logic [31:0] value;
    string       text;
    text = "  registers:";
    for (logic [15:0] addr = 16'h0000; addr <= 16'h006C; addr += 4) begin
      if (addr == 16'h0018)
        addr = 16'h0020;
      u_reg.read(addr, value);
      text = {text, $sformatf(" %02h=%0h", addr, value)};
    end
    $display("%s", text);
  endtask

  // Counters against the model, at rest
  task automatic check_counters(string phase, bit exact = 1);
    logic [31:0] value;
    string       wrong;
    expect_register(TX_CELLS_ADDR, sb.accepted, {phase, " TX_CELLS"});
    expect_register(RX_CELLS_ADDR, sb.delivered, {phase, " RX_CELLS"});
    if (!sb.counters_exact) begin
      if (exact)
        sb.fail({phase, ": the model lost track of the erasure counters"});
      return;
    end

    wrong = "";
    for (int k = 0; k < PLANES; k++) begin
      read_register(CHECK_ERR_ADDR + 16'(4 * k), value);
      if (value !== sb.receive.check_errors[k])
        wrong = {wrong, $sformatf(" CHECK_ERR%0d=%0d/%0d", k, value, sb.receive.check_errors[k])};
      read_register(ERASED_ADDR + 16'(4 * k), value);
      if (value !== sb.receive.erased[k])
        wrong = {wrong, $sformatf(" ERASED%0d=%0d/%0d", k, value, sb.receive.erased[k])};
    end
    read_register(REBUILT_ADDR, value);
    if (value !== sb.receive.rebuilt)
      wrong = {wrong, $sformatf(" REBUILT=%0d/%0d", value, sb.receive.rebuilt)};
    read_register(LOST_ADDR, value);
    if (value !== sb.receive.lost)
      wrong = {wrong, $sformatf(" LOST=%0d/%0d", value, sb.receive.lost)};
    if (wrong != "")
      sb.fail({phase, ": counters (read/expected)", wrong});
    note($sformatf("%s: counters agree with the model (REBUILT %0d, LOST %0d, CHECK_ERR %0d %0d %0d %0d %0d)",
                   phase, sb.receive.rebuilt, sb.receive.lost, sb.receive.check_errors[0],
                   sb.receive.check_errors[1], sb.receive.check_errors[2], sb.receive.check_errors[3],
                   sb.receive.check_errors[4]));
  endtask

  // ==========================================================================
  // Fault plans
  // ==========================================================================

  function automatic fault_t random_fault(output int bit_index);
    int pick;
    pick = $urandom_range(99);
    if (pick < 30) begin
      bit_index = $urandom_range(31, 22);
      return FAULT_HEADER;
    end
    if (pick < 45) begin
      bit_index = $urandom_range(21, 16);
      return FAULT_HEADER;
    end
    if (pick < 55) begin
      bit_index = $urandom_range(15, 0);
      return FAULT_HEADER;
    end
    if (pick < 70) begin
      bit_index = $urandom_range(511);
      return FAULT_DATA;
    end
    if (pick < 80) begin
      bit_index = 0;
      return FAULT_DROP;
    end
    bit_index = $urandom_range(3, 1);
    return pick < 90 ? FAULT_CUT : FAULT_SPLICE;
  endfunction

  task automatic wait_group(longint index);
    while (sb.segmenter.group_count <= index)
      cycles(1);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    longint tx_start;
    longint rx_start;
    longint stall_start;
    int     window;
    int     tx_rate;
    int     rx_rate;
    window = 20000;

    traffic(1);
    cycles(2000);

    tx_start    = u_cin.taken;
    rx_start    = u_cout.taken;
    stall_start = u_cin.stalled;
    cycles(window);
    tx_rate = rate(u_cin.taken - tx_start, window);
    rx_rate = rate(u_cout.taken - rx_start, window);
    note($sformatf("steady window of %0d cycles from cycle %0d: %0d cells in, %0d out, %0d cin stalls",
                   window, sb.cycle - window, u_cin.taken - tx_start, u_cout.taken - rx_start,
                   u_cin.stalled - stall_start));
    figure("tx_cells_per_kcycle", tx_rate);
    figure("rx_cells_per_kcycle", rx_rate);

    drain();
    check_counters("workload");
    if (tx_rate < 1000 || rx_rate < 1000)
      sb.fail($sformatf("throughput %0d in, %0d out per 1000 cycles, 1000 required", tx_rate, rx_rate));
  endtask

  task automatic run_latency();
    sb.measure_latency = 1;
    u_cin.period    = 1;
    u_cin.burst     = 4;
    u_cin.burst_gap = 60;
    u_cin.budget    = -1;
    u_cin.enabled   = 1;

    for (int group = 0; group < 160; group++) begin
      set_latencies(2, 48, 2, 48);
      cycles(64);
    end
    drain();
    note($sformatf("%0d groups measured", sb.latency_samples));
    figure("egress_latency_cycles", sb.worst_latency);
    check_counters("latency");
    if (sb.latency_samples < 100)
      sb.fail($sformatf("only %0d groups measured for latency", sb.latency_samples));
    if (sb.worst_latency > EGRESS_LIMIT)
      sb.fail($sformatf("egress latency %0d cycles, at most %0d allowed", sb.worst_latency, EGRESS_LIMIT));
  endtask

  // A cell that fails its check on a plane that is not marked down is stored
  // as an erasure at once. A lone group with one broken cell then leaves as
  // fast as a clean one, without waiting for the timeout.
  task automatic lone_broken_groups();
    int          plane;
    int          bit_index;
    fault_t      kind;
    logic [31:0] status;

    traffic(1);
    cycles(200);
    drain();
    read_register(STATUS_ADDR, status);
    if (status[14:10] !== 5'b0)
      sb.fail($sformatf("STATUS %08h: a plane is marked down after clean traffic", status));

    u_cout.worst_transit = 0;
    for (int trial = 0; trial < 3 * PLANES; trial++) begin
      plane = trial % PLANES;
      case (trial / PLANES)
        0:       begin kind = FAULT_DATA;   bit_index = $urandom_range(511);    end
        1:       begin kind = FAULT_HEADER; bit_index = $urandom_range(31, 16); end
        default: begin kind = FAULT_HEADER; bit_index = $urandom_range(15, 0);  end
      endcase
      sb.plan(sb.segmenter.group_count, plane, kind, bit_index);
      send_groups(1);
    end

    // After a masked spell the queue is empty and the stored sequence of the
    // plane is old, so a broken first cell takes the expected sequence
    for (plane = 0; plane < PLANES; plane++) begin
      write_register(RX_MASK_ADDR, 1 << plane);
      traffic(1);
      cycles(80);
      drain();
      write_register(RX_MASK_ADDR, 0);
      sb.plan(sb.segmenter.group_count, plane, FAULT_DATA, $urandom_range(511));
      send_groups(1);
    end

    figure("lone_broken_group_transit_cycles", u_cout.worst_transit);
    check_transit("a lone group with one broken cell");
    drain();
    check_counters("lone groups with a broken cell");
  endtask

  // Groups of random flows, then a pause longer than the timeout
  task automatic send_groups(int count, int gap = 0);
    u_cin.flow_order    = 0;
    u_cin.period        = 1;
    u_cin.period_spread = 0;
    u_cin.burst         = gap > 0 ? DATA_PLANES : 0;
    u_cin.burst_gap     = gap;
    u_cin.budget        = 4 * count;
    u_cin.enabled       = 1;
    cycles(TIMEOUT_RESET + 60);
  endtask

  // The last cell of a group follows the first by 3 cycles, and the link
  // model and the delivery count add one cycle each.
  task automatic check_transit(string what, int extra = 0);
    int slowest;
    int bound;
    slowest = 0;
    for (int k = 0; k < PLANES; k++)
      if (u_link.forward_latency[k] > slowest)
        slowest = u_link.forward_latency[k];
    bound = GROUP_FILL + slowest + EGRESS_LIMIT + 3 + 2 + extra;
    if (u_cout.worst_transit > bound)
      sb.fail($sformatf("%s took %0d cycles from cin to cout, at most %0d allowed",
                        what, u_cout.worst_transit, bound));
    u_cout.worst_transit = 0;
  endtask

  // Broken cells on the earliest plane find earlier cells of that plane
  // still queued, and take the sequence after the newest of them. In a lone
  // pair of groups a wrong sequence holds the second group until the
  // timeout.
  task automatic early_plane_faults();
    int     saved [PLANES];
    longint first;

    foreach (saved[k])
      saved[k] = u_link.forward_latency[k];
    traffic(1);
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int k = 0; k < PLANES; k++)
        u_link.forward_latency[k] = k == plane ? 2 : 30;
      cycles(200);
      first = sb.segmenter.group_count + 4;
      for (int i = 0; i < 4; i++)
        sb.plan(first + 5 * i, plane, FAULT_DATA, $urandom_range(511));
      wait_group(first + 20);
      drain();

      // The second pair has its cells on the plane an odd number of cycles
      // apart. The third follows a restart of every link, and its broken cell
      // arrives before the aligner is synchronized.
      u_cout.worst_transit = 0;
      for (int pair = 0; pair < 3; pair++) begin
        if (pair == 2) begin
          restart_links(160);
          cycles(400);
        end
        sb.plan(sb.segmenter.group_count + 1, plane, FAULT_DATA, $urandom_range(511));
        send_groups(2, pair == 1);
      end
      check_transit($sformatf("a pair of groups with a broken cell on early plane %0d", plane));
      broken_cell_beside_mask(plane);
      traffic(1);
    end
    foreach (saved[k])
      u_link.forward_latency[k] = saved[k];
    drain();
    check_counters("broken cells behind queued cells");
  endtask

  int worst_beside_mask = -1;

  // A broken cell stored behind a queued cell of its plane is no guess, so
  // it is erased at once even beside a masked plane. Its group must leave
  // within the egress latency and not wait for the plane's lag bound.
  task automatic broken_cell_beside_mask(int plane);
    int masked;
    int samples;
    masked = (plane + 1) % PLANES;
    write_register(RX_MASK_ADDR, 1 << masked);
    sb.measure_latency = 1;
    sb.worst_latency   = -1;
    samples = sb.latency_samples;

    sb.plan(sb.segmenter.group_count + 1, plane, FAULT_DATA, $urandom_range(511));
    send_groups(2, 12);
    sb.measure_latency = 0;
    write_register(RX_MASK_ADDR, 0);

    note($sformatf("broken cell on early plane %0d beside masked plane %0d: egress latency %0d cycles",
                   plane, masked, sb.worst_latency));
    if (sb.latency_samples - samples != 2)
      sb.fail($sformatf("%0d of 2 groups measured with plane %0d broken beside masked plane %0d",
                        sb.latency_samples - samples, plane, masked));
    else if (sb.worst_latency > EGRESS_LIMIT)
      sb.fail($sformatf("group with a broken cell on plane %0d behind a queued cell, beside masked plane %0d, left %0d cycles after its last beat, at most %0d allowed",
                        plane, masked, sb.worst_latency, EGRESS_LIMIT));
    if (sb.worst_latency > worst_beside_mask)
      worst_beside_mask = sb.worst_latency;
  endtask

  task automatic run_check_errors();
    longint last;
    int     planned;

    lone_broken_groups();
    early_plane_faults();
    figure("broken_cell_beside_mask_latency_cycles", worst_beside_mask);
    align_failed_late_cell();

    traffic(1);
    cycles(600);

    last = 0;
    planned = 0;
    while (planned < 260) begin
      longint index;
      int     plane;
      int     bit_index;
      fault_t kind;
      index = sb.segmenter.group_count + 3 + $urandom_range(6);
      if (index <= last + 2)
        index = last + 3;
      plane = $urandom_range(4);
      kind  = random_fault(bit_index);
      sb.plan(index, plane, kind, bit_index);
      last = index;
      planned++;
      wait_group(index);
      if (planned == 200) begin
        traffic(3, 6);
        u_cout.ready_percent = 80;
      end
      if (planned > 200 && planned % 6 == 0)
        u_link.stray_beats[(planned / 6) % PLANES] = $urandom_range(3, 1);
    end
    u_cout.ready_percent = 100;
    cycles(400);
    drain();
    note($sformatf("%0d cells broken and %0d dropped on the links",
                   u_link.cells_broken[0] + u_link.cells_broken[1] + u_link.cells_broken[2] +
                   u_link.cells_broken[3] + u_link.cells_broken[4],
                   u_link.cells_lost[0] + u_link.cells_lost[1] + u_link.cells_lost[2] +
                   u_link.cells_lost[3] + u_link.cells_lost[4]));
    for (int k = 0; k < PLANES; k++)
      if (u_link.stray_beats[k] != 0 || u_link.strays_sent[k] == 0)
        sb.fail($sformatf("plane %0d: %0d stray beats sent, %0d never found a gap", k,
                          u_link.strays_sent[k], u_link.stray_beats[k]));
    check_counters("check_errors");
  endtask

  task automatic run_silent_plane();
    longint first;
    longint rx_start;
    longint tx_start;
    int     plane;
    int     window;
    int     rx_rate;
    int     tx_rate;
    int     timeout;
    logic [31:0] status;
    window = 3000;

    traffic(1);
    cycles(1000);

    // A silent plane costs one timeout, seen as the longest gap at cout
    for (int trial = 0; trial < 2; trial++) begin
      timeout = trial == 0 ? 192 : 72;
      write_register(TIMEOUT_ADDR, timeout);
      cycles(200);
      plane = $urandom_range(4);
      first = sb.segmenter.group_count + 4;
      for (longint index = first; index < first + 1500; index++)
        sb.plan(index, plane, FAULT_DROP, 0);
      note($sformatf("plane %0d silent from group %0d, ALIGN_TIMEOUT %0d", plane, first, timeout));
      wait_group(first);
      u_cout.longest_gap = 0;
      cycles(1200);
      figure($sformatf("silent_plane_gap_cycles_at_timeout_%0d", timeout), u_cout.longest_gap);
      if (u_cout.longest_gap < timeout - 8 || u_cout.longest_gap > timeout + 40)
        sb.fail($sformatf("cout stopped for %0d cycles when plane %0d fell silent, ALIGN_TIMEOUT %0d",
                          u_cout.longest_gap, plane, timeout));

      rx_start = u_cout.taken;
      tx_start = u_cin.taken;
      cycles(window);
      rx_rate = rate(u_cout.taken - rx_start, window);
      tx_rate = rate(u_cin.taken - tx_start, window);
      if (trial == 0)
        figure("silent_plane_rx_cells_per_kcycle", rx_rate);
      read_register(STATUS_ADDR, status);
      if (status[10 + plane] !== 1'b1 || status[15] !== 1'b1)
        sb.fail($sformatf("STATUS %08h during the silence of plane %0d", status, plane));
      if (rx_rate < 1000 || tx_rate < 1000)
        sb.fail($sformatf("%0d cells in, %0d out per 1000 cycles after the timeout, 1000 required",
                          tx_rate, rx_rate));

      wait_group(first + 1500);
      cycles(1000);
      read_register(STATUS_ADDR, status);
      if (status[14:10] !== 5'b0)
        sb.fail($sformatf("STATUS %08h: plane still marked down after it came back", status));
    end
    drain();
    check_counters("silent_plane");

    // Longest timeout that the register holds, on a lone group
    write_register(TIMEOUT_ADDR, 32'h0000_FFFF);
    plane = $urandom_range(4);
    sb.plan(sb.segmenter.group_count, plane, FAULT_DROP, 0);
    rx_start = u_cout.taken;
    first    = sb.cycle;
    u_cin.budget  = 4;
    u_cin.enabled = 1;
    while (u_cout.taken == rx_start && sb.cycle - first < 2 * 65536)
      cycles(16);
    figure("silent_plane_wait_cycles_at_timeout_65535", sb.cycle - first);
    if (sb.cycle - first < 65535 || sb.cycle - first > 65535 + 100)
      sb.fail($sformatf("lone group with plane %0d silent delivered after %0d cycles, ALIGN_TIMEOUT 65535",
                        plane, sb.cycle - first));
    write_register(TIMEOUT_ADDR, TIMEOUT_RESET);
    drain();
    check_counters("longest timeout");
  endtask

  task automatic run_sparse();
    int spacing [5] = '{8, 9, 10, 2, 7};

    traffic(56);
    cycles(56 * 110);
    stop_traffic();

    for (int single = 0; single < 4; single++) begin
      u_cin.budget  = 1;
      u_cin.enabled = 1;
      cycles(700);
    end

    foreach (spacing[i]) begin
      u_cin.period    = spacing[i];
      u_cin.burst     = 2 + i % 3;
      u_cin.burst_gap = 80;
      u_cin.budget    = 3 * u_cin.burst;
      u_cin.enabled   = 1;
      cycles(400);
    end

    u_cin.budget = -1;
    u_cin.odd_flow_every = 10;
    traffic(1, 19);
    cycles(3000);
    drain();
    figure("sparse_worst_transit_cycles", u_cout.worst_transit);
    check_counters("sparse");
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    bit          acked;
    bit [4:0]    masked;
    int          plane;
    longint      rx_start;

    traffic(1);
    cycles(1500);

    u_cout.ready_percent = 85;

    // Core reset alone, in traffic, with an access in the first clk_reg cycle after it
    write_register(TIMEOUT_ADDR, 200);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      begin
        @(posedge rst_core_n);
        read_register(ID_ADDR, value);
        if (value !== ID_VALUE)
          sb.fail($sformatf("ID read right after the core reset gave %08h", value));
      end
    join
    wait_links_up();
    cycles(1500);
    expect_register(TIMEOUT_ADDR, TIMEOUT_RESET, "ALIGN_TIMEOUT after the core reset");

    // Register reset alone, in traffic and in an access
    write_register(TIMEOUT_ADDR, 150);
    fork
      u_reg.access(0, TX_CELLS_ADDR, 0, value, acked);
      begin
        repeat (2) @(posedge clk_reg);
        reg_reset_pulse(REG_RESET_MIN);
        expect_register(TIMEOUT_ADDR, 150, "ALIGN_TIMEOUT right after the register reset");
      end
    join
    cycles(1000);

    // Both at their minimum lengths
    fork
      core_reset_pulse(CORE_RESET_MIN);
      reg_reset_pulse(REG_RESET_MIN);
    join_none
    @(posedge rst_reg_n);
    expect_register(ID_ADDR, ID_VALUE, "ID after both resets");
    wait (rst_core_n === 1'b1);
    wait_links_up();
    expect_register(TIMEOUT_ADDR, TIMEOUT_RESET, "ALIGN_TIMEOUT after both resets");
    cycles(1000);

    // Both together, the register reset ending last
    fork
      core_reset_pulse(CORE_RESET_MIN);
      reg_reset_pulse(48);
    join
    wait_links_up();
    cycles(1000);
    expect_register(STATUS_ADDR, 32'h0000_83FF, "STATUS after both resets");

    // Far end of every link restarts
    sb.unsettle(600);
    restart_links(160);
    cycles(1400);
    expect_register(STATUS_ADDR, 32'h0000_83FF, "STATUS after the link restart");
    cycles(1000);

    // Synchronising on two live planes, then on one. The mask is changed at
    // rest, because the model settles a group when it is sealed.
    for (int live = 2; live >= 1; live--) begin
      plane  = $urandom_range(DATA_PLANES - 1);
      masked = 5'h1F & ~(5'(1) << plane);
      if (live == 2)
        masked[(plane + 1 + $urandom_range(3)) % PLANES] = 1'b0;
      note($sformatf("every link restarts with RX_MASK %02h", masked));
      drain();
      write_register(RX_MASK_ADDR, masked);
      sb.unsettle(600);
      restart_links(160);
      traffic(1);
      cycles(1000);
      read_register(STATUS_ADDR, value);
      if (value[15] !== 1'b1)
        sb.fail($sformatf("STATUS %08h: not synchronized with RX_MASK %02h after every link restarted",
                          value, masked));
      rx_start = u_cout.taken;
      cycles(400);
      if (u_cout.taken == rx_start)
        sb.fail($sformatf("no cell delivered from plane %0d with RX_MASK %02h", plane, masked));
    end
    // Planes masked through the restart stay marked down until their first
    // head, so the first groups after the mask is cleared may lose cells.
    drain();
    write_register(RX_MASK_ADDR, 0);
    sb.unsettle(400);
    traffic(1);
    cycles(400);

    // Every link restarts and the transmit planes join one at a time. The
    // first heads then differ, and the older ones must be dropped until the
    // planes agree.
    traffic(2);
    plane  = $urandom_range(4);
    masked = 5'h1F & ~(5'(1) << plane);
    note($sformatf("every link restarts with TX_MASK %02h", masked));
    sb.unsettle(3000);
    write_register(TX_MASK_ADDR, masked);
    restart_links(160);
    cycles(2);
    wait_links_up();
    while (masked != 0) begin
      do
        plane = $urandom_range(4);
      while (!masked[plane]);
      masked[plane] = 1'b0;
      write_register(TX_MASK_ADDR, masked);
    end
    cycles(1000);
    expect_register(STATUS_ADDR, 32'h0000_83FF, "STATUS after the planes joined one at a time");
    cycles(2000);
    drain();
    check_counters("resets in traffic", 0);

    // Cells on a receive link that is down are discarded unchecked
    plane = $urandom_range(4);
    read_register(CHECK_ERR_ADDR + 16'(4 * plane), errors_before);
    u_link.down_cells[plane] = 6;
    u_link.restart_until[plane] = sb.cycle + 200;
    cycles(400);
    if (u_link.down_cells[plane] != 0)
      sb.fail($sformatf("plane %0d: %0d cells could not be sent into the down link",
                        plane, u_link.down_cells[plane]));
    read_register(CHECK_ERR_ADDR + 16'(4 * plane), errors_after);
    if (errors_after != errors_before)
      sb.fail($sformatf("CHECK_ERR%0d rose by %0d for cells that arrived while its link was down",
                        plane, errors_after - errors_before));
    expect_register(STATUS_ADDR, 32'h0000_83FF | (32'h1 << (10 + plane)),
                    "STATUS after cells arrived on a down link");

    // Core reset in each phase of a register access
    for (int offset = 0; offset <= 44; offset += 2) begin
      bit write;
      write = offset % 4 == 2;
      fork
        u_reg.access(write, write ? TIMEOUT_ADDR : ID_ADDR, 77, value, acked);
        begin
          @(posedge reg_req);
          cycles(offset);
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      if (!acked)
        sb.fail($sformatf("access with a core reset %0d cycles after reg_req was not acknowledged", offset));
      else if (!write && value !== ID_VALUE && value !== '0)
        sb.fail($sformatf("ID read cut by a core reset gave %08h", value));
      wait_links_up();
      expect_register(TIMEOUT_ADDR, TIMEOUT_RESET, $sformatf("ALIGN_TIMEOUT after a core reset at offset %0d", offset));
    end

    // Register reset in each phase of a register access
    for (int offset = 0; offset <= 44; offset += 4) begin
      logic [31:0] written;
      written = 32'd300 + offset;
      fork
        u_reg.access(1, TIMEOUT_ADDR, written, value, acked);
        begin
          @(posedge reg_req);
          cycles(offset);
          reg_reset_pulse(REG_RESET_MIN);
        end
      join
      wait (rst_reg_n === 1'b1);
      read_register(TIMEOUT_ADDR, value);
      if (value !== written && value !== TIMEOUT_RESET && value !== written - 4)
        sb.fail($sformatf("ALIGN_TIMEOUT %0d after a register reset in a write of %0d", value, written));
      write_register(TIMEOUT_ADDR, written);
    end
    write_register(TIMEOUT_ADDR, TIMEOUT_RESET);

    // Core reset edges swept through the period, in traffic, with an access
    // in the first clk_reg cycle after each
    traffic(1);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      int fall_ps;
      int rise_ps;
      fall_ps = sweep_phase_ps(step, core_period_ps());
      rise_ps = sweep_phase_ps((step + 4) % SWEEP_STEPS, core_period_ps());
      fork
        core_reset_edges(CORE_RESET_MIN, fall_ps, rise_ps);
        begin
          @(posedge rst_core_n);
          read_register(ID_ADDR, value);
          if (value !== ID_VALUE)
            sb.fail($sformatf("ID read after a core reset with edges at %0d and %0d ps gave %08h",
                              fall_ps, rise_ps, value));
        end
      join
      wait_links_up();
    end

    // Register reset edges swept through the period. A read is held with
    // reg_ack high as the pin falls, a write raised in the reset must be
    // ignored, and a read follows in the first cycle after the reset.
    write_register(TIMEOUT_ADDR, 170);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      int fall_ps;
      int rise_ps;
      fall_ps = sweep_phase_ps(step, REG_PERIOD_PS);
      rise_ps = sweep_phase_ps((step + 4) % SWEEP_STEPS, REG_PERIOD_PS);
      u_reg.hold_read(ID_ADDR, value);
      if (value !== ID_VALUE)
        sb.fail($sformatf("held ID read gave %08h", value));
      fork
        reg_reset_edges(2 * REG_RESET_MIN, fall_ps, rise_ps);
        begin
          @(negedge rst_reg_n);
          repeat (REG_RESET_MIN) @(posedge clk_reg);
          u_reg.drop_request();
          repeat (2) @(posedge clk_reg);
          u_reg.request_pulse(1, TIMEOUT_ADDR, 999, 3);
        end
      join
      read_register(TIMEOUT_ADDR, value);
      if (value !== 170)
        sb.fail($sformatf("ALIGN_TIMEOUT %0d after a register reset with edges at %0d and %0d ps, 170 expected",
                          value, fall_ps, rise_ps));
    end
    write_register(TIMEOUT_ADDR, TIMEOUT_RESET);

    traffic(1);
    cycles(1500);
    drain();
    check_counters("resets", 0);

    // Synchronisation clears the down marks of live planes, so that the
    // first groups after every link restarts wait for each live plane. A
    // lone group whose cell is lost on one plane leaves after one timeout.
    restart_links(160);
    cycles(400);
    expect_register(STATUS_ADDR, 32'h0000_7FFF, "STATUS after every link restarted");
    plane = $urandom_range(4);
    sb.plan(sb.segmenter.group_count, plane, FAULT_DROP, 0);
    u_cout.worst_transit = 0;
    send_groups(1);
    check_transit($sformatf("a lone group after every link restarted, with plane %0d silent,", plane),
                  int'(TIMEOUT_RESET) + 1);
  endtask

  task automatic run_pause();
    longint      stall_start;
    int          flow;
    int          window;
    int unsigned credits_start [PLANES];
    window = PAUSE_ALONE + 40;

    traffic(1, 0, 1);
    cycles(1500);

    // The aligner keeps releasing a group every 4 cycles, so each plane
    // returns a credit every 4 cycles, while one flow is paused.
    for (int trial = 0; trial < 3; trial++) begin
      u_cin.enabled = 0;
      cycles(200);
      u_cin.enabled = 1;
      cycles(400);
      flow = $urandom_range(NUM_FLOWS - 1);
      stall_start = u_cin.stalled;
      foreach (credits_start[k])
        credits_start[k] = u_link.credits_seen[k];
      cout_pause[flow] = 1;
      cycles(PAUSE_ALONE);
      cout_pause[flow] = 0;
      cycles(window - PAUSE_ALONE);
      for (int k = 0; k < PLANES; k++)
        if (u_link.credits_seen[k] - credits_start[k] < window / 4 - 1)
          sb.fail($sformatf("plane %0d returned %0d credits in %0d cycles while flow %0d was paused for %0d",
                            k, u_link.credits_seen[k] - credits_start[k], window, flow, PAUSE_ALONE));
      if (u_cin.stalled != stall_start)
        sb.fail($sformatf("a pause of flow %0d for %0d cycles held cin back", flow, PAUSE_ALONE));
      note($sformatf("flow %0d paused %0d cycles, plane 0 returned %0d credits in %0d cycles",
                     flow, PAUSE_ALONE, u_link.credits_seen[0] - credits_start[0], window));
    end
    figure("pause_alone_cycles", PAUSE_ALONE);

    // Longer pause with backpressure, and a busy mapper
    flow = $urandom_range(NUM_FLOWS - 1);
    stall_start = u_cin.stalled;
    cout_pause[flow] = 1;
    cycles(2500);
    u_cout.ready_percent = 70;
    cycles(1000);
    cout_pause[flow] = 0;
    note($sformatf("flow %0d paused 3500 cycles: %0d cin stalls", flow, u_cin.stalled - stall_start));
    if (u_cin.stalled == stall_start)
      sb.fail("a long pause never held cin back");
    cycles(1500);
    u_cout.ready_percent = 100;

    for (int trial = 0; trial < 40; trial++) begin
      flow = $urandom_range(NUM_FLOWS - 1);
      cout_pause[flow] = 1;
      cycles($urandom_range(60, 5));
      cout_pause[flow] = 0;
      cycles($urandom_range(40, 5));
    end
    drain();

    // Every flow in turn filled to its 2E entries while paused. With 2E - 4
    // cells the other flows still pass. One more group fills the flow, which
    // stops the aligner for all flows until the pause ends.
    for (flow = 0; flow < NUM_FLOWS; flow++) begin
      int     other;
      longint rx_start;
      other = (flow + 1 + $urandom_range(NUM_FLOWS - 2)) % NUM_FLOWS;
      cout_pause[flow] = 1;
      cycles(8);
      send_cells(flow, 2 * ENTRIES - 4);
      rx_start = u_cout.taken;
      send_cells(other, 8);
      cycles(100);
      if (u_cout.taken - rx_start != 8)
        sb.fail($sformatf("flow %0d paused with %0d cells: %0d of 8 cells of flow %0d delivered",
                          flow, 2 * ENTRIES - 4, u_cout.taken - rx_start, other));

      send_cells(flow, 4);
      rx_start = u_cout.taken;
      send_cells(other, 8);
      cycles(200);
      if (u_cout.taken != rx_start)
        sb.fail($sformatf("flow %0d paused with %0d cells: %0d cells of flow %0d delivered, none allowed",
                          flow, 2 * ENTRIES, u_cout.taken - rx_start, other));
      cout_pause[flow] = 0;
      drain();
    end
    check_counters("pause");
  endtask

  // Far end model, earliest plane at forward latency 2 with returns of 2
  task automatic skew_planes(int skew);
    int order [PLANES] = '{0, 1, 2, 3, 4};
    for (int i = PLANES - 1; i > 0; i--) begin
      int j;
      int swap;
      j        = $urandom_range(i);
      swap     = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < PLANES; i++) begin
      u_link.return_latency[order[i]]  = 2;
      u_link.forward_latency[order[i]] = 2 + (i == 0 ? 0 : i == PLANES - 1 ? skew : $urandom_range(skew));
    end
  endtask

  task automatic run_skew();
    int     round_trip;
    int     skew;
    int     window;
    longint rx_start;
    int     rx_rate;
    round_trip = 2 + 1 + 2;
    skew = 128 - 12 - round_trip;
    window = 5000;

    u_far.sending = 1;
    traffic(3);
    cycles(2000);
    rx_start = u_cout.taken;
    cycles(window);
    rx_rate = rate(u_cout.taken - rx_start, window);
    figure("skew_full_rate_cycles", skew);
    figure("skew_full_rate_rx_cells_per_kcycle", rx_rate);
    drain();
    if (rx_rate < 1000)
      sb.fail($sformatf("%0d cells per 1000 cycles at a skew of %0d cycles, full rate required", rx_rate, skew));

    skew_planes(128);
    u_far.sending = 1;
    traffic(3);
    cycles(1500);
    rx_start = u_cout.taken;
    cycles(window);
    rx_rate = rate(u_cout.taken - rx_start, window);
    figure("skew_116ns_rx_cells_per_kcycle", rx_rate);
    drain();
    check_counters("skew");
  endtask

  task automatic run_erasures();
    longint last;
    int     plane;
    int     other;
    longint first;
    logic [31:0] status;

    // Two and three erasures in one group
    traffic(1);
    cycles(600);
    last = 0;
    for (int planned = 0; planned < 150; planned++) begin
      longint   index;
      bit [4:0] planes;
      int       count;
      index = sb.segmenter.group_count + 3 + $urandom_range(6);
      if (index <= last + 2)
        index = last + 3;
      count  = planned % 10 == 9 ? 3 : 2;
      planes = '0;
      while ($countones(planes) < count)
        planes[$urandom_range(4)] = 1;
      for (int k = 0; k < PLANES; k++)
        if (planes[k]) begin
          int     bit_index;
          fault_t kind;
          kind = random_fault(bit_index);
          if (kind == FAULT_SPLICE || kind == FAULT_CUT)
            kind = FAULT_DROP;
          sb.plan(index, k, kind, bit_index);
        end
      last = index;
      wait_group(index);
    end
    drain();
    check_counters("two erasures");

    // A valid cell far out of step on one plane is erased and dropped
    clear_counters();
    traffic(1);
    cycles(300);
    for (int planned = 0; planned < 40; planned++) begin
      longint index;
      index = sb.segmenter.group_count + 4 + $urandom_range(8);
      sb.plan(index, $urandom_range(4), FAULT_FAR, 0);
      wait_group(index + 2);
    end
    drain();
    check_counters("far heads");

    // A far head with two other planes erased is held for the next group
    clear_counters();
    traffic(1);
    cycles(300);
    for (int planned = 0; planned < 20; planned++) begin
      longint index;
      int     third;
      plane = $urandom_range(4);
      other = (plane + 1 + $urandom_range(3)) % PLANES;
      do
        third = $urandom_range(4);
      while (third == plane || third == other);
      index = sb.segmenter.group_count + 4 + $urandom_range(8);
      sb.plan(index, plane, FAULT_FAR, 0);
      sb.plan(index, other, FAULT_DROP, 0);
      sb.plan(index, third, FAULT_DROP, 0);
      sb.plan(index + 1, plane, FAULT_ERASED, 0);
      wait_group(index + 3);
    end
    drain();
    check_counters("far heads without a quorum");

    // A plane held past the timeout delivers stale cells. Once they are
    // dropped the plane takes part again, and a broken cell on another plane
    // is rebuilt.
    clear_counters();
    write_register(TIMEOUT_ADDR, 100);
    traffic(3);
    cycles(500);
    for (plane = 0; plane < PLANES; plane++) begin
      logic [31:0] erased_before;
      logic [31:0] erased_after;
      u_link.stall_until[plane] = sb.cycle + 300;
      cycles(900);
      read_register(ERASED_ADDR + 16'(4 * plane), erased_before);
      cycles(400);
      read_register(ERASED_ADDR + 16'(4 * plane), erased_after);
      if (erased_after != erased_before)
        sb.fail($sformatf("plane %0d erased in %0d more groups, 900 cycles after its stale cells",
                          plane, erased_after - erased_before));
      other = (plane + 1 + $urandom_range(3)) % PLANES;
      sb.plan(sb.segmenter.group_count + 4, other, FAULT_DATA, $urandom_range(511));
      cycles(200);
    end
    drain();
    expect_register(LOST_ADDR, 0, "LOST after stale cells");
    write_register(TIMEOUT_ADDR, TIMEOUT_RESET);

    // Masks changed in traffic, one plane at a time
    traffic(1);
    plane = $urandom_range(4);
    other = (plane + 1 + $urandom_range(3)) % PLANES;
    sb.counters_exact = 0;
    write_register(RX_MASK_ADDR, 1 << plane);
    cycles(800);
    write_register(RX_MASK_ADDR, 0);
    cycles(400);
    write_register(TX_MASK_ADDR, 1 << other);
    cycles(800);
    write_register(RX_MASK_ADDR, 1 << other);
    cycles(400);
    write_register(TX_MASK_ADDR, 0);
    cycles(400);
    write_register(RX_MASK_ADDR, 0);
    cycles(800);
    drain();
    expect_register(LOST_ADDR, 0, "LOST after single-plane masks");

    // Two masked planes lose their data cells in every group
    clear_counters();
    write_register(RX_MASK_ADDR, (1 << plane) | (1 << other));
    traffic(1);
    cycles(300);
    sb.plan(sb.segmenter.group_count + 4, plane, FAULT_DATA, $urandom_range(511));
    sb.plan(sb.segmenter.group_count + 8, other, FAULT_HEADER, $urandom_range(31, 16));
    cycles(700);
    drain();
    write_register(RX_MASK_ADDR, 0);
    check_counters("two masked planes");

    // A down plane and a bad cell in one group: the aligner must wait
    clear_counters();
    for (int k = 0; k < PLANES; k++) begin
      u_link.forward_latency[k] = 4;
      u_link.return_latency[k]  = 4;
    end
    plane = $urandom_range(4);
    other = (plane + 1 + $urandom_range(3)) % PLANES;
    u_link.forward_latency[plane] = 34;
    traffic(1);
    cycles(600);
    first = sb.segmenter.group_count + 4;
    for (longint index = first; index < first + 300; index++)
      sb.plan(index, plane, FAULT_DROP, 0);
    sb.plan(first + 300, other, FAULT_HEADER, $urandom_range(31, 22));
    note($sformatf("plane %0d silent from group %0d, plane %0d broken in group %0d", plane, first, other, first + 300));

    // Corrupt first cell after the outage, while the plane is marked down
    for (longint index = first + 500; index < first + 600; index++)
      sb.plan(index, plane, FAULT_DROP, 0);
    sb.plan(first + 600, plane, FAULT_DATA, $urandom_range(511));
    wait_group(first + 300);
    read_register(STATUS_ADDR, status);
    if (status[10 + plane] !== 1'b1)
      sb.fail($sformatf("STATUS %08h: silent plane %0d not marked down", status, plane));
    wait_group(first + 700);
    drain();
    check_counters("down plane with another erasure");

    // Corrupt first cell after a link outage of one plane
    set_latencies(8, 16, 8, 16);
    traffic(1);
    cycles(400);
    for (int trial = 0; trial < 3; trial++) begin
      plane = $urandom_range(4);
      sb.counters_exact = 0;
      u_link.restart_until[plane] = sb.cycle + 200;
      cycles(200);
      u_link.corrupt_next[plane] = 1;
      cycles(800);
    end
    drain();
    expect_register(LOST_ADDR, 0, "LOST after link outages");
    check_counters("erasures", 0);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    longint      read_start;
    longint      read_end;
    longint      taken_request;
    longint      taken_ack;
    logic [15:0] unmapped [10] = '{16'h0018, 16'h001C, 16'h0034, 16'h003C, 16'h0054,
                                   16'h005C, 16'h0070, 16'h0100, 16'h8000, 16'hFFFC};
    logic [15:0] counters [12];
    for (int k = 0; k < PLANES; k++) begin
      counters[k]     = CHECK_ERR_ADDR + 16'(4 * k);
      counters[5 + k] = ERASED_ADDR + 16'(4 * k);
    end
    counters[10] = REBUILT_ADDR;
    counters[11] = LOST_ADDR;

    // Reset values
    expect_register(ID_ADDR, ID_VALUE, "ID");
    expect_register(CONFIG_ADDR, CONFIG_VALUE, "CONFIG");
    expect_register(TX_MASK_ADDR, 0, "TX_MASK reset");
    expect_register(RX_MASK_ADDR, 0, "RX_MASK reset");
    expect_register(TIMEOUT_ADDR, TIMEOUT_RESET, "ALIGN_TIMEOUT reset");
    expect_register(STATUS_ADDR, 32'h0000_7FFF, "STATUS before traffic");
    foreach (counters[i])
      expect_register(counters[i], 0, "counter reset");
    expect_register(TX_CELLS_ADDR, 0, "TX_CELLS reset");
    expect_register(RX_CELLS_ADDR, 0, "RX_CELLS reset");

    // Unmapped addresses and the ignored low address bits
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 0, "unmapped address");
    end
    expect_register(16'h0001, ID_VALUE, "ID at byte offset 1");
    expect_register(16'h0006, CONFIG_VALUE, "CONFIG at byte offset 2");
    write_register(16'h0013, 32'h0000_1234);
    expect_register(TIMEOUT_ADDR, 32'h0000_1234, "ALIGN_TIMEOUT written at byte offset 3");

    // Read and write
    write_register(TX_MASK_ADDR, 32'hFFFF_FFFF);
    expect_register(TX_MASK_ADDR, 32'h1F, "TX_MASK all ones");
    write_register(TX_MASK_ADDR, 32'h0000_0015);
    expect_register(TX_MASK_ADDR, 32'h15, "TX_MASK");
    write_register(TX_MASK_ADDR, 0);
    write_register(RX_MASK_ADDR, 32'hFFFF_FFFF);
    expect_register(RX_MASK_ADDR, 32'h1F, "RX_MASK all ones");
    write_register(RX_MASK_ADDR, 32'h0000_000A);
    expect_register(RX_MASK_ADDR, 32'h0A, "RX_MASK");
    write_register(RX_MASK_ADDR, 0);
    write_register(TIMEOUT_ADDR, 32'hFFFF_FFFF);
    expect_register(TIMEOUT_ADDR, 32'h0000_FFFF, "ALIGN_TIMEOUT all ones");
    write_register(TIMEOUT_ADDR, TIMEOUT_RESET);
    expect_register(TX_MASK_ADDR, 0, "TX_MASK cleared");
    expect_register(RX_MASK_ADDR, 0, "RX_MASK cleared");

    // Read-only registers ignore writes
    write_register(ID_ADDR, 0);
    write_register(CONFIG_ADDR, 32'hFFFF_FFFF);
    write_register(STATUS_ADDR, 32'hFFFF_FFFF);
    expect_register(ID_ADDR, ID_VALUE, "ID after a write");
    expect_register(CONFIG_ADDR, CONFIG_VALUE, "CONFIG after a write");
    expect_register(STATUS_ADDR, 32'h0000_7FFF, "STATUS after a write");

    // Every counter holds what is written
    foreach (counters[i]) begin
      write_register(counters[i], 32'hFFFF_FFFF);
      expect_register(counters[i], 32'hFFFF_FFFF, "counter all ones");
      write_register(counters[i], 32'h5A5A_0000 + i);
      expect_register(counters[i], 32'h5A5A_0000 + i, "counter pattern");
      write_register(counters[i], 0);
    end

    // Traffic counters wrap
    write_register(TX_CELLS_ADDR, 32'hFFFF_FFFE);
    write_register(RX_CELLS_ADDR, 32'hFFFF_FFFD);
    u_cin.budget  = 5;
    u_cin.period  = 1;
    u_cin.enabled = 1;
    cycles(300);
    expect_register(TX_CELLS_ADDR, 3, "TX_CELLS after wrapping");
    expect_register(RX_CELLS_ADDR, 2, "RX_CELLS after wrapping");
    expect_register(STATUS_ADDR, 32'h0000_83FF, "STATUS after traffic");

    // One bad cell on each plane, then one group with two
    clear_counters();
    traffic(1);
    cycles(300);
    for (int k = 0; k < PLANES; k++) begin
      sb.plan(sb.segmenter.group_count + 4, k, FAULT_DATA, $urandom_range(511));
      cycles(100);
    end
    sb.plan(sb.segmenter.group_count + 4, 1, FAULT_DROP, 0);
    sb.plan(sb.segmenter.group_count + 4, 2, FAULT_HEADER, 25);
    cycles(200);
    drain();
    check_counters("one bad cell per plane");

    // Counter written and read in traffic
    traffic(1);
    cycles(300);
    fork
      begin
        @(posedge reg_req);
        taken_request = u_cin.taken;
        @(posedge reg_ack);
        taken_ack = u_cin.taken;
      end
      write_register(TX_CELLS_ADDR, 32'h1000_0000);
    join
    fork
      begin
        @(posedge reg_req);
        read_start = u_cin.taken;
        @(posedge reg_ack);
        read_end = u_cin.taken;
      end
      read_register(TX_CELLS_ADDR, value);
    join
    if (value < 32'h1000_0000 + read_start - taken_ack || value > 32'h1000_0000 + read_end - taken_request)
      sb.fail($sformatf("TX_CELLS read %08h in traffic, outside %08h to %08h", value,
                        32'h1000_0000 + read_start - taken_ack, 32'h1000_0000 + read_end - taken_request));
    drain();
    read_register(TX_CELLS_ADDR, value);
    if (value < 32'h1000_0000 + u_cin.taken - taken_ack || value > 32'h1000_0000 + u_cin.taken - taken_request)
      sb.fail($sformatf("TX_CELLS %08h after a write in traffic, outside %08h to %08h", value,
                        32'h1000_0000 + u_cin.taken - taken_ack, 32'h1000_0000 + u_cin.taken - taken_request));

    // Link state in STATUS. A plane stays marked down until its first head
    // after the link comes up.
    u_link.restart_until[2] = sb.cycle + 400;
    cycles(100);
    expect_register(STATUS_ADDR, 32'h0000_937B, "STATUS with plane 2 restarting");
    cycles(600);
    expect_register(STATUS_ADDR, 32'h0000_93FF, "STATUS after plane 2 restarted");
    u_cin.budget  = 8;
    u_cin.enabled = 1;
    cycles(300);
    expect_register(STATUS_ADDR, 32'h0000_83FF, "STATUS after cells on plane 2");
  endtask

  task automatic run_tx_planes();
    int     plane;
    int     other;
    longint tx_start;
    longint rx_start;
    int     tx_rate;
    int     rx_rate;
    int unsigned plane_cells [PLANES];

    // Credits held back on two planes at a time
    traffic(1);
    cycles(600);
    for (int trial = 0; trial < 6; trial++) begin
      plane = $urandom_range(4);
      other = (plane + 1 + $urandom_range(3)) % PLANES;
      u_link.hold_credits[plane] = 1;
      cycles($urandom_range(60, 5));
      u_link.hold_credits[other] = 1;
      cycles($urandom_range(300, 100));
      u_link.hold_credits[plane] = 0;
      cycles($urandom_range(40));
      u_link.hold_credits[other] = 0;
      cycles(300);
    end
    for (int step = 0; step < 300; step++) begin
      plane = $urandom_range(4);
      u_link.hold_credits[plane] = !u_link.hold_credits[plane];
      cycles($urandom_range(12, 1));
    end
    for (int k = 0; k < PLANES; k++)
      u_link.hold_credits[k] = 0;
    drain();
    check_counters("credits withheld");
    if (sb.idle_fills > 1)
      sb.fail($sformatf("%0d groups closed with idle cells under a steady offer", sb.idle_fills - 1));

    // A plane whose peer goes down, the others at full rate
    traffic(1);
    cycles(600);
    sb.counters_exact = 0;
    for (int trial = 0; trial < 2; trial++) begin
      plane = $urandom_range(4);
      u_link.restart_until[plane] = sb.cycle + 600;
      cycles(150);
      tx_start = u_cin.taken;
      rx_start = u_cout.taken;
      foreach (plane_cells[k])
        plane_cells[k] = u_tx_check.cells[k];
      cycles(400);
      tx_rate = rate(u_cin.taken - tx_start, 400);
      rx_rate = rate(u_cout.taken - rx_start, 400);
      note($sformatf("peer of plane %0d down: %0d cells in and %0d out per 1000 cycles", plane, tx_rate, rx_rate));
      for (int k = 0; k < PLANES; k++)
        if (k != plane && u_tx_check.cells[k] - plane_cells[k] < 99)
          sb.fail($sformatf("plane %0d sent %0d cells in 400 cycles while plane %0d was down",
                            k, u_tx_check.cells[k] - plane_cells[k], plane));
      if (trial == 0)
        figure("tx_planes_peer_down_tx_cells_per_kcycle", tx_rate);
      if (tx_rate < 1000 || rx_rate < 1000)
        sb.fail($sformatf("plane %0d down: %0d in and %0d out per 1000 cycles, 1000 required",
                          plane, tx_rate, rx_rate));
      cycles(800);
    end

    // A masked transmit plane
    // The far receiver waits one timeout for the masked plane, then marks it down
    plane = $urandom_range(4);
    write_register(TX_MASK_ADDR, 1 << plane);
    cycles(800);
    tx_start = u_cin.taken;
    rx_start = u_cout.taken;
    cycles(1000);
    tx_rate = rate(u_cin.taken - tx_start, 1000);
    rx_rate = rate(u_cout.taken - rx_start, 1000);
    if (tx_rate < 1000 || rx_rate < 1000)
      sb.fail($sformatf("plane %0d masked: %0d in and %0d out per 1000 cycles, 1000 required",
                        plane, tx_rate, rx_rate));
    write_register(TX_MASK_ADDR, 0);
    cycles(800);
    drain();
    check_counters("transmit planes", 0);
  endtask

  // Each plane in turn is the only one that delivers after a restart of the
  // far end. The other four stay live with empty buffers, and the new
  // sequence lies 512 groups from the old one, so the timeout has to take the
  // lone head whatever the empty planes showed before.
  task automatic resync_lone_head();
    logic [31:0] lost_start;
    logic [31:0] lost_end;
    logic [31:0] expected_status;
    logic [4:0]  silent;
    longint      first;
    longint      groups_start;
    longint      rx_start;
    int          min_cells;
    int          lost_per_group;
    int          span;
    span = 1000;

    u_far.down_inactive = 1;
    sb.counters_exact = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      silent          = ~(5'b1 << plane);
      expected_status = {16'h0, 1'b1, silent, 5'h1F, 5'h1F};
      min_cells       = plane < DATA_PLANES ? 200 : 0;
      lost_per_group  = plane < DATA_PLANES ? DATA_PLANES - 1 : DATA_PLANES;

      // Far end restarts with one plane sending
      sb.unsettle(CORE_RESET_MIN + 1200);
      u_far.powered = 0;
      cycles(CORE_RESET_MIN + 20);
      u_far.tx_mask  = silent;
      u_far.next_seq = u_far.next_seq + 10'd512;
      first = sb.far_groups;
      align_plan_erased(first, span, silent);
      u_far.powered = 1;
      u_far.sending = 1;
      cycles(1200);

      // Synchronized on the lone head, the silent planes marked down
      expect_register(STATUS_ADDR, expected_status, $sformatf("plane %0d the only one sending", plane));
      read_register(LOST_ADDR, lost_start);
      groups_start = u_far.group_count;
      rx_start     = u_cout.taken;
      cycles(1000);
      read_register(LOST_ADDR, lost_end);
      note($sformatf("plane %0d alone: %0d far groups, %0d cells delivered and LOST up by %0d in 1000 cycles",
                     plane, u_far.group_count - groups_start, u_cout.taken - rx_start, lost_end - lost_start));
      if (u_far.group_count - groups_start < 240 || u_cout.taken - rx_start < min_cells)
        sb.fail($sformatf("plane %0d alone: %0d far groups and %0d cells delivered in 1000 cycles, %0d and %0d required",
                          plane, u_far.group_count - groups_start, u_cout.taken - rx_start, 240, min_cells));
      if (lost_end - lost_start < 32'(lost_per_group * 200))
        sb.fail($sformatf("plane %0d alone: LOST up by %0d in 1000 cycles, %0d cells per group expected",
                          plane, lost_end - lost_start, lost_per_group));
      if (sb.far_groups - first > span)
        sb.fail("more far groups than erasures planned");

      u_far.sending = 0;
      cycles(300);
      align_unplan(sb.far_groups, first + span);
      drain();
    end

    // Every plane back
    sb.unsettle(CORE_RESET_MIN + 400);
    u_far.powered = 0;
    cycles(CORE_RESET_MIN + 20);
    u_far.tx_mask = '0;
    u_far.powered = 1;
    u_far.sending = 1;
    cycles(1500);
    expect_register(STATUS_ADDR, 32'h0000_83FF, "STATUS after the lone-head restarts");
    align_full_rate("after lone-head restarts");
  endtask

  task automatic run_resync();
    logic [31:0] status;
    logic [9:0]  offsets [PLANES];
    int          shift;
    longint      groups_start;
    longint      rx_start;
    shift = $urandom_range(4);
    u_far.next_seq = 10'($urandom_range(900, 600));
    u_far.sending  = 1;
    traffic(4);
    cycles(3000);
    read_register(STATUS_ADDR, status);
    if (status[15] !== 1'b1)
      sb.fail($sformatf("STATUS %08h: aligner not synchronized on the far end's groups", status));

    // Far end restarts with sequence 0
    sb.unsettle(0);
    u_far.powered = 0;
    cycles(CORE_RESET_MIN + 20);
    u_far.next_seq = 0;
    u_far.powered  = 1;
    note("far end restarted");
    cycles(3000);

    // Far end jumps far ahead without a link restart
    u_far.next_seq = u_far.next_seq + 10'd400;
    cycles(2000);
    drain();

    // No three planes agree after this restart of the far end. Every head is
    // then dropped, and the far transmitter keeps getting credits.
    sb.unsettle(CORE_RESET_MIN + 1000);
    u_far.sending = 1;
    u_far.powered = 0;
    cycles(CORE_RESET_MIN + 20);
    offsets = '{10'd0, 10'd0, 10'd100, 10'd100, 10'd200};
    for (int k = 0; k < PLANES; k++)
      u_far.plane_offset[k] = offsets[(k + shift) % PLANES];
    u_far.powered = 1;
    groups_start = u_far.group_count;
    rx_start     = u_cout.taken;
    cycles(800);
    read_register(STATUS_ADDR, status);
    if (status[15] !== 1'b0)
      sb.fail($sformatf("STATUS %08h: synchronized although no three planes agree", status));
    if (u_cout.taken != rx_start)
      sb.fail($sformatf("%0d cells delivered before the aligner was synchronized", u_cout.taken - rx_start));
    if (u_far.group_count - groups_start < 3 * RX_SLOTS)
      sb.fail($sformatf("far end sent %0d groups in 800 cycles while no planes agreed, heads not dropped",
                        u_far.group_count - groups_start));

    sb.unsettle(CORE_RESET_MIN + 400);
    u_far.powered = 0;
    cycles(CORE_RESET_MIN + 20);
    for (int k = 0; k < PLANES; k++)
      u_far.plane_offset[k] = '0;
    u_far.powered = 1;
    cycles(2000);
    read_register(STATUS_ADDR, status);
    if (status !== 32'h0000_83FF)
      sb.fail($sformatf("STATUS %08h after the far end restarted in step", status));
    drain();

    // Flows that the far end should not have sent
    clear_counters();
    u_far.odd_flow_every = 12;
    u_far.sending = 1;
    traffic(4);
    cycles(2000);
    drain();
    note($sformatf("%0d cells of flow 63 or above NUM_FLOWS sent", u_far.odd_flows));
    check_counters("odd flows");
    read_register(STATUS_ADDR, status);
    if (status[15] !== 1'b1)
      sb.fail($sformatf("STATUS %08h: aligner not synchronized at the end", status));

    // The two resynchronisation traces of the protocol models, so that the
    // sign-off bench reaches the oldest-head and give-up rules too
    u_far.odd_flow_every = 0;
    clear_counters();
    align_resync_one_plane();
    align_far_heads_after_skip();

    // Oldest head found among the planes that hold one
    resync_lone_head();
  endtask

  // ==========================================================================
  // Protocol model traces
  // ==========================================================================

  `include "fairmont_sar_link_cases.svh"
  `include "fairmont_sar_align_cases.svh"

  // Link latencies are set before the links come up, because a change of
  // latency while the _up history is still filling makes _up glitch.
  task automatic configure_links(string test);
    case (test)
      "workload":     set_latencies(16, 24, 16, 24);
      "latency":      set_latencies(2, 48, 2, 48);
      "sparse":       set_latencies(4, 48, 4, 48);
      "resets":       set_latencies(4, 48, 4, 48);
      "check_errors": set_latencies(8, 20, 8, 20);
      "erasures":     set_latencies(8, 20, 8, 20);
      "skew":         skew_planes(128 - 12 - 5);
      default: begin
        bit known;
        link_case_setup(test, known);
        if (!known)
          align_case_setup(test, known);
        if (!known)
          set_latencies(8, 16, 8, 16);
      end
    endcase
    for (int k = 0; k < PLANES; k++) begin
      u_out_link.forward_latency[k] = $urandom_range(16, 4);
      u_out_link.return_latency[k]  = $urandom_range(16, 4);
    end
  endtask

  // ==========================================================================
  // Sequence of a run
  // ==========================================================================

  initial begin : main
    string test;
    int    seed;

    sb = new();
    sb.num_flows         = NUM_FLOWS;
    sb.receive.num_flows = NUM_FLOWS;
    sb.in_core_reset     = 1;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    sb.trace = $test$plusargs("trace");
    far_mode = test == "skew" || test == "resync" || link_case_far(test) || align_case_far(test);
    sb.far_mode = far_mode;
    u_link.source       = far_mode;
    u_out_link.identify = 0;
    u_out_link.name     = "far link";

    if (self_test() != 0)
      sb.fail("the model's check does not give the known answers");

    rst_core_n = 0;
    rst_reg_n  = 0;
    u_far.powered = far_mode;
    configure_links(test);
    cycles(CORE_RESET_MIN + 72);
    rst_reg_n  = 1;
    cycles(2);
    rst_core_n = 1;
    wait_links_up();
    note($sformatf("run %s, links up", test));

    case (test)
      "workload":     run_workload();
      "latency":      run_latency();
      "check_errors": run_check_errors();
      "silent_plane": run_silent_plane();
      "sparse":       run_sparse();
      "resets":       run_resets();
      "pause":        run_pause();
      "skew":         run_skew();
      "erasures":     run_erasures();
      "registers":    run_registers();
      "tx_planes":    run_tx_planes();
      "resync":       run_resync();
      default: begin
        bit known;
        run_link_case(test, known);
        if (!known)
          run_align_case(test, known);
        if (!known)
          sb.fail({"unknown test ", test});
      end
    endcase

    cycles(10);
    note($sformatf("%0d cells in, %0d out, %0d register accesses, slowest reg_ack after %0d clk_reg cycles",
                   u_cin.taken, u_cout.taken, u_reg.accesses, u_reg.worst_ack_wait));
    if (sb.failures == 0) begin
      $display("FIGURE cycles %0d", sb.cycle);
      $display("BENCH PASS");
    end
    clocks_on = 0;
  end

endmodule
