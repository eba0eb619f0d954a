// ----------------------------------------------------------------------------
// fairmont_sar_link_cases.svh : link and read pipeline traces
// ----------------------------------------------------------------------------

// The bench lets a transmitter send for PEER_LAG cycles after its peer falls,
// so a fabric outage shorter than that plus one cell is not a legal outage.
localparam int LINK_OUTAGE   = 16;
localparam int LINK_HOLD     = 192 + 100;
localparam int LINK_ATTEMPTS = 16;

// ============================================================================
// Credit round trip at a full receive buffer
// ============================================================================

bit     link_round_trip_on = 0;
longint link_credit_at [PLANES] = '{default: -1};
int     link_round_trip = -1;

always @(posedge clk_core) begin
  if (link_round_trip_on) begin
    for (int k = 0; k < PLANES; k++) begin
      if (prx_valid[k] && prx_first[k] && link_credit_at[k] >= 0) begin
        if (link_round_trip < 0 || sb.cycle - link_credit_at[k] < link_round_trip)
          link_round_trip = int'(sb.cycle - link_credit_at[k]);
        link_credit_at[k] = -1;
      end
      if (prx_credit[k] && u_link.receiver_granted[k] == 0)
        link_credit_at[k] = sb.cycle;
    end
  end
end

// ============================================================================
// Spread of each group over the transmit planes
// ============================================================================

// Sequences repeat after 1024 groups, so an entry older than that is new
bit     link_spread_on = 0;
longint link_seq_first [1024];
bit     link_seq_seen [1024];
int     link_spread = 0;

always @(posedge clk_core) begin
  if (link_spread_on) begin
    for (int k = 0; k < PLANES; k++) begin
      if (ptx_valid[k] === 1'b1 && ptx_first[k] === 1'b1) begin
        int seq;
        seq = int'(ptx_hdr[k][31:22]);
        if (!link_seq_seen[seq] || sb.cycle - link_seq_first[seq] > 2000) begin
          link_seq_seen[seq]  = 1;
          link_seq_first[seq] = sb.cycle;
        end
        if (sb.cycle - link_seq_first[seq] > link_spread)
          link_spread = int'(sb.cycle - link_seq_first[seq]);
      end
    end
  end
end

// A started group holds a credit on every active plane, so its cells leave
// within the group fill time even while a plane has no credit
task automatic link_check_spread(string what);
  if (link_spread > GROUP_FILL)
    sb.fail($sformatf("%s: the cells of one group left %0d cycles apart on the transmit planes, at most %0d allowed",
                      what, link_spread, GROUP_FILL));
endtask

// ============================================================================
// Shared steps
// ============================================================================

// At rest every slot of every plane is granted and back at the transmitter
task automatic link_credits_home(string phase);
  for (int k = 0; k < PLANES; k++) begin
    if (u_link.transmitter_credits[k] != RX_SLOTS || u_link.receiver_granted[k] != RX_SLOTS)
      sb.fail($sformatf("%s: plane %0d at rest holds %0d credits at the transmitter and %0d granted slots, %0d expected",
                        phase, k, u_link.transmitter_credits[k], u_link.receiver_granted[k], RX_SLOTS));
    if (far_mode && u_far.credits[k] != RX_SLOTS)
      sb.fail($sformatf("%s: far transmitter holds %0d credits on plane %0d at rest, %0d expected",
                        phase, u_far.credits[k], k, RX_SLOTS));
  end
endtask

// Full rate both ways once the faults end, then a complete drain
task automatic link_recover(string phase);
  longint tx_start;
  longint rx_start;
  int     tx_rate;
  int     rx_rate;
  int     window;
  window = 2000;

  traffic(1);
  cycles(600);
  tx_start = u_cin.taken;
  rx_start = u_cout.taken;
  cycles(window);
  tx_rate = rate(u_cin.taken - tx_start, window);
  rx_rate = rate(u_cout.taken - rx_start, window);
  if (tx_rate < 1000 || rx_rate < 1000)
    sb.fail($sformatf("%s: %0d cells in and %0d out per 1000 cycles after the faults, 1000 required",
                      phase, tx_rate, rx_rate));
  drain();
  link_credits_home(phase);
