-- SIZES

const
  LANES: 3;
  SKEW: 2;                      -- words
  SPACING: 10;                  -- words from one marker slot to the next
  TAGS: 20;                     -- 2 * SPACING
  IDLE_SLOT: 5;                 -- one idle slot in each marker period
  DEPTH: 4;                     -- lane buffer and skid together
  HOLD_CYCLES: 6;
  EMPTY_CYCLES: 3;
  FAULTS: 1;
  PHASE_JITTER: true;

type
  lane_t: 0..LANES-1;
  tag_t: 0..TAGS-1;
  lag_t: 0..SKEW;
  depth_t: 0..DEPTH;
  position_t: 0..DEPTH-1;
  kind_t: enum { DATA, IDLE, MARKER };
  fault_t: enum { NONE, DROP, CORRUPT, SPURIOUS };

  entry_t: record
    kind: kind_t;
    tag: tag_t;                 -- transmitted slot, modulo TAGS
    marked: boolean;            -- follows a word lost to a full buffer
    after_gap: boolean;         -- follows words lost while the clock stopped, unseen by the design
  end;

  fifo_t: record
    count: depth_t;
    entry: array [position_t] of entry_t;
  end;

  mode_t: enum { SEARCH, PROVISIONAL, CONFIRMED };

-- TRANSMITTER

var
  next_tag: tag_t;                      -- slot sent in the coming word period

-- LANES

  lag: array [lane_t] of lag_t;         -- skew behind the transmitter, in slots
  late: array [lane_t] of boolean;      -- word seen in the second core cycle of its period
  fault_next: array [lane_t] of fault_t;
  fifo: array [lane_t] of fifo_t;
  mark_next: array [lane_t] of boolean;
  gap_next: array [lane_t] of boolean;
  paused: array [lane_t] of boolean;
  in_reset: array [lane_t] of boolean;
  reset_seen: array [lane_t] of boolean;  -- in reset for a whole word period

-- ALIGNER

  core_in_reset: boolean;
  mode: mode_t;
  held: array [lane_t] of boolean;
  hold_time: array [lane_t] of 0..HOLD_CYCLES;
  empty_time: array [lane_t] of 0..EMPTY_CYCLES;

-- CHECKING

  second_cycle: boolean;                -- only true inside a word period
  unmarked_loss: boolean;               -- lockstep read passed a gap since the last aligned marker group
  faults_left: 0..FAULTS;

-- FUNCTIONS

function slot_kind(t: tag_t): kind_t;
begin
  if t % SPACING = 0 then
    return MARKER;
  elsif t % SPACING = IDLE_SLOT then
    return IDLE;
  else
    return DATA;
  end;
end;

function tag_back(t: tag_t; n: 0..TAGS): tag_t;
begin
  return (t + TAGS - n) % TAGS;
end;

-- Slot that lane i takes in the coming word period.
function coming_tag(i: lane_t): tag_t;
begin
  return tag_back(next_tag, lag[i]);
end;

function lane_runs(i: lane_t): boolean;
begin
  return !paused[i] & !in_reset[i] & !core_in_reset;
end;

function any_reset(): boolean;
begin
  return exists i: lane_t do in_reset[i] end;
end;

function head(i: lane_t): entry_t;
begin
  return fifo[i].entry[0];
end;

procedure push(i: lane_t; k: kind_t; t: tag_t);
begin
  alias f: fifo[i] do
    if f.count = DEPTH then
      mark_next[i] := true;
    else
      f.entry[f.count].kind := k;
      f.entry[f.count].tag := t;
      f.entry[f.count].marked := mark_next[i];
      f.entry[f.count].after_gap := gap_next[i];
      mark_next[i] := false;
      gap_next[i] := false;
      f.count := f.count + 1;
    end;
  end;
end;

procedure pop(i: lane_t);
begin
  alias f: fifo[i] do
    assert f.count > 0 "read from an empty lane";
    for p := 0 to DEPTH - 2 do
      f.entry[p] := f.entry[p + 1];
    end;
    f.count := f.count - 1;
    undefine f.entry[f.count];
  end;
end;

procedure clear_lane(i: lane_t);
begin
  fifo[i].count := 0;
  undefine fifo[i].entry;
  mark_next[i] := false;
  gap_next[i] := false;
  fault_next[i] := NONE;
end;

-- How far slot t lies ahead of the slot that lane i takes next.
function ahead_of(i: lane_t; t: tag_t): 0..TAGS-1;
var position: tag_t;
begin
  position := coming_tag(i);
  if second_cycle & !late[i] then
    position := (position + 1) % TAGS;
  end;
  return (t + TAGS - position) % TAGS;
end;

