-- Level barrier protocol

const
  FAULT: 0;

  LANES: 2;
  ROWS: 2;
  SLOTS: 2;
  BARRIERS: 4;
  STREAM_END: 13;
  STALE: 31;

  NO_FAULT: 0;
  EARLY_DONE: 1;
  LOAD_PASS: 2;
  EARLY_RELEASE: 3;
  SHORT_RESET: 4;
  HELD_WRITE: 5;

type
  Lane: 0..LANES-1;
  Row: 0..ROWS-1;
  Slot: 0..SLOTS-1;
  Pc: 0..STREAM_END;
  Word: 0..STALE;
  BarrierCount: 0..BARRIERS;

  Kind: enum { LOAD_BD, LOAD_X, NZ, NZ_LAST, ROW_EMPTY, LEVEL_END, NONE };
  SlotState: enum { FREE, WAITING, READY };

  Entry: record
    state: SlotState;
    pc: Pc;
  end;

  LaneState: record
    pc: Pc;
    pending: boolean;
    done_sent: boolean;
    released: BarrierCount;
    reorder: array [Slot] of Entry;
    head: Slot;
    count: 0..SLOTS;
    finisher_valid: boolean;
    finisher_pc: Pc;
    queue_valid: array [Row] of boolean;
    queue_word: array [Row] of Word;
    result_valid: boolean;
    result_pc: Pc;
  end;

  Response: record
    valid: boolean;
    word: Word;
  end;

  DoneMessage: record
    valid: boolean;
    last: boolean;
  end;

  ReleaseMessage: record
    valid: boolean;
    finish: boolean;
    index: 0..BARRIERS-1;
  end;

var
  lane: array [Lane] of LaneState;
  x_sram: array [Lane] of array [Row] of Word;
  bd_sram: array [Lane] of array [Row] of Word;
  request: array [Lane] of array [Slot] of boolean;
  response: array [Lane] of array [Slot] of Response;
  done_message: array [Lane] of DoneMessage;
  release_message: array [Lane] of ReleaseMessage;
  seq_count: array [Lane] of BarrierCount;
  seq_last: array [Lane] of boolean;
  seq_released: BarrierCount;
  started: 0..2;
  busy: boolean;
  in_reset: boolean;
  reset_budget: 0..1;
  merged: array [Lane] of Pc;

-- Stream of every lane
--
-- Operation 0 is a solve of two levels. Operation 1 follows behind its last
-- barrier and loads b, 1/d and x again before its own level. Columns name
-- the own lane or the other lane, so each level has one remote and one
-- local gather per lane.

function KindOf(pc: Pc): Kind;
begin
  if pc = 0 | pc = 1 | pc = 7 then return LOAD_BD; endif;
  if pc = 8 then return LOAD_X; endif;
  if pc = 2 then return ROW_EMPTY; endif;
  if pc = 4 | pc = 10 then return NZ; endif;
  if pc = 5 | pc = 11 then return NZ_LAST; endif;
  if pc = 3 | pc = 6 | pc = 9 | pc = 12 then return LEVEL_END; endif;
  return NONE;
end;

function RowOf(pc: Pc): Row;
begin
  if pc = 0 | pc = 2 | pc = 8 then return 0; endif;
  return 1;
end;

function OperationOf(pc: Pc): 0..1;
begin
  if pc <= 6 then return 0; endif;
  return 1;
end;

function IsLastBarrier(index: BarrierCount): boolean;
begin
  return index = 1 | index = 3;
end;

function ColumnRowOf(pc: Pc): Row;
begin
  return 0;
end;

function OwnerOf(pc: Pc; self: Lane): Lane;
begin
  if pc = 4 | pc = 10 then return LANES - 1 - self; endif;
  return self;
end;

function WordOf(pc: Pc; writer: Lane): Word;
begin
  return pc * LANES + writer;
end;

-- Give the x writer that a gather must see
function ExpectedX(pc: Pc; self: Lane): Word;
begin
  if pc <= 6 then return WordOf(2, OwnerOf(pc, self)); endif;
  return WordOf(8, OwnerOf(pc, self));
end;

-- Give the b/1/d writer that the finisher must see
function ExpectedBd(pc: Pc; self: Lane): Word;
begin
  if pc = 2 then return WordOf(0, self); endif;
  if pc = 5 then return WordOf(1, self); endif;
  return WordOf(7, self);
end;

function IsLoad(pc: Pc): boolean;
begin
  return KindOf(pc) = LOAD_BD | KindOf(pc) = LOAD_X;
end;

procedure ClearSlot(var entry: Entry);
begin
  entry.state := FREE;
  undefine entry.pc;
end;

procedure ClearLane(var state: LaneState);
begin
  state.pc := 0;
  state.pending := false;
  state.done_sent := false;
  state.released := 0;
  for s: Slot do
    ClearSlot(state.reorder[s]);
  endfor;
  state.head := 0;
  state.count := 0;
  state.finisher_valid := false;
  undefine state.finisher_pc;
  for r: Row do
    state.queue_valid[r] := false;
    undefine state.queue_word[r];
  endfor;
  state.result_valid := false;
  undefine state.result_pc;
