-- ----------------------------------------------------------------------------
-- align_pipeline.m : aligner compare, pop and read, cycle by cycle
-- ----------------------------------------------------------------------------

-- ==========================================================================
-- Sizes
-- ==========================================================================

const
  PLANES        : 3;
  SLOTS         : 2;
  AHEAD_LAST    : 1;
  LAG_LIMIT     : 1;
  TIMEOUT       : 2;
  FAULT_LIMIT   : 2;

  -- Rule variants. Each one other than 0 brings back a counterexample.
  AS_SPECIFIED          : 0;
  COMPARE_WHILE_PENDING : 1;
  FLUSH_AT_ONCE         : 2;
  POP_ON_BUSY_SLOT      : 3;
  CREDIT_AT_POP         : 4;
  VARIANT               : 0;

-- ==========================================================================
-- Types
-- ==========================================================================

type
  plane_t   : 0..PLANES-1;
  slot_t    : 0..SLOTS-1;
  count_t   : 0..SLOTS;
  -- sequences are kept relative to the expected sequence
  rel_t     : -LAG_LIMIT-1..AHEAD_LAST+1;

  arrival_t : enum { NOTHING, INTACT, LOST, FAILED };

  entry_t : record
    seq    : rel_t;
    erased : boolean;
  end;

  plane_state_t : record
    count      : count_t;
    entry      : array [0..SLOTS-1] of entry_t;
    latched    : boolean;
    -- slots from the latched slot up to the read pointer
    latch_gap  : 1..SLOTS;
    held       : boolean;
    stream     : rel_t;
    link_up    : boolean;
    flush      : boolean;
  end;

  status_t : enum { WAITING, PRESENT, CHECK_FAILED, GUESSED, AHEAD, STALE, DOWN_MARKED,
                    LINK_DOWN_ERASED };

  status_array_t : array [plane_t] of status_t;

-- ==========================================================================
-- State
-- ==========================================================================

var
  phase : boolean;
  plane : array [plane_t] of plane_state_t;

  -- a failed head that took the expected sequence, and its move back or
  -- confirmation, due after the intact cell behind it
  guess        : array [plane_t] of boolean;
  move_due     : array [plane_t] of boolean;
  confirm_due  : array [plane_t] of boolean;

  -- aligner registers
  down         : array [plane_t] of boolean;
  holding      : boolean;
  timer        : 0..TIMEOUT;
  decided      : boolean;
  pop_mask     : array [plane_t] of boolean;
  read_mask    : array [plane_t] of boolean;
  word1_next   : boolean;
  read1_mask   : array [plane_t] of boolean;
  stop         : boolean;

  -- ghosts
  after_stop   : 0..2;
  moved        : array [plane_t] of boolean;
  wait_age     : 0..TIMEOUT+1;
  pending_age  : 0..3;
  flush_age    : array [plane_t] of 0..5;
  faults       : 0..FAULT_LIMIT;

-- ==========================================================================
-- Header FIFO and slots
-- ==========================================================================

function free_slots(p : plane_t) : count_t;
begin
  return SLOTS - plane[p].count - (plane[p].held ? 1 : 0);
end;

procedure push(p : plane_t; seq : rel_t; erased : boolean);
begin
  if plane[p].count = SLOTS then
    error "push into a full buffer";
  end;
  if plane[p].latched & plane[p].count + plane[p].latch_gap = SLOTS then
    error "cell written into a slot that is being read";
  end;
  plane[p].entry[plane[p].count].seq := seq;
  plane[p].entry[plane[p].count].erased := erased;
  plane[p].count := plane[p].count + 1;
  down[p] := false;
end;

procedure pop(p : plane_t; read : boolean);
begin
  if plane[p].count = 0 then
    error "pop of an empty header FIFO";
  end;
  if read then
    if plane[p].latched then
      error "second read latched before the first finished";
    end;
    plane[p].latched := true;
    plane[p].latch_gap := 1;
    plane[p].held := VARIANT != CREDIT_AT_POP;
  elsif plane[p].latched then
    if plane[p].latch_gap = SLOTS then
      error "read pointer passed the latched slot";
    end;
    plane[p].latch_gap := plane[p].latch_gap + 1;
  end;
  for i : 0..SLOTS-2 do
    if i + 1 < plane[p].count then
      plane[p].entry[i] := plane[p].entry[i + 1];
    end;
  end;
  plane[p].count := plane[p].count - 1;
  undefine plane[p].entry[plane[p].count];
  guess[p] := false;
  moved[p] := false;