-- Lane j can still bring marker t to its head: it is in its buffer, or it
-- is still to come on a lane that runs.
function can_deliver(j: lane_t; t: tag_t): boolean;
begin
  if held[j] & fifo[j].entry[0].tag != t then
    return false;
  end;
  for p: position_t do
    if p < fifo[j].count then
      if fifo[j].entry[p].tag = t & fifo[j].entry[p].kind = MARKER then
        return true;
      end;
    end;
  end;
  return ahead_of(j, t) <= SKEW & lane_runs(j) & fault_next[j] = NONE;
end;

-- Lane j took slot t and no longer holds it.
function passed(j: lane_t; t: tag_t): boolean;
begin
  for p: position_t do
    if p < fifo[j].count then
      if fifo[j].entry[p].tag = t then
        return false;
      end;
    end;
  end;
  return ahead_of(j, t) >= TAGS - SPACING;
end;

-- SEARCH AND LOCK

procedure drop_lock();
begin
  cover "lock dropped after a short pause" unmarked_loss;
  mode := SEARCH;
  for i: lane_t do
    held[i] := false;
    undefine hold_time[i];
    undefine empty_time[i];
  end;
end;

procedure search_cycle();
begin
  if any_reset() then
    for i: lane_t do
      held[i] := false;
      undefine hold_time[i];
      if fifo[i].count > 0 then
        pop(i);
      end;
    end;
    return;
  end;

  -- markers to the head, everything else discarded
  for i: lane_t do
    if held[i] then
      assert fifo[i].entry[0].kind = MARKER "held word is not a marker";
      hold_time[i] := hold_time[i] + 1;
    elsif fifo[i].count > 0 then
      switch fifo[i].entry[0].kind
      case MARKER:
        held[i] := true;
        hold_time[i] := 0;
      case DATA, IDLE:
        pop(i);
      else
        error "unexpected head word in search";
      end;
    end;
  end;

  if forall i: lane_t do held[i] end then
    cover "provisional lock from markers of different slots"
      exists i: lane_t do fifo[i].entry[0].tag != fifo[0].entry[0].tag end;
    for i: lane_t do
      pop(i);
      held[i] := false;
      undefine hold_time[i];
      empty_time[i] := 0;
    end;
    mode := PROVISIONAL;
    return;
  end;

  -- lone markers time out
  for i: lane_t do
    if held[i] & hold_time[i] = HOLD_CYCLES then
      assert faults_left < FAULTS
        | !(forall j: lane_t do j = i | can_deliver(j, fifo[i].entry[0].tag) end)
        "marker group timed out without a fault while every lane could still deliver it";
      cover "lone marker timed out after other lanes passed it"
        exists j: lane_t do j != i & passed(j, fifo[i].entry[0].tag) end;
      pop(i);
      held[i] := false;
      undefine hold_time[i];
    end;
  end;
end;

procedure slot_cycle();
var
  markers: 0..LANES;
  flags: 0..LANES;
  any_marked: boolean;
  aligned: boolean;
  slot: array [lane_t] of entry_t;
begin
  if any_reset() then
    cover "lane reset dropped lock" mode = CONFIRMED;
    drop_lock();
    return;
  end;

  -- lockstep read waits for every lane
  if exists i: lane_t do fifo[i].count = 0 end then
    for i: lane_t do
      if fifo[i].count > 0 then
        empty_time[i] := 0;
      elsif exists j: lane_t do fifo[j].count > 0 end then
        empty_time[i] := empty_time[i] + 1;
      else
        empty_time[i] := 0;
      end;
    end;
    if exists i: lane_t do empty_time[i] = EMPTY_CYCLES end then
      assert faults_left < FAULTS "empty timeout without a fault";
      cover "empty lane dropped lock" true;
      drop_lock();
    end;
    return;
  end;

  markers := 0;
  flags := 0;
  any_marked := false;
  for i: lane_t do
    slot[i] := head(i);
    pop(i);
    empty_time[i] := 0;
    switch slot[i].kind
    case MARKER:
      markers := markers + 1;
      flags := flags + 1;
    case IDLE:
      flags := flags + 1;
    case DATA:
    else
      error "unexpected head word in lock";
    end;
    if slot[i].marked then
      any_marked := true;
    end;
    if slot[i].after_gap then
      unmarked_loss := true;
    end;
  end;
  aligned := forall i: lane_t do slot[i].tag = slot[0].tag end;

  if any_marked then
    cover "word after an overflow dropped lock" mode = CONFIRMED;
    drop_lock();
  elsif flags != 0 & flags != LANES then
    drop_lock();
  elsif markers = LANES then
    assert aligned "marker group accepted from different slots";
    unmarked_loss := false;
    mode := CONFIRMED;
  elsif markers != 0 then
    cover "spurious marker broke a provisional lock" mode = PROVISIONAL & !aligned;
    drop_lock();
  elsif flags = LANES then
    -- idle slot
  elsif mode = CONFIRMED then
    assert aligned | unmarked_loss "record passed with words of different slots";
    cover "record passed after a short pause" !aligned;
    cover "record passed with a lane ahead by the full skew"
      exists i: lane_t do lag[i] = 0 end & exists i: lane_t do lag[i] = SKEW end;
  end;
