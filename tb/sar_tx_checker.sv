// ----------------------------------------------------------------------------
// sar_tx_checker.sv : transmit links checked against the segmenter model
// ----------------------------------------------------------------------------

module sar_tx_checker (
  input  logic              clk,
  input  logic [4:0]        valid,
  input  logic [4:0]        first,
  input  logic [4:0][127:0] data,
  input  logic [4:0][31:0]  hdr,
  input  logic [4:0]        peer_up
);

  timeunit 1ns;
  timeprecision 1ps;

  import sar_model::*;
  import sar_bench_pkg::*;

  localparam int MASK_GRACE = 64;
  localparam int PEER_GRACE = 16;
  localparam int PEER_LAG   = 8;

  int unsigned  cells [PLANES];

  int           beat [PLANES];
  logic [511:0] assembled [PLANES];
  logic [31:0]  header [PLANES];
  longint       skip_until [PLANES];
  longint       starts [PLANES];
  sar_group     located [PLANES];
  bit           known [PLANES];
  longint       masked_since [PLANES];
  int           peer_down_run [PLANES];

  initial begin
    for (int k = 0; k < PLANES; k++) begin
      cells[k]         = 0;
      beat[k]          = -1;
      assembled[k]          = '0;
      header[k]        = '0;
      skip_until[k]    = -1;
      starts[k]        = 0;
      known[k]         = 0;
      masked_since[k]  = -1;
      peer_down_run[k] = 0;
    end
  end

  // ==========================================================================
  // Group of a cell, from its sequence
  // ==========================================================================

  // An inactive plane discards the cells of the groups started meanwhile
  function automatic sar_group locate(int plane, logic [9:0] seq);
    longint   position;
    longint   found;
    sar_group group;

    position = sb.tx_next[plane] - sb.tx_base;
    if (position < 0)
      position = 0;
    found = -1;
    for (longint i = position; i < sb.tx_groups.size() && i < position + 512; i++)
      if (sb.tx_groups[i].seq == seq) begin
        found = i;
        break;
      end
    if (found < 0) begin
      if (position < sb.tx_groups.size())
        sb.fail($sformatf("ptx%0d: sequence %0d, expected %0d", plane, seq, sb.tx_groups[position].seq));
      else
        sb.fail($sformatf("ptx%0d: cell with sequence %0d before its group was formed", plane, seq));
      return null;
    end

    for (longint i = position; i < found; i++)
      if (sb.tx_groups[i].opened_at > skip_until[plane] &&
          sb.tx_groups[i].opened_at > sb.inactive_until[plane]) begin
        sb.fail($sformatf("ptx%0d: group %0d (sequence %0d) not sent although the plane was active",
                          plane, sb.tx_groups[i].index, sb.tx_groups[i].seq));
        return null;
      end

    group = sb.tx_groups[found];
    sb.tx_next[plane] = sb.tx_base + found + 1;
    sb.trim_tx();
    return group;
  endfunction

  // ==========================================================================
  // Whole cell against the model
  // ==========================================================================

  function automatic void check_cell(int plane, sar_group group, logic [31:0] head, logic [511:0] payload);
    if (head[15:0] !== cell_check(head[31:16], payload)) begin
      sb.fail($sformatf("ptx%0d: check %04h, expected %04h (sequence %0d)",
                        plane, head[15:0], cell_check(head[31:16], payload), head[31:22]));
      return;
    end
    if (plane < DATA_PLANES ? (!group.closed && group.filled <= plane) : !group.closed) begin
      sb.fail($sformatf("ptx%0d: cell of group %0d (sequence %0d) sent before the model filled it",
                        plane, group.index, group.seq));
      return;
    end
    if (head[21:16] !== group.plane_flow(plane))
      sb.fail($sformatf("ptx%0d: sequence %0d flow %0d, expected %0d",
                        plane, group.seq, head[21:16], group.plane_flow(plane)));
    else if (payload !== group.plane_data(plane))
      sb.fail($sformatf("ptx%0d: sequence %0d payload differs from the model (group %0d)",
                        plane, group.seq, group.index));
    cells[plane]++;
  endfunction

  // ==========================================================================
  // Beats
  // ==========================================================================

  always @(posedge clk) begin
    for (int k = 0; k < PLANES; k++) begin
      if (sb.tx_mask[k] && masked_since[k] < 0)
        masked_since[k] = sb.cycle;
      else if (!sb.tx_mask[k])
        masked_since[k] = -1;
      peer_down_run[k] = peer_up[k] ? 0 : peer_down_run[k] + 1;
      if (!peer_up[k])
        sb.inactive_until[k] = sb.cycle + PEER_LAG;
      if (sb.tx_mask[k])
        skip_until[k] = sb.cycle + MASK_GRACE;

      if (valid[k] === 1'b1 && first[k] === 1'b1)
        starts[k]++;

      if (sb.in_core_reset) begin
        beat[k] = -1;
        continue;
      end

      if (valid[k] === 1'b1) begin
        if (first[k]) begin
          if (beat[k] >= 0)
            sb.fail($sformatf("ptx%0d: first beat inside a cell", k));
          if (masked_since[k] >= 0 && sb.cycle - masked_since[k] > MASK_GRACE)
            sb.fail($sformatf("ptx%0d: cell sent while the plane is masked", k));
          if (peer_down_run[k] > PEER_GRACE)
            sb.fail($sformatf("ptx%0d: cell sent while the peer is down", k));
          beat[k]    = 0;
          header[k]  = hdr[k];
          located[k] = locate(k, hdr[k][31:22]);
          known[k]   = located[k] != null;
          if (!sb.far_mode && known[k])
            sb.note_sent(0, k, starts[k], located[k]);
        end else if (beat[k] < 0) begin
          sb.fail($sformatf("ptx%0d: beat outside a cell", k));
          continue;
        end else if (hdr[k] !== '0) begin
          sb.fail($sformatf("ptx%0d: header %08h on beat %0d, expected 0", k, hdr[k], beat[k]));
        end
        assembled[k][128*beat[k] +: 128] = data[k];
        beat[k]++;
        if (beat[k] == 4) begin
          if (known[k])
            check_cell(k, located[k], header[k], assembled[k]);
          beat[k] = -1;
        end
      end else if (valid[k] !== 1'b0) begin
        sb.fail($sformatf("ptx%0d_valid is unknown", k));
      end else if (beat[k] >= 0) begin
        // A cell may be cut once the far receiver is seen down
        if (sb.inactive_until[k] < sb.cycle)
          sb.fail($sformatf("ptx%0d: gap after beat %0d of a cell", k, beat[k] - 1));
        beat[k] = -1;
      end
    end
  end

endmodule
