// ----------------------------------------------------------------------------
// fairmont_sar_align_cases.svh : aligner traces
// ----------------------------------------------------------------------------

// ==========================================================================
// Helpers
// ==========================================================================

// Forward latency set per plane, late planes at late_latency
task automatic align_latencies(bit [4:0] late, int early_latency, int late_latency);
  for (int k = 0; k < PLANES; k++) begin
    u_link.forward_latency[k] = late[k] ? late_latency : early_latency;
    u_link.return_latency[k]  = $urandom_range(16, 8);
  end
endtask

// Groups of random flows back to back, from rest. Returns the first index.
task automatic align_send(int groups, output longint first);
  if (sb.segmenter.open != null)
    sb.fail("a group was still open before a lone send");
  first = sb.segmenter.group_count;
  u_cin.flow_order    = 0;
  u_cin.period        = 1;
  u_cin.period_spread = 0;
  u_cin.burst         = 0;
  u_cin.budget        = 4 * groups;
  u_cin.enabled       = 1;
  while (u_cin.budget != 0)
    cycles(1);
endtask

task automatic align_wait_delivered(int limit, output int waited);
  waited = 0;
  while (sb.outstanding() > 0 && waited < limit) begin
    cycles(1);
    waited++;
  end
endtask

// At rest every transmitter holds all 32 slots of its receiver again
task automatic align_credits_home(string what);
  for (int k = 0; k < PLANES; k++) begin
    int held;
    held = far_mode ? u_far.credits[k] : u_link.transmitter_credits[k];
    if (held != RX_SLOTS)
      sb.fail($sformatf("%s: plane %0d transmitter holds %0d credits at rest, %0d expected",
                        what, k, held, RX_SLOTS));
  end
endtask

// Faults over: traffic at full rate both ways, then a complete drain
task automatic align_full_rate(string what);
  longint tx_start;
  longint rx_start;
  int     tx_rate;
  int     rx_rate;
  int     window;
  window = 2000;

  if (far_mode)
    u_far.sending = 1;
  traffic(far_mode ? 4 : 1);
  cycles(1000);

  tx_start = far_mode ? u_far.cells_made : u_cin.taken;
  rx_start = u_cout.taken;
  cycles(window);
  tx_rate = rate((far_mode ? u_far.cells_made : u_cin.taken) - tx_start, window);
  rx_rate = rate(u_cout.taken - rx_start, window);
  note($sformatf("%s: %0d cells sent and %0d delivered per 1000 cycles", what, tx_rate, rx_rate));
  if (tx_rate < 1000 || rx_rate < 1000)
    sb.fail($sformatf("%s: %0d cells sent and %0d delivered per 1000 cycles, 1000 required",
                      what, tx_rate, rx_rate));

  drain();
  align_credits_home(what);
endtask

task automatic align_expect_marks(bit [4:0] marks, string what);
  logic [31:0] status;
  read_register(STATUS_ADDR, status);
  if ((status[14:10] & marks) != marks)
    sb.fail($sformatf("STATUS %08h: %s, down marks %05b expected", status, what, marks));
  else
    note($sformatf("STATUS %08h: %s", status, what));
endtask

// Far groups from first on that the receiver must see erased on the planes
task automatic align_plan_erased(longint first, int count, bit [4:0] planes);
  for (longint index = first; index < first + count; index++)
    for (int k = 0; k < PLANES; k++)
      if (planes[k])
        sb.plan(index, k, FAULT_ERASED, 0);
endtask

task automatic align_unplan(longint first, longint last);
  for (longint index = first; index < last; index++)
    for (int k = 0; k < PLANES; k++)
      sb.fault_kind.delete(sb.fault_key(index, k));
endtask

// ==========================================================================
// Down marks
// ==========================================================================

