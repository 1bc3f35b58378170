-- SIZES

const
  WORDS: 2;
  PER_WORD: 2;                  -- counters in one SRAM word
  ROWS: 4;                      -- WORDS * PER_WORD
  COUNT_MAX: 3;                 -- saturating value
  LAST_STAGE: 3;

type
  word_t: 0..WORDS-1;
  index_t: 0..PER_WORD-1;
  row_t: 0..ROWS-1;
  count_t: 0..COUNT_MAX;
  side_t: 0..3;                 -- p-2, p-1, p+1, p+2
  stage_t: 0..LAST_STAGE;
  data_t: array [index_t] of count_t;
  kind_t: enum { ACTIVATE, FAIL, REFRESH, CONFIG };

  operation_t: record
    kind: kind_t;
    row: row_t;
    value: count_t;                       -- new threshold
    expected: array [side_t] of count_t;  -- golden counts at issue
    expected_threshold: count_t;
  end;

  slot_t: record
    full: boolean;
    op: operation_t;
  end;

  write_register_t: record
    full: boolean;
    word: word_t;
    data: data_t;
  end;

-- BANK STATE

var
  sram: array [word_t] of data_t;
  valid: array [word_t] of boolean;
  read_data: data_t;                      -- macro output, one cycle after the read
  pending: write_register_t;
  threshold: count_t;
  stage: array [stage_t] of slot_t;

-- GOLDEN STATE

  golden: array [row_t] of count_t;
  golden_threshold: count_t;

-- FUNCTIONS

function word_of(r: row_t): word_t;
begin
  return r / PER_WORD;
end;

function index_of(r: row_t): index_t;
begin
  return r % PER_WORD;
end;

function offset(s: side_t): -2..2;
begin
  if s < 2 then
    return s - 2;
  else
    return s - 1;
  end;
end;

function in_range(p: row_t; s: side_t): boolean;
begin
  return p + offset(s) >= 0 & p + offset(s) <= ROWS - 1;
end;

function first_word(p: row_t): word_t;
begin
  if p >= 2 then
    return word_of(p - 2);
  else
    return 0;
  end;
end;

function second_word(p: row_t): word_t;
begin
  if p + 2 <= ROWS - 1 then
    return word_of(p + 2);
  else
    return WORDS - 1;
  end;
end;

function increment(c: count_t): count_t;
begin
  if c = COUNT_MAX then
    return COUNT_MAX;
  else
    return c + 1;
  end;
end;

function zero_word(): data_t;
var d: data_t;
begin
  for i: index_t do
    d[i] := 0;
  end;
  return d;
end;

-- A word that is not valid reads as zero, and the write register wins over the macro.
function select_word(w: word_t; forwarded: boolean): data_t;
begin
  if forwarded then
    return pending.data;
  elsif valid[w] then
    return read_data;
  else
    return zero_word();
  end;
end;

function hits_pending(w: word_t): boolean;
begin
  return pending.full & pending.word = w;
end;

-- Each neighbor count is checked as its word arrives, so the operation
-- carries only the golden counts and not a second copy.
procedure collect(op: operation_t; w: word_t; d: data_t);
var r: -2..ROWS+1;
begin
  for s: side_t do
    if in_range(op.row, s) then
      r := op.row + offset(s);
      if word_of(r) = w then
        assert d[index_of(r)] = op.expected[s] "fail capture count differs from golden";
      end;
    end;
  end;
end;

-- ONE CORE CYCLE

procedure clock();
var
  reading: boolean;
  read_word: word_t;
  data: data_t;
  new_pending: write_register_t;
  registering: boolean;
  cancel: boolean;
  new_threshold: count_t;
  flagged: boolean;
