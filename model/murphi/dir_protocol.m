-- Lesser-DIR coherence messages for one set of one bank

const
  CORES: 3;
  LINES: 2;
  PRIVATE_WAYS: 1;
  SHARED_WAYS: 1;

type
  Core: scalarset(CORES);
  Line: scalarset(LINES);
  Opcode: enum { RD, RDX, EVICT };
  Action: enum { GRANT_E, GRANT_E_TRANSFER, GRANT_E_DEMOTE, GRANT_S, GRANT_S_PROMOTE, EVICT_ACK };
  Tier: enum { UNTRACKED, PRIVATE, SHARED };
  CacheState: enum { I, S, E };
  Stage: enum { IDLE, SENT, ANSWERED };
  Snoop: enum { NONE, DOWNGRADE, INVALIDATE };

  DirLine: record
    tier: Tier;
    owner: Core;
    sharers: array [Core] of boolean;
  end;

  -- one outstanding request per core and line
  CoreLine: record
    state: CacheState;
    value: boolean;
    stage: Stage;
    opcode: Opcode;
    action: Action;
    data: boolean;
  end;

  Outcome: record
    next: DirLine;
    action: Action;
    victim_tier: Tier;
    line_snoop: array [Core] of Snoop;
  end;

var
  dir: array [Line] of DirLine;
  cache: array [Core] of array [Line] of CoreLine;
  memory: array [Line] of boolean;
  latest: array [Line] of boolean;

-- directory helpers

function TierCount(tier: Tier): 0..LINES;
var count: 0..LINES;
begin
  count := 0;
  for line: Line do
    if dir[line].tier = tier then
      count := count + 1;
    end;
  end;
  return count;
end;

function SharerCount(line: Line): 0..CORES;
var count: 0..CORES;
begin
  count := 0;
  for core: Core do
    if dir[line].sharers[core] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure SetPrivate(var entry: DirLine; owner: Core);
begin
  entry.tier := PRIVATE;
  entry.owner := owner;
  for core: Core do
    entry.sharers[core] := false;
  end;
end;

procedure SetUntracked(var entry: DirLine);
begin
  entry.tier := UNTRACKED;
  undefine entry.owner;
  for core: Core do
    entry.sharers[core] := false;
  end;
end;

-- Directory outcome of one request. The victim tier is the tier that the
-- request allocates in, UNTRACKED when it allocates nothing.
function Decide(core: Core; line: Line; opcode: Opcode): Outcome;
var result: Outcome;
begin
  result.next := dir[line];
  result.victim_tier := UNTRACKED;
  for other: Core do
    result.line_snoop[other] := NONE;
  end;

  switch opcode
  case RD:
    switch dir[line].tier
    case UNTRACKED:
      SetPrivate(result.next, core);
      result.action := GRANT_E;
      result.victim_tier := PRIVATE;
    case PRIVATE:
      if dir[line].owner = core then
        result.action := GRANT_E;
      else
        result.line_snoop[dir[line].owner] := DOWNGRADE;
        result.next.tier := SHARED;
        undefine result.next.owner;
        result.next.sharers[dir[line].owner] := true;
        result.next.sharers[core] := true;
        result.action := GRANT_S_PROMOTE;
        result.victim_tier := SHARED;
      end;
    case SHARED:
      result.next.sharers[core] := true;
      result.action := GRANT_S;
    end;

  case RDX:
    switch dir[line].tier
    case UNTRACKED:
      SetPrivate(result.next, core);
      result.action := GRANT_E;
      result.victim_tier := PRIVATE;
    case PRIVATE:
      if dir[line].owner = core then
        result.action := GRANT_E;
      else
        result.line_snoop[dir[line].owner] := INVALIDATE;
        result.next.owner := core;
        result.action := GRANT_E_TRANSFER;
      end;
    case SHARED:
      for other: Core do
        if dir[line].sharers[other] & other != core then
          result.line_snoop[other] := INVALIDATE;
        end;
      end;
      SetPrivate(result.next, core);
      result.action := GRANT_E_DEMOTE;
      result.victim_tier := PRIVATE;
    end;

  case EVICT:
    result.action := EVICT_ACK;
    switch dir[line].tier
    case PRIVATE:
      if dir[line].owner = core then
        SetUntracked(result.next);
      end;
    case SHARED:
      if dir[line].sharers[core] then
        if SharerCount(line) = 2 then
          for other: Core do
            if dir[line].sharers[other] & other != core then
              SetPrivate(result.next, other);
            end;
          end;
          result.victim_tier := PRIVATE;
        else
          result.next.sharers[core] := false;
        end;
      end;
    end;
  end;

  return result;
