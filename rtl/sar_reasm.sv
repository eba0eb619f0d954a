// ----------------------------------------------------------------------------
// sar_reasm.sv : per-flow reassembly banks and egress scheduler
// ----------------------------------------------------------------------------

module sar_reasm
  import sar_pkg::*;
#(
  parameter int NUM_FLOWS = 32
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   scan_mode,

  input  logic                   group_valid,
  input  logic [3:0]             group_keep,
  input  logic [3:0][FLOW_W-1:0] group_flow,

  input  logic                   cell_valid,
  input  logic [FLOW_W-1:0]      cell_flow,
  input  logic [CELL_W-1:0]      cell_data,

  output logic                   stop,
  input  logic [NUM_FLOWS-1:0]   pause,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [FLOW_W-1:0]      out_flow,
  output logic [CELL_W-1:0]      out_data
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int ENTRIES = 256 / NUM_FLOWS;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(2 * ENTRIES + 5);
  localparam int GROUPS  = (NUM_FLOWS + 7) / 8;
  localparam int PADDED  = 8 * GROUPS;

  // Stop rises once a flow holds more than 2*ENTRIES - 4 cells, stored or
  // announced, counting the group announced in the same cycle. The aligner
  // announces at most one group per four cycles, and no later than two cycles
  // after it saw stop low, so one further group of four can land after the
  // count and still finds room.
  localparam int STOP_LIMIT = 2 * ENTRIES - 4;

  function automatic logic [INDEX_W-1:0] index_step(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(ENTRIES - 1))
      return '0;
    return index + 1'b1;
  endfunction

  function automatic logic [7:0] lowest_one8(input logic [7:0] bits);
    logic [7:0] first;
    logic       seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      first[i] = bits[i] & ~seen;
      seen     = seen | bits[i];
    end
    return first;
  endfunction

  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] first;
    logic              seen;
    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      first[g] = bits[g] & ~seen;
      seen     = seen | bits[g];
    end
    return first;
  endfunction

  // Round robin after flow "last", as two levels over groups of eight flows.
  // Returns {found, flow}.
  function automatic logic [FLOW_W:0] round_robin(input logic [PADDED-1:0] request,
                                                  input logic [FLOW_W-1:0] last);
    logic [PADDED-1:0]      high;
    logic [GROUPS-1:0]      group_high;
    logic [GROUPS-1:0]      group_any;
    logic [GROUPS-1:0][7:0] first_high;
    logic [GROUPS-1:0][7:0] first_any;
    logic [GROUPS-1:0]      group_pick;
    logic                   use_high;
    logic [7:0]             member;
    logic [2:0]             group_index;
    logic [2:0]             member_index;

    for (int f = 0; f < PADDED; f++)
      high[f] = request[f] & (FLOW_W'(f) > last);

    for (int g = 0; g < GROUPS; g++) begin
      group_high[g] = |high[8*g +: 8];
      group_any[g]  = |request[8*g +: 8];
      first_high[g] = lowest_one8(high[8*g +: 8]);
      first_any[g]  = lowest_one8(request[8*g +: 8]);
    end

    use_high   = |group_high;
    group_pick = use_high ? lowest_group(group_high) : lowest_group(group_any);

    member      = '0;
    group_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      member      = member | ({8{group_pick[g]}} & (use_high ? first_high[g] : first_any[g]));
      group_index = group_index | ({3{group_pick[g]}} & 3'(g));
    end

    member_index = '0;
    for (int i = 0; i < 8; i++)
      member_index = member_index | ({3{member[i]}} & 3'(i));

    return {|group_any, group_index, member_index};
  endfunction

  // ==========================================================================
  // Reset and pause registers
  // ==========================================================================

  logic                 local_rst;
  logic [NUM_FLOWS-1:0] pause_q;

  always_ff @(posedge clk) begin
    local_rst <= rst;
    if (local_rst)
      pause_q <= '0;
    else
      pause_q <= pause;
  end

  // ==========================================================================
  // Flow contexts
  // ==========================================================================

  logic [NUM_FLOWS-1:0]                   write_bank;
  logic [NUM_FLOWS-1:0]                   read_bank;
  logic [NUM_FLOWS-1:0][1:0][INDEX_W-1:0] write_index;
  logic [NUM_FLOWS-1:0][1:0][INDEX_W-1:0] read_index;
  logic [NUM_FLOWS-1:0][COUNT_W-1:0]      occupancy;
  // stored plus announced cells
  logic [NUM_FLOWS-1:0][COUNT_W-1:0]      demand;
  logic [NUM_FLOWS-1:0]                   bypass_open;
  logic [1:0][NUM_FLOWS-1:0]              candidate;

  // Lookup tables over the whole flow code range. Entry addresses are summed
  // per flow ahead of the lookup, so no adder follows the flow select on the
  // way to the SRAM address pins.
  localparam int CODES = 1 << FLOW_W;

  logic [CODES-1:0]           write_bank_code;
  logic [CODES-1:0]           bypass_open_code;
  logic [CODES-1:0]           pause_code;
  logic [CODES-1:0][1:0][7:0] write_entry_code;
  logic [CODES-1:0][1:0][7:0] read_entry_code;

  always_comb begin
    write_bank_code  = '0;
    bypass_open_code = '0;
    pause_code       = '0;
    write_entry_code = '0;
    read_entry_code  = '0;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      write_bank_code[f]  = write_bank[f];
      bypass_open_code[f] = bypass_open[f];
      pause_code[f]       = pause_q[f];
      for (int b = 0; b < 2; b++) begin
        write_entry_code[f][b] = 8'(f * ENTRIES) + 8'(write_index[f][b]);
        read_entry_code[f][b]  = 8'(f * ENTRIES) + 8'(read_index[f][b]);
      end
    end
  end

  // ==========================================================================
  // Incoming cell
  // ==========================================================================

  logic       pend_valid;
  logic       cell_take;
  logic       bypass;
  logic       write_valid;
  logic       write_side;
  logic [7:0] write_address;
  logic [1:0] bank_write;

  // a cell bypasses only behind an empty queue and an empty read stage
  assign cell_take     = cell_valid & ~local_rst;
  assign bypass        = cell_take & bypass_open_code[cell_flow] & ~pend_valid & out_ready;
  assign write_valid   = cell_take & ~bypass;
  assign write_side    = write_bank_code[cell_flow];
  assign write_address = write_entry_code[cell_flow][write_side];
  assign bank_write[0] = write_valid & ~write_side;
  assign bank_write[1] = write_valid & write_side;

  // ==========================================================================
  // Read scheduler
  // ==========================================================================

  // Each bank keeps one registered grant, picked a cycle ahead from the
  // registered candidates. A grant stays valid until it is read, because only
  // its own read moves the flow's read state.

  logic [1:0]              grant_valid;
  logic [1:0][FLOW_W-1:0]  grant_flow;
  logic [1:0]              grant_paused;
  logic [1:0]              grant_paused_next;
  logic [1:0]              grant_live;
  logic [1:0]              grant_load;
  logic [1:0][PADDED-1:0]  request;
  logic [1:0]              pick_valid;
  logic [1:0][FLOW_W-1:0]  pick_flow;
  logic                    out_free;
  logic [1:0]              bank_read;
  logic                    prefer_bank1;

  assign out_free = ~pend_valid | out_ready;

  // A new grant is picked among unpaused flows, so its pause flag starts
  // clear. A held grant sees a pause one cycle late, which keeps the lookup
  // off the read decision.
  for (genvar b = 0; b < 2; b++) begin : g_grant
    logic [PADDED-1:0] grant_mask;

    assign grant_mask           = grant_valid[b] ? (PADDED'(1) << grant_flow[b]) : '0;
    assign request[b]           = PADDED'(candidate[b] & ~pause_q) & ~grant_mask;
    assign {pick_valid[b], pick_flow[b]} = round_robin(request[b], grant_flow[b]);
    assign grant_live[b]        = grant_valid[b] & ~grant_paused[b] & out_free;
    assign grant_load[b]        = ~grant_valid[b] | bank_read[b] | grant_paused[b];
    assign grant_paused_next[b] = ~grant_load[b] & pause_code[grant_flow[b]];
  end

  // read the bank that is not written, alternating when both are free
  assign bank_read[0] = grant_live[0] & ~bank_write[0] & (~grant_live[1] | bank_write[1] | ~prefer_bank1);
  assign bank_read[1] = grant_live[1] & ~bank_write[1] & (~grant_live[0] | bank_write[0] | prefer_bank1);

  always_ff @(posedge clk) begin
    if (local_rst) begin
      grant_valid  <= '0;
      grant_flow   <= '0;
      grant_paused <= '0;
      prefer_bank1 <= 1'b0;
    end else begin
      grant_paused <= grant_paused_next;
      for (int b = 0; b < 2; b++) begin
        if (grant_load[b])
          grant_valid[b] <= pick_valid[b];
        if (grant_load[b] && pick_valid[b])
          grant_flow[b] <= pick_flow[b];
      end
      if (bank_read[0])
        prefer_bank1 <= 1'b1;
      else if (bank_read[1])
        prefer_bank1 <= 1'b0;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [1:0][7:0]        read_address;
  logic [1:0][7:0]        sram_address;
  logic [1:0]             sram_enable;
  logic [1:0][CELL_W-1:0] bank_data;

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign read_address[b] = read_entry_code[grant_flow[b]][b];
    assign sram_enable[b]  = bank_write[b] | bank_read[b];
    assign sram_address[b] = bank_write[b] ? write_address : read_address[b];
  end

  sar_sram_reasm u_bank0_q0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce_in     (sram_enable[0]),
    .we_in     (bank_write[0]),
    .addr_in   (sram_address[0]),
    .wd_in     (cell_data[127:0]),
    .rd_out    (bank_data[0][127:0])
  );

  sar_sram_reasm u_bank0_q1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce_in     (sram_enable[0]),
    .we_in     (bank_write[0]),
    .addr_in   (sram_address[0]),
    .wd_in     (cell_data[255:128]),
    .rd_out    (bank_data[0][255:128])
  );

  sar_sram_reasm u_bank0_q2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce_in     (sram_enable[0]),
    .we_in     (bank_write[0]),
    .addr_in   (sram_address[0]),
    .wd_in     (cell_data[383:256]),
    .rd_out    (bank_data[0][383:256])
  );

  sar_sram_reasm u_bank0_q3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce_in     (sram_enable[0]),
    .we_in     (bank_write[0]),
    .addr_in   (sram_address[0]),
    .wd_in     (cell_data[511:384]),
    .rd_out    (bank_data[0][511:384])
  );

  sar_sram_reasm u_bank1_q0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce_in     (sram_enable[1]),
    .we_in     (bank_write[1]),
    .addr_in   (sram_address[1]),
    .wd_in     (cell_data[127:0]),
    .rd_out    (bank_data[1][127:0])
  );

  sar_sram_reasm u_bank1_q1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce_in     (sram_enable[1]),
    .we_in     (bank_write[1]),
    .addr_in   (sram_address[1]),
    .wd_in     (cell_data[255:128]),
    .rd_out    (bank_data[1][255:128])
  );

  sar_sram_reasm u_bank1_q2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce_in     (sram_enable[1]),
    .we_in     (bank_write[1]),
    .addr_in   (sram_address[1]),
    .wd_in     (cell_data[383:256]),
    .rd_out    (bank_data[1][383:256])
  );

  sar_sram_reasm u_bank1_q3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .ce_in     (sram_enable[1]),
    .we_in     (bank_write[1]),
    .addr_in   (sram_address[1]),
    .wd_in     (cell_data[511:384]),
    .rd_out    (bank_data[1][511:384])
  );

  // ==========================================================================
  // Read stage and output
  // ==========================================================================

  logic              pend_bank;
  logic [FLOW_W-1:0] pend_flow;

  // The read data waits in the wrappers until the egress takes it, and no
  // other read is started meanwhile.
  always_ff @(posedge clk) begin
    if (local_rst) begin
      pend_valid <= 1'b0;
      pend_bank  <= 1'b0;
      pend_flow  <= '0;
    end else begin
      pend_valid <= (|bank_read) | (pend_valid & ~out_ready);
      if (|bank_read) begin
        pend_bank <= bank_read[1];
        pend_flow <= bank_read[1] ? grant_flow[1] : grant_flow[0];
      end
    end
  end

  // the data selects come from registers only
  assign out_valid = pend_valid | bypass;
  assign out_flow  = pend_valid ? pend_flow : cell_flow;
  assign out_data  = pend_valid ? bank_data[pend_bank] : cell_data;

  // ==========================================================================
  // Flow context update
  // ==========================================================================

  logic [NUM_FLOWS-1:0]              written;
  logic [NUM_FLOWS-1:0]              departed;
  logic [NUM_FLOWS-1:0]              read_now;
  logic [NUM_FLOWS-1:0][2:0]         announced;
  logic [NUM_FLOWS-1:0]              stored_next;
  logic [NUM_FLOWS-1:0]              read_bank_next;
  logic [NUM_FLOWS-1:0][COUNT_W-1:0] occupancy_next;
  logic [NUM_FLOWS-1:0][COUNT_W-1:0] demand_added;
  logic [NUM_FLOWS-1:0][COUNT_W-1:0] demand_next;
  logic [NUM_FLOWS-1:0]              over;

  always_comb begin
    for (int f = 0; f < NUM_FLOWS; f++) begin
      written[f]        = write_valid & (cell_flow == FLOW_W'(f));
      read_now[f]       = (bank_read[0] & (grant_flow[0] == FLOW_W'(f)))
                        | (bank_read[1] & (grant_flow[1] == FLOW_W'(f)));
      departed[f]       = read_now[f] | (bypass & (cell_flow == FLOW_W'(f)));
      stored_next[f]    = written[f] | (read_now[f] ? (occupancy[f] > COUNT_W'(1)) : (occupancy[f] != '0));
      read_bank_next[f] = read_bank[f] ^ read_now[f];

      announced[f] = '0;
      for (int i = 0; i < 4; i++)
        announced[f] = announced[f] + {2'b00, group_valid & group_keep[i] & (group_flow[i] == FLOW_W'(f))};

      // the late read and write flags only select between ready sums
      case ({written[f], read_now[f]})
        2'b10:   occupancy_next[f] = occupancy[f] + 1'b1;
        2'b01:   occupancy_next[f] = occupancy[f] - 1'b1;
        default: occupancy_next[f] = occupancy[f];
      endcase
      demand_added[f] = demand[f] + COUNT_W'(announced[f]);
      demand_next[f]  = departed[f] ? demand_added[f] - 1'b1 : demand_added[f];

      // departures of this cycle are left out, which only raises stop earlier
      over[f] = demand_added[f] > COUNT_W'(STOP_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      write_bank  <= '0;
      read_bank   <= '0;
      write_index <= '0;
      read_index  <= '0;
      occupancy   <= '0;
      demand      <= '0;
      bypass_open <= '0;
      candidate   <= '0;
      stop        <= 1'b0;
    end else begin
      for (int f = 0; f < NUM_FLOWS; f++) begin
        if (written[f]) begin
          write_index[f][write_bank[f]] <= index_step(write_index[f][write_bank[f]]);
          write_bank[f]                 <= ~write_bank[f];
        end
        if (read_now[f]) begin
          read_index[f][read_bank[f]] <= index_step(read_index[f][read_bank[f]]);
          read_bank[f]                <= ~read_bank[f];
        end
        occupancy[f]    <= occupancy_next[f];
        demand[f]       <= demand_next[f];
        candidate[0][f] <= stored_next[f] & ~read_bank_next[f];
        candidate[1][f] <= stored_next[f] & read_bank_next[f];
        bypass_open[f]  <= ~stored_next[f] & ~pause_q[f];
      end
      stop <= |over;
    end
  end

endmodule
