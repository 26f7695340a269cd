const
  STREAMS: 3;
  SLOTS: 8;
  CAP: 4;
  READ_RESERVE: 1;
  NEED: 5;
  REQUEST: 2;

type
  stream_t: 0..STREAMS - 1;
  pick_t: 0..STREAMS;
  pool_t: 0..SLOTS;
  need_t: 0..NEED;
  role_t: enum { IDLE, READER, WRITER, DRAINING };
  event_t: enum { NOTHING, REQUEST_ARRIVES, SLOTS_RELEASED, COMMAND_ENDS, COMMAND_STARTS };

var
  role: array[stream_t] of role_t;
  held: array[stream_t] of pool_t;
  need: array[stream_t] of need_t;
  eligible: array[stream_t] of boolean;
  pointer: stream_t;
  free_count: pool_t;
  order: array[0..STREAMS - 1] of stream_t;
  order_length: 0..STREAMS;
  last_granted: pick_t;
  quiet: boolean;

-- write order

function has_head(): boolean;
begin
  return order_length > 0;
end;

function is_head(s: stream_t): boolean;
begin
  return order_length > 0 & order[0] = s;
end;

procedure leave_order(s: stream_t);
var found: boolean;
begin
  found := false;
  for i := 0 to STREAMS - 1 do
    if i < order_length then
      if order[i] = s then
        found := true;
      endif;
      if found & i + 1 < order_length then
        order[i] := order[i + 1];
      endif;
    endif;
  endfor;
  if found then
    order_length := order_length - 1;
    undefine order[order_length];
  endif;
end;

function total_held(): 0..STREAMS * SLOTS;
var n: 0..STREAMS * SLOTS;
begin
  n := 0;
  for s: stream_t do
    n := n + held[s];
  endfor;
  return n;
end;

-- grant terms, all from the registers at the start of the cycle

function avail(s: stream_t): pool_t;
var reserve: 0..CAP + READ_RESERVE;
begin
  if !has_head() | is_head(s) then
    return free_count;
  endif;
  if held[order[0]] >= CAP then
    reserve := 0;
  else
    reserve := CAP - held[order[0]];
  endif;
  -- a later write leaves the read reserve as well, since its slots wait for the head write
  if role[s] = WRITER then
    reserve := reserve + READ_RESERVE;
  endif;
  if free_count > reserve then
    return free_count - reserve;
  endif;
  return 0;
end;

function grant(s: stream_t): pool_t;
var size: pool_t;
begin
  if held[s] >= CAP then
    return 0;
  endif;
  size := CAP - held[s];
  if avail(s) < size then
    size := avail(s);
  endif;
  if need[s] < size then
    size := need[s];
  endif;
  return size;
end;

function wants(s: stream_t): boolean;
begin
  return (role[s] = READER | role[s] = WRITER) & grant(s) > 0;
end;

function round_robin(): pick_t;
var s: stream_t;
begin
  for i := 1 to STREAMS do
    s := (pointer + i) % STREAMS;
    if eligible[s] then
      return s;
    endif;
  endfor;
  return STREAMS;
end;

-- the slots that the environment may return this cycle

function may_release(s: stream_t): boolean;
begin
  switch role[s]
  case READER, DRAINING:
    return true;
  case WRITER:
    return is_head(s);
  else
    return false;
  endswitch;
end;

startstate
begin
  for s: stream_t do
    role[s] := IDLE;
    held[s] := 0;
    need[s] := 0;
    eligible[s] := false;
  endfor;
  pointer := STREAMS - 1;
  free_count := SLOTS;
  undefine order;
  order_length := 0;
  last_granted := STREAMS;
  quiet := false;
end;

-- one core cycle: the scheduler loop plus at most one event from the pipes
-- and the link, on stream target