end;

procedure flush(p : plane_t);
begin
  plane[p].count := 0;
  undefine plane[p].entry;
  guess[p] := false;
  moved[p] := false;
  if VARIANT = FLUSH_AT_ONCE then
    plane[p].latched := false;
    plane[p].held := false;
    undefine plane[p].latch_gap;
  end;
  plane[p].flush := false;
end;

-- ==========================================================================
-- Compare
-- ==========================================================================

function raw_status(p : plane_t) : status_t;
begin
  if !plane[p].link_up | (plane[p].flush & VARIANT != FLUSH_AT_ONCE) then
    return LINK_DOWN_ERASED;
  end;
  if plane[p].count = 0 then
    return down[p] ? DOWN_MARKED : WAITING;
  end;
  if plane[p].entry[0].seq < 0 then
    return STALE;
  end;
  if plane[p].entry[0].seq = 0 then
    if plane[p].entry[0].erased then
      return guess[p] ? GUESSED : CHECK_FAILED;
    end;
    return PRESENT;
  end;
  return AHEAD;
end;

-- A down-marked plane without a head and a guess are doubtful. Alone and
-- before the group is held, a doubtful plane counts as erased. Otherwise it
-- waits for the timer, which stands for the lag bound as well.
function statuses() : status_array_t;
var
  result : status_array_t;
  hard   : 0..PLANES;
  doubts : 0..PLANES;
begin
  hard := 0;
  doubts := 0;
  for p : plane_t do
    result[p] := raw_status(p);
    if result[p] = CHECK_FAILED | result[p] = AHEAD | result[p] = LINK_DOWN_ERASED then
      hard := hard + 1;
    end;
    if result[p] = DOWN_MARKED | result[p] = GUESSED then
      doubts := doubts + 1;
    end;
  end;
  for p : plane_t do
    if hard = 0 & doubts = 1 & !holding then
      if result[p] = GUESSED then
        result[p] := CHECK_FAILED;
      end;
    elsif result[p] = DOWN_MARKED then
      result[p] := WAITING;
    end;
  end;
  return result;
end;

-- sequences move down by one when the expected sequence moves up
procedure advance();
begin
  for p : plane_t do
    for i : 0..SLOTS-1 do
      if i < plane[p].count then
        if plane[p].entry[i].seq = -LAG_LIMIT-1 then
          error "entry older than the lag limit";
        end;
        plane[p].entry[i].seq := plane[p].entry[i].seq - 1;
      end;
    end;
    if plane[p].stream > -LAG_LIMIT then
      plane[p].stream := plane[p].stream - 1;
    end;
  end;
end;

-- ==========================================================================
-- One clock cycle
-- ==========================================================================

