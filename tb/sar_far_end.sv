// ----------------------------------------------------------------------------
// sar_far_end.sv : far block model, plane transmitter and receiver
// ----------------------------------------------------------------------------

module sar_far_end #(
  parameter int NUM_FLOWS = 40
) (
  input  logic              clk,

  output logic [4:0]        tx_valid,
  output logic [4:0]        tx_first,
  output logic [4:0][127:0] tx_data,
  output logic [4:0][31:0]  tx_hdr,
  output logic [4:0]        tx_up,
  input  logic [4:0]        tx_credit,
  input  logic [4:0]        tx_peer_up,

  input  logic [4:0]        rx_valid,
  input  logic [4:0]        rx_first,
  output logic [4:0]        rx_credit,
  output logic [4:0]        rx_up,
  input  logic [4:0]        rx_peer_up
);

  timeunit 1ns;
  timeprecision 1ps;

  import sar_model::*;
  import sar_bench_pkg::*;

  localparam int SLOTS = 32;

  // ==========================================================================
  // Settings
  // ==========================================================================

  bit          powered       = 0;
  bit          sending       = 0;
  int          group_period  = 4;
  int          odd_flow_every = 0;
  logic [9:0]  next_seq      = '0;
  logic [9:0]  plane_offset [PLANES] = '{default: '0};
  logic [4:0]  tx_mask       = '0;
  bit          down_inactive = 0;
  longint      group_count   = 0;
  int unsigned cells_made    = 0;
  int unsigned odd_flows     = 0;

  // ==========================================================================
  // State
  // ==========================================================================

  int           credits [PLANES];
  int           owed [PLANES];
  bit           linked [PLANES];
  sar_group     group;
  int           beat = -1;
  longint       starts [PLANES];
  logic [4:0]   active = '1;
  int           since_start = 0;

  initial begin
    tx_valid  = '0;
    tx_first  = '0;
    tx_data   = '0;
    tx_hdr    = '0;
    tx_up     = '0;
    rx_credit = '0;
    rx_up     = '0;
    for (int k = 0; k < PLANES; k++) begin
      credits[k] = 0;
      owed[k]    = 0;
      linked[k]  = 0;
      starts[k]  = 0;
    end
  end

  // A masked plane, or with down_inactive a plane whose peer is down, takes
  // part without a credit and sends nothing, as in the block's own segmenter.
  function automatic logic [4:0] active_planes();
    logic [4:0] planes;
    for (int k = 0; k < PLANES; k++)
      planes[k] = !tx_mask[k] && !(down_inactive && !tx_peer_up[k]);
    return planes;
  endfunction

  function automatic logic [5:0] pick_flow();
    if (odd_flow_every > 0 && $urandom_range(odd_flow_every - 1) == 0) begin
      odd_flows++;
      return $urandom_range(1) ? IDLE_FLOW : 6'($urandom_range(62, NUM_FLOWS));
    end
    return 6'($urandom_range(NUM_FLOWS - 1));
  endfunction

  // A group from the far mapper, expected at this block's cout
  function automatic sar_group make_group();
    sar_group made;
    made = new(sb.far_groups, next_seq);
    sb.far_groups++;
    next_seq++;
    group_count++;
    for (int k = 0; k < DATA_PLANES; k++) begin
      sar_cell data_cell;
      data_cell = sb.new_cell(pick_flow());
      data_cell.accepted_at = sb.cycle;
      data_cell.group       = made;
      data_cell.group_index = made.index;
      data_cell.position    = k;
      made.cells[k]    = data_cell;
      made.filled++;
      sb.expect_cell(data_cell);
      cells_made++;
    end
    made.seal();
    sb.settle(made);
    for (int k = 0; k < PLANES; k++)
      if (active[k]) begin
        starts[k]++;
        sb.note_sent(1, k, starts[k], made);
      end
    return made;
  endfunction

  // ==========================================================================
  // Transmitter
  // ==========================================================================

  always @(posedge clk) begin
    bit         all_ready;
    logic [4:0] usable;

    all_ready = 1;
    usable    = active_planes();
    for (int k = 0; k < PLANES; k++) begin
      if (!powered || !tx_peer_up[k])
        credits[k] = 0;
      else
        credits[k] += tx_credit[k];
      if (credits[k] == 0 && usable[k])
        all_ready = 0;
    end
    since_start++;

    if (!powered) begin
      beat = -1;
      group = null;
    end else if (beat < 0 && sending && all_ready && since_start >= group_period) begin
      active = usable;
      group  = make_group();
      for (int k = 0; k < PLANES; k++)
        if (active[k])
          credits[k]--;
      beat = 0;
      since_start = 0;
    end

    for (int k = 0; k < PLANES; k++) begin
      if (beat >= 0 && active[k]) begin
        logic [511:0] payload;
        payload = group.plane_data(k);
        tx_valid[k] <= 1;
        tx_first[k] <= beat == 0;
        tx_data[k]  <= payload[128*beat +: 128];
        tx_hdr[k]   <= beat == 0 ? make_header(group.seq + plane_offset[k], group.plane_flow(k), payload) : '0;
      end else begin
        tx_valid[k] <= 0;
        tx_first[k] <= 0;
        tx_hdr[k]   <= '0;
      end
    end
    tx_up <= {PLANES{powered}};

    if (beat >= 0)
      beat = beat == 3 ? -1 : beat + 1;
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================

  always @(posedge clk) begin
    for (int k = 0; k < PLANES; k++) begin
      if (!powered || !rx_peer_up[k]) begin
        linked[k] = 0;
        owed[k]   = 0;
      end else begin
        if (!linked[k])
          owed[k] += SLOTS;
        linked[k] = 1;
        if (rx_valid[k] && rx_first[k])
          owed[k]++;
      end
      rx_credit[k] <= owed[k] > 0;
      if (owed[k] > 0)
        owed[k]--;
    end
    rx_up <= {PLANES{powered}};
  end

endmodule