end;

-- A way is freed before the other tier allocates, so a full tier gives a
-- victim only when the line does not already sit in that tier.
function NeedsVictim(line: Line; tier: Tier): boolean;
var ways: 0..LINES;
begin
  if tier = PRIVATE then
    ways := PRIVATE_WAYS;
  elsif tier = SHARED then
    ways := SHARED_WAYS;
  else
    return false;
  end;
  return dir[line].tier != tier & TierCount(tier) >= ways;
end;

function VictimTier(core: Core; line: Line): Tier;
var outcome: Outcome;
begin
  outcome := Decide(core, line, cache[core][line].opcode);
  return outcome.victim_tier;
end;

function VictimHolds(victim: Line; core: Core): boolean;
begin
  return (dir[victim].tier = PRIVATE & dir[victim].owner = core)
       | (dir[victim].tier = SHARED & dir[victim].sharers[core]);
end;

-- The home agent delivers a snoop for a line only after the grant for that
-- line to the same core, which models its per-line delivery order.
function SnoopsWait(core: Core; line: Line; victim: Line): boolean;
var outcome: Outcome;
begin
  outcome := Decide(core, line, cache[core][line].opcode);
  for other: Core do
    if outcome.line_snoop[other] != NONE & cache[other][line].stage = ANSWERED then
      return true;
    end;
    if NeedsVictim(line, outcome.victim_tier) & VictimHolds(victim, other)
       & cache[other][victim].stage = ANSWERED then
      return true;
    end;
  end;
  return false;
end;

-- core side of a snoop

procedure ApplySnoop(core: Core; line: Line; kind: Snoop);
begin
  alias copy: cache[core][line] do
    switch copy.state
    case E:
      memory[line] := copy.value;
      if kind = DOWNGRADE then
        copy.state := S;
      else
        copy.state := I;
        undefine copy.value;
      end;
    case S:
      if kind = INVALIDATE then
        copy.state := I;
        undefine copy.value;
      end;
    case I:
      -- Only a core whose EVICT is still on its way can be snooped while it
      -- holds nothing, and that core has already written its data back.
      assert copy.stage = SENT & copy.opcode = EVICT "snoop for a line the core neither holds nor evicts";
    end;
  end;
end;

-- core requests

ruleset core: Core; line: Line do

  rule "read miss"
    cache[core][line].state = I & cache[core][line].stage = IDLE
  ==>
  begin
    cache[core][line].stage := SENT;
    cache[core][line].opcode := RD;
  end;

  rule "exclusive request"
    cache[core][line].state != E & cache[core][line].stage = IDLE
  ==>
  begin
    cache[core][line].stage := SENT;
    cache[core][line].opcode := RDX;
  end;

  -- A modified line is written back before the EVICT is sent.
  rule "evict"
    cache[core][line].state != I & cache[core][line].stage = IDLE
  ==>
  begin
    if cache[core][line].state = E then
      memory[line] := cache[core][line].value;
    end;
    cache[core][line].state := I;
    undefine cache[core][line].value;
    cache[core][line].stage := SENT;
    cache[core][line].opcode := EVICT;
  end;

  rule "store"
    cache[core][line].state = E & cache[core][line].stage = IDLE
  ==>
  begin
    cache[core][line].value := !cache[core][line].value;
    latest[line] := cache[core][line].value;
  end;

end;

-- directory and home agent

