// ----------------------------------------------------------------------------
// sar_link_model.sv : fabric interface stand-in for the five plane links
// ----------------------------------------------------------------------------

module sar_link_model (
  input  logic              clk,

  input  logic [4:0]        src_valid,
  input  logic [4:0]        src_first,
  input  logic [4:0][127:0] src_data,
  input  logic [4:0][31:0]  src_hdr,
  input  logic [4:0]        src_up,
  output logic [4:0]        src_credit,
  output logic [4:0]        src_peer_up,

  output logic [4:0]        dst_valid,
  output logic [4:0]        dst_first,
  output logic [4:0][127:0] dst_data,
  output logic [4:0][31:0]  dst_hdr,
  output logic [4:0]        dst_peer_up,
  input  logic [4:0]        dst_credit,
  input  logic [4:0]        dst_up
);

  timeunit 1ns;
  timeprecision 1ps;

  import sar_model::*;
  import sar_bench_pkg::*;

  localparam int LINE  = 256;
  localparam int RING  = 512;
  localparam int SLOTS = 32;
  localparam int PEER_LAG = 8;

  // ==========================================================================
  // Settings
  // ==========================================================================

  string  name = "link";
  int     forward_latency [PLANES] = '{default: 8};
  int     return_latency  [PLANES] = '{default: 8};
  bit     hold_credits    [PLANES] = '{default: 0};
  longint restart_until   [PLANES] = '{default: -1};
  longint stall_until     [PLANES] = '{default: -1};
  bit     corrupt_next    [PLANES] = '{default: 0};
  int     stray_beats     [PLANES] = '{default: 0};
  int     down_cells      [PLANES] = '{default: 0};
  bit     check_credits = 1;
  bit     check_overrun = 0;
  bit     identify      = 1;
  int     source        = 0;

  int unsigned cells_broken [PLANES] = '{default: 0};
  int unsigned cells_lost   [PLANES] = '{default: 0};
  int unsigned credits_seen [PLANES] = '{default: 0};
  int unsigned strays_sent  [PLANES] = '{default: 0};
  int unsigned down_arrivals [PLANES] = '{default: 0};
  longint      last_down_arrival [PLANES] = '{default: -1};
  longint      came_up_at [PLANES] = '{default: -1};

  // ==========================================================================
  // Plane state
  // ==========================================================================

  logic         ring_first [PLANES][RING];
  logic [127:0] ring_data  [PLANES][RING];
  logic [31:0]  ring_hdr   [PLANES][RING];
  longint       ring_due   [PLANES][RING];
  longint       ring_start [PLANES][RING];
  longint       starts     [PLANES];
  int           ring_head  [PLANES];
  int           ring_count [PLANES];
  int           entry_latency [PLANES];
  logic [LINE-1:0] up_forward [PLANES];
  logic [LINE-1:0] up_return  [PLANES];
  int           credit_line [PLANES][LINE];
  int           credits_pending [PLANES];
  int           transmitter_credits [PLANES];
  int           receiver_granted [PLANES];
  int           peer_down_run [PLANES];
  int           peer_low_run [PLANES];

  int           out_beat  [PLANES];
  fault_t       out_fault [PLANES];
  int           out_bit   [PLANES];
  sar_group     out_group [PLANES];
  bit           hurry     [PLANES];
  int           discard_pending [PLANES];
  logic [127:0] last_data [PLANES];
  longint       restart_run [PLANES];
  int           down_beat [PLANES];
  logic [511:0] down_data [PLANES];
  logic [31:0]  down_hdr  [PLANES];

  initial begin
    src_credit  = '0;
    src_peer_up = '0;
    dst_valid   = '0;
    dst_first   = '0;
    dst_data    = '0;
    dst_hdr     = '0;
    dst_peer_up = '0;
    for (int k = 0; k < PLANES; k++) begin
      entry_latency[k]       = forward_latency[k];
      up_forward[k]          = '0;
      up_return[k]           = '0;
      credits_pending[k]     = 0;
      transmitter_credits[k] = 0;
      receiver_granted[k]    = 0;
      peer_down_run[k]       = 0;
      peer_low_run[k]        = 0;
      out_beat[k]            = -1;
      out_fault[k]           = FAULT_NONE;
      out_bit[k]             = 0;
      out_group[k]           = null;
      hurry[k]               = 0;
      discard_pending[k]     = 0;
      last_data[k]           = '0;
      restart_run[k]         = 0;
      down_beat[k]           = -1;
      ring_head[k]           = 0;
      starts[k]              = 0;
      ring_count[k]          = 0;
      for (int i = 0; i < LINE; i++)
        credit_line[k][i] = 0;
    end
  end

  // Owed credit for a cell that the link lost, returned after the credit latency
  function automatic void owe_credit(int plane, longint cycle);
    credit_line[plane][int'((cycle + return_latency[plane]) % LINE)]++;
  endfunction

  function automatic int ring_index(int plane, int offset);
    return (ring_head[plane] + offset) % RING;
  endfunction

  function automatic void ring_pop(int plane);
    ring_head[plane]  = (ring_head[plane] + 1) % RING;
    ring_count[plane] = ring_count[plane] - 1;
  endfunction

  function automatic bit next_cell_queued(int plane);
    if (ring_count[plane] < 4)
      return 0;
    if (!ring_first[plane][ring_index(plane, 0)])
      return 0;
    for (int b = 1; b < 4; b++)
      if (ring_first[plane][ring_index(plane, b)])
        return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Per-cycle behaviour
  // ==========================================================================

  always @(posedge clk) begin
    longint cycle;
    cycle = sb.cycle;

    for (int k = 0; k < PLANES; k++) begin
      bit           restarting;
      bit           peer_forward;
      bit           peer_return;
      bit           credit_out;
      bit           drive_valid;
      bit           drive_first;
      logic [127:0] drive_data;
      logic [31:0]  drive_hdr;
      int           slot;

      restarting = cycle < restart_until[k];
      restart_run[k] = restarting ? restart_run[k] + 1 : 0;

      // _up in both directions
      up_forward[k] = {up_forward[k][LINE-2:0], src_up[k]};
      up_return[k]  = {up_return[k][LINE-2:0], dst_up[k]};
      if (restarting) begin
        up_forward[k] = '0;
        up_return[k]  = '0;
      end
      peer_forward = up_forward[k][forward_latency[k]-1];
      peer_return  = up_return[k][return_latency[k]-1];

      // Receiver grants, checked against its 32 slots
      if (!dst_up[k] || !dst_peer_up[k])
        peer_down_run[k]++;
      else begin
        if (peer_down_run[k] > 0)
          came_up_at[k] = cycle;
        peer_down_run[k] = 0;
      end
      if (dst_credit[k] && peer_down_run[k] > 4 && check_credits)
        sb.fail($sformatf("%s plane %0d: prx_credit pulse while the link is down", name, k));
      if (dst_credit[k])
        credits_seen[k]++;
      if (!dst_up[k] || !dst_peer_up[k])
        receiver_granted[k] = 0;
      else if (dst_credit[k])
        receiver_granted[k]++;
      if (receiver_granted[k] > SLOTS && check_credits)
        sb.fail($sformatf("%s plane %0d: receiver granted more than %0d slots", name, k, SLOTS));

      // Credits on their way back
      if (restarting) begin
        for (int i = 0; i < LINE; i++)
          credit_line[k][i] = 0;
        credits_pending[k] = 0;
      end else if (dst_credit[k]) begin
        credit_line[k][int'((cycle - 1 + return_latency[k]) % LINE)]++;
      end
      slot = int'(cycle % LINE);
      credits_pending[k] += credit_line[k][slot];
      credit_line[k][slot] = 0;
      credit_out = 0;
      if (!hold_credits[k] && credits_pending[k] > 0) begin
        credit_out = 1;
        credits_pending[k]--;
      end

      // Transmitter may only start a cell on a credit it was given. It sees
      // its peer go down some cycles late and may still send on a credit
      // reserved before.
      peer_low_run[k] = src_peer_up[k] ? 0 : peer_low_run[k] + 1;
      if (!src_up[k] || peer_low_run[k] > PEER_LAG)
        transmitter_credits[k] = 0;
      if (src_valid[k] && src_first[k] && !restarting) begin
        if (transmitter_credits[k] > 0)
          transmitter_credits[k]--;
        else if (peer_low_run[k] == 0 && check_credits && !sb.in_core_reset)
          sb.fail($sformatf("%s plane %0d: cell sent without a credit", name, k));
      end
      if (credit_out && peer_return && !restarting)
        transmitter_credits[k]++;

      // Beats enter the link, each cell start counted as at the sending end
      if (src_valid[k] && src_first[k])
        starts[k]++;
      if (restarting) begin
        ring_count[k] = 0;
        out_beat[k] = -1;
        hurry[k]    = 0;
        discard_pending[k] = 0;
      end else if (src_valid[k] && !src_first[k] && discard_pending[k] > 0) begin
        discard_pending[k]--;
      end else if (src_valid[k]) begin
        int tail;
        if (src_first[k])
          entry_latency[k] = forward_latency[k];
        if (ring_count[k] == RING)
          sb.fail($sformatf("%s plane %0d: more than %0d beats in flight", name, k, RING));
        tail = ring_index(k, ring_count[k]);
        ring_first[k][tail] = src_first[k];
        ring_data[k][tail]  = src_data[k];
        ring_hdr[k][tail]   = src_hdr[k];
        ring_due[k][tail]   = cycle - 1 + entry_latency[k];
        ring_start[k][tail] = starts[k];
        ring_count[k]++;
      end

      // Beats leave the link
      drive_valid = 0;
      drive_first = 0;
      drive_data  = last_data[k];
      drive_hdr   = '0;
      if (ring_count[k] > 0) begin
        int  head;
        bit  ready;
        head  = ring_head[k];
        ready = ring_due[k][head] <= cycle || hurry[k];
        if (out_beat[k] < 0 && ring_first[k][head] && cycle < stall_until[k])
          ready = 0;

        if (ready) begin
          ring_pop(k);
          drive_valid = 1;
          drive_first = ring_first[k][head];
          drive_data  = ring_data[k][head];
          drive_hdr   = ring_hdr[k][head];

          if (drive_first) begin
            out_beat[k]  = 0;
            out_fault[k] = FAULT_NONE;
            out_bit[k]   = 0;
            out_group[k] = identify ? sb.sent_group(source, k, ring_start[k][head]) : null;
            if (out_group[k] != null)
              out_fault[k] = sb.fault_of(out_group[k].index, k, out_bit[k]);
            if (corrupt_next[k]) begin
              out_fault[k]    = FAULT_DATA;
              out_bit[k]      = $urandom_range(511);
              corrupt_next[k] = 0;
            end
            if (sb.trace)
              $display("[%0d] %s %0d: sequence %0d flow %0d word %08h group %0d fault %0d",
                       cycle, name, k, drive_hdr[31:22], drive_hdr[21:16], drive_data[31:0],
                       out_group[k] == null ? -1 : out_group[k].index, out_fault[k]);
            if (out_fault[k] == FAULT_DROP)
              owe_credit(k, cycle);
            if (out_fault[k] == FAULT_DROP)
              cells_lost[k]++;
            else if (out_fault[k] == FAULT_FAR && out_group[k] != null)
              drive_hdr = make_header(drive_hdr[31:22] + 10'd512, out_group[k].plane_flow(k),
                                      out_group[k].plane_data(k));
            else if (out_fault[k] != FAULT_NONE && out_fault[k] != FAULT_ERASED) begin
              cells_broken[k]++;
              sb.receive.check_errors[k]++;
            end
          end

          if (out_beat[k] >= 0) begin
            case (out_fault[k])
              FAULT_HEADER:
                if (out_beat[k] == 0)
                  drive_hdr[out_bit[k]] = ~drive_hdr[out_bit[k]];
              FAULT_DATA:
                if (out_beat[k] == out_bit[k] / 128)
                  drive_data[out_bit[k] % 128] = ~drive_data[out_bit[k] % 128];
              FAULT_DROP:
                drive_valid = 0;
              FAULT_CUT:
                if (out_beat[k] >= out_bit[k])
                  drive_valid = 0;
              default: ;
            endcase

            // A spliced cell ends early and the next cell follows at once
            if (out_fault[k] == FAULT_SPLICE && out_beat[k] == out_bit[k] - 1) begin
              discard_pending[k] = 3 - out_beat[k];
              while (discard_pending[k] > 0 && ring_count[k] > 0 && !ring_first[k][ring_head[k]]) begin
                ring_pop(k);
                discard_pending[k]--;
              end
              out_beat[k] = 3;
              hurry[k]    = next_cell_queued(k);
            end

            // A cell that fails its check still arrives whole and counts
            // towards the last beat of its group
            if (out_beat[k] == 3 && out_fault[k] inside {FAULT_NONE, FAULT_ERASED, FAULT_DATA, FAULT_HEADER}) begin
              if (out_group[k] != null) begin
                if (cycle > out_group[k].last_beat_at)
                  out_group[k].last_beat_at = cycle;
                out_group[k].beats_seen++;
              end
            end

            if (out_beat[k] == 3) begin
              out_beat[k] = -1;
              if (out_fault[k] != FAULT_SPLICE)
                hurry[k] = 0;
            end else begin
              out_beat[k]++;
            end
          end

          // A cell that reaches a receiver which is up must use a slot
          // granted since the receiver last came up
          if (drive_valid && drive_first) begin
            if (dst_up[k] && peer_forward && !restarting) begin
              if (receiver_granted[k] <= 0 && check_overrun)
                sb.fail($sformatf("%s plane %0d: cell arrived beyond the slots the receiver granted", name, k));
            end else begin
              down_arrivals[k]++;
              last_down_arrival[k] = cycle;
            end
            receiver_granted[k]--;
          end
        end
      end

      // Beats without a first beat, sent while the link is empty
      if (!drive_valid && ring_count[k] == 0 && out_beat[k] < 0 && stray_beats[k] > 0 && !restarting) begin
        drive_valid = 1;
        drive_data  = {4{$urandom()}};
        stray_beats[k]--;
        strays_sent[k]++;
      end

      // Cells sent into a link that is down, every other one with a bad check.
      // They carry the next sequence and a valid flow, so a receiver that kept
      // one would deliver a cell that was never sent.
      if (restarting && down_beat[k] < 0 && down_cells[k] > 0 &&
          restart_run[k] > 8 && restart_until[k] - cycle > 12 && cycle % 8 == 0) begin
        for (int w = 0; w < 16; w++)
          down_data[k][32*w +: 32] = $urandom();
        down_hdr[k] = make_header(sb.segmenter.next_seq, 6'($urandom_range(sb.num_flows - 1)), down_data[k]);
        if (down_cells[k] % 2 == 0)
          down_hdr[k][0] = ~down_hdr[k][0];
        down_beat[k] = 0;
        down_cells[k]--;
      end
      if (restarting && down_beat[k] >= 0) begin
        drive_valid = 1;
        drive_first = down_beat[k] == 0;
        drive_data  = down_data[k][128*down_beat[k] +: 128];
        drive_hdr   = drive_first ? down_hdr[k] : '0;
        down_beat[k] = down_beat[k] == 3 ? -1 : down_beat[k] + 1;
      end else if (!restarting) begin
        down_beat[k] = -1;
      end

      // Header beats 1 to 3 carry a pattern that the receiver must ignore
      if (drive_valid && !drive_first)
        drive_hdr = {16'hA5C3, 16'(cycle)};
      if (drive_valid)
        last_data[k] = drive_data;

      src_credit[k]  <= credit_out && !restarting;
      src_peer_up[k] <= peer_return && !restarting;
      dst_peer_up[k] <= peer_forward && !restarting;
      dst_valid[k]   <= drive_valid;
      dst_first[k]   <= drive_first && drive_valid;
      dst_data[k]    <= drive_data;
      dst_hdr[k]     <= drive_hdr;
    end
  end

endmodule
