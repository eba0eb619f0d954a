-- ----------------------------------------------------------------------------
-- link_messages.m : plane link, credit and alignment messages
-- ----------------------------------------------------------------------------

-- ==========================================================================
-- Sizes
-- ==========================================================================

const
  DATA_PLANES   : 2;
  PLANES        : 3;
  PARITY        : 2;
  SLOTS         : 2;
  SEQ_MOD       : 8;
  AHEAD_LAST    : 2;
  STALE_FIRST   : 5;
  AGREE         : 2;
  SPAN_LIMIT    : 2;
  CHANNEL_DEPTH : 4;
  SERIAL_SPAN   : 6;
  FAULT_LIMIT   : 2;
  DRAIN_CHECK   : true;

  -- Rule variants. Each one other than 0 brings back a counterexample.
  AS_SPECIFIED          : 0;
  SHORT_RESET           : 1;
  SHORT_OUTAGE          : 2;
  SILENT_LOSS           : 3;
  INACTIVE_NEEDS_CREDIT : 4;
  CREDIT_PER_CELL       : 5;
  OPEN_GROUP_WAITS      : 6;
  DOWN_ALWAYS_ERASED    : 7;
  FAILED_KEEPS_SEQ      : 8;
  FAILED_FIRST_KEPT     : 9;
  PREVIOUS_REGISTER     : 10;
  TIMER_ON_PRESENT      : 11;
  TIMEOUT_WALKS         : 12;
  TIMER_KEEPS_SEQUENCE  : 13;
  AGREEMENT_ONLY        : 14;
  DOWN_BESIDE_MASKED    : 15;
  FAILED_TAKES_EXPECTED : 16;
  GUESS_NOT_MOVED       : 17;
  GUESS_ALWAYS_ERASED   : 18;
  VARIANT               : 0;

-- ==========================================================================
-- Types
-- ==========================================================================

type
  plane_t  : 0..PLANES-1;
  seq_t    : 0..SEQ_MOD-1;
  serial_t : -SERIAL_SPAN..SERIAL_SPAN;
  count_t  : 0..SLOTS;
  select_t : 0..PLANES;

  kind_t : enum { CELL, CREDIT, LINK_UP, LINK_DOWN };

  -- serial is a ghost, the group's place in transmit order
  message_t : record
    kind   : kind_t;
    seq    : seq_t;
    serial : serial_t;
  end;

  channel_t : record
    count   : 0..CHANNEL_DEPTH;
    message : array [0..CHANNEL_DEPTH-1] of message_t;
  end;

  entry_t : record
    seq    : seq_t;
    erased : boolean;
    serial : serial_t;
  end;

  fifo_t : record
    count : count_t;
    entry : array [0..SLOTS-1] of entry_t;
  end;

  status_t : enum { WAITING, PRESENT, CHECK_FAILED, GUESSED, AHEAD, FAR, DOWN_MARKED,
                    MASKED, LINK_DOWN_ERASED, TIMED_OUT };

  status_array_t : array [plane_t] of status_t;

-- ==========================================================================
-- State
-- ==========================================================================

var
  -- transmitter; its next sequence is always 0 because every stored
  -- sequence is kept relative to it
  tx_reset    : boolean;
  tx_open     : boolean;
  tx_position : 0..DATA_PLANES-1;
  tx_serial   : serial_t;
  tx_credit   : array [plane_t] of count_t;
  tx_reserved : array [plane_t] of boolean;
  tx_peer_up  : array [plane_t] of boolean;
  tx_mask     : select_t;

  -- fabric
  forward  : array [plane_t] of channel_t;
  backward : array [plane_t] of channel_t;
  outage   : select_t;

  -- receiver
  rx_reset   : boolean;
  rx_peer_up : array [plane_t] of boolean;
  fifo       : array [plane_t] of fifo_t;
  guess      : array [plane_t] of boolean;
  rx_mask    : select_t;
  prev_seq   : array [plane_t] of seq_t;

  -- aligner
  synced     : boolean;
  expected   : seq_t;
  down       : array [plane_t] of boolean;
  lag_expired : array [plane_t] of boolean;
  stale_seen : boolean;

  -- ghost, position of the last cell delivered from group serial 0
  last_position : 0..DATA_PLANES-1;

  -- faults still allowed
  faults : 0..FAULT_LIMIT;

-- ==========================================================================
-- Channels
-- ==========================================================================

procedure push_message(var channel : channel_t; kind : kind_t; seq : seq_t;
                       serial : serial_t);
begin
  if channel.count = CHANNEL_DEPTH then
    error "channel overflow";
  end;
  channel.message[channel.count].kind := kind;
  if kind = CELL then
    channel.message[channel.count].seq := seq;
    channel.message[channel.count].serial := serial;
  end;
  channel.count := channel.count + 1;
