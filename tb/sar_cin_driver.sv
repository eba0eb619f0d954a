// ----------------------------------------------------------------------------
// sar_cin_driver.sv : mapper model offering cells on cin
// ----------------------------------------------------------------------------

module sar_cin_driver #(
  parameter int NUM_FLOWS = 40
) (
  input  logic         clk,
  output logic         cin_valid,
  input  logic         cin_ready,
  output logic [511:0] cin_data,
  output logic [5:0]   cin_flow
);

  timeunit 1ns;
  timeprecision 1ps;

  import sar_model::*;
  import sar_bench_pkg::*;

  localparam int FLOW_RANDOM = 0;
  localparam int FLOW_TURNS  = 1;
  localparam int FLOW_FIXED  = 2;

  // ==========================================================================
  // Settings
  // ==========================================================================

  bit          enabled      = 0;
  int          budget       = -1;
  int          period       = 1;
  int          period_spread = 0;
  int          burst        = 0;
  int          burst_gap    = 0;
  int          flow_order   = FLOW_RANDOM;
  int          fixed_flow   = 0;
  logic [63:0] skip_flows   = '0;
  int          odd_flow_every = 0;

  int unsigned taken        = 0;
  longint      stalled      = 0;
  longint      last_taken   = -1;

  int          wait_cycles  = 0;
  int          burst_count  = 0;
  int          turn         = 0;
  sar_cell     current;
  bit          holding      = 0;

  initial begin
    cin_valid = 0;
    cin_data  = '0;
    cin_flow  = '0;
  end

  // Flows at or above NUM_FLOWS are sent unchanged and dropped by the receiver
  function automatic logic [5:0] pick_flow();
    logic [5:0] flow;
    if (odd_flow_every > 0 && $urandom_range(odd_flow_every - 1) == 0)
      return $urandom_range(1) ? 6'd63 : 6'($urandom_range(62, NUM_FLOWS));
    case (flow_order)
      FLOW_FIXED:
        return 6'(fixed_flow);
      FLOW_TURNS: begin
        do begin
          flow = 6'(turn);
          turn = (turn + 1) % NUM_FLOWS;
        end while (skip_flows[flow]);
        return flow;
      end
      default: begin
        do
          flow = 6'($urandom_range(NUM_FLOWS - 1));
        while (skip_flows[flow]);
        return flow;
      end
    endcase
  endfunction

  // Cycles to wait after a cell before the next offer
  function automatic int next_wait();
    int gap;
    gap = period - 1;
    if (period_spread > 0)
      gap += $urandom_range(period_spread);
    if (burst > 0) begin
      burst_count++;
      if (burst_count >= burst) begin
        burst_count = 0;
        gap = burst_gap;
      end
    end
    return gap;
  endfunction

  // ==========================================================================
  // Offers
  // ==========================================================================

  always @(posedge clk) begin
    bit offer;

    if (cin_valid && cin_ready === 1'b1) begin
      sb.accept(current);
      taken++;
      last_taken = sb.cycle;
      if (budget > 0)
        budget--;
      wait_cycles = next_wait();
      current = null;
      holding = 0;
    end else begin
      sb.cin_idle(cin_ready === 1'b1);
      if (cin_valid)
        stalled++;
    end

    offer = holding;
    if (!holding && enabled && budget != 0) begin
      if (wait_cycles > 0)
        wait_cycles--;
      else begin
        current = sb.new_cell(pick_flow());
        holding = 1;
        offer = 1;
      end
    end

    cin_valid <= offer;
    if (offer) begin
      cin_data <= current.data;
      cin_flow <= current.flow;
    end
  end

endmodule
