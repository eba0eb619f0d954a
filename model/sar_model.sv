// ----------------------------------------------------------------------------
// sar_model.sv : transaction-level reference model of the block
// ----------------------------------------------------------------------------

package sar_model;

  localparam int          PLANES      = 5;
  localparam int          DATA_PLANES = 4;
  localparam int          CLOSE_WAIT  = 8;
  localparam logic [5:0]  IDLE_FLOW   = 6'd63;
  localparam logic [15:0] FCS_POLY    = 16'h8408;
  localparam logic [15:0] FCS_PRESET  = 16'hFFFF;

  // What the receive side must do with a cell
  typedef enum int {
    MUST = 0,
    MAY  = 1,
    LOST = 2
  } fate_t;

  // ==========================================================================
  // Frame check sequence
  // ==========================================================================

  logic [15:0] fcs_table [256];
  bit          fcs_ready = 0;

  function automatic void fcs_build();
    for (int value = 0; value < 256; value++) begin
      logic [15:0] entry;
      entry = 16'(value);
      for (int step = 0; step < 8; step++)
        entry = entry[0] ? (entry >> 1) ^ FCS_POLY : entry >> 1;
      fcs_table[value] = entry;
    end
    fcs_ready = 1;
  endfunction

  function automatic logic [15:0] fcs_octet(logic [15:0] state, logic [7:0] octet);
    return (state >> 8) ^ fcs_table[state[7:0] ^ octet];
  endfunction

  // The sequence and flow octets come first, low octet first, then the payload.
  function automatic logic [15:0] cell_check(logic [15:0] hdr_top, logic [511:0] data);
    logic [15:0] state;
    if (!fcs_ready)
      fcs_build();
    state = FCS_PRESET;
    state = fcs_octet(state, hdr_top[7:0]);
    state = fcs_octet(state, hdr_top[15:8]);
    for (int i = 0; i < 64; i++)
      state = fcs_octet(state, data[8*i +: 8]);
    return ~state;
  endfunction

  function automatic logic [15:0] text_check(string text);
    logic [15:0] state;
    if (!fcs_ready)
      fcs_build();
    state = FCS_PRESET;
    for (int i = 0; i < text.len(); i++)
      state = fcs_octet(state, text[i]);
    return ~state;
  endfunction

  function automatic logic [31:0] make_header(logic [9:0] seq, logic [5:0] flow, logic [511:0] data);
    return {seq, flow, cell_check({seq, flow}, data)};
  endfunction

  // Known answers, returns the number that disagree
  function automatic int self_test();
    logic [511:0] counting;
    int           wrong;
    wrong = 0;
    for (int i = 0; i < 64; i++)
      counting[8*i +: 8] = 8'(i);
    if (text_check("123456789") != 16'h906E)
      wrong++;
    if (make_header(10'd5, 6'd12, counting) != 32'h014C_C158)
      wrong++;
    if (make_header(10'd0, IDLE_FLOW, '0) != 32'h003F_A593)
      wrong++;
    return wrong;
  endfunction

  // ==========================================================================
  // Cells and groups
  // ==========================================================================

  typedef class sar_group;

  class sar_cell;
    logic [511:0] data;
    logic [5:0]   flow;
    int unsigned  id;
    sar_group     group;
    longint       group_index = -1;
    int           position    = -1;
    fate_t        fate        = MUST;
    longint       accepted_at = 0;

    function new(logic [511:0] data, logic [5:0] flow, int unsigned id);
      this.data = data;
      this.flow = flow;
      this.id   = id;
    endfunction
  endclass

  class sar_group;
    longint       index;
    logic [9:0]   seq;
    sar_cell      cells [DATA_PLANES];
    int           filled      = 0;
    bit           closed      = 0;
    logic [511:0] parity_data = '0;
    logic [5:0]   parity_flow = '0;
    bit [4:0]     erasures    = '0;
    longint       opened_at   = 0;
    longint       last_beat_at = -1;
    longint       first_out_at = -1;
    int           beats_seen  = 0;

    function new(longint index, logic [9:0] seq);
      this.index = index;
      this.seq   = seq;
    endfunction

    function logic [5:0] plane_flow(int plane);
      if (plane == DATA_PLANES)
        return parity_flow;
      return cells[plane] == null ? IDLE_FLOW : cells[plane].flow;
    endfunction

    function logic [511:0] plane_data(int plane);
      if (plane == DATA_PLANES)
        return parity_data;
      return cells[plane] == null ? '0 : cells[plane].data;
    endfunction

    function logic [31:0] plane_header(int plane);
      return make_header(seq, plane_flow(plane), plane_data(plane));
    endfunction

    // Idle cells stand in the empty positions
    function void seal();
      parity_data = '0;
      parity_flow = '0;
      for (int k = 0; k < DATA_PLANES; k++) begin
        parity_data ^= plane_data(k);
        parity_flow ^= plane_flow(k);
      end
      closed = 1;
    endfunction
  endclass

  // ==========================================================================
  // Segmenter
  // ==========================================================================

  class sar_segmenter;
    logic [9:0] next_seq    = '0;
    longint     group_count = 0;
    int         quiet       = 0;
    sar_group   open;
    sar_group   opened [$];
    sar_group   sealed [$];

    function void restart();
      next_seq = '0;
      open     = null;
      quiet    = 0;
    endfunction

    function void close();
      if (open == null)
        return;
      open.seal();
      sealed.push_back(open);
      open = null;
    endfunction

    // A clock edge at cin without a transfer. A started group is closed once
    // CLOSE_WAIT cycles in which cin_ready was high have passed without a cell.
    function void idle(bit ready);
      if (open == null || !ready)
        return;
      quiet++;
      if (quiet >= CLOSE_WAIT)
        close();
    endfunction

    function void accept(sar_cell data_cell, longint cycle);
      if (open == null) begin
        open = new(group_count, next_seq);
        open.opened_at = cycle;
        group_count++;
        next_seq++;
        opened.push_back(open);
      end
      data_cell.group       = open;
      data_cell.group_index = open.index;
      data_cell.position    = open.filled;
      open.cells[open.filled] = data_cell;
      open.filled++;
      quiet = 0;
      if (open.filled == DATA_PLANES)
        close();
    endfunction
  endclass

  // ==========================================================================
  // Receive outcome
  // ==========================================================================

  // Cells of one flow in the order in which they must leave
  class sar_flow_queue;
    sar_cell cells [$];

    function int find(int unsigned id);
      foreach (cells[i])
        if (cells[i].id == id)
          return i;
      return -1;
    endfunction

    function int count_fate(fate_t fate);
      int count;
      count = 0;
      foreach (cells[i])
        if (cells[i].fate == fate)
          count++;
      return count;
    endfunction

    function void relax();
      foreach (cells[i])
        if (cells[i].fate == MUST)
          cells[i].fate = MAY;
    endfunction
  endclass

  class sar_receive_model;
    int          num_flows = 40;
    int unsigned rebuilt;
    int unsigned lost;
    int unsigned erased [PLANES];
    int unsigned check_errors [PLANES];

    function void clear();
      rebuilt = 0;
      lost    = 0;
      foreach (erased[k]) begin
        erased[k]       = 0;
        check_errors[k] = 0;
      end
    endfunction

    // Settles every cell of a released group from its erased planes.
    function void settle_group(sar_group group, bit [4:0] erasures);
      int count;
      count = $countones(erasures);
      group.erasures = erasures;
      for (int k = 0; k < PLANES; k++)
        if (erasures[k])
          erased[k]++;

      for (int k = 0; k < DATA_PLANES; k++) begin
        sar_cell data_cell;
        data_cell = group.cells[k];
        if (erasures[k] && count >= 2) begin
          lost++;
          if (data_cell != null)
            data_cell.fate = LOST;
          continue;
        end
        if (erasures[k])
          rebuilt++;
        if (data_cell != null && data_cell.flow >= num_flows) begin
          data_cell.fate = LOST;
          if (data_cell.flow != IDLE_FLOW)
            lost++;
        end
      end
    endfunction
  endclass

endpackage
