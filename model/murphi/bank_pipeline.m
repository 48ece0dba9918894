-- Lesser-DIR bank pipeline, one rule firing per clock edge

const
  ENTRIES: 4;
  LANE_CREDITS: 3;
  RSP_CREDITS: 3;
  SETS: 2;
  SWEEP_ROWS: 2;
  WRITE_DELAY: 3;

type
  SetIndex: 0..SETS-1;
  Slot: 0..ENTRIES-1;
  Count: 0..ENTRIES;
  Phase: enum { RESET_SWEEP, RUN, DRAIN, MARCH, BIST_SWEEP };
  Offer: enum { QUIET, COHERENCE, CONFIG, BIST_START };

  -- The table is kept in arrival order, slot 0 oldest.
  Entry: record
    set: SetIndex;
    issued: boolean;
    wait: 1..WRITE_DELAY;
    parked: boolean;
    ahead: Slot;
  end;

var
  phase: Phase;
  sweep_row: 0..SWEEP_ROWS-1;

  -- spine request side
  bank_credits: Count;
  credit_pulse: boolean;

  -- bank input register
  entering_valid: boolean;
  entering_set: SetIndex;

  -- in-flight table and issue
  table: array [Slot] of Entry;
  live: Count;
  read_history: array [1..WRITE_DELAY] of boolean;
  lane_credits: 0..LANE_CREDITS;
  lane_pulse: boolean;
  response_pin: boolean;

  -- spine response side
  lane_count: 0..LANE_CREDITS;
  reply_valid: boolean;
  reply_config: boolean;
  lane_turn: boolean;
  reject_passed_lane: boolean;
  east_credits: 0..RSP_CREDITS;
  east_pulse: boolean;
  home_count: 0..RSP_CREDITS;

function IssuedCount(): Count;
var count: Count;
begin
  count := 0;
  for slot: Slot do
    if slot < live then
      if table[slot].issued then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function CollarsFunctional(): boolean;
begin
  return phase = RUN | phase = DRAIN;
end;

-- Removing a slot shifts the younger entries down, so their pointers move
-- with them. Entries parked behind the removed slot become eligible.
procedure Remove(gone: Slot);
begin
  for slot: Slot do
    if slot >= gone & slot + 1 < live then
      table[slot] := table[slot + 1];
    end;
  end;
  undefine table[live - 1];
  live := live - 1;

  for slot: Slot do
    if slot < live then
      if table[slot].parked then
        if table[slot].ahead = gone then
          table[slot].parked := false;
          undefine table[slot].ahead;
        elsif table[slot].ahead > gone then
          table[slot].ahead := table[slot].ahead - 1;
        end;
      end;
    end;
  end;
end;

