-- Lane x store pipeline

const
  FAULT: 0;

  BANKS: 2;
  WORDS: 2;
  DEPTH: 2;
  MAX_WAIT: 4;
  STREAK_LIMIT: 3;

  -- Keep one version more than the queue holds, so that a read that misses
  -- every queued write of its word still sees a different version.
  VERSIONS: DEPTH + 1;

  NO_FAULT: 0;
  LATE_DONE: 1;
  EARLY_DONE: 2;
  NO_STALL: 3;
  WAIT_REGISTERED: 4;
  WINDOW_ONLY: 5;
  DIRECT_PAST_QUEUE: 6;

type
  Bank: 0..BANKS-1;
  Address: 0..WORDS-1;
  Version: 0..VERSIONS-1;
  Position: 0..DEPTH-1;
  Level: 0..1;
  Phase: enum { RUN, DRAIN, DONE };

  Write: record
    address: Address;
    version: Version;
  end;

var
  grant: array [Bank] of boolean;
  gs_valid: array [Bank] of boolean;
  queue: array [Bank] of array [Position] of Write;
  count: array [Bank] of 0..DEPTH;
  head_age: array [Bank] of 0..MAX_WAIT - 1;
  gs_write_wait: array [Bank] of boolean;
  seen_wait: array [Bank] of boolean;
  seen_late: array [Bank] of boolean;
  streak: array [Bank] of 0..STREAK_LIMIT;
  sram: array [Bank] of array [Address] of Version;
  pushed: array [Bank] of array [Address] of Version;
  level: Level;
  phase: Phase;
  lv_done: boolean;
  marked: boolean;

-- Give the crossbar's view of gs_write_wait
--
-- The crossbar registers gs_write_wait as it registers requests. One such
-- register still keeps the wait within four cycles, because grants from
-- before the rise count toward the streak, but a second one does not.
function WaitSeen(b: Bank): boolean;
begin
  if FAULT = WAIT_REGISTERED then
    return seen_late[b];
  endif;
  return seen_wait[b];
end;

function QueuesEmpty(): boolean;
begin
  return forall b: Bank do count[b] = 0 endforall;
end;

startstate "power up"
  for b: Bank do
    grant[b] := false;
    gs_valid[b] := false;
    for p: Position do
      undefine queue[b][p];
    endfor;
    count[b] := 0;
    undefine head_age[b];
    gs_write_wait[b] := false;
    seen_wait[b] := false;
    seen_late[b] := false;
    streak[b] := 0;
    for a: Address do
      sram[b][a] := 0;
      pushed[b][a] := 0;
    endfor;
  endfor;
  level := 0;
  phase := RUN;
  lv_done := false;
  marked := false;
endstartstate;