begin
  reading := false;
  registering := false;
  cancel := false;
  new_threshold := threshold;
  undefine read_word;
  undefine new_pending;

  -- compare stage
  if stage[3].full then
    alias op: stage[3].op do
      switch op.kind
      case FAIL:
        assert threshold = op.expected_threshold "fail capture used a threshold out of order";
        for s: side_t do
          if in_range(op.row, s) then
            assert word_of(op.row + offset(s)) = first_word(op.row)
              | word_of(op.row + offset(s)) = second_word(op.row) "neighbor in neither word read";
            flagged := op.expected[s] > threshold;
            cover "neighbor flagged" flagged;
          else
            assert op.expected[s] = 0 "neighbor outside the bank counted";
          end;
        end;
      case CONFIG:
        new_threshold := op.value;
      else
        error "unexpected operation in the compare stage";
      end;
    end;
  end;

  -- second neighbor word
  if stage[2].full then
    alias op: stage[2].op do
      switch op.kind
      case FAIL:
        cover "second neighbor word forwarded" hits_pending(second_word(op.row));
        data := select_word(second_word(op.row), hits_pending(second_word(op.row)));
        collect(op, second_word(op.row), data);
      case CONFIG:
      else
        error "unexpected operation in the second data stage";
      end;
    end;
  end;

  -- activation compute, first neighbor word
  if stage[1].full then
    alias op: stage[1].op do
      switch op.kind
      case ACTIVATE:
        cover "activation forwarded" hits_pending(word_of(op.row));
        data := select_word(word_of(op.row), hits_pending(word_of(op.row)));
        cover "saturated counter activated" data[index_of(op.row)] = COUNT_MAX;
        data[index_of(op.row)] := increment(data[index_of(op.row)]);
        new_pending.full := true;
        new_pending.word := word_of(op.row);
        new_pending.data := data;
        registering := true;
      case FAIL:
        cover "first neighbor word forwarded" hits_pending(first_word(op.row));
        data := select_word(first_word(op.row), hits_pending(first_word(op.row)));
        collect(op, first_word(op.row), data);
        cover "fail capture read two words" first_word(op.row) != second_word(op.row);
        reading := true;
        read_word := second_word(op.row);
      case CONFIG:
      else
        error "unexpected operation in the compute stage";
      end;
    end;
  end;

  -- first cycle of an operation
  if stage[0].full then
    alias op: stage[0].op do
      switch op.kind
      case ACTIVATE:
        assert !reading "two reads in one cycle";
        reading := true;
        read_word := word_of(op.row);
      case FAIL:
        assert !reading "two reads in one cycle";
        reading := true;
        read_word := first_word(op.row);
      case REFRESH:
        cancel := true;
      case CONFIG:
      end;
    end;
  end;

  -- SRAM port and write register
  if cancel then
    for w: word_t do
      valid[w] := false;
      undefine sram[w];
    end;
  end;

  -- The refresh cycle leaves the SRAM free, and the write register must not
  -- retire in it, or the cleared word would turn valid again.
  if pending.full & cancel then
    cover "refresh cancelled a pending write" true;
    pending.full := false;
    undefine pending.word;
    undefine pending.data;
  elsif pending.full & !reading then
    sram[pending.word] := pending.data;
    valid[pending.word] := true;
    pending.full := false;
    undefine pending.word;
    undefine pending.data;
  end;

  if registering then
    assert !pending.full "write register overwritten before it reached the SRAM";
    pending := new_pending;
  end;

  if reading then
    read_data := sram[read_word];
  else
    undefine read_data;
  end;

  threshold := new_threshold;

  -- pipeline advance
  for i := LAST_STAGE to 1 by -1 do
    stage[i] := stage[i - 1];
  end;
  undefine stage[0].op;
  stage[0].full := false;

  if stage[2].full & stage[2].op.kind = ACTIVATE then
    stage[2].full := false;
    undefine stage[2].op;
  end;
  if stage[1].full & stage[1].op.kind = REFRESH then
    stage[1].full := false;
    undefine stage[1].op;
  end;
end;

-- ISSUE

function bank_free(): boolean;
begin
  return !stage[0].full;
end;

procedure issue(op: operation_t);
begin
  stage[0].full := true;
  stage[0].op := op;
end;

startstate "after core reset"
begin
  for w: word_t do
    valid[w] := false;
  end;
  undefine sram;
  undefine read_data;
  pending.full := false;
  undefine pending.word;
  undefine pending.data;
  threshold := COUNT_MAX;
  for i: stage_t do
    stage[i].full := false;
    undefine stage[i].op;
  end;
  for r: row_t do
    golden[r] := 0;
  end;
  golden_threshold := COUNT_MAX;
end;

rule "no operation"
  true
==>
begin
  clock();
end;

ruleset p: row_t do
  rule "activation"
    bank_free()
  ==>
  var op: operation_t;
  begin
    clock();
    undefine op;
    op.kind := ACTIVATE;
    op.row := p;
    golden[p] := increment(golden[p]);
    issue(op);
  end;

  rule "fail capture"
    bank_free()
  ==>
  var op: operation_t;
  begin
    clock();
    undefine op;
    op.kind := FAIL;
    op.row := p;
    for s: side_t do
      if in_range(p, s) then
        op.expected[s] := golden[p + offset(s)];
      else
        op.expected[s] := 0;
      end;
    end;
    op.expected_threshold := golden_threshold;
    issue(op);
  end;
end;

rule "refresh window"
  bank_free()
==>
var op: operation_t;
begin
  clock();
  undefine op;
  op.kind := REFRESH;
  for r: row_t do
    golden[r] := 0;
  end;
  issue(op);
end;

ruleset v: count_t do
  rule "threshold write"
    bank_free()
  ==>
  var op: operation_t;
  begin
    clock();
    undefine op;
    op.kind := CONFIG;
    op.value := v;
    golden_threshold := v;
    issue(op);
  end;
end;

-- PROPERTIES

function stored(r: row_t): count_t;
begin
  if stage[0].full & stage[0].op.kind = REFRESH then
    return 0;
  elsif hits_pending(word_of(r)) then
    return pending.data[index_of(r)];
  elsif valid[word_of(r)] then
    return sram[word_of(r)][index_of(r)];
  else
    return 0;
  end;
end;

function activating(r: row_t): boolean;
begin
  return exists i: 0..1 do
    stage[i].full & stage[i].op.kind = ACTIVATE & stage[i].op.row = r
  end;
end;

-- What the bank would read for each row once the operations in flight have
-- finished, compared with the golden counters updated at issue.
invariant "stored counts match golden"
  forall r: row_t do
    golden[r] = (activating(r) ? increment(stored(r)) : stored(r))
  end;

invariant "threshold register matches golden"
  exists i: stage_t do
    stage[i].full & stage[i].op.kind = CONFIG
  end
  | threshold = golden_threshold;

invariant "drained bank matches golden"
  (forall i: stage_t do !stage[i].full end & !pending.full)
  ->
  forall r: row_t do
    golden[r] = (valid[word_of(r)] ? sram[word_of(r)][index_of(r)] : 0)
  end;

liveness "bank accepts an operation"
  bank_free();

liveness "write register drains"
  !pending.full;