ruleset offer: Offer; set: SetIndex; free: boolean do
  rule "clock edge"
    (offer = COHERENCE | set = 0)
    & (free -> home_count > 0)
    & (phase = RESET_SWEEP -> offer = QUIET)
    & ((offer = COHERENCE & phase = RUN) -> bank_credits > 0)
  ==>
  var landing: -1..ENTRIES-1;
      pick: -1..ENTRIES-1;
      match: -1..ENTRIES-1;
      can_read: boolean;
      read_now: boolean;
      enter_issues: boolean;
      sent_reply: boolean;
      old_credit_pulse: boolean;
      old_lane_pulse: boolean;
      old_east_pulse: boolean;
      old_response_pin: boolean;
      old_bank_credits: Count;
      old_phase: Phase;
  begin
    old_credit_pulse := credit_pulse;
    old_lane_pulse := lane_pulse;
    old_east_pulse := east_pulse;
    old_response_pin := response_pin;
    old_bank_credits := bank_credits;
    old_phase := phase;

    -- write that lands at this edge
    landing := -1;
    for slot: Slot do
      if slot < live then
        if table[slot].issued then
          if table[slot].wait = 1 then
            assert landing = -1 "two writes at one edge";
            landing := slot;
          end;
        end;
      end;
    end;
    assert (landing != -1) = read_history[WRITE_DELAY] "write not three edges after its read";
    if landing != -1 then
      assert CollarsFunctional() "functional write while the collars select BIST";
    end;

    -- issue rule
    can_read := !read_history[WRITE_DELAY] & lane_credits > 0 & CollarsFunctional();

    pick := -1;
    for slot: Slot do
      if pick = -1 & slot < live then
        if !table[slot].issued & !table[slot].parked then
          pick := slot;
        end;
      end;
    end;

    -- The same-set check leaves out the entry whose write lands at this edge,
    -- because a request parked behind it would miss its only wake-up. The
    -- write keeps the new request's read off this edge anyway.
    match := -1;
    if entering_valid then
      for slot: Slot do
        if slot < live then
          if table[slot].set = entering_set & slot != landing then
            match := slot;
          end;
        end;
      end;
    end;

    read_now := false;
    enter_issues := false;
    if can_read then
      if pick != -1 then
        read_now := true;
      elsif entering_valid & match = -1 then
        read_now := true;
        enter_issues := true;
      end;
    end;
    if !can_read | enter_issues then
      pick := -1;
    end;

    -- reads only after every older same-set write has landed
    if pick != -1 then
      for slot: Slot do
        if slot < pick then
          assert table[slot].set != table[pick].set "read passes an older same-set request";
        end;
      end;
    end;
    if read_now then
      assert landing = -1 "read meets a write slot";
    end;

    -- age the issued entries
    for slot: Slot do
      if slot < live then
        if table[slot].issued & slot != landing then
          table[slot].wait := table[slot].wait - 1;
        end;
      end;
    end;
    if pick != -1 then
      table[pick].issued := true;
      table[pick].wait := WRITE_DELAY;
    end;

    -- allocate the entering request
    if entering_valid then
      assert live < ENTRIES "in-flight table overflow";
      table[live].set := entering_set;
      table[live].issued := enter_issues;
      if enter_issues then
        table[live].wait := WRITE_DELAY;
      else
        undefine table[live].wait;
      end;
      table[live].parked := match != -1;
      if match != -1 then
        table[live].ahead := match;
      else
        undefine table[live].ahead;
      end;
      live := live + 1;
    end;

    if landing != -1 then
      Remove(landing);
    end;

    for step := WRITE_DELAY to 2 by -1 do
      read_history[step] := read_history[step - 1];
    end;
    read_history[1] := read_now;

    response_pin := landing != -1;
    credit_pulse := landing != -1;
    if read_now then
      lane_credits := lane_credits - 1;
    end;
    if old_lane_pulse then
      lane_credits := lane_credits + 1;
    end;

    -- arbiter, configuration reply first, reject and lane in turns
    sent_reply := false;
    lane_pulse := false;
    if east_credits > 0 then
      if reply_valid & (reply_config | !lane_turn | lane_count = 0) then
        if !reply_config & lane_count > 0 then
          assert !reject_passed_lane "a lane waits behind two rejects";
          reject_passed_lane := true;
        end;
        if !reply_config & lane_count > 0 then
          lane_turn := true;
        end;
        reply_valid := false;
        undefine reply_config;
        sent_reply := true;
        east_credits := east_credits - 1;
        home_count := home_count + 1;
      elsif lane_count > 0 then
        lane_turn := false;
        reject_passed_lane := false;
        lane_count := lane_count - 1;
        lane_pulse := true;
        east_credits := east_credits - 1;
        home_count := home_count + 1;
      end;
    end;
    if old_response_pin then
      assert lane_count < LANE_CREDITS "lane FIFO overflow";
      lane_count := lane_count + 1;
    end;

    -- home agent
    if old_east_pulse then
      east_credits := east_credits + 1;
    end;
    east_pulse := free;
    if free then
      home_count := home_count - 1;
    end;

    -- spine steering
    entering_valid := false;
    undefine entering_set;
    if old_credit_pulse then
      bank_credits := bank_credits + 1;
    end;

    -- BIST and sweep sequence
    switch phase
    case RESET_SWEEP, BIST_SWEEP:
      if sweep_row = SWEEP_ROWS - 1 then
        phase := RUN;
        undefine sweep_row;
      else
        sweep_row := sweep_row + 1;
      end;
    case DRAIN:
      if old_bank_credits = ENTRIES then
        assert live = 0 & !entering_valid "collars switch with a request unfinished";
        phase := MARCH;
      end;
    case MARCH:
      phase := BIST_SWEEP;
      sweep_row := 0;
    end;

    -- A flit that finds the reply register full waits in the request buffer.
    switch offer
    case COHERENCE:
      if old_phase = RUN then
        entering_valid := true;
        entering_set := set;
        bank_credits := bank_credits - 1;
      elsif !reply_valid then
        reply_valid := true;
        reply_config := false;
      end;
    case CONFIG, BIST_START:
      if !reply_valid then
        reply_valid := true;
        reply_config := true;
        if offer = BIST_START & old_phase = RUN then
          phase := DRAIN;
        end;
      end;
    end;
  end;
end;

startstate
begin
  phase := RESET_SWEEP;
  sweep_row := 0;
  bank_credits := ENTRIES;
  credit_pulse := false;
  entering_valid := false;
  undefine entering_set;
  undefine table;
  live := 0;
  for step := 1 to WRITE_DELAY do
    read_history[step] := false;
  end;
  lane_credits := LANE_CREDITS;
  lane_pulse := false;
  response_pin := false;
  lane_count := 0;
  reply_valid := false;
  undefine reply_config;
  lane_turn := false;
  reject_passed_lane := false;
  east_credits := RSP_CREDITS;
  east_pulse := false;
  home_count := 0;
end;

-- checks

invariant "request credits conserved"
  bank_credits + live + (entering_valid ? 1 : 0) + (credit_pulse ? 1 : 0) = ENTRIES;

invariant "lane credits conserved"
  lane_credits + (lane_pulse ? 1 : 0) + IssuedCount() + (response_pin ? 1 : 0) + lane_count
    = LANE_CREDITS;

invariant "response credits conserved"
  east_credits + (east_pulse ? 1 : 0) + home_count = RSP_CREDITS;

invariant "nothing in the bank while the collars select BIST"
  !CollarsFunctional() -> (live = 0 & !entering_valid);

invariant "parked entries wait on an older entry"
  forall slot: Slot do
    (slot < live & table[slot].parked) -> (table[slot].ahead < slot
      & table[table[slot].ahead].set = table[slot].set)
  end;

liveness "every accepted request responds"
  phase = RUN & live = 0 & !entering_valid & !response_pin & lane_count = 0 & !reply_valid;
