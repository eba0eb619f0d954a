// ----------------------------------------------------------------------------
// sar_reg_bridge.sv : four-phase register port into clk_core
// ----------------------------------------------------------------------------

module sar_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // crossing nets
  logic        request;
  logic        acknowledge;
  logic        core_ready;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] hold_data;

  // ==========================================================================
  // Register side
  // ==========================================================================

  logic reg_rst_q;
  logic request_in;
  logic acknowledge_sync;
  logic core_ready_sync;
  logic take;
  logic finish;
  logic abort;
  logic request_clk;
  logic rdata_clk;

  sar_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sar_sync u_core_ready_sync (
    .clk (reg_clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // A new request needs the core out of reset and its previous acknowledge
  // seen low, which also holds off a request after a reset of this side.
  assign take   = request_in & ~request & ~reg_ack & core_ready_sync & ~acknowledge_sync;
  assign finish = request & ~reg_ack & acknowledge_sync;
  assign abort  = request & ~reg_ack & ~acknowledge_sync & ~core_ready_sync;

  always_ff @(posedge reg_clk) begin
    reg_rst_q <= reg_rst;

    if (reg_rst_q) begin
      request_in <= 1'b0;
      request    <= 1'b0;
      reg_ack    <= 1'b0;
    end else begin
      request_in <= reg_req;

      if (take)
        request <= 1'b1;
      else if (reg_ack && !request_in)
        request <= 1'b0;

      if (finish || abort)
        reg_ack <= 1'b1;
      else if (!request_in)
        reg_ack <= 1'b0;
    end
  end

  sar_clock_gate u_request_gate (
    .clk       (reg_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // hold_data is stable while the synchronised acknowledge is high
  sar_clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (reg_rst_q | finish | abort),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reg_rst_q || abort)
      reg_rdata <= '0;
    else
      reg_rdata <= hold_data;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic core_rst_q;
  logic request_sync;
  logic armed;
  logic start;
  logic access_clk;
  logic hold_clk;

  sar_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // After a reset, armed waits for the request to be seen low. A request
  // raised before the reset is never carried out again.
  assign start = armed & request_sync & ~acc_valid & ~acknowledge;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst;

    if (core_rst_q) begin
      core_ready  <= 1'b0;
      armed       <= 1'b0;
      acc_valid   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      armed      <= armed | ~request_sync;
      acc_valid  <= start;

      if (acc_valid)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  sar_clock_gate u_access_gate (
    .clk       (core_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    acc_write <= request_write;
    acc_addr  <= request_addr;
    acc_wdata <= request_wdata;
  end

  // hold_data has no reset. A core reset must not change it while the
  // register side may still be sampling it.
  sar_clock_gate u_hold_gate (
    .clk       (core_clk),
    .enable    (acc_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_data <= acc_write ? '0 : acc_rdata;

endmodule