end;

procedure ClearNetwork();
begin
  for l: Lane do
    done_message[l].valid := false;
    undefine done_message[l].last;
    release_message[l].valid := false;
    undefine release_message[l].finish;
    undefine release_message[l].index;
  endfor;
end;

-- Put every unit in reset together
--
-- SRAM contents survive a core reset as garbage, so they become STALE here
-- and every later gather must read a value written after the reset.
procedure CoreReset();
begin
  for l: Lane do
    ClearLane(lane[l]);
    for r: Row do
      x_sram[l][r] := STALE;
      bd_sram[l][r] := STALE;
    endfor;
    for s: Slot do
      request[l][s] := false;
      response[l][s].valid := false;
      undefine response[l][s].word;
    endfor;
    seq_count[l] := 0;
    seq_last[l] := false;
    merged[l] := 0;
  endfor;
  if FAULT != SHORT_RESET then
    ClearNetwork();
  endif;
  seq_released := 0;
  started := 0;
  busy := false;
end;

startstate "power up"
  CoreReset();
  ClearNetwork();
  in_reset := false;
  reset_budget := 1;
endstartstate;

-- Host and reset

rule "host writes START"
  !busy & !in_reset & started < 2
==>
begin
  started := started + 1;
  busy := true;
end;

rule "core reset strikes"
  !in_reset & reset_budget > 0
==>
begin
  CoreReset();
  in_reset := true;
  reset_budget := 0;
end;

rule "core reset ends"
  in_reset
==>
begin
  in_reset := false;
end;

rule "run has ended"
  started = 2 & !busy & !in_reset
==>
begin
end;