endtask

// Waits until cin has been held back for 16 cycles in a row
task automatic link_wait_stall(string what, int limit = 4000);
  longint last;
  int     still;
  int     waited;
  still  = 0;
  waited = 0;
  last   = u_cin.stalled;
  while (still < 16 && waited < limit) begin
    cycles(1);
    waited++;
    still = u_cin.stalled != last ? still + 1 : 0;
    last  = u_cin.stalled;
  end
  if (still < 16)
    sb.fail($sformatf("%s: cin was never held back", what));
endtask

task automatic link_wait_plane_up(int plane);
  int waited;
  waited = 0;
  while (!(prx_up[plane] && prx_peer_up[plane] && ptx_peer_up[plane] &&
           u_link.transmitter_credits[plane] > 0) && waited < 2000) begin
    cycles(1);
    waited++;
  end
  if (waited >= 2000)
    sb.fail($sformatf("plane %0d did not come back after its outage", plane));
endtask

// ============================================================================
// SHORT_RESET
// ============================================================================

// The far end keeps sending while this block holds the shortest core reset,
// with the longest link latency both ways. Cells still in flight on plane 0
// must arrive while the receiver is down, and no old cell may meet the slots
// granted after the reset.
task automatic link_reset_minimum_length();
  int margin;
  int reached;
  margin  = -1;
  reached = 0;

  u_far.sending = 1;
  cycles(1500);
  for (int attempt = 0; attempt < LINK_ATTEMPTS; attempt++) begin
    int     in_flight;
    int     arrivals;
    while (!(far_tx_valid[0] && far_tx_first[0]))
      cycles(1);
    cycles(attempt);
    in_flight = u_link.ring_count[0] / 4;
    arrivals  = u_link.down_arrivals[0];
    sb.unsettle(CORE_RESET_MIN + 2 * 48 + 300);
    core_reset_pulse(CORE_RESET_MIN);
    wait_links_up();
    cycles(600);
    if (u_link.down_arrivals[0] > arrivals)
      reached++;
    if (margin < 0 || u_link.came_up_at[0] - u_link.last_down_arrival[0] < margin)
      margin = int'(u_link.came_up_at[0] - u_link.last_down_arrival[0]);
    if (attempt == 0)
      note($sformatf("%0d cells in flight on plane 0 at the reset, %0d cells discarded by the receiver during it",
                     in_flight, u_link.down_arrivals[0] - arrivals));
  end
  note($sformatf("%0d of %0d resets found cells in flight that reached plane 0 during the reset",
                 reached, LINK_ATTEMPTS));
  figure("reset_minimum_margin_cycles", margin);
  if (reached < LINK_ATTEMPTS)
    sb.fail($sformatf("only %0d of %0d resets had cells in flight on plane 0", reached, LINK_ATTEMPTS));

  u_far.sending = 1;
  cycles(2000);
  drain();
  link_credits_home("reset_minimum_length");
  expect_register(STATUS_ADDR, 32'h0000_83FF, "STATUS after the resets");
endtask

// ============================================================================
// SHORT_OUTAGE
// ============================================================================

// Each plane in turn drops for the shortest legal outage, starting at every
// offset against a cell start on its transmit port. Cells sent on credits
// from before the outage must not share the slots granted after it.
task automatic link_plane_outage();
  int late;
  late = 0;

  traffic(1);
  cycles(600);
  for (int attempt = 0; attempt < PLANES * LINK_ATTEMPTS; attempt++) begin
    int     plane;
    longint starts;
    plane = attempt % PLANES;
    while (!(ptx_valid[plane] && ptx_first[plane]))
      cycles(1);
    cycles(attempt / PLANES);
    starts = u_link.starts[plane];
    u_link.restart_until[plane] = sb.cycle + LINK_OUTAGE;
    cycles(1);
    while (!ptx_peer_up[plane])
      cycles(1);
    late += int'(u_link.starts[plane] - starts);
    link_wait_plane_up(plane);
    cycles(200);
  end
  note($sformatf("%0d outages, %0d cells started on a plane after its outage began", PLANES * LINK_ATTEMPTS, late));

  link_recover("plane_outage");
  check_counters("plane_outage", 0);
  expect_register(LOST_ADDR, 0, "LOST after single-plane outages");
endtask

// ============================================================================
// SILENT_LOSS
// ============================================================================

// A cell lost in part is a check error and returns its slot. Each plane loses
// more cells in part than it has slots, so a credit kept by each of them
// would stop the transmitter.
task automatic link_partial_cell_loss();
  longint last;
  int     planned;
  last    = 0;
  planned = 0;

  traffic(1);
  cycles(600);
  for (int plane = 0; plane < PLANES; plane++) begin
    longint tx_start;
    for (int loss = 0; loss < RX_SLOTS + 8; loss++) begin
      longint index;
      index = sb.segmenter.group_count + 3 + $urandom_range(3);
      if (index <= last + 2)
        index = last + 3;
      sb.plan(index, plane, loss % 2 == 0 ? FAULT_CUT : FAULT_SPLICE, 1 + loss % 3);
      last = index;
      planned++;
      wait_group(index);
    end
    cycles(300);
    tx_start = u_cin.taken;
    cycles(400);
    if (rate(u_cin.taken - tx_start, 400) < 1000)
      sb.fail($sformatf("plane %0d: %0d cells in per 1000 cycles after %0d partial cells on it",
                        plane, rate(u_cin.taken - tx_start, 400), RX_SLOTS + 8));
  end
  note($sformatf("%0d cells lost in part, %0d of them on plane 0", planned, u_link.cells_broken[0]));

  link_recover("partial_cell_loss");
  check_counters("partial_cell_loss");
endtask

// ============================================================================
// INACTIVE_NEEDS_CREDIT
// ============================================================================

// A plane runs out of credits, so the segmenter waits for it. The plane then
// goes down, or is masked, and must leave the groups without a credit.
task automatic link_failed_plane_transmits();
  int slowest;
  slowest = 0;

  sb.counters_exact = 0;
  link_spread_on = 1;
  for (int plane = 0; plane < PLANES; plane++) begin
    for (int way = 0; way < 2; way++) begin
      longint start;
      longint tx_start;
      longint rx_start;
      int     resumed;
      int unsigned sent [PLANES];
      string  what;
      if (way == 0)
        what = $sformatf("plane %0d down", plane);
      else
        what = $sformatf("plane %0d masked", plane);

      traffic(1);
      cycles(300);
      u_link.hold_credits[plane] = 1;
      link_wait_stall(what);

      start = sb.cycle;
      tx_start = u_cin.taken;
      if (way == 0)
        u_link.restart_until[plane] = sb.cycle + 1400;
      else
        write_register(TX_MASK_ADDR, 1 << plane);
      while (u_cin.taken == tx_start && sb.cycle - start < 400)
        cycles(1);
      resumed = int'(sb.cycle - start);
      if (resumed > slowest)
        slowest = resumed;
      if (u_cin.taken == tx_start)
        sb.fail($sformatf("%s: cin still held back %0d cycles later", what, resumed));

      // A masked plane costs the far receiver one timeout before its mark
      cycles(TIMEOUT_RESET + 300);
      tx_start = u_cin.taken;
      rx_start = u_cout.taken;
      foreach (sent[k])
        sent[k] = u_tx_check.cells[k];
      cycles(600);
      if (rate(u_cin.taken - tx_start, 600) < 1000 || rate(u_cout.taken - rx_start, 600) < 1000)
        sb.fail($sformatf("%s: %0d cells in and %0d out per 1000 cycles, 1000 required", what,
                          rate(u_cin.taken - tx_start, 600), rate(u_cout.taken - rx_start, 600)));
      for (int k = 0; k < PLANES; k++)
        if (k != plane && u_tx_check.cells[k] - sent[k] < 140)
          sb.fail($sformatf("%s: plane %0d sent %0d cells in 600 cycles", what, k, u_tx_check.cells[k] - sent[k]));

      u_link.hold_credits[plane] = 0;
      if (way == 0) begin
        while (sb.cycle < u_link.restart_until[plane])
          cycles(1);
        link_wait_plane_up(plane);
      end else begin
        write_register(TX_MASK_ADDR, 0);
      end
      cycles(600);
      drain();
    end
  end
  note("every plane left the groups after it ran out of credits, once down and once masked");
  figure("failed_plane_resume_cycles", slowest);
  figure("failed_plane_group_spread_cycles", link_spread);
  link_check_spread("failed_plane_transmits");

  link_recover("failed_plane_transmits");
  check_counters("failed_plane_transmits", 0);
  expect_register(LOST_ADDR, 0, "LOST after failed transmit planes");
endtask

// ============================================================================
// CREDIT_PER_CELL and OPEN_GROUP_WAITS
// ============================================================================

// A plane's credits are held back longer than the alignment timeout, from a
// clean state and at a new offset in each attempt. No group may leave the
// transmit planes in part, and none may be released with an erasure.
task automatic link_credit_wait(bit sparse);
  string name;
  int    open_stalls;
  name = sparse ? "sparse_traffic" : "credit_wait";
  open_stalls = 0;
  link_spread_on = 1;

  for (int attempt = 0; attempt < LINK_ATTEMPTS; attempt++) begin
    int    plane;
    int    size;
    string what;
    plane = attempt % PLANES;
    size  = 1 + attempt % 3;
    what  = sparse ? $sformatf("plane %0d held, groups of %0d cells", plane, size)
                   : $sformatf("plane %0d held at offset %0d", plane, attempt);

    u_cout.worst_transit = 0;
    if (sparse) begin
      u_cin.flow_order    = 0;
      u_cin.period        = 1;
      u_cin.period_spread = 0;
      u_cin.burst         = size;
      u_cin.burst_gap     = CLOSE_WAIT + 4 + attempt % 8;
      u_cin.budget        = -1;
      u_cin.enabled       = 1;
    end else begin
      traffic(1);
    end
    cycles(100 + attempt);
    u_link.hold_credits[plane] = 1;
    link_wait_stall(what);
    if (sb.segmenter.open != null)
      open_stalls++;
    cycles(LINK_HOLD);
    u_link.hold_credits[plane] = 0;
    cycles(300);
    drain();
    link_check_spread(what);
  end
  note($sformatf("%0d attempts held the mapper back for longer than the timeout, %0d of them with a group open at cin",
                 LINK_ATTEMPTS, open_stalls));
  figure($sformatf("%s_group_spread_cycles", name), link_spread);

  check_counters(name);
  link_credits_home(name);
endtask

// ============================================================================
// COMPARE_WHILE_PENDING
// ============================================================================

// Every header FIFO is filled while cout is stopped, so the aligner decides
// back to back once it restarts. Then one plane at a time is stalled past the
// timeout, so its late heads are stale and are dropped between decisions.
task automatic link_back_to_back_groups();
  int best;
  best = 0;

  traffic(1);
  cycles(600);
  for (int attempt = 0; attempt < LINK_ATTEMPTS; attempt++) begin
    longint rx_start;
    u_cout.ready_percent = 0;
    cycles(200 + attempt);
    rx_start = u_cout.taken;
    u_cout.ready_percent = 100;
    cycles(200);
    if (rate(u_cout.taken - rx_start, 200) > best)
      best = rate(u_cout.taken - rx_start, 200);
  end
  figure("back_to_back_catch_up_cells_per_kcycle", best);
  if (best == 0)
    sb.fail("no cell left cout after it was stopped");

  sb.counters_exact = 0;
  for (int attempt = 0; attempt < LINK_ATTEMPTS; attempt++) begin
    int plane;
    plane = attempt % PLANES;
    u_link.stall_until[plane] = sb.cycle + TIMEOUT_RESET + 8 + attempt;
    cycles(TIMEOUT_RESET + 8 + attempt + 500);
  end
  note($sformatf("%0d stops of cout and %0d planes stalled past the timeout", LINK_ATTEMPTS, LINK_ATTEMPTS));

  link_recover("back_to_back_groups");
  check_counters("back_to_back_groups", 0);
  expect_register(LOST_ADDR, 0, "LOST after stale heads");
endtask

// ============================================================================
// FLUSH_AT_ONCE
// ============================================================================

// A lone group arrives whole, and one plane's link falls 0 to 15 cycles after
// the last beat, across the decision, the pop and both reads. Every cell of
// the group must leave with its own data.
task automatic link_link_down_during_read();
  int plane_order [PLANES] = '{2, 0, 1, 3, 4};
  int early;
  early = 0;

  traffic(1);
  cycles(300);
  drain();
  sb.counters_exact = 0;
  foreach (plane_order[i]) begin
    int plane;
    plane = plane_order[i];
    for (int offset = 0; offset < LINK_ATTEMPTS; offset++) begin
      int unsigned first_id;
      longint      rx_start;
      int          waited;
      first_id = sb.next_id;
      u_cin.flow_order    = 0;
      u_cin.period        = 1;
      u_cin.period_spread = 0;
      u_cin.burst         = 0;
      u_cin.budget        = DATA_PLANES;
      u_cin.enabled       = 1;
      waited = 0;
      while (!(sb.by_id.exists(first_id) && sb.by_id[first_id].group != null &&
               sb.by_id[first_id].group.beats_seen == PLANES) && waited < 500) begin
        cycles(1);
        waited++;
      end
      if (waited >= 500) begin
        sb.fail($sformatf("plane %0d offset %0d: the lone group never arrived whole", plane, offset));
        return;
      end
      rx_start = u_cout.taken;
      cycles(offset);
      if (u_cout.taken == rx_start)
        early++;
      u_link.restart_until[plane] = sb.cycle + 100;
      cycles(100);
      link_wait_plane_up(plane);

      // The first head after the outage clears the down mark
      u_cin.budget  = 2 * DATA_PLANES;
      u_cin.enabled = 1;
      cycles(200);
    end
  end
  note($sformatf("%0d of %0d links fell before the first cell of their group reached cout",
                 early, PLANES * LINK_ATTEMPTS));

  link_recover("link_down_during_read");
  check_counters("link_down_during_read", 0);
  expect_register(LOST_ADDR, 0, "LOST after links down during a read");
endtask

// ============================================================================
// POP_ON_BUSY_SLOT
// ============================================================================

// Pairs of groups from an idle state, the second 0 to 15 cycles behind the
// first, so the second decision meets every read cycle of the first group.
// The plane latencies are equal in the first round and random in the next.
task automatic link_read_cycle_spacing();
  int best;
  best = 0;

  for (int round = 0; round < 3; round++) begin
    if (round > 0)
      for (int k = 0; k < PLANES; k++)
        u_link.forward_latency[k] = $urandom_range(48, 2);
    for (int gap = 0; gap < LINK_ATTEMPTS; gap++) begin
      u_cin.flow_order    = 0;
      u_cin.period        = 1;
      u_cin.period_spread = 0;
      u_cin.burst         = DATA_PLANES;
      u_cin.burst_gap     = gap;
      u_cin.budget        = 2 * DATA_PLANES;
      u_cin.enabled       = 1;
      cycles(250);
    end
  end
  note($sformatf("%0d pairs of groups, 0 to %0d cycles apart", 3 * LINK_ATTEMPTS, LINK_ATTEMPTS - 1));

  // Groups queued behind a stopped cout leave at the aligner's own pace
  traffic(1, 0, 1);
  cycles(400);
  for (int attempt = 0; attempt < 4; attempt++) begin
    longint rx_start;
    u_cout.ready_percent = 0;
    cycles(300 + attempt);
    rx_start = u_cout.taken;
    u_cout.ready_percent = 100;
    cycles(100);
    if (rate(u_cout.taken - rx_start, 100) > best)
      best = rate(u_cout.taken - rx_start, 100);
  end
  figure("read_spacing_catch_up_cells_per_kcycle", best);

  drain();
  check_counters("read_cycle_spacing");
  link_recover("read_cycle_spacing");
endtask

// ============================================================================
// CREDIT_AT_POP
// ============================================================================

// Every slot of every plane is full while cout is stopped, and the far end
// sends on each returned credit after the shortest link round trip. Each
// freed slot is written again at once. The pop itself can't be seen at the
// ports, so the case shows the shortest round trip that the bench reaches and
// checks that no cell read from a reused slot comes out changed.
task automatic link_credit_after_word1();
  int full;
  full = 0;

  u_far.sending = 1;
  cycles(1000);
  link_round_trip_on = 1;
  for (int attempt = 0; attempt < LINK_ATTEMPTS; attempt++) begin
    longint groups;
    int     still;
    int     waited;
    bit     all_full;
    u_cout.ready_percent = 0;
    still  = 0;
    waited = 0;
    groups = u_far.group_count;
    while (still < 32 && waited < 3000) begin
      cycles(1);
      waited++;
      still  = u_far.group_count == groups ? still + 1 : 0;
      groups = u_far.group_count;
    end
    all_full = 1;
    for (int k = 0; k < PLANES; k++)
      if (u_link.receiver_granted[k] != 0 || u_link.ring_count[k] != 0)
        all_full = 0;
    if (all_full)
      full++;
    cycles(attempt);
    u_cout.ready_percent = 100;
    cycles(300);
  end
  link_round_trip_on = 0;
  note($sformatf("%0d of %0d stops of cout left every slot of every plane full", full, LINK_ATTEMPTS));
  figure("full_buffer_credit_to_cell_cycles", link_round_trip);
  if (full < LINK_ATTEMPTS)
    sb.fail($sformatf("only %0d of %0d stops filled every receive slot", full, LINK_ATTEMPTS));

  cycles(1000);
  drain();
  link_credits_home("credit_after_word1");
endtask

// ============================================================================
// Hooks of the testbench
// ============================================================================

function automatic bit link_case_far(string test);
  return test == "case_reset_minimum_length" || test == "case_credit_after_word1";
endfunction

task automatic link_case_setup(string test, output bit known);
  known = 1;
  case (test)
    "case_reset_minimum_length":    set_latencies(48, 48, 48, 48);
    "case_plane_outage":            set_latencies(8, 48, 8, 48);
    "case_partial_cell_loss":       set_latencies(8, 20, 8, 20);
    "case_failed_plane_transmits":  set_latencies(8, 48, 8, 48);
    "case_credit_wait_whole_group": set_latencies(8, 20, 8, 20);
    "case_sparse_traffic":          set_latencies(4, 48, 4, 48);
    "case_back_to_back_groups":     set_latencies(4, 16, 4, 16);
    "case_link_down_during_read":   set_latencies(8, 16, 8, 16);
    "case_read_cycle_spacing":      set_latencies(12, 12, 12, 12);
    "case_credit_after_word1":      set_latencies(1, 1, 1, 1);
    default:                        known = 0;
  endcase
  if (known)
    u_link.check_overrun = 1;
endtask

task automatic run_link_case(string test, output bit known);
  known = 1;
  case (test)
    "case_reset_minimum_length":    link_reset_minimum_length();
    "case_plane_outage":            link_plane_outage();
    "case_partial_cell_loss":       link_partial_cell_loss();
    "case_failed_plane_transmits":  link_failed_plane_transmits();
    "case_credit_wait_whole_group": link_credit_wait(0);
    "case_sparse_traffic":          link_credit_wait(1);
    "case_back_to_back_groups":     link_back_to_back_groups();
    "case_link_down_during_read":   link_link_down_during_read();
    "case_read_cycle_spacing":      link_read_cycle_spacing();
    "case_credit_after_word1":      link_credit_after_word1();
    default:                        known = 0;
  endcase
endtask
