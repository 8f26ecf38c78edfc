-- Ownership map read-modify-write pipeline of cce_sched, cycle by cycle

const
  -- entries 0 and 1 are chunks 0 and 4 (bank 0), entry 2 is chunk 1 (bank 1)
  ENTRIES: 3;
  SLOT_VALUES: 2;
  MAX_EVENTS: 5;

  -- configurations, set by the make fragment
  READ_STALL: 1;
  WRITE_BYPASS: 1;

  -- map states
  STATE_EMPTY: 0;
  STATE_RECEIVING: 1;
  STATE_STORED: 2;
  STATE_BAD: 3;
  STATE_RELEASED: 4;

type
  entry_t: 0..ENTRIES-1;
  bank_t: 0..3;
  slot_value_t: 0..SLOT_VALUES-1;
  state_t: 0..4;
  event_count_t: 0..MAX_EVENTS;

  event_kind_t: enum { EV_ARRIVE, EV_DONE_GOOD, EV_DONE_BAD, EV_RELEASE, EV_CLEAR, EV_READ };

  -- owner, position and length are written with the slot, so the slot stands
  -- for all of them
  word_r: record
    state: state_t;
    slot: slot_value_t;
  end;

  stage_r: record
    valid: boolean;
    kind: event_kind_t;
    entry: entry_t;
    slot: slot_value_t;
    data: word_r;
    expect: word_r;
  end;

var
  bank_word: array [entry_t] of word_r;
  reference: array [entry_t] of word_r;
  read_stage: stage_r;
  data_stage: stage_r;
  write_stage: stage_r;
  issued: event_count_t;
  retired: event_count_t;

function bank_of(e: entry_t): bank_t;
begin
  if e = 2 then
    return 1;
  end;
  return 0;
end;

function reads_bank(k: event_kind_t): boolean;
begin
  return k != EV_CLEAR;
end;

function writes_bank(k: event_kind_t): boolean;
begin
  return k != EV_READ;
end;

-- the modify step
function apply(k: event_kind_t; s: slot_value_t; old: word_r): word_r;
var w: word_r;
begin
  w := old;
  switch k
    case EV_ARRIVE:
      w.state := STATE_RECEIVING;
      w.slot := s;
    case EV_DONE_GOOD:
      w.state := STATE_STORED;
    case EV_DONE_BAD:
      w.state := STATE_BAD;
    case EV_RELEASE:
      w.state := STATE_RELEASED;
    case EV_CLEAR:
      w.state := STATE_EMPTY;
      w.slot := 0;
    case EV_READ:
  end;
  return w;
end;

procedure empty_stage(var st: stage_r);
begin
  undefine st;
  st.valid := false;
end;

function pipeline_empty(): boolean;
begin
  return !read_stage.valid & !data_stage.valid & !write_stage.valid;
end;

-- The read stage must wait while the write stage writes its bank, because
-- each bank is a single-port SRAM.
function read_blocked(): boolean;
begin
  if !read_stage.valid | !write_stage.valid then
    return false;
  end;
  return reads_bank(read_stage.kind) & writes_bank(write_stage.kind) &
         bank_of(read_stage.entry) = bank_of(write_stage.entry);
end;

-- One clock edge: the write stage writes, the data stage moves up with the
-- write-stage bypass, the read stage reads, and a new event may enter.
procedure clock(issue: boolean; k: event_kind_t; e: entry_t; s: slot_value_t);
var result: word_r;
    stall: boolean;
begin
  stall := read_blocked();
  if stall & READ_STALL = 0 then
    error "read and write of one single-port bank in one cycle";
  end;

  -- write stage
  if write_stage.valid then
    result := apply(write_stage.kind, write_stage.slot, write_stage.data);
    if write_stage.kind = EV_READ then
      if write_stage.data != write_stage.expect then
        error "register read-back returned a stale entry";
      end;
    else
      bank_word[write_stage.entry] := result;
    end;
    retired := retired + 1;
  end;

  -- data stage to write stage, with the bypass from the write stage
  if data_stage.valid & write_stage.valid & WRITE_BYPASS = 1 then
    if writes_bank(write_stage.kind) & data_stage.entry = write_stage.entry then
      data_stage.data := result;
    end;
  end;
  write_stage := data_stage;

  -- read stage to data stage
  if stall then
    empty_stage(data_stage);
  else
    data_stage := read_stage;
    if read_stage.valid then
      if reads_bank(read_stage.kind) then
        data_stage.data := bank_word[read_stage.entry];
      end;
    end;
    empty_stage(read_stage);
  end;

  -- new event, applied to the reference in issue order
  if issue then
    if read_stage.valid then
      error "event dropped while the read stage was held";
    end;
    read_stage.valid := true;
    read_stage.kind := k;
    read_stage.entry := e;
    read_stage.slot := s;
    undefine read_stage.data;
    if k = EV_CLEAR then
      read_stage.data.state := STATE_EMPTY;
      read_stage.data.slot := 0;
    end;
    if k = EV_READ then
      read_stage.expect := reference[e];
    else
      undefine read_stage.expect;
    end;
    reference[e] := apply(k, s, reference[e]);
    issued := issued + 1;
  end;
end;

startstate "reset"
begin
  for e: entry_t do
    bank_word[e].state := STATE_EMPTY;
    bank_word[e].slot := 0;
    reference[e] := bank_word[e];
  end;
  empty_stage(read_stage);
  empty_stage(data_stage);
  empty_stage(write_stage);
  issued := 0;
  retired := 0;
end;

-- A held read stage holds the event sources too, so no event enters then.
ruleset k: event_kind_t do
  ruleset e: entry_t do
    ruleset s: slot_value_t do
      rule "cycle with event"
        issued < MAX_EVENTS & (READ_STALL = 0 | !read_blocked()) &
        (k = EV_ARRIVE | s = 0)
      ==>
      begin
        clock(true, k, e, s);
      end;
    end;
  end;
end;

rule "idle cycle"
  !pipeline_empty()
==>
begin
  clock(false, EV_READ, 0, 0);
end;

rule "finished"
  pipeline_empty() & issued = MAX_EVENTS
==>
begin
end;

invariant "no event dropped"
  pipeline_empty() -> retired = issued;

invariant "every entry equals the result of its event sequence"
  pipeline_empty() ->
  forall e: entry_t do
    bank_word[e] = reference[e]
  end;
