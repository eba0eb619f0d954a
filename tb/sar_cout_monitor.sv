// ----------------------------------------------------------------------------
// sar_cout_monitor.sv : egress checks, pause rule and per-flow scoreboard
// ----------------------------------------------------------------------------

module sar_cout_monitor #(
  parameter int NUM_FLOWS = 40
) (
  input  logic                 clk,
  input  logic                 cout_valid,
  output logic                 cout_ready,
  input  logic [511:0]         cout_data,
  input  logic [5:0]           cout_flow,
  input  logic [NUM_FLOWS-1:0] cout_pause
);

  timeunit 1ns;
  timeprecision 1ps;

  import sar_model::*;
  import sar_bench_pkg::*;

  localparam int PAUSE_LAG = 4;

  // ==========================================================================
  // Settings and results
  // ==========================================================================

  int          ready_percent = 100;
  int unsigned taken         = 0;
  longint      last_taken    = -1;
  longint      longest_gap   = 0;
  longint      worst_transit = 0;
  logic [63:0] transit_skip  = '0;

  // ==========================================================================
  // Port state
  // ==========================================================================

  bit           waiting       = 0;
  bit           ready_before  = 1;
  logic [511:0] waiting_data  = '0;
  logic [5:0]   waiting_flow  = '0;
  longint       pause_since [NUM_FLOWS];
  int           pause_ready [NUM_FLOWS];

  initial begin
    cout_ready = 1;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      pause_since[f] = -1;
      pause_ready[f] = 0;
    end
  end

  always @(posedge clk) begin
    longint  interval;
    bit      fresh;
    sar_cell data_cell;
    interval = sb.cycle - 1;

    // Cycles with cout_ready high since each pause began, this one excluded
    for (int f = 0; f < NUM_FLOWS; f++)
      if (cout_pause[f] && !sb.in_core_reset) begin
        if (pause_since[f] < 0) begin
          pause_since[f] = interval;
          pause_ready[f] = 0;
        end else if (ready_before) begin
          pause_ready[f]++;
        end
      end else begin
        pause_since[f] = -1;
      end

    if (sb.in_core_reset) begin
      waiting = 0;
    end else if (cout_valid === 1'b1) begin
      fresh = !waiting;
      if (waiting && (cout_data !== waiting_data || cout_flow !== waiting_flow))
        sb.fail("cout_data or cout_flow changed before the cell was taken");

      if (cout_flow >= NUM_FLOWS)
        sb.fail($sformatf("cout_flow %0d is not below NUM_FLOWS", cout_flow));
      else if (fresh && pause_since[cout_flow] >= 0 && pause_ready[cout_flow] > PAUSE_LAG)
        sb.fail($sformatf("flow %0d offered at cout %0d cycles after its pause began, %0d of them with cout_ready high",
                          cout_flow, interval - pause_since[cout_flow], pause_ready[cout_flow]));

      if (fresh && sb.measure_latency && sb.by_id.exists(cout_data[31:0])) begin
        sar_group group;
        group = sb.by_id[cout_data[31:0]].group;
        if (group != null && group.beats_seen == PLANES && group.first_out_at < 0) begin
          int latency;
          latency = int'(interval - group.last_beat_at);
          group.first_out_at = interval;
          sb.latency_samples++;
          if (latency > sb.worst_latency)
            sb.worst_latency = latency;
        end
      end

      if (cout_ready) begin
        if (sb.trace)
          $display("[%0d] cout: flow %0d word %08h", interval, cout_flow, cout_data[31:0]);
        data_cell = sb.deliver(cout_flow, cout_data);
        taken++;
        if (last_taken >= 0 && interval - last_taken > longest_gap)
          longest_gap = interval - last_taken;
        last_taken = interval;
        waiting = 0;
        if (data_cell != null && !transit_skip[cout_flow] && data_cell.accepted_at > 0) begin
          longint transit;
          transit = interval - data_cell.accepted_at;
          if (transit > worst_transit)
            worst_transit = transit;
        end
      end else begin
        waiting      = 1;
        waiting_data = cout_data;
        waiting_flow = cout_flow;
      end
    end else if (cout_valid !== 1'b0) begin
      sb.fail("cout_valid is unknown");
    end else if (waiting) begin
      sb.fail("cout_valid fell before the cell was taken");
      waiting = 0;
    end

    ready_before = cout_ready;
    if (ready_percent >= 100)
      cout_ready <= 1;
    else if (ready_percent <= 0)
      cout_ready <= 0;
    else
      cout_ready <= $urandom_range(99) < ready_percent;
  end

endmodule