ruleset l: Lane do

  -- Intake takes the next beat
  rule "intake takes a beat"
    !in_reset
    & lane[l].pc < STREAM_END
    & (started > OperationOf(lane[l].pc)
       | (FAULT = LOAD_PASS & IsLoad(lane[l].pc)))
    & (!lane[l].pending | (FAULT = LOAD_PASS & IsLoad(lane[l].pc)))
  ==>
  var
    pc: Pc;
    kind: Kind;
    row: Row;
    tail: Slot;
  begin
    pc := lane[l].pc;
    kind := KindOf(pc);
    row := RowOf(pc);
    tail := (lane[l].head + lane[l].count) % SLOTS;

    if kind = LOAD_BD then
      bd_sram[l][row] := WordOf(pc, l);
      lane[l].pc := pc + 1;

    elsif kind = LOAD_X then
      if !lane[l].queue_valid[row] then
        lane[l].queue_valid[row] := true;
        lane[l].queue_word[row] := WordOf(pc, l);
        lane[l].pc := pc + 1;
      endif;

    elsif kind = NZ | kind = NZ_LAST then
      if lane[l].count < SLOTS then
        if request[l][tail] | response[l][tail].valid then
          error "gather tag reused while in flight";
        endif;
        lane[l].reorder[tail].state := WAITING;
        lane[l].reorder[tail].pc := pc;
        lane[l].count := lane[l].count + 1;
        request[l][tail] := true;
        lane[l].pc := pc + 1;
      endif;

    elsif kind = ROW_EMPTY then
      if lane[l].count < SLOTS then
        lane[l].reorder[tail].state := READY;
        lane[l].reorder[tail].pc := pc;
        lane[l].count := lane[l].count + 1;
        lane[l].pc := pc + 1;
      endif;

    elsif kind = LEVEL_END then
      if !lane[l].pending then
        lane[l].pending := true;
        lane[l].done_sent := false;
        lane[l].pc := pc + 1;
      endif;
    endif;
  end;

  -- Retire the oldest product in stream order
  rule "reorder buffer retires"
    !in_reset
    & lane[l].count > 0
    & lane[l].reorder[lane[l].head].state = READY
  ==>
  var
    pc: Pc;
  begin
    pc := lane[l].reorder[lane[l].head].pc;
    if KindOf(pc) = NZ then
      ClearSlot(lane[l].reorder[lane[l].head]);
      lane[l].head := (lane[l].head + 1) % SLOTS;
      lane[l].count := lane[l].count - 1;
    elsif !lane[l].finisher_valid then
      lane[l].finisher_valid := true;
      lane[l].finisher_pc := pc;
      ClearSlot(lane[l].reorder[lane[l].head]);
      lane[l].head := (lane[l].head + 1) % SLOTS;
      lane[l].count := lane[l].count - 1;
    endif;
  end;

  -- Finish a row and queue its x write
  rule "finisher writes x"
    !in_reset
    & lane[l].finisher_valid
    & !lane[l].queue_valid[RowOf(lane[l].finisher_pc)]
    & !lane[l].result_valid
  ==>
  var
    pc: Pc;
  begin
    pc := lane[l].finisher_pc;
    if bd_sram[l][RowOf(pc)] != ExpectedBd(pc, l) then
      error "finisher read b and 1/d of another operation";
    endif;
    lane[l].queue_valid[RowOf(pc)] := true;
    lane[l].queue_word[RowOf(pc)] := WordOf(pc, l);
    lane[l].result_valid := true;
    lane[l].result_pc := pc;
    lane[l].finisher_valid := false;
    undefine lane[l].finisher_pc;
  end;

  -- Send a result to the merge
  rule "merge takes a result"
    !in_reset & lane[l].result_valid
  ==>
  begin
    if lane[l].result_pc <= merged[l] then
      error "results of one lane out of order";
    endif;
    merged[l] := lane[l].result_pc;
    lane[l].result_valid := false;
    undefine lane[l].result_pc;
  end;

  -- Complete the pending barrier
  rule "lane completes its barrier"
    !in_reset
    & lane[l].pending
    & !lane[l].done_sent
    & lane[l].count = 0
    & !lane[l].finisher_valid
    & (FAULT = EARLY_DONE
       | forall r: Row do !lane[l].queue_valid[r] endforall)
  ==>
  begin
    if done_message[l].valid then
      error "lv_done while the previous one is unread";
    endif;
    done_message[l].valid := true;
    done_message[l].last := IsLastBarrier(lane[l].released);
    lane[l].done_sent := true;
  end;

  -- Accept the release of the oldest barrier
  rule "lane takes lv_release"
    !in_reset & release_message[l].valid
  ==>
  begin
    if !lane[l].pending | !lane[l].done_sent then
      error "lv_release for a barrier the lane has not completed";
    endif;
    if release_message[l].index != lane[l].released then
      error "barrier released out of order";
    endif;
    lane[l].released := lane[l].released + 1;
    lane[l].pending := false;
    lane[l].done_sent := false;
    release_message[l].valid := false;
    undefine release_message[l].finish;
    undefine release_message[l].index;
  end;

  -- Count a completed barrier at the sequencer
  rule "sequencer takes lv_done"
    !in_reset & done_message[l].valid
  ==>
  begin
    if seq_count[l] != seq_released then
      error "lv_done from a lane already ahead of the release";
    endif;
    seq_count[l] := seq_count[l] + 1;
    seq_last[l] := done_message[l].last;
    done_message[l].valid := false;
    undefine done_message[l].last;
  end;

  -- Drain the write queue into the SRAM
  ruleset r: Row do
    rule "x write reaches the SRAM"
      !in_reset
      & lane[l].queue_valid[r]
      & (FAULT != HELD_WRITE | !lane[l].pending)
    ==>
    begin
      x_sram[l][r] := lane[l].queue_word[r];
      lane[l].queue_valid[r] := false;
      undefine lane[l].queue_word[r];
    end;
  end;

  ruleset s: Slot do

    -- Serve a gather at the owner's bank
    rule "owner bank serves a gather"
      !in_reset & request[l][s]
    ==>
    var
      pc: Pc;
    begin
      if lane[l].reorder[s].state != WAITING then
        error "gather request for a tag that is not waiting";
      endif;
      if response[l][s].valid then
        error "gather response collides with another";
      endif;
      pc := lane[l].reorder[s].pc;
      response[l][s].valid := true;
      response[l][s].word := x_sram[OwnerOf(pc, l)][ColumnRowOf(pc)];
      request[l][s] := false;
    end;

    -- Take the response into the reorder buffer
    rule "source takes a gather response"
      !in_reset & response[l][s].valid
    ==>
    var
      pc: Pc;
    begin
      if lane[l].reorder[s].state != WAITING then
        error "gather response for a tag that is not waiting";
      endif;
      pc := lane[l].reorder[s].pc;
      if response[l][s].word != ExpectedX(pc, l) then
        error "gather returned x from the wrong level";
      endif;
      lane[l].reorder[s].state := READY;
      response[l][s].valid := false;
      undefine response[l][s].word;
    end;

  end;

end;

-- Release a barrier to every lane at once
rule "sequencer releases"
  !in_reset
  & (forall l: Lane do seq_count[l] > seq_released endforall
     | (FAULT = EARLY_RELEASE
        & exists l: Lane do seq_count[l] > seq_released endexists))
  & seq_released < BARRIERS
==>
var
  finish: boolean;
begin
  finish := exists l: Lane do seq_last[l] endexists;
  for l: Lane do
    if release_message[l].valid then
      error "lv_release while the previous one is unread";
    endif;
    release_message[l].valid := true;
    release_message[l].finish := finish;
    release_message[l].index := seq_released;
    seq_last[l] := false;
  endfor;
  seq_released := seq_released + 1;
  if finish then
    busy := false;
  endif;
end;

invariant "only the owner writes its x rows"
  forall l: Lane do forall r: Row do
    x_sram[l][r] = STALE
    | (x_sram[l][r] % LANES = l & RowOf(x_sram[l][r] / LANES) = r)
  endforall endforall;

invariant "busy ends only at the last barrier"
  !busy -> forall l: Lane do lane[l].count = 0 & !lane[l].finisher_valid endforall;

liveness "every operation ends"
  started = 2 & !busy;
