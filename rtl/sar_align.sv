// ----------------------------------------------------------------------------
// sar_align.sv : group alignment across the five receive planes
// ----------------------------------------------------------------------------

module sar_align
  import sar_pkg::*;
#(
  parameter int NUM_FLOWS = 32
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [PLANES-1:0]             plane_mask,
  input  logic [PLANES-1:0]             plane_up,
  input  logic [15:0]                   timeout,
  input  logic                          stop,

  input  logic [PLANES-1:0]             head_valid,
  input  logic [PLANES-1:0][SEQ_W-1:0]  head_seq,
  input  logic [PLANES-1:0][FLOW_W-1:0] head_flow,
  input  logic [PLANES-1:0]             head_erased,
  input  logic [PLANES-1:0]             head_guess,
  input  logic [PLANES-1:0][SLOT_W:0]   queue_fill,
  output logic [PLANES-1:0]             pop,
  output logic [PLANES-1:0]             pop_read,

  output logic                          phase,
  output logic                          read_en,
  output logic                          read_word,
  output logic [PLANES-1:0]             plane_down,
  output logic [PLANES-1:0]             plane_held,

  output logic                          group_valid,
  output logic [PLANES-1:0]             group_erased,
  output logic [3:0]                    group_keep,
  output logic [3:0][FLOW_W-1:0]        group_flow,

  output logic                          synced,
  output logic [SEQ_W-1:0]              expected,
  output logic [PLANES-1:0]             erased_count,
  output logic                          rebuilt,
  output logic [2:0]                    lost
);

  localparam logic [FLOW_W-1:0] FLOW_LIMIT = FLOW_W'(NUM_FLOWS);
  localparam logic [SEQ_W-1:0]  AHEAD_MAX  = SEQ_W'(64);
  localparam logic [SEQ_W-1:0]  STALE_MIN  = SEQ_W'(960);

  logic              rst_q;
  logic [PLANES-1:0] mask;

  always_ff @(posedge clk)
    rst_q <= rst;

  // registered as in the planes, so that both act on a mask change together
  always_ff @(posedge clk) begin
    if (rst_q)
      mask <= '0;
    else
      mask <= plane_mask;
  end

  // ==========================================================================
  // Phase
  // ==========================================================================

  logic compare;
  logic high_due;

  always_ff @(posedge clk) begin
    if (rst_q)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // decisions are taken in phase 0 so that the read follows in phase 1
  assign compare = ~phase;

  // ==========================================================================
  // Head classification
  // ==========================================================================

  logic [PLANES-1:0]            live;
  logic [PLANES-1:0]            has_head;
  logic [PLANES-1:0]            empty;
  logic [PLANES-1:0]            present;
  logic [PLANES-1:0]            ahead;
  logic [PLANES-1:0]            stale;
  logic [PLANES-1:0]            far;
  logic [PLANES-1:0]            good;
  logic [PLANES-1:0]            bad;
  logic [PLANES-1:0][SEQ_W-1:0] distance;

  always_comb begin
    for (int k = 0; k < PLANES; k++) begin
      live[k]     = ~mask[k] & plane_up[k];
      has_head[k] = live[k] & head_valid[k];
      empty[k]    = live[k] & ~head_valid[k];
      distance[k] = head_seq[k] - expected;
      present[k]  = has_head[k] & (head_seq[k] == expected);
      ahead[k]    = has_head[k] & (distance[k] != '0) & (distance[k] <= AHEAD_MAX);
      stale[k]    = has_head[k] & (distance[k] >= STALE_MIN);
      far[k]      = has_head[k] & ~present[k] & ~ahead[k] & ~stale[k];
      good[k]     = present[k] & ~head_erased[k];
      bad[k]      = present[k] & head_erased[k];
    end
  end

  // ==========================================================================
  // Agreement between heads
  // ==========================================================================

  logic [2:0]              live_count;
  logic [2:0]              quorum;
  logic [PLANES-1:0][2:0]  votes;
  logic [PLANES-1:0]       agree;
  logic [PLANES-1:0]       behind;
  logic [PLANES-1:0]       leads;
  logic [PLANES-1:0]       lowest;
  logic [PLANES-1:0]       oldest;
  logic [SEQ_W-1:0]        agreed_seq;
  logic [SEQ_W-1:0]        jump_seq;
  logic [SEQ_W-1:0]        oldest_seq;
  logic [SEQ_W-1:0]        pair_distance;

  // with fewer than three live planes every live plane has to agree
  always_comb begin
    live_count = '0;
    for (int k = 0; k < PLANES; k++)
      live_count = live_count + 3'(live[k]);
    quorum = (live_count < 3'd3) ? live_count : 3'd3;

    for (int k = 0; k < PLANES; k++) begin
      votes[k] = '0;
      for (int j = 0; j < PLANES; j++)
        votes[k] = votes[k] + 3'(has_head[j] & (head_seq[j] == head_seq[k]));
      agree[k] = has_head[k] & (votes[k] >= quorum);
    end
  end

  // the oldest heads, each up to 64 behind another plane's head
  always_comb begin
    behind        = '0;
    leads         = '0;
    pair_distance = '0;
    for (int k = 0; k < PLANES; k++) begin
      for (int j = k + 1; j < PLANES; j++) begin
        pair_distance = head_seq[j] - head_seq[k];
        if (has_head[j] && has_head[k]) begin
          if (pair_distance != '0 && pair_distance <= AHEAD_MAX) begin
            behind[k] = 1'b1;
            leads[j]  = 1'b1;
          end
          if (pair_distance >= STALE_MIN) begin
            behind[j] = 1'b1;
            leads[k]  = 1'b1;
          end
        end
      end
    end
    lowest = behind & ~leads;
  end

  // the head that every other head is at most the ahead window in front of
  always_comb begin
    for (int k = 0; k < PLANES; k++) begin
      oldest[k] = has_head[k];
      for (int j = 0; j < PLANES; j++)
        if (j != k && has_head[j] && SEQ_W'(head_seq[j] - head_seq[k]) > AHEAD_MAX)
          oldest[k] = 1'b0;
    end
  end

  always_comb begin
    agreed_seq = '0;
    jump_seq   = '0;
    oldest_seq = '0;
    for (int k = PLANES - 1; k >= 0; k--) begin
      if (agree[k])
        agreed_seq = head_seq[k];
      if (agree[k] && far[k])
        jump_seq = head_seq[k];
      if (oldest[k])
        oldest_seq = head_seq[k];
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic [15:0]       waited;
  logic              timed_out;
  logic              evidence;
  logic              running;
  logic [PLANES-1:0] lapsed;
  logic [PLANES-1:0] lag_expired;
  logic              holding;
  logic [PLANES-1:0] firm_erased;
  logic [PLANES-1:0] doubtful;
  logic [PLANES-1:0] erasure;
  logic [PLANES-1:0] beside;
  logic [PLANES-1:0] settled;
  logic [2:0]        present_count;
  logic              quorate;
  logic [PLANES-1:0] erased;
  logic              ready;
  logic              jump;
  logic              found;
  logic              all_heads;
  logic              release_group;
  logic              give_up;
  logic              take_oldest;
  logic              set_expected;
  logic [PLANES-1:0] drop;

  assign evidence  = |(present | ahead);
  assign lapsed    = empty & {PLANES{timed_out}};
  assign jump      = |(agree & far);
  assign found     = |agree;
  assign all_heads = (live_count != '0) & ~|empty;

  // A down-marked plane without a head, or a failed cell that took the
  // expected sequence on an empty queue, may still have its real cell on the
  // way. Alone it is erased at once. Beside any other erasure it is waited
  // for up to its own lag bound, since two erasures lose the data cells. A
  // plane is only counted beside another that is erased or doubtful itself.
  assign firm_erased = ~live | ahead | far | (bad & ~head_guess) | lapsed;
  assign doubtful    = (empty & plane_down) | (bad & head_guess);
  assign erasure     = ~live | ahead | far | bad | lapsed | (empty & plane_down);

  always_comb begin
    for (int k = 0; k < PLANES; k++)
      beside[k] = |(erasure & ~(PLANES'(1) << k));
  end

  assign settled = (~beside & {PLANES{~holding}}) | lag_expired | {PLANES{timed_out}};
  assign erased  = firm_erased | (doubtful & settled);
  assign ready   = &(good | erased);

  always_comb begin
    present_count = '0;
    for (int k = 0; k < PLANES; k++)
      present_count = present_count + 3'(present[k]);
  end

  // A far head on a plane that the quorum has left behind is dropped with
  // the group, since a held head would keep its slots and stall the link.
  assign quorate = present_count >= 3'd3;

  assign release_group = compare & synced & ~|stale & ~jump & ready & evidence
                       & ~stop & ~high_due;

  // When the timeout finds only far heads, they are dropped and the
  // sequence is given up, or the far end's skip would hold every buffer.
  // Without agreement by the timeout, the oldest head is taken, since a
  // plane masked only at the far end keeps the quorum out of reach.
  assign give_up      = compare & synced & timed_out & ~evidence & ~|stale & ~jump;
  assign take_oldest  = compare & ~synced & ~found & timed_out & |oldest;
  assign set_expected = compare & (synced ? ~|stale & jump : found | take_oldest);

  // Without agreement the search waits for a head on every live plane, or
  // for the timeout, before it drops heads, so that a plane that missed the
  // first group does not cost the others theirs.
  always_comb begin
    drop = '0;
    if (compare) begin
      if (synced)
        drop = give_up ? far : stale;
      else if (!found && !take_oldest && (all_heads || timed_out))
        drop = |lowest ? lowest : has_head;
    end
  end

  // ==========================================================================
  // Expected sequence, timeout and down marks
  // ==========================================================================

  logic restart;

  assign running = |has_head;
  assign restart = release_group | set_expected | give_up;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      expected <= '0;
      synced   <= 1'b0;
    end else begin
      if (release_group)
        expected <= expected + 1'b1;
      else if (set_expected)
        expected <= synced ? jump_seq : (found ? agreed_seq : oldest_seq);

      if (plane_up == '0 || give_up)
        synced <= 1'b0;
      else if (set_expected)
        synced <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || !running || restart) begin
      waited    <= '0;
      timed_out <= 1'b0;
    end else begin
      if (waited != '1)
        waited <= waited + 1'b1;
      timed_out <= waited >= timeout;
    end
  end

  // Once a group waits for a doubtful plane, every doubtful plane of it
  // waits for its bound, so that planes late together are not erased one
  // cycle before their cells.
  always_ff @(posedge clk) begin
    if (rst_q || !running || restart)
      holding <= 1'b0;
    else if (compare && synced && |(doubtful & ~erased))
      holding <= 1'b1;
  end

  // A plane that is not up stays marked until its first head arrives. The
  // marks of live planes are cleared on synchronisation, so that planes still
  // on their way are waited for.
  always_ff @(posedge clk) begin
    if (rst_q)
      plane_down <= '0;
    else if (set_expected && !synced)
      plane_down <= ~plane_up;
    else
      plane_down <= ~plane_up
                  | (plane_down & ~head_valid)
                  | (lapsed & {PLANES{release_group}});
  end

  // A failed cell on a marked plane is kept only while the group waits for it
  assign plane_held = plane_down & {PLANES{holding}};

  // ==========================================================================
  // Group age and lag bounds
  // ==========================================================================

  localparam int               AGE_W     = 7;
  localparam int               FILL_W    = SLOT_W + 1;
  localparam logic [AGE_W-1:0] FILL_TIME = AGE_W'(28);
  localparam logic [AGE_W-1:0] LAG_MAX   = AGE_W'(96);

  logic [PLANES-1:0][FILL_W-1:0] live_fill;
  logic [FILL_W-1:0]             upper_pair;
  logic [FILL_W-1:0]             lower_pair;
  logic [FILL_W-1:0]             four_deepest;
  logic [FILL_W-1:0]             deepest;
  logic                          anchored;
  logic [AGE_W-1:0]              anchor_age;
  logic [AGE_W-1:0]              backlog;
  logic [AGE_W-1:0]              age;
  logic [AGE_W-1:0]              lag;
  logic [AGE_W-1:0]              bound;
  logic [FILL_W-1:0]             bound_depth;
  logic                          from_idle;
  logic                          clean_start;
  logic [PLANES-1:0]             valid_q;
  logic [PLANES-1:0]             measure;
  logic [PLANES-1:0]             raise;
  logic [PLANES-1:0][AGE_W-1:0]  wait_limit;
  logic [PLANES-1:0][FILL_W-1:0] deep_limit;
  logic                          settling;

  always_comb begin
    for (int k = 0; k < PLANES; k++)
      live_fill[k] = live[k] ? queue_fill[k] : '0;
    upper_pair   = (live_fill[1] > live_fill[0]) ? live_fill[1] : live_fill[0];
    lower_pair   = (live_fill[3] > live_fill[2]) ? live_fill[3] : live_fill[2];
    four_deepest = (lower_pair > upper_pair) ? lower_pair : upper_pair;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      deepest <= '0;
    else
      deepest <= (live_fill[4] > four_deepest) ? live_fill[4] : four_deepest;
  end

  // A guess may be a late cell of an older group, so the group's age counts
  // from its first head that is not a guess
  assign anchored = |((present | ahead) & ~head_guess);

  always_ff @(posedge clk) begin
    if (rst_q || !running || restart)
      anchor_age <= '0;
    else if ((anchored || anchor_age != '0) && anchor_age != '1)
      anchor_age <= anchor_age + 1'b1;
  end

  // Cells take four beats, so a queue of n entries holds a head at least
  // 4 x (n - 1) cycles old. The count covers a group that finds the queues
  // empty.
  assign backlog     = (deepest == '0) ? '0 : AGE_W'({deepest - 1'b1, 2'b00});
  assign age         = (backlog > anchor_age) ? backlog : anchor_age;
  assign lag         = (age > LAG_MAX) ? LAG_MAX : age;
  assign bound       = lag + FILL_TIME;
  assign bound_depth = FILL_W'(bound[AGE_W-1:2]) + FILL_W'(|bound[1:0]) + 1'b1;

  // A timer that started on empty queues with intact heads gives the lag
  // itself. A timer restarted in a backlog can understate it, so it may only
  // raise a bound, and one started by a failed, ahead or far head says
  // nothing.
  always_ff @(posedge clk) begin
    if (rst_q || restart)
      from_idle <= 1'b0;
    else if (!running)
      from_idle <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_q || !running)
      clean_start <= 1'b1;
    else if (waited == '0)
      clean_start <= ~|(has_head & ~good);
  end

  assign measure = good & ~valid_q & {PLANES{~from_idle | clean_start}};

  always_comb begin
    for (int k = 0; k < PLANES; k++)
      raise[k] = from_idle | (bound > wait_limit[k]);
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      valid_q <= '0;
    else
      valid_q <= head_valid;
  end

  // The bound is the lag of the plane's intact cell behind its group's first
  // head, plus the group fill time for the spread of a later group.
  always_ff @(posedge clk) begin
    for (int k = 0; k < PLANES; k++) begin
      if (rst_q || !plane_up[k]) begin
        wait_limit[k] <= FILL_TIME;
        deep_limit[k] <= FILL_W'(FILL_TIME[AGE_W-1:2]) + 1'b1;
      end else if (measure[k] && raise[k]) begin
        wait_limit[k] <= bound;
        deep_limit[k] <= bound_depth;
      end
    end
  end

  // The queues still count the popped group for three cycles after a
  // release, and a new expected sequence starts a new group.
  assign settling = release_group | group_valid | high_due | set_expected | give_up | ~synced;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PLANES; k++) begin
      if (rst_q || settling)
        lag_expired[k] <= 1'b0;
      else
        lag_expired[k] <= (anchor_age >= wait_limit[k]) | (deepest >= deep_limit[k]);
    end
  end

  // ==========================================================================
  // Pops, reads and the group announcement
  // ==========================================================================

  logic [3:0][FLOW_W-1:0] rebuilt_flow;
  logic [3:0]             keep;
  logic [3:0][FLOW_W-1:0] flow;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rebuilt_flow[i] = '0;
      for (int j = 0; j < PLANES; j++)
        if (j != i)
          rebuilt_flow[i] = rebuilt_flow[i] ^ head_flow[j];
    end

    for (int i = 0; i < 4; i++) begin
      if (good[i]) begin
        keep[i] = head_flow[i] < FLOW_LIMIT;
        flow[i] = head_flow[i];
      end else begin
        keep[i] = (&(good | (PLANES'(1) << i))) & (rebuilt_flow[i] < FLOW_LIMIT);
        flow[i] = rebuilt_flow[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pop         <= '0;
      pop_read    <= '0;
      group_valid <= 1'b0;
      high_due    <= 1'b0;
      read_en     <= 1'b0;
      read_word   <= 1'b0;
    end else begin
      pop         <= release_group ? (good | bad | (far & {PLANES{quorate}})) : drop;
      pop_read    <= release_group ? good : '0;
      group_valid <= release_group;
      high_due    <= group_valid;
      read_en     <= release_group | high_due;
      read_word   <= high_due;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      group_erased <= '0;
      group_keep   <= '0;
    end else if (release_group) begin
      group_erased <= ~good;
      group_keep   <= keep;
    end
  end

  always_ff @(posedge clk)
    if (release_group)
      group_flow <= flow;

  // ==========================================================================
  // Events
  // ==========================================================================

  logic [2:0] erased_total;
  logic [2:0] erased_data;
  logic [2:0] bad_flows;
  logic [3:0] flow_lost;
  logic       single;

  always_comb begin
    erased_total = '0;
    erased_data  = '0;
    bad_flows    = '0;
    for (int k = 0; k < PLANES; k++)
      erased_total = erased_total + 3'(group_erased[k]);
    for (int i = 0; i < 4; i++)
      erased_data = erased_data + 3'(group_erased[i]);

    single = erased_total == 3'd1;

    // idle cells (flow 63) leave silently, other bad flows are lost
    for (int i = 0; i < 4; i++) begin
      flow_lost[i] = (~group_erased[i] | single)
                   & (group_flow[i] >= FLOW_LIMIT)
                   & (group_flow[i] != IDLE_FLOW);
      bad_flows    = bad_flows + 3'(flow_lost[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || !group_valid) begin
      erased_count <= '0;
      rebuilt      <= 1'b0;
      lost         <= '0;
    end else begin
      erased_count <= group_erased;
      rebuilt      <= single & ~group_erased[PLANES-1];
      lost         <= (erased_total >= 3'd2 ? erased_data : 3'd0) + bad_flows;
    end
  end

endmodule
