// ----------------------------------------------------------------------------
// sar_regs.sv : register file and event counters
// ----------------------------------------------------------------------------

module sar_regs
  import sar_pkg::*;
#(
  parameter int NUM_FLOWS = 32
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              acc_valid,
  input  logic              acc_write,
  input  logic [15:0]       acc_addr,
  input  logic [31:0]       acc_wdata,
  output logic [31:0]       acc_rdata,

  output logic [PLANES-1:0] tx_mask,
  output logic [PLANES-1:0] rx_mask,
  output logic [15:0]       align_timeout,

  input  logic [PLANES-1:0] tx_link_up,
  input  logic [PLANES-1:0] rx_link_up,
  input  logic [PLANES-1:0] rx_down,
  input  logic              align_synced,

  input  logic [PLANES-1:0] ev_check_error,
  input  logic [PLANES-1:0] ev_erased,
  input  logic              ev_rebuilt,
  input  logic [2:0]        ev_lost,
  input  logic              ev_tx_cell,
  input  logic              ev_rx_cell
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] BLOCK_ID      = 32'h5341_5201;
  localparam int          ENTRIES       = 256 / NUM_FLOWS;

  localparam logic [13:0] ADDR_ID       = 14'h0000;
  localparam logic [13:0] ADDR_CONFIG   = 14'h0001;
  localparam logic [13:0] ADDR_TX_MASK  = 14'h0002;
  localparam logic [13:0] ADDR_RX_MASK  = 14'h0003;
  localparam logic [13:0] ADDR_TIMEOUT  = 14'h0004;
  localparam logic [13:0] ADDR_STATUS   = 14'h0005;
  localparam logic [13:0] ADDR_CHECK    = 14'h0008;
  localparam logic [13:0] ADDR_ERASED   = 14'h0010;
  localparam logic [13:0] ADDR_REBUILT  = 14'h0018;

  localparam logic [15:0] TIMEOUT_RESET = 16'd192;

  // counter order: CHECK_ERR 0..4, ERASED 0..4, REBUILT, LOST, TX_CELLS, RX_CELLS
  localparam int          COUNTERS      = 2 * PLANES + 4;
  localparam int          CNT_LOST      = 2 * PLANES + 1;

  function automatic logic [13:0] counter_word(input int index);
    if (index < PLANES)
      return ADDR_CHECK + 14'(index);
    else if (index < 2 * PLANES)
      return ADDR_ERASED + 14'(index - PLANES);
    else
      return ADDR_REBUILT + 14'(index - 2 * PLANES);
  endfunction

  logic        rst_q;
  logic [13:0] word;
  logic        write;

  always_ff @(posedge clk)
    rst_q <= rst;

  assign word  = acc_addr[15:2];
  assign write = acc_valid & acc_write;

  // ==========================================================================
  // Status and event inputs
  // ==========================================================================

  logic [15:0]         status;
  logic [COUNTERS-2:0] event_q;
  logic [2:0]          lost_q;

  always_ff @(posedge clk) begin
    status <= {align_synced, rx_down, rx_link_up, tx_link_up};

    if (rst_q) begin
      event_q <= '0;
      lost_q  <= '0;
    end else begin
      event_q <= {ev_rx_cell, ev_tx_cell, ev_rebuilt, ev_erased, ev_check_error};
      lost_q  <= ev_lost;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tx_mask       <= '0;
      rx_mask       <= '0;
      align_timeout <= TIMEOUT_RESET;
    end else if (write) begin
      if (word == ADDR_TX_MASK)
        tx_mask <= acc_wdata[PLANES-1:0];
      if (word == ADDR_RX_MASK)
        rx_mask <= acc_wdata[PLANES-1:0];
      if (word == ADDR_TIMEOUT)
        align_timeout <= acc_wdata[15:0];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       counter_hit;
  logic                      wdata_clk;
  logic [31:0]               counter_wdata;

  // Counter writes land one cycle after the access, beside the registered
  // events, to keep the address decode off the adder path.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++)
      counter_hit[i] <= ~rst_q & write & (word == counter_word(i));
  end

  sar_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk)
    counter_wdata <= acc_wdata;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic        hit;
    logic [2:0]  increment;
    logic [31:0] base;
    logic [31:0] value;

    assign hit = counter_hit[i];

    if (i == CNT_LOST) begin : g_lost
      assign increment = lost_q;
    end else begin : g_event
      assign increment = {2'b00, event_q[(i < CNT_LOST) ? i : i - 1]};
    end

    assign base       = hit ? counter_wdata : value;
    assign counter[i] = value;

    sar_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (rst_q | hit | (increment != 3'd0)),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst_q)
        value <= '0;
      else
        value <= base + 32'(increment);
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  always_comb begin
    acc_rdata = '0;

    case (word)
      ADDR_ID:      acc_rdata = BLOCK_ID;
      ADDR_CONFIG:  acc_rdata = {16'd0, 8'(ENTRIES), 8'(NUM_FLOWS)};
      ADDR_TX_MASK: acc_rdata = 32'(tx_mask);
      ADDR_RX_MASK: acc_rdata = 32'(rx_mask);
      ADDR_TIMEOUT: acc_rdata = 32'(align_timeout);
      ADDR_STATUS:  acc_rdata = 32'(status);
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (word == counter_word(i))
            acc_rdata = counter[i];
        end
      end
    endcase
  end

endmodule