-- Inputs of the cycle: one arrival per plane (cells are written in phase 0
-- cycles only), the stop from the reassembly buffer, and at most one link
-- event. Lost and failed cells and link events use up the fault budget.
-- The compare sees the state at the start of the cycle, and every register
-- changes at its end.
ruleset a0 : arrival_t; a1 : arrival_t; a2 : arrival_t; stop_in : boolean;
        event : 0..PLANES do
  rule "cycle"
    (phase -> (a0 = NOTHING & a1 = NOTHING & a2 = NOTHING)) &
    (event = 0 | faults > 0) &
    ((a0 = LOST | a0 = FAILED ? 1 : 0) + (a1 = LOST | a1 = FAILED ? 1 : 0) +
     (a2 = LOST | a2 = FAILED ? 1 : 0) + (event != 0 ? 1 : 0)) <= faults
  ==>
  var
    arrival : array [plane_t] of arrival_t;
    s       : status_array_t;
    busy    : boolean;
    compare : boolean;
    release : boolean;
    expire  : boolean;
    held    : boolean;
    popped  : array [plane_t] of boolean;
    credit  : array [plane_t] of boolean;
    progress : boolean;
  begin
    arrival[0] := a0;
    arrival[1] := a1;
    arrival[2] := a2;
    faults := faults - (event != 0 ? 1 : 0);
    for p : plane_t do
      if arrival[p] = LOST | arrival[p] = FAILED then
        faults := faults - 1;
      end;
    end;
    s := statuses();
    progress := false;
    for p : plane_t do
      credit[p] := free_slots(p) > 0;
    end;
    compare := !decided | VARIANT = COMPARE_WHILE_PENDING;
    busy := false;
    for p : plane_t do
      popped[p] := false;
    end;

    -- read slot, word 1 of the previous group first
    if phase then
      if word1_next then
        busy := true;
        word1_next := false;
        for p : plane_t do
          if read1_mask[p] then
            if !plane[p].latched then
              error "word 1 read with no slot latched";
            end;
            plane[p].latched := false;
            plane[p].held := false;
            undefine plane[p].latch_gap;
          end;
          read1_mask[p] := false;
        end;
      end;
      cover "decision waits for word 1 of the group before" decided & busy;
      if decided & (!busy | VARIANT = POP_ON_BUSY_SLOT) then
        if busy then
          error "two reads in one read slot";
        end;
        for p : plane_t do
          if pop_mask[p] then
            if plane[p].count > 0 then
              if plane[p].entry[0].seq != -1 & !(moved[p] & plane[p].entry[0].seq = -2) then
                error "pop removes an entry the decision did not use";
              end;
            end;
            pop(p, read_mask[p]);
            popped[p] := true;
            read1_mask[p] := read_mask[p];
          end;
        end;
        decided := false;
        word1_next := true;
        cover "group announced after stop" stop;
        if stop then
          if after_stop = 1 then
            error "second group announced after stop";
          end;
          after_stop := after_stop + 1;
        end;
      end;
    end;

    -- compare, stalled while a decision waits for its read slot
    if compare then
      held := exists p : plane_t do
                s[p] = PRESENT | s[p] = CHECK_FAILED | s[p] = GUESSED | s[p] = AHEAD
              end;
      if exists p : plane_t do s[p] = STALE end then
        progress := true;
        cover "stale head dropped while a slot is read" exists p : plane_t do plane[p].latched end;
        for p : plane_t do
          if s[p] = STALE & !popped[p] then
            pop(p, false);
          end;
        end;
      elsif held & !stop then
        release := forall p : plane_t do s[p] != WAITING & s[p] != GUESSED end;
        expire := timer = TIMEOUT;
        if !release & !expire &
           exists p : plane_t do
             s[p] = GUESSED | (s[p] = WAITING & raw_status(p) = DOWN_MARKED)
           end then
          holding := true;
        end;
        if release | expire then
          if decided then
            error "second decision while one is pending";
          end;
          cover "timeout decision" expire & !release;
          cover "down plane erased at once" exists p : plane_t do s[p] = DOWN_MARKED end;
          cover "failed cell popped without a read" exists p : plane_t do s[p] = CHECK_FAILED end;
          cover "guess erased by the timer" exists p : plane_t do s[p] = GUESSED end;
          decided := true;
          progress := true;
          holding := false;
          for p : plane_t do
            pop_mask[p] := s[p] = PRESENT | s[p] = CHECK_FAILED | s[p] = GUESSED;
            read_mask[p] := s[p] = PRESENT;
            if s[p] = WAITING | (expire & s[p] = DOWN_MARKED) then
              down[p] := true;
            end;
          end;
          timer := 0;
          advance();
        elsif timer < TIMEOUT then
          timer := timer + 1;
        end;
      elsif !held then
        timer := 0;
        holding := false;
      end;
    end;

    -- a guess due to move back, unless popped in this cycle, or confirmed
    for p : plane_t do
      if confirm_due[p] & guess[p] & !popped[p] then
        cover "guess confirmed by the next cell" true;
        guess[p] := false;
      end;
      confirm_due[p] := false;
      if move_due[p] & guess[p] & !popped[p] then
        cover "guess moved back" true;
        cover "guess moved back under a pending pop" decided & pop_mask[p];
        plane[p].entry[0].seq := plane[p].entry[0].seq - 1;
        guess[p] := false;
        moved[p] := true;
      end;
      move_due[p] := false;
    end;

    -- cell arrivals
    for p : plane_t do
      if arrival[p] != NOTHING & plane[p].link_up & !plane[p].flush &
         plane[p].stream <= AHEAD_LAST &
         (arrival[p] = LOST | (credit[p] & free_slots(p) > 0)) then
        if arrival[p] = INTACT then
          move_due[p] := guess[p] & plane[p].count = 1 & !popped[p] &
                         plane[p].entry[0].seq = plane[p].stream;
          confirm_due[p] := guess[p] & plane[p].count = 1 & !popped[p] &
                            plane[p].entry[0].seq + 1 = plane[p].stream;
          push(p, plane[p].stream, false);
        elsif arrival[p] = FAILED & plane[p].count > 0 then
          push(p, plane[p].entry[plane[p].count - 1].seq + 1, true);
        elsif arrival[p] = FAILED & !down[p] then
          push(p, 0, true);
          guess[p] := true;
        elsif arrival[p] = FAILED & holding then
          cover "failed cell taken by a held plane" true;
          push(p, 0, true);
          guess[p] := true;
        end;
        plane[p].stream := plane[p].stream + 1;
      end;
    end;

    -- link events
    if event >= 1 & event <= PLANES then
      if plane[event - 1].link_up then
        plane[event - 1].link_up := false;
        plane[event - 1].flush := true;
        move_due[event - 1] := false;
        confirm_due[event - 1] := false;
        down[event - 1] := false;
      else
        plane[event - 1].link_up := true;
        plane[event - 1].stream := 0;
      end;
    end;

    -- A flush waits until the plane has no pop pending and no read latched.
    cover "flush held back by a read" exists p : plane_t do plane[p].flush & plane[p].latched end;
    for p : plane_t do
      if plane[p].flush &
         (VARIANT = FLUSH_AT_ONCE | (!(decided & pop_mask[p]) & !plane[p].latched)) then
        flush(p);
      end;
    end;

    -- bounded waits stand in for the absence of deadlock
    if progress | stop | decided |
       !(exists p : plane_t do
           s[p] = PRESENT | s[p] = CHECK_FAILED | s[p] = GUESSED | s[p] = AHEAD
         end) then
      wait_age := 0;
    elsif wait_age = TIMEOUT + 1 then
      error "head held with no decision past the timeout";
    else
      wait_age := wait_age + 1;
    end;
    if !decided then
      pending_age := 0;
    elsif pending_age = 3 then
      error "decision waited more than three cycles for its read slot";
    else
      pending_age := pending_age + 1;
    end;
    for p : plane_t do
      if !plane[p].flush then
        flush_age[p] := 0;
      elsif flush_age[p] = 5 then
        error "flush waited more than five cycles";
      else
        flush_age[p] := flush_age[p] + 1;
      end;
    end;

    if !stop_in then
      after_stop := 0;
    end;
    stop := stop_in;
    phase := !phase;
  end;
end;

-- ==========================================================================
-- Start
-- ==========================================================================

startstate
begin
  phase := false;
  timer := 0;
  decided := false;
  word1_next := false;
  stop := false;
  holding := false;
  after_stop := 0;
  wait_age := 0;
  pending_age := 0;
  faults := FAULT_LIMIT;
  for p : plane_t do
    plane[p].count := 0;
    plane[p].latched := false;
    plane[p].stream := 0;
    plane[p].link_up := true;
    plane[p].flush := false;
    down[p] := false;
    guess[p] := false;
    move_due[p] := false;
    confirm_due[p] := false;
    moved[p] := false;
    pop_mask[p] := false;
    read_mask[p] := false;
    read1_mask[p] := false;
    plane[p].held := false;
    flush_age[p] := 0;
  end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "slots held never exceed the buffer"
  forall p : plane_t do plane[p].count + (plane[p].latched ? 1 : 0) <= SLOTS end;