// Two planes marked down by a timeout must still wait for their cells of the
// next group, since two erasures lose both.
task automatic align_down_plane_wait();
  longint first;
  longint next;
  int     waited;
  int     late [4] = '{18, 28, 38, 48};

  foreach (late[trial]) begin
    u_link.forward_latency[1] = late[trial];
    u_link.forward_latency[2] = late[trial];
    cycles(100);

    sb.plan(sb.segmenter.group_count, 1, FAULT_DROP, 0);
    sb.plan(sb.segmenter.group_count, 2, FAULT_DROP, 0);
    align_send(1, first);
    cycles(int'(TIMEOUT_RESET) + 200);
    align_expect_marks(5'b00110, $sformatf("group %0d timed out on planes 1 and 2", first));

    align_send(1, next);
    align_wait_delivered(int'(TIMEOUT_RESET) + 100, waited);
    if (sb.outstanding() > 0) begin
      sb.report_missing();
      sb.fail($sformatf("group %0d lost cells of down-marked planes 1 and 2 that were %0d cycles behind",
                        next, late[trial] - 6));
    end
    note($sformatf("group %0d delivered %0d cycles after its last cell, planes 1 and 2 %0d cycles late",
                   next, waited, late[trial] - 6));
    drain();
    align_expect_marks(5'b00000, "marks cleared by the late cells");
  end
  check_counters("down planes waited for");
  align_full_rate("after two down-marked planes");
endtask

// A down-marked plane beside a masked or link-down plane must wait as well
task automatic align_down_plane_beside_mask();
  longint first;
  longint next;
  int     waited;
  int     late [3] = '{20, 32, 44};

  foreach (late[trial]) begin
    u_link.forward_latency[1] = late[trial];
    cycles(100);
    sb.plan(sb.segmenter.group_count, 1, FAULT_DROP, 0);
    align_send(1, first);
    cycles(int'(TIMEOUT_RESET) + 200);
    align_expect_marks(5'b00010, $sformatf("group %0d timed out on plane 1", first));

    write_register(RX_MASK_ADDR, 32'h04);
    align_send(1, next);
    align_wait_delivered(int'(TIMEOUT_RESET) + 100, waited);
    if (sb.outstanding() > 0) begin
      sb.report_missing();
      sb.fail($sformatf("group %0d lost the cell of down-marked plane 1, %0d cycles late, beside masked plane 2",
                        next, late[trial] - 6));
    end
    note($sformatf("group %0d with plane 2 masked delivered %0d cycles after its last cell", next, waited));
    drain();
    write_register(RX_MASK_ADDR, 0);
  end
  check_counters("down plane beside a receive mask");

  // Plane 2 link down in place of the mask
  sb.plan(sb.segmenter.group_count, 1, FAULT_DROP, 0);
  align_send(1, first);
  cycles(int'(TIMEOUT_RESET) + 200);
  u_link.restart_until[2] = sb.cycle + 100000;
  cycles(200);
  align_expect_marks(5'b00110, "plane 1 timed out and plane 2 link down");
  align_send(1, next);
  align_wait_delivered(int'(TIMEOUT_RESET) + 100, waited);
  if (sb.outstanding() > 0) begin
    sb.report_missing();
    sb.fail($sformatf("group %0d lost the cell of down-marked plane 1 beside link-down plane 2", next));
  end
  drain();
  u_link.restart_until[2] = sb.cycle;
  cycles(400);
  expect_register(LOST_ADDR, 0, "LOST after a down plane beside a down link");
  check_counters("down plane beside a down link", 0);
  align_full_rate("after a down plane beside masked planes");
endtask

// ==========================================================================
// Failed cells
// ==========================================================================

// A broken sequence field puts the label of a failed cell 1 to 64 groups
// ahead. The next group then loses a second plane on top of the fault planned
// for it, and its cell is dropped instead of rebuilt.
task automatic align_sequence_bit_faults(string what);
  int others [3] = '{0, 1, 3};

  traffic(1);
  cycles(500);
  for (int field_bit = 22; field_bit <= 28; field_bit++)
    for (int round = 0; round < 2; round++) begin
      longint index;
      index = sb.segmenter.group_count + 6;
      while (index[field_bit - 22])
        index++;
      sb.plan(index, 2, FAULT_HEADER, field_bit);
      sb.plan(index + 1, others[(field_bit + round) % 3], FAULT_DROP, 0);
      wait_group(index + (1 << (field_bit - 22)) + 8);
    end
  cycles(400);
  drain();
  note($sformatf("%s: 14 failed cells with a sequence %0d to %0d groups ahead", what, 1, 64));
endtask

task automatic align_check_error_sequence_bits();
  align_sequence_bit_faults("plane 2 earliest");
  check_counters("failed cells with a wrong sequence");
  align_full_rate("after failed cells with a wrong sequence");
endtask

// Plane 2 comes last, so each of its cells finds an empty queue
task automatic align_failed_first_cell();
  longint first;
  longint filler;

  align_sequence_bit_faults("plane 2 latest");
  check_counters("failed first cells at full rate");

  for (int field_bit = 22; field_bit <= 23; field_bit++)
    for (int round = 0; round < 2; round++) begin
      filler = sb.segmenter.group_count;
      while (filler[field_bit - 22]) begin
        align_send(1, filler);
        cycles(100);
        filler = sb.segmenter.group_count;
      end
      sb.plan(sb.segmenter.group_count, 2, FAULT_HEADER, field_bit);
      sb.plan(sb.segmenter.group_count + 1, round == 0 ? 0 : 3, FAULT_DROP, 0);
      align_send(2, first);
      cycles(int'(TIMEOUT_RESET) + 200);
      drain();
    end
  note("4 lone pairs with a failed first cell on plane 2");
  check_counters("failed first cells in lone pairs");
  align_full_rate("after failed first cells");
endtask

// Transmit mask on plane 0 for a gap of groups, and the first cell after the
// gap fails. The receiver can't know the gap, so no stored sequence helps.
// Gaps stay below 512 groups, the reach of the transmit checker.
task automatic align_failed_cell_after_mask_gap();
  int gaps [6] = '{0, 8, 40, 280, 1000, 2000};

  sb.counters_exact = 0;
  traffic(1);
  cycles(500);
  foreach (gaps[i]) begin
    bit          found;
    logic [9:0]  seq;
    longint      index;
    logic [31:0] status;
    found  = 0;
    seq    = '0;
    status = '0;

    // First beat on ptx0 after a quiet spell, found while the mask is set
    fork
      begin
        longint last;
        last = sb.cycle;
        while (!found && sb.cycle - last < gaps[i] + 2000) begin
          cycles(1);
          if (ptx_valid[0] && ptx_first[0]) begin
            if (sb.cycle - last > 8) begin
              found = 1;
              seq   = ptx_hdr[0][31:22];
            end
            last = sb.cycle;
          end
        end
      end
      begin
        write_register(TX_MASK_ADDR, 32'h01);
        cycles(gaps[i]);
        if (gaps[i] > 200)
          read_register(STATUS_ADDR, status);
        write_register(TX_MASK_ADDR, 0);
      end
    join

    if (!found) begin
      sb.fail($sformatf("no cell on plane 0 after a mask of %0d cycles", gaps[i]));
      return;
    end
    index = sb.segmenter.group_count - 1;
    while (index[9:0] != seq)
      index--;
    sb.plan(index, 0, FAULT_DATA, $urandom_range(511));
    note($sformatf("plane 0 masked %0d cycles, first cell after it (group %0d, sequence %0d) fails, STATUS %08h",
                   gaps[i], index, seq, status));
    cycles(800);
  end
  drain();
  expect_register(LOST_ADDR, 0, "LOST after failed cells behind mask gaps");
  check_counters("failed cells behind mask gaps", 0);
  align_full_rate("after mask gaps");
endtask

// Plane 2 cell of group A arrives after A was released under a receive mask
// and fails. Group B loses plane 0, so a wrong label on the late cell costs
// the cell of B that should be rebuilt.
task automatic align_failed_late_cell();
  longint group_a;
  longint group_b;
  int     waited;
  logic [31:0] status;

  for (int offset = 0; offset < 16; offset++) begin
    u_link.stall_until[2] = sb.cycle + 100000;
    sb.plan(sb.segmenter.group_count, 2, FAULT_DATA, $urandom_range(511));
    align_send(1, group_a);
    write_register(RX_MASK_ADDR, 32'h04);
    align_wait_delivered(400, waited);
    if (sb.outstanding() > 0) begin
      sb.fail($sformatf("group %0d not released after plane 2 was masked", group_a));
      return;
    end
    write_register(RX_MASK_ADDR, 0);
    if (offset == 0)
      read_register(STATUS_ADDR, status);

    sb.plan(sb.segmenter.group_count, 0, FAULT_DROP, 0);
    align_send(1, group_b);
    cycles(30);
    u_link.stall_until[2] = sb.cycle + offset;
    align_wait_delivered(int'(TIMEOUT_RESET) + 200, waited);
    if (sb.outstanding() > 0) begin
      sb.report_missing();
      sb.fail($sformatf("group %0d lost a cell after the late failed cell of group %0d (offset %0d)",
                        group_b, group_a, offset));
    end
    drain();
  end
  note($sformatf("16 late failed cells after an unmask, STATUS %08h after the first unmask", status));
  check_counters("late failed cells");
  align_full_rate("after late failed cells");
endtask

// ==========================================================================
// Timer
// ==========================================================================

// Every cell of a group lost in the fabric. Later heads are only ahead.
task automatic align_group_lost_on_all_planes();
  longint first;
  longint index;
  int     waited;
  int     worst;
  int     gaps [4] = '{0, 20, 100, 400};

  traffic(1);
  cycles(500);
  for (int trial = 0; trial < 6; trial++) begin
    index = sb.segmenter.group_count + 4 + $urandom_range(4);
    for (int k = 0; k < PLANES; k++) begin
      sb.plan(index, k, FAULT_DROP, 0);
      if (trial % 2 == 1)
        sb.plan(index + 1, k, FAULT_DROP, 0);
    end
    wait_group(index + 100);
  end
  drain();
  check_counters("groups lost on all planes at full rate");

  worst = 0;
  foreach (gaps[i]) begin
    for (int k = 0; k < PLANES; k++)
      sb.plan(sb.segmenter.group_count, k, FAULT_DROP, 0);
    align_send(1, first);
    cycles(gaps[i]);
    align_send(1, index);
    align_wait_delivered(int'(TIMEOUT_RESET) + 200, waited);
    if (sb.outstanding() > 0) begin
      sb.report_missing();
      sb.fail($sformatf("group %0d not delivered %0d cycles after group %0d was lost on every plane",
                        index, waited, first));
    end
    if (waited > worst)
      worst = waited;
    drain();
  end
  note($sformatf("lone group after a group lost on every plane: delivered within %0d cycles", worst));
  figure("group_after_lost_group_cycles", worst);
  check_counters("lone groups after a lost group");
  align_full_rate("after groups lost on all planes");
endtask

// Stale cells dropped, then an idle link. No empty group may be released.
task automatic align_stale_then_idle();
  int stops [PLANES] = '{40, 120, 200, 280, 360};
  int stall;
  stall = 450;

  sb.counters_exact = 0;
  for (int plane = 0; plane < PLANES; plane++) begin
    logic [31:0] start_counts [12];
    logic [31:0] end_counts [12];
    logic [31:0] status;
    logic [15:0] addresses [12];
    for (int k = 0; k < PLANES; k++) begin
      addresses[k]     = ERASED_ADDR + 16'(4 * k);
      addresses[5 + k] = CHECK_ERR_ADDR + 16'(4 * k);
    end
    addresses[10] = LOST_ADDR;
    addresses[11] = RX_CELLS_ADDR;

    traffic(1);
    cycles(400);
    u_link.stall_until[plane] = sb.cycle + stall;
    cycles(stops[plane]);
    u_cin.enabled = 0;
    cycles(stall - stops[plane] + 150);
    stop_traffic();
    cycles(100);
    if (sb.outstanding() > 0) begin
      sb.report_missing();
      sb.fail($sformatf("cells missing after the stale cells of plane %0d", plane));
    end

    foreach (addresses[i])
      read_register(addresses[i], start_counts[i]);
    cycles(5 * int'(TIMEOUT_RESET));
    foreach (addresses[i])
      read_register(addresses[i], end_counts[i]);
    read_register(STATUS_ADDR, status);
    foreach (addresses[i])
      if (end_counts[i] != start_counts[i])
        sb.fail($sformatf("register %04h went from %0d to %0d while the links were idle after stale cells on plane %0d",
                          addresses[i], start_counts[i], end_counts[i], plane));
    note($sformatf("plane %0d held %0d cycles, cin stopped after %0d, idle for %0d cycles: STATUS %08h, ERASED%0d %0d",
                   plane, stall, stops[plane], 5 * TIMEOUT_RESET, status, plane, end_counts[plane]));
  end
  expect_register(LOST_ADDR, 0, "LOST after stale cells and idle links");
  align_full_rate("after stale cells and idle links");
  check_counters("stale then idle", 0);
endtask

// The far end skips groups while plane 0 is down. The next heads of planes 1
// to 4 are far and no three agree, so only the timer can move on.
task automatic align_far_heads_after_skip();
  int          jumps [2] = '{100, 700};
  logic [31:0] status;

  u_far.down_inactive = 1;
  u_far.sending = 1;
  traffic(4);
  cycles(2000);
  read_register(STATUS_ADDR, status);
  if (status[15] !== 1'b1)
    sb.fail($sformatf("STATUS %08h: not synchronized on the far end", status));

  sb.counters_exact = 0;
  u_link.restart_until[0] = sb.cycle + 1000000;
  cycles(400);
  foreach (jumps[i]) begin
    longint index;
    longint groups_start;
    longint rx_start;
    sb.unsettle(3000);
    index = sb.far_groups;
    u_far.next_seq = u_far.next_seq + 10'(jumps[i]);
    sb.plan(index, 3, FAULT_DROP, 0);
    sb.plan(index, 4, FAULT_DROP, 0);
    note($sformatf("far end skips %0d groups from group %0d, planes 3 and 4 lose the next", jumps[i], index));
    cycles(3000);

    groups_start = u_far.group_count;
    rx_start     = u_cout.taken;
    cycles(1000);
    read_register(STATUS_ADDR, status);
    note($sformatf("after the skip: %0d far groups and %0d cells delivered in 1000 cycles, STATUS %08h",
                   u_far.group_count - groups_start, u_cout.taken - rx_start, status));
    if (u_far.group_count - groups_start < 240 || u_cout.taken - rx_start < 960)
      sb.fail($sformatf("far heads after a skip of %0d groups: %0d groups sent and %0d cells delivered in 1000 cycles",
                        jumps[i], u_far.group_count - groups_start, u_cout.taken - rx_start));
  end

  u_link.restart_until[0] = sb.cycle;
  cycles(800);
  align_full_rate("after far heads");
  check_counters("far heads after a skip", 0);
endtask

// ==========================================================================
// Synchronisation
// ==========================================================================

// Far end restarts with the given planes down and masked at its transmitter.
// The receiver must synchronise on the planes that deliver.
task automatic align_restart_far(bit [4:0] down, bit [4:0] masked, int plane, string what,
                                 int start = -1);
  longint      first;
  longint      groups_start;
  longint      rx_start;
  logic [31:0] status;
  int          span;
  span = 3000;

  sb.unsettle(CORE_RESET_MIN + 2500);
  u_far.powered = 0;
  for (int k = 0; k < PLANES; k++)
    if (down[k])
      u_link.restart_until[k] = sb.cycle + 1000000;
  cycles(CORE_RESET_MIN + 20);
  u_far.tx_mask  = masked;
  u_far.next_seq = start < 0 ? 10'($urandom_range(1023)) : 10'(start);
  first = sb.far_groups;
  align_plan_erased(first, span, down | masked);
  u_far.powered = 1;
  cycles(2500);

  read_register(STATUS_ADDR, status);
  groups_start = u_far.group_count;
  rx_start     = u_cout.taken;
  cycles(1000);
  note($sformatf("%s: STATUS %08h, %0d far groups and %0d cells delivered in 1000 cycles",
                 what, status, u_far.group_count - groups_start, u_cout.taken - rx_start));
  if (status[15] !== 1'b1)
    sb.fail($sformatf("STATUS %08h: not synchronized with %s", status, what));
  if (u_far.group_count - groups_start < 240 || u_cout.taken - rx_start < 200)
    sb.fail($sformatf("%s: %0d far groups sent and %0d cells of plane %0d delivered in 1000 cycles",
                      what, u_far.group_count - groups_start, u_cout.taken - rx_start, plane));
  if (sb.far_groups - first > span)
    sb.fail("more far groups than erasures planned");

  u_far.sending = 0;
  cycles(300);
  align_unplan(sb.far_groups, first + span);
  drain();

  sb.unsettle(CORE_RESET_MIN + 400);
  u_far.powered = 0;
  for (int k = 0; k < PLANES; k++)
    u_link.restart_until[k] = sb.cycle;
  u_far.tx_mask = '0;
  cycles(CORE_RESET_MIN + 20);
  u_far.powered = 1;
  u_far.sending = 1;
  cycles(1500);
endtask

task automatic align_resync_one_plane();
  u_far.down_inactive = 1;
  u_far.sending = 1;
  traffic(4);
  cycles(1500);
  sb.counters_exact = 0;

  // One plane up
  align_restart_far(5'b11011, 5'b00000, 2, "plane 2 the only link up");

  // Plane 0 down and planes 1 and 3 masked at the far end leave four live
  // planes, of which only 2 and 4 deliver.
  align_restart_far(5'b00001, 5'b01010, 2, "plane 0 down, planes 1 and 3 masked at the far end");

  // Plane 2 live but silent, its last cell half the sequence space away from
  // the new ones, so the oldest-head search must pass over it
  align_restart_far(5'b00001, 5'b00110, 3, "plane 0 down, planes 1 and 2 masked at the far end",
                    (int'(u_far.next_seq) + 512) % 1024);

  expect_register(STATUS_ADDR, 32'h0000_83FF, "STATUS after every plane came back");
  align_full_rate("after one-plane synchronisation");
  check_counters("resync on one plane", 0);
endtask

// ==========================================================================
// Hooks
// ==========================================================================

function automatic bit align_case_far(string test);
  return test == "case_far_heads_after_skip" || test == "case_resync_one_plane";
endfunction

task automatic align_case_setup(string test, output bit known);
  known = 1;
  case (test)
    "case_down_plane_wait":            align_latencies(5'b00110, 6, 18);
    "case_down_plane_beside_mask":     align_latencies(5'b00010, 6, 20);
    "case_check_error_sequence_bits":  align_latencies(5'b11011, 4, 30);
    "case_failed_first_cell":          align_latencies(5'b00100, 8, 40);
    "case_failed_cell_after_mask_gap": set_latencies(8, 16, 8, 16);
    "case_failed_late_cell":           set_latencies(8, 16, 8, 16);
    "case_group_lost_on_all_planes":   set_latencies(8, 40, 8, 40);
    "case_stale_then_idle":            set_latencies(8, 20, 8, 20);
    "case_far_heads_after_skip":       set_latencies(8, 16, 8, 16);
    "case_resync_one_plane":           set_latencies(8, 16, 8, 16);
    default:                           known = 0;
  endcase
endtask

task automatic run_align_case(string test, output bit known);
  known = 1;
  case (test)
    "case_down_plane_wait":            align_down_plane_wait();
    "case_down_plane_beside_mask":     align_down_plane_beside_mask();
    "case_check_error_sequence_bits":  align_check_error_sequence_bits();
    "case_failed_first_cell":          align_failed_first_cell();
    "case_failed_cell_after_mask_gap": align_failed_cell_after_mask_gap();
    "case_failed_late_cell":           align_failed_late_cell();
    "case_group_lost_on_all_planes":   align_group_lost_on_all_planes();
    "case_stale_then_idle":            align_stale_then_idle();
    "case_far_heads_after_skip":       align_far_heads_after_skip();
    "case_resync_one_plane":           align_resync_one_plane();
    default:                           known = 0;
  endcase
endtask