end;

procedure core_cycle();
begin
  if core_in_reset then
  elsif mode = SEARCH then
    search_cycle();
  else
    slot_cycle();
  end;
end;

-- LANE WORDS

procedure take(i: lane_t);
var t: tag_t;
begin
  t := coming_tag(i);
  if in_reset[i] | core_in_reset then
  elsif paused[i] then
    gap_next[i] := true;
  else
    switch fault_next[i]
    case NONE:
      push(i, slot_kind(t), t);
    case DROP:
      mark_next[i] := true;
    case CORRUPT:
      push(i, IDLE, t);
    case SPURIOUS:
      push(i, MARKER, t);
    end;
  end;
  fault_next[i] := NONE;
end;

-- START

startstate "core in reset"
begin
  next_tag := 0;
  for i: lane_t do
    lag[i] := 0;
    late[i] := false;
    clear_lane(i);
    paused[i] := false;
    in_reset[i] := false;
    reset_seen[i] := false;
    held[i] := false;
    undefine hold_time[i];
    undefine empty_time[i];
  end;
  core_in_reset := true;
  mode := SEARCH;
  second_cycle := false;
  unmarked_loss := false;
  faults_left := FAULTS;
end;

-- WORD PERIOD

rule "word period"
  true
==>
begin
  for i: lane_t do
    if !late[i] then
      take(i);
    end;
  end;
  core_cycle();

  second_cycle := true;
  for i: lane_t do
    if late[i] then
      take(i);
    end;
  end;
  core_cycle();
  second_cycle := false;

  for i: lane_t do
    reset_seen[i] := in_reset[i];
  end;
  next_tag := (next_tag + 1) % TAGS;
end;

rule "core reset released"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

-- LANE FAULTS

function may_fault(i: lane_t): boolean;
begin
  return faults_left > 0 & lane_runs(i) & fault_next[i] = NONE;
end;

ruleset i: lane_t do
  rule "lane buffer overflows"
    may_fault(i)
  ==>
  begin
    faults_left := faults_left - 1;
    fault_next[i] := DROP;
  end;

  rule "marker corrupted on one lane"
    may_fault(i) & slot_kind(coming_tag(i)) = MARKER
  ==>
  begin
    cover "corrupted marker in confirmed lock" mode = CONFIRMED;
    cover "corrupted marker while another lane holds its copy"
      exists j: lane_t do held[j] end;
    faults_left := faults_left - 1;
    fault_next[i] := CORRUPT;
  end;

  rule "idle word received as a marker"
    may_fault(i) & slot_kind(coming_tag(i)) = IDLE
  ==>
  begin
    faults_left := faults_left - 1;
    fault_next[i] := SPURIOUS;
  end;

  rule "lane clock stops"
    may_fault(i)
  ==>
  begin
    faults_left := faults_left - 1;
    paused[i] := true;
  end;

  rule "lane clock restarts"
    paused[i]
  ==>
  begin
    paused[i] := false;
  end;

  -- A stopped recovered clock can come back one word earlier.
  rule "stopped lane comes back earlier"
    paused[i] & lag[i] > 0
  ==>
  begin
    lag[i] := lag[i] - 1;
    gap_next[i] := true;
  end;

  rule "lane reset asserted"
    may_fault(i)
  ==>
  begin
    cover "lane reset in mid-record"
      mode = CONFIRMED & exists j: lane_t do fifo[j].count != fifo[i].count end;
    faults_left := faults_left - 1;
    clear_lane(i);
    in_reset[i] := true;
  end;

  -- The core side leaves reset only once the lane clock runs.
  rule "lane reset released"
    in_reset[i] & reset_seen[i] & !paused[i]
  ==>
  begin
    in_reset[i] := false;
    reset_seen[i] := false;
  end;

  -- Synchronizer spread moves a word by one core cycle either way.
  rule "lane word seen a cycle earlier or later"
    PHASE_JITTER & lane_runs(i)
  ==>
  begin
    late[i] := !late[i];
  end;

  -- Skew and phase are set while the lane or the core is in reset.
  ruleset new_lag: lag_t; new_late: boolean do
    rule "lane skew set"
      (in_reset[i] | core_in_reset) & (lag[i] != new_lag | late[i] != new_late)
    ==>
    begin
      lag[i] := new_lag;
      late[i] := new_late;
    end;
  end;
end;

-- PROPERTIES

invariant "nothing held outside search"
  mode != SEARCH -> forall i: lane_t do !held[i] end;

liveness "lock regained"
  mode = CONFIRMED;

cover "confirmed lock" mode = CONFIRMED;
