// ----------------------------------------------------------------------------
// sar_reset_image.sv : expected port image of one reset input
// ----------------------------------------------------------------------------

// The ports take a reset DEPTH rising edges after the edge at which the
// first synchronizer stage catches the pin. A pin change closer than WINDOW_PS
// to a rising edge can leave the first stage metastable, so it may be caught
// at that edge or at the next one. The early and late images give the port
// state for each outcome, and they differ only after such a change.

module sar_reset_image #(
  parameter int DEPTH     = 4,
  parameter int WINDOW_PS = 20
) (
  input  logic clk,
  input  logic pin,
  output logic early,
  output logic late,
  output logic settled
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SETTLE_EDGES = DEPTH + 4;

  realtime          edge_time   = -1.0e6;
  realtime          change_time = -1.0e6;
  logic             pin_now     = 1'b0;
  logic             pin_before  = 1'b0;
  logic             early_stage = 1'b0;
  logic             late_stage  = 1'b0;
  logic [DEPTH-1:0] early_pipe  = '0;
  logic [DEPTH-1:0] late_pipe   = '0;
  int               edges       = 0;

  function automatic bit near(realtime a, realtime b);
    return (a > b ? a - b : b - a) < WINDOW_PS / 1000.0;
  endfunction

  // Pin changes
  always @(pin) begin
    pin_before  = pin_now;
    pin_now     = pin;
    change_time = $realtime;

    // Just after an edge, the first stage may already have caught the new value
    if (near(change_time, edge_time))
      early_stage = pin;
  end

  // Rising edges
  always @(posedge clk) begin
    edge_time  = $realtime;
    early_pipe <= {early_pipe[DEPTH-2:0], early_stage};
    late_pipe  <= {late_pipe[DEPTH-2:0], late_stage};

    // Just before the edge, or in its own time step, the first stage may still
    // hold the old value. The pin is taken from the change record, not sampled,
    // so that the order of events within the time step does not matter.
    early_stage = pin_now;
    late_stage  = near(edge_time, change_time) ? pin_before : pin_now;

    if (edges < SETTLE_EDGES)
      edges <= edges + 1;
  end

  assign early   = early_pipe[DEPTH-1];
  assign late    = late_pipe[DEPTH-1];
  assign settled = edges >= SETTLE_EDGES;

endmodule