procedure cycle(event: event_t; target: stream_t; amount: pool_t; kind: role_t);
var pick: pick_t;
var size: pool_t;
var next_eligible: array[stream_t] of boolean;
var next_free: pool_t;
begin
  -- pick and grant
  pick := round_robin();
  size := 0;
  if pick != STREAMS then
    assert pick != last_granted "stream granted twice on stale state";
    size := grant(pick);
    cover "zero grant dropped" size = 0;
    pointer := pick;
  endif;

  -- eligibility for the next cycle from this cycle's registers
  for s: stream_t do
    next_eligible[s] := wants(s) & s != pick & free_count - size != 0;
  endfor;
  next_free := free_count - size;

  if size > 0 then
    assert size <= CAP "prime above the cap";
    held[pick] := held[pick] + size;
    need[pick] := need[pick] - size;
    last_granted := pick;
  else
    last_granted := STREAMS;
  endif;

  -- event
  switch event
  case REQUEST_ARRIVES:
    need[target] := need[target] + amount;
  case SLOTS_RELEASED:
    held[target] := held[target] - amount;
    next_free := next_free + amount;
  case COMMAND_ENDS:
    need[target] := 0;
    if role[target] = WRITER then
      leave_order(target);
    endif;
    role[target] := DRAINING;
  case COMMAND_STARTS:
    role[target] := kind;
    if kind = WRITER then
      order[order_length] := target;
      order_length := order_length + 1;
    endif;
  endswitch;

  for s: stream_t do
    if role[s] = DRAINING & held[s] = 0 then
      role[s] := IDLE;
    endif;
    eligible[s] := next_eligible[s];
  endfor;
  free_count := next_free;
end;

rule "core cycle"
  true
==>
begin
  cycle(NOTHING, 0, 0, IDLE);
end;

ruleset target: stream_t do
  ruleset amount: 1..REQUEST do
    rule "core cycle, request arrives"
      !quiet & (role[target] = READER | role[target] = WRITER) & need[target] + amount <= NEED
    ==>
    begin
      cycle(REQUEST_ARRIVES, target, amount, IDLE);
    end;
  end;

  ruleset amount: 1..CAP do
    rule "core cycle, slots released"
      may_release(target) & amount <= held[target]
    ==>
    begin
      cycle(SLOTS_RELEASED, target, amount, IDLE);
    end;
  end;

  rule "core cycle, command ends"
    !quiet & (role[target] = READER | role[target] = WRITER)
  ==>
  begin
    cycle(COMMAND_ENDS, target, 0, IDLE);
  end;

  ruleset write: boolean do
    rule "core cycle, command starts"
      !quiet & role[target] = IDLE
    ==>
    begin
      cycle(COMMAND_STARTS, target, 0, write ? WRITER : READER);
    end;
  end;
end;

-- quiet: from here on no request arrives and only readers, ended streams and
-- the head write return slots, so the head write must reach its reserve
-- without help from the later writes

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

invariant "free plus held equals the slot count"
  free_count + total_held() = SLOTS;

invariant "no stream above the cap"
  forall s: stream_t do
    held[s] <= CAP
  end;

-- judged on quiet states only, because every state has a quiet successor
liveness "the head write reaches its reserve"
  !quiet | !has_head() | held[order[0]] = CAP | need[order[0]] = 0;

-- the head write gets no request in quiet states, as when the device serves a read first
liveness "a read with need is granted credit"
  !quiet | forall s: stream_t do
    role[s] != READER | need[s] = 0 | held[s] = CAP
  end;

cover "reserve holds free slots back from a later stream"
  exists s: stream_t do
    !is_head(s) & (role[s] = READER | role[s] = WRITER) & need[s] > 0 & held[s] < CAP & free_count > 0 & avail(s) = 0
  end;

cover "read reserve holds a free slot back from a later write"
  exists s: stream_t do
    exists r: stream_t do
      !is_head(s) & role[s] = WRITER & need[s] > 0 & held[s] < CAP & avail(s) = 0 &
      role[r] = READER & need[r] > 0 & held[r] < CAP & avail(r) > 0
    end
  end;
