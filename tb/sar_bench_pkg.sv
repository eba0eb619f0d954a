// ----------------------------------------------------------------------------
// sar_bench_pkg.sv : scoreboard used by every bench module
// ----------------------------------------------------------------------------

package sar_bench_pkg;

  import sar_model::*;

  typedef enum int {
    FAULT_NONE   = 0,
    FAULT_HEADER = 1,
    FAULT_DATA   = 2,
    FAULT_DROP   = 3,
    FAULT_CUT    = 4,
    FAULT_SPLICE = 5,
    FAULT_FAR    = 6,
    FAULT_ERASED = 7     // sent intact, erased by the receiver
  } fault_t;

  class sar_scoreboard;

    // ========================================================================
    // State
    // ========================================================================

    int               num_flows = 40;
    longint           cycle     = 0;
    bit               far_mode  = 0;
    bit               in_core_reset = 0;
    int               failures  = 0;

    sar_segmenter     segmenter = new();
    sar_receive_model receive   = new();

    sar_flow_queue    expected [64];
    sar_cell          by_id [int unsigned];
    int unsigned      next_id   = 1;

    sar_group         tx_groups [$];
    longint           tx_base   = 0;
    longint           tx_next [PLANES];
    sar_group         sent [longint];
    longint           far_groups = 0;

    fault_t           fault_kind [longint];
    int               fault_bit  [longint];

    longint           inactive_until [PLANES];
    bit [4:0]         rx_mask   = '0;
    bit [4:0]         tx_mask   = '0;
    longint           uncertain_until = -1;
    bit               counters_exact  = 1;

    int unsigned      accepted  = 0;
    int unsigned      delivered = 0;
    int unsigned      idle_fills = 0;

    bit               trace = 0;
    bit               measure_latency = 0;
    int               worst_latency   = -1;
    int               latency_samples = 0;

    function new();
      foreach (expected[f])
        expected[f] = new();
      foreach (inactive_until[k])
        inactive_until[k] = -1;
    endfunction

    // ========================================================================
    // Failure report
    // ========================================================================

    function void fail(string reason);
      failures++;
      if (failures == 1) begin
        $display("BENCH FAIL cycle %0d: %s", cycle, reason);
        $error("%s", reason);
      end
    endfunction

    // ========================================================================
    // Cells
    // ========================================================================

    function sar_cell new_cell(logic [5:0] flow);
      logic [511:0] data;
      sar_cell      data_cell;
      for (int w = 0; w < 16; w++)
        data[32*w +: 32] = $urandom();
      data[31:0]  = next_id;
      data[37:32] = flow;
      data_cell = new(data, flow, next_id);
      next_id++;
      return data_cell;
    endfunction

    function void expect_cell(sar_cell data_cell);
      expected[data_cell.flow].cells.push_back(data_cell);
      by_id[data_cell.id] = data_cell;
    endfunction

    // Cell taken at cin
    function void accept(sar_cell data_cell);
      data_cell.accepted_at = cycle;
      if (!far_mode)
        expect_cell(data_cell);
      if (in_core_reset) begin
        data_cell.fate = MAY;
        return;
      end
      accepted++;
      segmenter.accept(data_cell, cycle);
      collect();
    endfunction

    // Clock edge at cin without a transfer
    function void cin_idle(bit ready);
      if (in_core_reset)
        return;
      segmenter.idle(ready);
      collect();
    endfunction

    function void collect();
      while (segmenter.opened.size() > 0)
        tx_groups.push_back(segmenter.opened.pop_front());
      while (segmenter.sealed.size() > 0) begin
        sar_group group;
        group = segmenter.sealed.pop_front();
        if (group.filled < DATA_PLANES)
          idle_fills++;
        if (!far_mode)
          settle(group);
      end
    endfunction

    // ========================================================================
    // Receive outcome
    // ========================================================================

    function longint fault_key(longint index, int plane);
      return index * 8 + plane;
    endfunction

    function void plan(longint index, int plane, fault_t kind, int bit_index);
      fault_kind[fault_key(index, plane)] = kind;
      fault_bit[fault_key(index, plane)]  = bit_index;
    endfunction

    function fault_t fault_of(longint index, int plane, output int bit_index);
      longint key;
      key = fault_key(index, plane);
      bit_index = 0;
      if (!fault_kind.exists(key))
        return FAULT_NONE;
      bit_index = fault_bit[key];
      return fault_kind[key];
    endfunction

    function bit planned(longint index);
      for (int k = 0; k < PLANES; k++)
        if (fault_kind.exists(fault_key(index, k)))
          return 1;
      return 0;
    endfunction

    // Fates are fixed before any cell of the group can reach cout. A group
    // started while two planes may have seen their peer down can lose cells.
    function void settle(sar_group group);
      bit [4:0] erasures;
      int       doubtful;
      erasures = far_mode ? rx_mask : rx_mask | tx_mask;
      doubtful = 0;
      for (int k = 0; k < PLANES; k++) begin
        if (fault_kind.exists(fault_key(group.index, k)))
          erasures[k] = 1;
        if (!far_mode && inactive_until[k] >= group.opened_at)
          doubtful++;
      end
      if (doubtful > 0)
        counters_exact = 0;

      if (cycle < uncertain_until || doubtful >= 2) begin
        for (int k = 0; k < DATA_PLANES; k++)
          if (group.cells[k] != null && group.cells[k].fate == MUST)
            group.cells[k].fate = MAY;
        counters_exact = 0;
        return;
      end
      receive.settle_group(group, erasures);
    endfunction

    // Every cell not yet delivered may be lost, and so may those of groups
    // sealed during the next cycles.
    function void unsettle(int cycles);
      foreach (expected[f])
        expected[f].relax();
      if (cycle + cycles > uncertain_until)
        uncertain_until = cycle + cycles;
      counters_exact = 0;
    endfunction

    function void clear_counters();
      receive.clear();
      accepted       = 0;
      delivered      = 0;
      counters_exact = 1;
    endfunction

    // ========================================================================
    // Core reset
    // ========================================================================

    function void core_reset();
      in_core_reset = 1;
      foreach (expected[f])
        expected[f].relax();
      segmenter.restart();
      segmenter.opened.delete();
      segmenter.sealed.delete();
      tx_groups.delete();
      tx_base = segmenter.group_count;
      foreach (tx_next[k])
        tx_next[k] = tx_base;
      receive.clear();
      accepted       = 0;
      delivered      = 0;
      counters_exact = 1;
    endfunction

    // ========================================================================
    // Group of each cell on the links
    // ========================================================================

    // Cell starts on a link are counted by both ends of the bench, source 0
    // being this block's transmitter and source 1 the far end model.
    function longint sent_key(int source, int plane, longint start);
      return start * 16 + source * 8 + plane;
    endfunction

    function void note_sent(int source, int plane, longint start, sar_group group);
      sent[sent_key(source, plane, start)] = group;
    endfunction

    function sar_group sent_group(int source, int plane, longint start);
      sar_group group;
      longint   key;
      key = sent_key(source, plane, start);
      if (!sent.exists(key))
        return null;
      group = sent[key];
      sent.delete(key);
      return group;
    endfunction

    function void trim_tx();
      longint oldest;
      oldest = tx_next[0];
      foreach (tx_next[k])
        if (tx_next[k] < oldest)
          oldest = tx_next[k];
      while (tx_groups.size() > 0 && (tx_base < oldest || tx_groups.size() > 4096)) begin
        void'(tx_groups.pop_front());
        tx_base++;
      end
    endfunction

    // ========================================================================
    // Delivery at cout
    // ========================================================================

    function sar_cell deliver(logic [5:0] flow, logic [511:0] data);
      int unsigned   id;
      int            found;
      sar_cell       data_cell;
      sar_flow_queue queue;
      id = data[31:0];

      if (flow >= num_flows) begin
        fail($sformatf("cout_flow %0d is not below NUM_FLOWS", flow));
        return null;
      end

      queue = expected[flow];
      found = queue.find(id);
      if (found < 0) begin
        if (by_id.exists(id) && by_id[id].flow != flow)
          fail($sformatf("cell %0d of flow %0d delivered on flow %0d", id, by_id[id].flow, flow));
        else if (by_id.exists(id))
          fail($sformatf("cell %0d of flow %0d delivered twice or out of order", id, flow));
        else
          fail($sformatf("flow %0d delivered an unknown cell (first word %08h)", flow, id));
        return null;
      end

      for (int i = 0; i < found; i++) begin
        data_cell = queue.cells.pop_front();
        if (data_cell.fate == MUST)
          fail($sformatf("flow %0d: cell %0d (group %0d, position %0d) missing, cell %0d came after it",
                         flow, data_cell.id, data_cell.group_index, data_cell.position, id));
      end

      data_cell = queue.cells.pop_front();
      if (data_cell.data !== data)
        fail($sformatf("flow %0d: cell %0d (group %0d, position %0d) delivered with wrong payload",
                       flow, id, data_cell.group_index, data_cell.position));
      if (data_cell.fate == LOST)
        fail($sformatf("flow %0d: cell %0d (group %0d, position %0d) delivered although its group lost it",
                       flow, id, data_cell.group_index, data_cell.position));
      if (!in_core_reset)
        delivered++;
      return data_cell;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (expected[f])
        count += expected[f].count_fate(MUST);
      return count;
    endfunction

    function void report_missing();
      int shown;
      shown = 0;
      foreach (expected[f])
        if (expected[f].count_fate(MUST) > 0)
          $display("  flow %0d: %0d cells missing", f, expected[f].count_fate(MUST));
      foreach (expected[f]) begin
        sar_flow_queue queue;
        queue = expected[f];
        foreach (queue.cells[i])
          if (queue.cells[i].fate == MUST && shown < 8) begin
            $display("  missing: flow %0d cell %0d group %0d position %0d accepted at %0d",
                     f, queue.cells[i].id, queue.cells[i].group_index, queue.cells[i].position,
                     queue.cells[i].accepted_at);
            shown++;
          end
      end
    endfunction

  endclass

  sar_scoreboard sb;

endpackage