ruleset core: Core; line: Line; victim: Line do

  rule "directory serves request"
    cache[core][line].stage = SENT
    & (NeedsVictim(line, VictimTier(core, line))
         -> (victim != line & dir[victim].tier = VictimTier(core, line)))
    & (!NeedsVictim(line, VictimTier(core, line)) -> victim = line)
    & !SnoopsWait(core, line, victim)
  ==>
  var outcome: Outcome;
      victim_entry: DirLine;
  begin
    outcome := Decide(core, line, cache[core][line].opcode);

    -- back-invalidate the victim
    if NeedsVictim(line, outcome.victim_tier) then
      victim_entry := dir[victim];
      SetUntracked(dir[victim]);
      for other: Core do
        if (victim_entry.tier = PRIVATE & victim_entry.owner = other)
           | (victim_entry.tier = SHARED & victim_entry.sharers[other]) then
          ApplySnoop(other, victim, INVALIDATE);
        end;
      end;
    end;

    -- snoops for the requested line
    for other: Core do
      if outcome.line_snoop[other] != NONE then
        ApplySnoop(other, line, outcome.line_snoop[other]);
      end;
    end;

    dir[line] := outcome.next;
    assert TierCount(PRIVATE) <= PRIVATE_WAYS "private tier overflow";
    assert TierCount(SHARED) <= SHARED_WAYS "shared tier overflow";

    cache[core][line].stage := ANSWERED;
    cache[core][line].action := outcome.action;
    if outcome.action != EVICT_ACK then
      cache[core][line].data := memory[line];
    end;
  end;

end;

-- response delivered to the requester

ruleset core: Core; line: Line do

  rule "core takes response"
    cache[core][line].stage = ANSWERED
  ==>
  begin
    alias copy: cache[core][line] do
      switch copy.opcode
      case RD:
        assert copy.state = I "read answered for a line the core holds";
        if copy.action = GRANT_E then
          copy.state := E;
        elsif copy.action = GRANT_S | copy.action = GRANT_S_PROMOTE then
          copy.state := S;
        else
          error "unexpected response to RD";
        end;
      case RDX:
        assert copy.action = GRANT_E | copy.action = GRANT_E_TRANSFER | copy.action = GRANT_E_DEMOTE
          "unexpected response to RDX";
        copy.state := E;
      case EVICT:
        assert copy.action = EVICT_ACK "unexpected response to EVICT";
      end;

      if copy.action != EVICT_ACK then
        copy.value := copy.data;
      end;
      copy.stage := IDLE;
      undefine copy.opcode;
      undefine copy.action;
      undefine copy.data;
    end;
  end;

end;

startstate
begin
  for line: Line do
    SetUntracked(dir[line]);
    memory[line] := false;
    latest[line] := false;
  end;
  for core: Core do
    for line: Line do
      cache[core][line].state := I;
      undefine cache[core][line].value;
      cache[core][line].stage := IDLE;
      undefine cache[core][line].opcode;
      undefine cache[core][line].action;
      undefine cache[core][line].data;
    end;
  end;
end;

-- checks

invariant "one exclusive holder"
  forall line: Line do
    forall core: Core do
      cache[core][line].state = E ->
        forall other: Core do
          other != core -> cache[other][line].state = I
        end
    end
  end;

invariant "every copy is tracked"
  forall line: Line do
    forall core: Core do
      cache[core][line].state != I ->
        ((dir[line].tier = PRIVATE & dir[line].owner = core)
         | (dir[line].tier = SHARED & dir[line].sharers[core]))
    end
  end;

invariant "copies hold the latest data"
  forall line: Line do
    forall core: Core do
      cache[core][line].state != I -> cache[core][line].value = latest[line]
    end
  end;

invariant "memory is current without an exclusive copy"
  forall line: Line do
    (forall core: Core do cache[core][line].state != E end) -> memory[line] = latest[line]
  end;

invariant "shared lines have two sharers"
  forall line: Line do
    dir[line].tier = SHARED -> SharerCount(line) >= 2
  end;

liveness "every request is answered"
  forall core: Core do
    forall line: Line do
      cache[core][line].stage = IDLE
    end
  end;