-- One clk edge
--
-- A level writes the words at address "level" and reads those at the other
-- address, as a solve never reads an x row in the level that writes it.
-- Every read in the gs_ register belongs to the current level, because the
-- sequencer releases a barrier only after every gather of the level has
-- returned.
ruleset grant0: boolean; grant1: boolean; push: 0..BANKS; direct: boolean; mark: boolean;
        release: boolean do
  rule "clk edge"
    (phase = RUN | (push = 0 & !mark))
    & !(mark & release)
    & (!release
       | (phase = DONE & push = 0 & !grant0 & !grant1
          & forall b: Bank do !grant[b] & !gs_valid[b] endforall))
    & !(grant0 & WaitSeen(0) & streak[0] = STREAK_LIMIT)
    & !(grant1 & WaitSeen(1) & streak[1] = STREAK_LIMIT)
    & (FAULT = NO_STALL | push = 0 | count[push - 1] < DEPTH)
  ==>
  var
    next_grant: array [Bank] of boolean;
    was_complete: boolean;
    was_empty: array [Bank] of boolean;
    was_read: array [Bank] of boolean;
    port_used: array [Bank] of boolean;
    was_drain: boolean;
    at_most_one: boolean;
    done: boolean;
    truth: boolean;
    target: Bank;
    slot: Write;
  begin
    next_grant[0] := grant0;
    next_grant[1] := grant1;
    was_complete := marked & QueuesEmpty();
    was_drain := phase = DRAIN;
    at_most_one := forall b: Bank do count[b] <= 1 endforall;
    for b: Bank do
      was_empty[b] := count[b] = 0;
      was_read[b] := gs_valid[b];
    endfor;

    -- Use each bank's SRAM port for a read or the oldest write
    for b: Bank do
      port_used[b] := gs_valid[b] | count[b] > 0;
      if gs_valid[b] then
        if sram[b][1 - level] != pushed[b][1 - level] then
          error "read returned x older than the last write before the barrier";
        endif;
        if count[b] > 0 then
          if head_age[b] = MAX_WAIT - 1 then
            error "local write waited more than four cycles";
          endif;
          head_age[b] := head_age[b] + 1;
        endif;
      elsif count[b] > 0 then
        sram[b][queue[b][0].address] := queue[b][0].version;
        for p: Position do
          if p < DEPTH - 1 then
            queue[b][p] := queue[b][p + 1];
          endif;
        endfor;
        undefine queue[b][DEPTH - 1];
        count[b] := count[b] - 1;
        if count[b] > 0 then
          head_age[b] := 0;
        else
          undefine head_age[b];
        endif;
      endif;
    endfor;

    -- Advance the grant into the gs_ register
    for b: Bank do
      gs_valid[b] := grant[b];
      grant[b] := next_grant[b];
      if FAULT = WINDOW_ONLY then
        if next_grant[b] & WaitSeen(b) & streak[b] < STREAK_LIMIT then
          streak[b] := streak[b] + 1;
        elsif !(next_grant[b] & WaitSeen(b)) then
          streak[b] := 0;
        endif;
      elsif next_grant[b] then
        if streak[b] < STREAK_LIMIT then
          streak[b] := streak[b] + 1;
        endif;
      else
        streak[b] := 0;
      endif;
    endfor;

    -- Queue a local write, or write an x from the finisher straight into
    -- a bank whose queue was empty and whose port had no read at this edge
    if push > 0 then
      target := push - 1;
      slot.address := level;
      slot.version := (pushed[target][level] + 1) % VERSIONS;
      pushed[target][level] := slot.version;
      if direct & (was_empty[target] | FAULT = DIRECT_PAST_QUEUE) & !was_read[target] then
        if port_used[target] then
          error "x written while the SRAM port was in use";
        endif;
        sram[target][slot.address] := slot.version;
      else
        if count[target] = DEPTH then
          error "write queue overflow";
        endif;
        queue[target][count[target]] := slot;
        if count[target] = 0 then
          head_age[target] := 0;
        endif;
        count[target] := count[target] + 1;
      endif;
    endif;

    -- Register gs_write_wait and the crossbar's copy
    for b: Bank do
      if FAULT = WAIT_REGISTERED then
        seen_late[b] := seen_wait[b];
      endif;
      seen_wait[b] := gs_write_wait[b];
      gs_write_wait[b] := count[b] > 0;
    endfor;

    -- Take the barrier and form lv_done
    if mark then
      phase := DRAIN;
      marked := true;
    endif;

    if FAULT = LATE_DONE then
      done := was_drain & forall b: Bank do was_empty[b] endforall;
    elsif FAULT = EARLY_DONE then
      done := phase = DRAIN & at_most_one;
    else
      done := phase = DRAIN & QueuesEmpty();
    endif;

    lv_done := done;
    if done then
      phase := DONE;
    endif;

    truth := marked & QueuesEmpty() & !was_complete;
    if lv_done & !truth then
      error "lv_done before the x writes are in the SRAM";
    endif;
    if truth & !lv_done then
      error "lv_done later than the edge of the last x write";
    endif;

    -- Release the next level
    if release then
      phase := RUN;
      marked := false;
      level := 1 - level;
    endif;
  end;
end;

invariant "lv_done is a one-cycle pulse"
  lv_done -> phase = DONE;

liveness "every barrier completes"
  phase = DONE;