end;

procedure push_kind(var channel : channel_t; kind : kind_t);
begin
  if channel.count = CHANNEL_DEPTH then
    error "channel overflow";
  end;
  channel.message[channel.count].kind := kind;
  channel.count := channel.count + 1;
end;

procedure pop_message(var channel : channel_t);
begin
  for i : 0..CHANNEL_DEPTH-2 do
    if i + 1 < channel.count then
      channel.message[i] := channel.message[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.message[channel.count];
end;

procedure clear_channel(var channel : channel_t);
begin
  channel.count := 0;
  undefine channel.message;
end;

function holds_kind(channel : channel_t; kind : kind_t) : boolean;
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i < channel.count then
      if channel.message[i].kind = kind then
        return true;
      end;
    end;
  end;
  return false;
end;

function has_room(channel : channel_t; needed : 0..CHANNEL_DEPTH) : boolean;
begin
  return channel.count + needed <= CHANNEL_DEPTH;
end;

procedure send_forward(p : plane_t; kind : kind_t; serial : serial_t);
begin
  if outage != p then
    push_message(forward[p], kind, 0, serial);
  end;
end;

procedure send_backward(p : plane_t; kind : kind_t);
begin
  if outage != p then
    push_kind(backward[p], kind);
  end;
end;

-- ==========================================================================
-- Receive buffers
-- ==========================================================================

function rx_link(p : plane_t) : boolean;
begin
  return !rx_reset & rx_peer_up[p];
end;

procedure return_credit(p : plane_t);
begin
  if rx_link(p) then
    send_backward(p, CREDIT);
  end;
end;

-- The lag bounds count from the group's first head, so they start again
-- once no live plane holds a head.
procedure restart_lag();
begin
  if !exists q : plane_t do rx_mask != q & rx_peer_up[q] & fifo[q].count > 0 end then
    for q : plane_t do
      lag_expired[q] := false;
    end;
  end;
end;

procedure pop_head(p : plane_t);
begin
  for i : 0..SLOTS-2 do
    if i + 1 < fifo[p].count then
      fifo[p].entry[i] := fifo[p].entry[i + 1];
    end;
  end;
  fifo[p].count := fifo[p].count - 1;
  undefine fifo[p].entry[fifo[p].count];
  guess[p] := false;
  return_credit(p);
  restart_lag();
end;

procedure flush_fifo(p : plane_t);
begin
  for i : 0..SLOTS-1 do
    if i < fifo[p].count then
      return_credit(p);
    end;
  end;
  fifo[p].count := 0;
  undefine fifo[p].entry;
  guess[p] := false;
  undefine prev_seq[p];
  restart_lag();
end;

procedure push_entry(p : plane_t; seq : seq_t; erased : boolean; serial : serial_t);
begin
  if fifo[p].count = SLOTS then
    error "slot overrun";
  end;
  fifo[p].entry[fifo[p].count].seq := seq;
  fifo[p].entry[fifo[p].count].erased := erased;
  fifo[p].entry[fifo[p].count].serial := serial;
  fifo[p].count := fifo[p].count + 1;
  down[p] := false;
  if VARIANT = PREVIOUS_REGISTER then
    prev_seq[p] := seq;
  end;
end;

function distance(seq : seq_t) : seq_t;
begin
  return (seq - expected + SEQ_MOD) % SEQ_MOD;
end;

function is_stale(seq : seq_t) : boolean;
begin
  return distance(seq) >= STALE_FIRST;
end;

-- ==========================================================================
-- Normalisation of sequence and serial
-- ==========================================================================

procedure shift_seq(amount : seq_t);
begin
  for p : plane_t do
    for i : 0..CHANNEL_DEPTH-1 do
      if i < forward[p].count then
        if forward[p].message[i].kind = CELL then
          forward[p].message[i].seq := (forward[p].message[i].seq - amount + SEQ_MOD) % SEQ_MOD;
        end;
      end;
    end;
    for i : 0..SLOTS-1 do
      if i < fifo[p].count then
        fifo[p].entry[i].seq := (fifo[p].entry[i].seq - amount + SEQ_MOD) % SEQ_MOD;
      end;
    end;
  end;
  if synced then
    expected := (expected - amount + SEQ_MOD) % SEQ_MOD;
  end;
  for p : plane_t do
    if !isundefined(prev_seq[p]) then
      prev_seq[p] := (prev_seq[p] - amount + SEQ_MOD) % SEQ_MOD;
    end;
  end;
end;

procedure shift_serial(amount : serial_t);
begin
  tx_serial := tx_serial - amount;
  for p : plane_t do
    for i : 0..CHANNEL_DEPTH-1 do
      if i < forward[p].count then
        if forward[p].message[i].kind = CELL then
          forward[p].message[i].serial := forward[p].message[i].serial - amount;
        end;
      end;
    end;
    for i : 0..SLOTS-1 do
      if i < fifo[p].count then
        fifo[p].entry[i].serial := fifo[p].entry[i].serial - amount;
      end;
    end;
  end;
end;

-- Serial 0 is the group of the last cell delivered. Nothing older than the
-- oldest cell still held can be delivered, so the base moves up to it.
procedure rebase();
var low : -SERIAL_SPAN..SERIAL_SPAN+1;
begin
  low := tx_open ? tx_serial : tx_serial + 1;
  for p : plane_t do
    for i : 0..CHANNEL_DEPTH-1 do
      if i < forward[p].count then
        if forward[p].message[i].kind = CELL & forward[p].message[i].serial < low then
          low := forward[p].message[i].serial;
        end;
      end;
    end;
    for i : 0..SLOTS-1 do
      if i < fifo[p].count then
        if fifo[p].entry[i].serial < low then
          low := fifo[p].entry[i].serial;
        end;
      end;
    end;
  end;
  if low > 1 then
    shift_serial(low - 1);
    last_position := DATA_PLANES - 1;
  end;
end;

-- ==========================================================================
-- Timing stand-ins
-- ==========================================================================

-- The transmitter keeps within SPAN_LIMIT groups of the oldest cell still in
-- the fabric or in a receive buffer. This stands for the bound that the link
-- latency, the skew and the alignment timeout put on the age of a cell.
function span_allows() : boolean;
begin
  for p : plane_t do
    for i : 0..CHANNEL_DEPTH-1 do
      if i < forward[p].count then
        if forward[p].message[i].kind = CELL then
          if tx_serial + 1 - forward[p].message[i].serial > SPAN_LIMIT then
            return false;
          end;
        end;
      end;
    end;
    for i : 0..SLOTS-1 do
      if i < fifo[p].count then
        if tx_serial + 1 - fifo[p].entry[i].serial > SPAN_LIMIT then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- a cell of this group for plane p is in the fabric, or owed by the
-- transmitter with its credit reserved
function cell_in_flight(p : plane_t; seq : seq_t) : boolean;
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i < forward[p].count then
      if forward[p].message[i].kind = CELL & forward[p].message[i].seq = seq then
        return true;
      end;
    end;
  end;
  return tx_open & tx_reserved[p] & seq = 0 & VARIANT != OPEN_GROUP_WAITS;
end;

function cell_coming(p : plane_t; seq : seq_t) : boolean;
begin
  for i : 0..SLOTS-1 do
    if i < fifo[p].count then
      if fifo[p].entry[i].seq = seq & !fifo[p].entry[i].erased then
        return true;
      end;
    end;
  end;
  return cell_in_flight(p, seq);
end;

-- a cell sent no later than the given group is still in the fabric, or
-- owed by the transmitter with its credit reserved
function older_in_flight(serial : serial_t) : boolean;
begin
  if tx_open & tx_serial <= serial & exists p : plane_t do tx_reserved[p] end then
    return true;
  end;
  for p : plane_t do
    for i : 0..CHANNEL_DEPTH-1 do
      if i < forward[p].count then
        if forward[p].message[i].kind = CELL & forward[p].message[i].serial <= serial then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- ==========================================================================
-- Aligner decision
-- ==========================================================================

function eligible(p : plane_t) : boolean;
begin
  return rx_mask != p & rx_peer_up[p];
end;

function any_held() : boolean;
begin
  return exists p : plane_t do eligible(p) & fifo[p].count > 0 end;
end;

function raw_status(p : plane_t) : status_t;
var d : seq_t;
begin
  if rx_mask = p then
    return MASKED;
  end;
  if !rx_peer_up[p] then
    return LINK_DOWN_ERASED;
  end;
  if fifo[p].count = 0 then
    return down[p] ? DOWN_MARKED : WAITING;
  end;
  d := distance(fifo[p].entry[0].seq);
  if d = 0 then
    if fifo[p].entry[0].erased then
      return guess[p] ? GUESSED : CHECK_FAILED;
    end;
    return PRESENT;
  end;
  if d <= AHEAD_LAST then
    return AHEAD;
  end;
  if d < STALE_FIRST then
    return FAR;
  end;

  -- stale, dropped before any decision
  return WAITING;
end;

-- A down-marked plane without a head and a failed head that took the
-- expected sequence are doubtful. Either counts as erased at once only when
-- nothing else is erased or doubtful, or once its lag bound has expired.
-- Otherwise a down-marked plane waits like an empty plane, and a guess
-- holds the group.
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
    if result[p] = GUESSED & VARIANT = GUESS_ALWAYS_ERASED then
      result[p] := CHECK_FAILED;
    end;
    if result[p] = CHECK_FAILED | result[p] = AHEAD |
       ((result[p] = MASKED | result[p] = LINK_DOWN_ERASED) & VARIANT != DOWN_BESIDE_MASKED) then
      hard := hard + 1;
    end;
    if result[p] = DOWN_MARKED | result[p] = GUESSED then
      doubts := doubts + 1;
    end;
  end;
  for p : plane_t do
    if !(hard = 0 & doubts = 1) & !lag_expired[p] then
      if result[p] = DOWN_MARKED & VARIANT != DOWN_ALWAYS_ERASED then
        result[p] := WAITING;
      end;
    elsif result[p] = GUESSED then
      result[p] := CHECK_FAILED;
    end;
  end;
  return result;
end;

function any_status(s : status_array_t; wanted : status_t) : boolean;
begin
  return exists p : plane_t do s[p] = wanted end;
end;

-- a head that is not a guess, from which the lag bounds count
function anchored(s : status_array_t) : boolean;
begin
  return any_status(s, PRESENT) | any_status(s, CHECK_FAILED) | any_status(s, AHEAD);
end;

-- a doubtful plane that the group waits for
function held_doubtful(s : status_array_t; p : plane_t) : boolean;
begin
  return s[p] = GUESSED | (s[p] = WAITING & down[p] & fifo[p].count = 0);
end;

function has_head(s : status_array_t) : boolean;
begin
  return any_status(s, PRESENT) | any_status(s, CHECK_FAILED) | any_status(s, GUESSED) |
         any_status(s, AHEAD);
end;

function blocking(s : status_array_t; p : plane_t) : boolean;
begin
  return s[p] = WAITING | s[p] = FAR | s[p] = GUESSED;
end;

-- every cell that the timeout erases, a counted down plane included
function missing(s : status_array_t; p : plane_t) : boolean;
begin
  return blocking(s, p) | s[p] = DOWN_MARKED;
end;

function any_stale() : boolean;
begin
  return exists p : plane_t do
    eligible(p) & fifo[p].count > 0 & is_stale(fifo[p].entry[0].seq)
  end;
end;

procedure clear_lag_expired();
begin
  for p : plane_t do
    lag_expired[p] := false;
  end;
end;

procedure unsync();
begin
  synced := false;
  undefine expected;
  stale_seen := false;
  clear_lag_expired();
  for p : plane_t do
    down[p] := false;
  end;
end;

procedure resync(s : seq_t);
begin
  synced := true;
  expected := s;
  stale_seen := false;
  clear_lag_expired();
  for p : plane_t do
    down[p] := false;
  end;
end;

-- Release the group at the expected sequence. Planes marked in late were
-- erased by the timeout.
procedure release(s : status_array_t; late : array [plane_t] of boolean);
var
  erasures : 0..PLANES;
  serial   : serial_t;
  known    : boolean;
  delivers : boolean;
  cause    : status_array_t;
begin
  erasures := 0;
  known := false;
  serial := 0;
  delivers := false;
  for p : plane_t do
    cause[p] := late[p] ? TIMED_OUT : s[p];
    if cause[p] != PRESENT then
      erasures := erasures + 1;
    end;
  end;

  -- intact cells used come from one group
  for p : plane_t do
    if cause[p] = PRESENT then
      if known & fifo[p].entry[0].serial != serial then
        error "cells of different groups released together";
      end;
      known := true;
      serial := fifo[p].entry[0].serial;
    end;
  end;

  -- cells leave in transmit order, each at most once
  for p : plane_t do
    if known & p != PARITY & (cause[p] = PRESENT | erasures = 1) then
      if serial < 0 | (serial = 0 & p <= last_position) then
        error "cell delivered twice or out of order";
      end;
      delivers := true;
      last_position := p;
    end;
  end;

  cover "group rebuilt from parity" erasures = 1 & cause[PARITY] = PRESENT;
  cover "data cell dropped with two erasures" erasures >= 2 & delivers;
  cover "down plane erased at once" exists p : plane_t do cause[p] = DOWN_MARKED end;
  cover "failed cell erased" exists p : plane_t do cause[p] = CHECK_FAILED end;
  cover "doubtful plane erased at its lag bound" exists p : plane_t do lag_expired[p] end;
  cover "ahead plane erased" exists p : plane_t do cause[p] = AHEAD end;

  -- data is lost only when no erased cell could still have come
  if erasures >= 2 then
    for p : plane_t do
      if cause[p] = DOWN_MARKED | cause[p] = AHEAD | cause[p] = TIMED_OUT |
         cause[p] = CHECK_FAILED then
        if cell_coming(p, expected) then
          error "cell dropped while still on its way";
        end;
      end;
    end;
  end;

  for p : plane_t do
    if cause[p] = PRESENT | cause[p] = CHECK_FAILED then
      pop_head(p);
    end;
  end;
  expected := (expected + 1) % SEQ_MOD;
  stale_seen := false;
  clear_lag_expired();
  if delivers then
    shift_serial(serial);
  end;
  rebase();
end;

-- ==========================================================================
-- Transmitter
-- ==========================================================================

function tx_active(p : plane_t) : boolean;
begin
  return tx_peer_up[p] & tx_mask != p;
end;

-- Every active plane reserves a credit when the group starts, so the group
-- never waits for a credit halfway.
rule "tx start group"
  !tx_reset & !tx_open & span_allows() &
  forall p : plane_t do
    (tx_active(p) | (VARIANT = INACTIVE_NEEDS_CREDIT & tx_mask != p))
    -> (tx_credit[p] > 0 | VARIANT = CREDIT_PER_CELL)
  end
==>
begin
  for p : plane_t do
    if tx_active(p) & VARIANT != CREDIT_PER_CELL then
      tx_credit[p] := tx_credit[p] - 1;
      tx_reserved[p] := true;
    end;
  end;
  tx_serial := tx_serial + 1;
  tx_open := true;
  tx_position := 0;
end;

procedure send_cell(p : plane_t);
begin
  if VARIANT = CREDIT_PER_CELL & tx_active(p) then
    tx_credit[p] := tx_credit[p] - 1;
    tx_reserved[p] := true;
  end;
  if tx_reserved[p] then
    send_forward(p, CELL, tx_serial);
    tx_reserved[p] := false;
  else
    cover "inactive plane discards" true;
  end;
end;

function credit_ready(p : plane_t) : boolean;
begin
  return VARIANT != CREDIT_PER_CELL | !tx_active(p) | tx_credit[p] > 0;
end;

-- The last data cell and the parity cell leave together.
rule "tx send cell"
  !tx_reset & tx_open & credit_ready(tx_position) &
  (tx_position = DATA_PLANES - 1 -> credit_ready(PARITY))
==>
begin
  send_cell(tx_position);
  if tx_position = DATA_PLANES - 1 then
    send_cell(PARITY);
    tx_open := false;
    undefine tx_position;
    shift_seq(1);
    rebase();
  else
    tx_position := tx_position + 1;
  end;
end;

ruleset p : plane_t do
  rule "tx receive"
    backward[p].count > 0
  ==>
  var kind : kind_t;
  begin
    kind := backward[p].message[0].kind;
    pop_message(backward[p]);
    if kind = CREDIT then
      if tx_reset then
        cover "credit dropped in reset" true;
      elsif !tx_peer_up[p] then
        error "credit from a receiver seen as down";
      elsif tx_credit[p] + (tx_reserved[p] ? 1 : 0) >= SLOTS then
        error "credit above the slot count";
      else
        tx_credit[p] := tx_credit[p] + 1;
      end;
    elsif kind = LINK_UP then
      if tx_peer_up[p] then
        error "link up seen twice";
      end;
      tx_peer_up[p] := true;
    elsif kind = LINK_DOWN then
      if !tx_peer_up[p] then
        error "link down seen twice";
      end;
      tx_peer_up[p] := false;
      tx_credit[p] := 0;
      tx_reserved[p] := false;
    else
      error "cell on the credit channel";
    end;
  end;
end;

-- ==========================================================================
-- Receiver
-- ==========================================================================

procedure grant_slots(p : plane_t);
begin
  for i : 1..SLOTS do
    send_backward(p, CREDIT);
  end;
end;

-- A failed cell takes the sequence after the newest entry, because its own
-- header can't be trusted. With an empty buffer it takes the expected
-- sequence as a guess, since it may be a late cell of a group already
-- released. An intact cell with the same sequence right behind the guess
-- shows that, and the guess is dropped.
procedure accept_cell(p : plane_t; seq : seq_t; serial : serial_t; fault : 0..3;
                      junk : seq_t);
begin
  if rx_mask = p then
    cover "masked plane discards" true;
    return_credit(p);
  elsif fault = 1 then
    -- abandoned partial cell
    return_credit(p);
  elsif fault = 2 then
    if VARIANT = FAILED_KEEPS_SEQ | (VARIANT = FAILED_FIRST_KEPT & fifo[p].count = 0) then
      push_entry(p, junk, true, serial);
    elsif VARIANT = PREVIOUS_REGISTER then
      if isundefined(prev_seq[p]) | down[p] then
        return_credit(p);
      else
        push_entry(p, (prev_seq[p] + 1) % SEQ_MOD, true, serial);
      end;
    elsif fifo[p].count = 0 & synced & down[p] & held_doubtful(statuses(), p) then
      cover "failed cell taken by a held plane" true;
      push_entry(p, expected, true, serial);
      guess[p] := true;
    elsif fifo[p].count = 0 & synced & !down[p] then
      cover "failed first cell takes the expected sequence" true;
      push_entry(p, expected, true, serial);
      guess[p] := VARIANT != FAILED_TAKES_EXPECTED;
    elsif fifo[p].count = 0 then
      cover "failed first cell discarded" true;
      return_credit(p);
    else
      cover "failed cell queued" true;
      push_entry(p, (fifo[p].entry[fifo[p].count - 1].seq + 1) % SEQ_MOD, true, serial);
    end;
  elsif fault = 0 then
    if guess[p] & fifo[p].count = 1 & fifo[p].entry[0].seq = seq & VARIANT != GUESS_NOT_MOVED then
      cover "guess dropped for the intact cell behind it" true;
      pop_head(p);
    elsif guess[p] & fifo[p].count = 1 & (fifo[p].entry[0].seq + 1) % SEQ_MOD = seq then
      cover "guess confirmed by the next cell" true;
      guess[p] := false;
    end;
    push_entry(p, seq, false, serial);
  end;
end;

ruleset p : plane_t; fault : 0..3; junk : seq_t do
  rule "rx receive"
    forward[p].count > 0 & has_room(backward[p], SLOTS) &
    (junk = 0 | (fault = 2 & (VARIANT = FAILED_KEEPS_SEQ | VARIANT = FAILED_FIRST_KEPT))) &
    (fault = 0 | (faults > 0 & forward[p].message[0].kind = CELL &
                  (fault != 3 | VARIANT = SILENT_LOSS)))
  ==>
  var message : message_t;
  begin
    message := forward[p].message[0];
    pop_message(forward[p]);
    if fault != 0 then
      faults := faults - 1;
    end;
    if message.kind = CELL then
      if rx_reset then
        cover "cell dropped in reset" true;
      elsif !rx_peer_up[p] then
        error "cell from a transmitter seen as down";
      else
        accept_cell(p, message.seq, message.serial, fault, junk);
      end;
    elsif message.kind = LINK_UP then
      if rx_peer_up[p] then
        error "link up seen twice";
      end;
      rx_peer_up[p] := true;
      down[p] := false;
      undefine prev_seq[p];
      if !rx_reset then
        grant_slots(p);
      end;
    elsif message.kind = LINK_DOWN then
      if !rx_peer_up[p] then
        error "link down seen twice";
      end;
      rx_peer_up[p] := false;
      flush_fifo(p);
      down[p] := false;
      if forall q : plane_t do !rx_peer_up[q] end then
        unsync();
      end;
      rebase();
    else
      error "credit on the cell channel";
    end;
  end;
end;

-- ==========================================================================
-- Aligner
-- ==========================================================================

rule "align release"
  !rx_reset & synced & !any_stale() &
  (forall p : plane_t do !blocking(statuses(), p) end) & has_head(statuses())
==>
var
  s    : status_array_t;
  none : array [plane_t] of boolean;
begin
  s := statuses();
  for p : plane_t do
    none[p] := false;
  end;
  release(s, none);
end;

-- The timeout stands for a count longer than the group fill time plus the
-- skew. It fires only once no cell that the aligner waits for is still in
-- the fabric. Far heads are dropped, and without a head at or ahead of the
-- expected sequence the aligner gives up its sequence.
rule "align timeout"
  !rx_reset & synced & !any_stale() &
  (VARIANT = TIMER_ON_PRESENT ->
   (any_status(statuses(), PRESENT) | any_status(statuses(), CHECK_FAILED))) &
  (any_held() | stale_seen) &
  (VARIANT = TIMER_KEEPS_SEQUENCE -> has_head(statuses())) &
  (exists p : plane_t do blocking(statuses(), p) end | !has_head(statuses())) &
  (forall p : plane_t do
     (missing(statuses(), p) | guess[p]) -> !cell_in_flight(p, expected)
   end) &
  (has_head(statuses()) | VARIANT = TIMEOUT_WALKS | !older_in_flight(0))
==>
var
  s    : status_array_t;
  late : array [plane_t] of boolean;
begin
  s := statuses();
  for p : plane_t do
    late[p] := missing(s, p) & s[p] != GUESSED;
    if s[p] = GUESSED then
      s[p] := CHECK_FAILED;
    end;
  end;
  cover "down plane waited for the timeout" exists p : plane_t do down[p] & late[p] end;
  cover "far head dropped" any_status(s, FAR);
  if has_head(s) | VARIANT = TIMEOUT_WALKS then
    for p : plane_t do
      if late[p] then
        down[p] := true;
      end;
    end;
    release(s, late);
  else
    cover "sequence given up" true;
    unsync();
  end;
  for p : plane_t do
    if s[p] = FAR then
      pop_head(p);
    end;
  end;
  rebase();
end;

-- The lag bound of a doubtful plane stands for a wait, counted from the
-- group's first head that is not a guess, that ends only once its cell for
-- the group has left the fabric. The plane then counts as erased for this
-- group while the others are still waited for.
ruleset p : plane_t do
  rule "align lag bound"
    !rx_reset & synced & !any_stale() & !lag_expired[p] &
    held_doubtful(statuses(), p) & anchored(statuses()) &
    !cell_in_flight(p, expected)
  ==>
  begin
    cover "doubtful plane waited for beside another erasure" true;
    lag_expired[p] := true;
  end;
end;

ruleset p : plane_t do
  rule "align drop stale"
    !rx_reset & synced & eligible(p) & fifo[p].count > 0 &
    is_stale(fifo[p].entry[0].seq)
  ==>
  begin
    cover "stale head dropped" true;
    pop_head(p);
    stale_seen := true;
    rebase();
  end;
end;

function votes(s : seq_t) : 0..PLANES;
var n : 0..PLANES;
begin
  n := 0;
  for p : plane_t do
    if eligible(p) & fifo[p].count > 0 then
      if fifo[p].entry[0].seq = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function voters() : 0..PLANES;
var n : 0..PLANES;
begin
  n := 0;
  for p : plane_t do
    if eligible(p) then
      n := n + 1;
    end;
  end;
  return n;
end;

function oldest_head(p : plane_t) : boolean;
begin
  return forall q : plane_t do
    (eligible(q) & fifo[q].count > 0) ->
    (fifo[q].entry[0].seq - fifo[p].entry[0].seq + SEQ_MOD) % SEQ_MOD <= AHEAD_LAST
  end;
end;

ruleset s : seq_t do
  rule "align resync"
    !rx_reset & !synced & votes(s) > 0 &
    (votes(s) >= AGREE | votes(s) = voters())
  ==>
  begin
    cover "synchronised by agreement" true;
    resync(s);
  end;

  rule "align far resync"
    !rx_reset & synced & (s - expected + SEQ_MOD) % SEQ_MOD > AHEAD_LAST &
    (s - expected + SEQ_MOD) % SEQ_MOD < STALE_FIRST & votes(s) >= AGREE
  ==>
  begin
    cover "far heads resynchronise" true;
    resync(s);
  end;
end;

-- Without agreement the timeout takes the oldest head. It fires once every
-- cell sent before that head has left the fabric.
ruleset p : plane_t do
  rule "align resync timeout"
    !rx_reset & !synced & VARIANT != AGREEMENT_ONLY &
    eligible(p) & fifo[p].count > 0 & oldest_head(p) &
    !older_in_flight(fifo[p].entry[0].serial - 1)
  ==>
  begin
    cover "synchronised by the timeout" true;
    resync(fifo[p].entry[0].seq);
  end;
end;

-- ==========================================================================
-- Resets, outages and masks
-- ==========================================================================

-- A reset lasts until the far end has seen it on every plane and nothing
-- that the far end sent before then is still in the fabric.
function tx_reset_done() : boolean;
begin
  return VARIANT = SHORT_RESET |
         forall p : plane_t do
           !holds_kind(forward[p], LINK_DOWN) & !holds_kind(backward[p], CREDIT)
         end;
end;

function rx_reset_done() : boolean;
begin
  return VARIANT = SHORT_RESET |
         forall p : plane_t do
           !holds_kind(backward[p], LINK_DOWN) & !holds_kind(forward[p], CELL)
         end;
end;

rule "tx reset start"
  faults > 0 & !tx_reset & forall p : plane_t do has_room(forward[p], 1) end
==>
begin
  faults := faults - 1;
  tx_reset := true;
  tx_open := false;
  undefine tx_position;
  for p : plane_t do
    tx_credit[p] := 0;
    tx_reserved[p] := false;
    send_forward(p, LINK_DOWN, 0);
  end;
  rebase();
end;

-- The transmitter restarts at sequence 0, which can sit anywhere relative
-- to the receiver.
ruleset jump : seq_t do
  rule "tx reset end"
    tx_reset & tx_reset_done() & forall p : plane_t do has_room(forward[p], 1) end
  ==>
  begin
    tx_reset := false;
    shift_seq(jump);
    for p : plane_t do
      send_forward(p, LINK_UP, 0);
    end;
  end;
end;

rule "rx reset start"
  faults > 0 & !rx_reset & forall p : plane_t do has_room(backward[p], 1) end
==>
begin
  faults := faults - 1;
  rx_reset := true;
  for p : plane_t do
    flush_fifo(p);
    down[p] := false;
    send_backward(p, LINK_DOWN);
  end;
  unsync();
  rebase();
end;

rule "rx reset end"
  rx_reset & rx_reset_done() &
  forall p : plane_t do has_room(backward[p], SLOTS + 1) end
==>
begin
  rx_reset := false;
  for p : plane_t do
    send_backward(p, LINK_UP);
    if rx_peer_up[p] then
      grant_slots(p);
    end;
  end;
end;

-- The fabric loses what a failed plane carries, and both ends see it down.
ruleset p : plane_t do
  rule "plane outage"
    faults > 0 & outage = PLANES
  ==>
  begin
    faults := faults - 1;
    outage := p;
    clear_channel(forward[p]);
    clear_channel(backward[p]);
    if rx_peer_up[p] then
      push_kind(forward[p], LINK_DOWN);
    end;
    if tx_peer_up[p] then
      push_kind(backward[p], LINK_DOWN);
    end;
    rebase();
  end;
end;

rule "plane restore"
  faults > 0 & outage != PLANES &
  (VARIANT = SHORT_OUTAGE |
   (!holds_kind(forward[outage], LINK_DOWN) & !holds_kind(backward[outage], LINK_DOWN)))
==>
var p : plane_t;
begin
  faults := faults - 1;
  p := outage;
  outage := PLANES;
  if !tx_reset then
    push_kind(forward[p], LINK_UP);
  end;
  if !rx_reset then
    push_kind(backward[p], LINK_UP);
  end;
end;

ruleset m : select_t do
  rule "tx mask"
    faults > 0 & tx_mask != m
  ==>
  begin
    faults := faults - 1;
    tx_mask := m;
  end;

  rule "rx mask"
    faults > 0 & rx_mask != m & (m != PLANES -> has_room(backward[m], SLOTS))
  ==>
  begin
    faults := faults - 1;
    if m != PLANES then
      flush_fifo(m);
    end;
    if rx_mask != PLANES then
      undefine prev_seq[rx_mask];
    end;
    rx_mask := m;
    rebase();
  end;
end;

rule "faults end"
  DRAIN_CHECK & faults > 0
==>
begin
  faults := 0;
end;

-- ==========================================================================
-- Start, both ends up with all slots granted
-- ==========================================================================

startstate
begin
  tx_reset := false;
  tx_open := false;
  tx_serial := 0;
  tx_mask := PLANES;
  outage := PLANES;
  rx_reset := false;
  rx_mask := PLANES;
  synced := false;
  stale_seen := false;
  last_position := DATA_PLANES - 1;
  faults := FAULT_LIMIT;
  for p : plane_t do
    tx_credit[p] := SLOTS;
    tx_reserved[p] := false;
    tx_peer_up[p] := true;
    clear_channel(forward[p]);
    clear_channel(backward[p]);
    rx_peer_up[p] := true;
    fifo[p].count := 0;
    guess[p] := false;
    down[p] := false;
    lag_expired[p] := false;
    undefine prev_seq[p];
  end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "credit count within the slot count"
  forall p : plane_t do
    tx_credit[p] + (tx_reserved[p] ? 1 : 0) <= SLOTS
  end;

-- cells, slots and credits of a plane that is up at both ends add up
invariant "credits conserved"
  forall p : plane_t do
    (!tx_reset & !rx_reset & tx_peer_up[p] & rx_peer_up[p] & outage != p &
     !holds_kind(forward[p], LINK_UP) & !holds_kind(forward[p], LINK_DOWN) &
     !holds_kind(backward[p], LINK_UP) & !holds_kind(backward[p], LINK_DOWN))
    ->
    (tx_credit[p] + (tx_reserved[p] ? 1 : 0) + forward[p].count + fifo[p].count
     + backward[p].count = SLOTS)
  end;

liveness "every state can drain and send again"
  !DRAIN_CHECK | faults > 0 |
  (!tx_open & !tx_reset &
   forall p : plane_t do
     fifo[p].count = 0 & !holds_kind(forward[p], CELL) &
     ((tx_peer_up[p] & rx_peer_up[p] & !rx_reset) -> tx_credit[p] = SLOTS)
   end);
