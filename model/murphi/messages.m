const
  STREAMS: 3;
  SLOTS: 4;
  CAP: 2;
  READ_RESERVE: 1;
  LENGTH: 2;
  DEPTH: 6;

type
  stream_t: scalarset(STREAMS);
  count_t: 0..LENGTH;
  pool_t: 0..SLOTS;
  kind_t: enum { READ, WRITE };

  frame_type_t: enum { CMD, WDATA, RCREDIT, ABORT, RDATA, WREQ, RREQ, STATUS };
  frame_t: record
    code: frame_type_t;
    count: count_t;
    flag: boolean;
  end;
  from_device_t: record
    frames: array[0..DEPTH - 1] of frame_t;
    length: 0..DEPTH;
  end;

  stream_state_t: enum { IDLE, QUEUED, ACTIVE, ENDED, ABORTING, ABORTED };
  cause_t: enum { BY_STATUS, BY_LINK_DOWN };
  stream_entry_t: record
    state: stream_state_t;
    kind: kind_t;
    in_order: boolean;
    need: count_t;
    granted: pool_t;
    staged: pool_t;
    ready_sent: boolean;
    last_request: boolean;
    cause: cause_t;
    residue: count_t;
  end;

  device_state_t: enum { EMPTY, HOLDING, ANSWERED };
  device_entry_t: record
    state: device_state_t;
    kind: kind_t;
    requested: count_t;
    moved: count_t;
    credit: count_t;
    first: boolean;
  end;

  tag_state_t: enum { TAG_FREE, TAG_BUSY };
  tag_entry_t: record
    state: tag_state_t;
    kind: kind_t;
    abort_sent: boolean;
    ready: boolean;
    primed: pool_t;
    received: count_t;
  end;

var
  link_up: boolean;
  draining: boolean;
  from_device: array[stream_t] of from_device_t;
  block: array[stream_t] of stream_entry_t;
  free_count: pool_t;
  order: array[0..STREAMS - 1] of stream_t;
  order_length: 0..STREAMS;
  device: array[stream_t] of device_entry_t;
  host: array[stream_t] of tag_entry_t;

-- link toward the block

procedure answer(code: frame_type_t; s: stream_t; count: count_t; flag: boolean);
begin
  assert from_device[s].length < DEPTH "link overflow toward the block";
  undefine from_device[s].frames[from_device[s].length];
  from_device[s].frames[from_device[s].length].code := code;
  from_device[s].frames[from_device[s].length].count := count;
  from_device[s].frames[from_device[s].length].flag := flag;
  from_device[s].length := from_device[s].length + 1;
end;

procedure flush();
begin
  undefine from_device;
  for s: stream_t do
    from_device[s].length := 0;
  endfor;
end;

-- slots

function held(s: stream_t): pool_t;
begin
  return block[s].granted + block[s].staged;
end;

procedure bind(s: stream_t; n: pool_t);
begin
  assert n <= free_count "grant beyond the free slots";
  free_count := free_count - n;
  block[s].granted := block[s].granted + n;
end;

procedure stage(s: stream_t);
begin
  assert block[s].granted > 0 "packet without a granted slot";
  block[s].granted := block[s].granted - 1;
  block[s].staged := block[s].staged + 1;
end;

procedure release_granted(s: stream_t; n: pool_t);
begin
  assert n <= block[s].granted "release of a slot that the stream does not hold";
  block[s].granted := block[s].granted - n;
  free_count := free_count + n;
end;

procedure release_staged(s: stream_t; n: pool_t);
begin
  assert n <= block[s].staged "release of a slot that the stream does not hold";
  block[s].staged := block[s].staged - n;
  free_count := free_count + n;
end;

function total_held(): 0..STREAMS * SLOTS;
var n: 0..STREAMS * SLOTS;
begin
  n := 0;
  for s: stream_t do
    n := n + held(s);
  endfor;
  return n;
end;

-- order and credit

function is_head(s: stream_t): boolean;
begin
  for i := 0 to STREAMS - 1 do
    if i < order_length then
      if block[order[i]].in_order then
        return order[i] = s;
      endif;
    endif;
  endfor;
  return false;
end;

function reserve(): pool_t;
begin
  for i := 0 to STREAMS - 1 do
    if i < order_length then
      if block[order[i]].in_order then
        assert held(order[i]) <= CAP "head write above the cap";
        return CAP - held(order[i]);
      endif;
    endif;
  endfor;
  return 0;
end;

function has_head(): boolean;
begin
  for i := 0 to STREAMS - 1 do
    if i < order_length then
      if block[order[i]].in_order then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function grant_size(s: stream_t): pool_t;
var avail: pool_t;
var size: pool_t;
var held_back: 0..CAP + READ_RESERVE;
begin
  avail := free_count;
  if !is_head(s) then
    held_back := reserve();
    -- a later write leaves the read reserve too, because its data waits for the head write
    if block[s].kind = WRITE & has_head() then
      held_back := held_back + READ_RESERVE;
    endif;
    if avail > held_back then
      avail := avail - held_back;
    else
      avail := 0;
    endif;
  endif;

  size := block[s].need;
  if avail < size then
    size := avail;
  endif;
  if held(s) >= CAP then
    size := 0;
  elsif CAP - held(s) < size then
    size := CAP - held(s);
  endif;
  return size;
end;

function first_queued(s: stream_t): boolean;
begin
  for i := 0 to STREAMS - 1 do
    if i < order_length then
      if block[order[i]].state = QUEUED then
        return order[i] = s;
      endif;
    endif;
  endfor;
  return false;
end;

function older_write_open(s: stream_t): boolean;
var t: stream_t;
begin
  for i := 0 to STREAMS - 1 do
    if i < order_length then
      t := order[i];
      if t = s then
        return false;
      endif;
      if device[t].state = HOLDING then
        if device[t].kind = WRITE & !(device[t].requested = LENGTH & device[t].moved = LENGTH) then
          return true;
        endif;
      endif;
    endif;
  endfor;
  error "WDATA for a write that the block no longer orders";
  return false;
end;

-- the device takes a frame in the step that sends it

procedure send(code: frame_type_t; s: stream_t; count: count_t; kind: kind_t);
begin
  switch code
  case CMD:
    assert device[s].state != HOLDING "CMD for a tag that the device still holds";
    device[s].state := HOLDING;
    device[s].kind := kind;
    device[s].requested := 0;
    device[s].moved := 0;
    if kind = READ then
      device[s].credit := 0;
      device[s].first := false;
    endif;
  case WDATA:
    assert device[s].state != EMPTY "WDATA for a tag that the device never held";
    if device[s].state = HOLDING then
      assert device[s].kind = WRITE & device[s].moved < device[s].requested "WDATA beyond the request";
      assert !older_write_open(s) "WDATA out of sequence order";
      device[s].moved := device[s].moved + 1;
    endif;
  case RCREDIT:
    assert device[s].state != EMPTY "RCREDIT for a tag that the device never held";
    assert count > 0 "zero RCREDIT";
    if device[s].state = HOLDING then
      assert device[s].kind = READ & device[s].credit + count <= device[s].requested "RCREDIT beyond the offer";
      device[s].credit := device[s].credit + count;
      if device[s].credit = device[s].requested then
        device[s].first := false;
      endif;
    endif;
  case ABORT:
    assert device[s].state != EMPTY "ABORT for a tag that the device never held";
    answer(STATUS, s, 0, true);
    undefine device[s];
    device[s].state := ANSWERED;
  else
    error "frame type that the block does not send";
  endswitch;
end;

-- stream ends

procedure retire(s: stream_t);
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
  assert found "stream missing from the order";
  order_length := order_length - 1;
  undefine order[order_length];
  undefine block[s];
  block[s].state := IDLE;
  block[s].granted := 0;
  block[s].staged := 0;
end;

procedure end_command(s: stream_t; cause: cause_t);
begin
  if block[s].kind = READ then
    release_granted(s, block[s].granted);
  else
    release_staged(s, block[s].staged);
    undefine block[s].ready_sent;
  endif;
  block[s].state := ENDED;
  block[s].cause := cause;
  block[s].in_order := false;
  undefine block[s].need;
  undefine block[s].last_request;
end;

procedure abort_answered(s: stream_t);
begin
  if block[s].kind = READ then
    release_granted(s, block[s].granted);
  endif;
  block[s].state := ABORTED;
end;

-- host side of the USB pipes

procedure tag_done(s: stream_t);
begin
  assert host[s].primed = 0 "tag ends with primed packets outstanding";
  undefine host[s];
  host[s].state := TAG_FREE;
end;

procedure sense_iu(s: stream_t);
begin
  assert host[s].state = TAG_BUSY "Sense IU for a free tag";
  assert !host[s].abort_sent "Sense IU for an aborted command";
  if host[s].kind = READ & block[s].cause = BY_STATUS then
    assert host[s].received = block[s].residue "Sense IU ahead of read data";
  endif;
  tag_done(s);
end;

procedure response_iu(s: stream_t);
begin
  assert host[s].state = TAG_BUSY "Response IU for a free tag";
  assert host[s].abort_sent "Response IU without ABORT TASK";
  tag_done(s);
end;

startstate
begin
  link_up := false;
  draining := false;
  flush();
  undefine block;
  undefine device;
  undefine host;
  for s: stream_t do
    block[s].state := IDLE;
    block[s].granted := 0;
    block[s].staged := 0;
    device[s].state := EMPTY;
    host[s].state := TAG_FREE;
  endfor;
  free_count := SLOTS;
  undefine order;
  order_length := 0;
end;

-- host

ruleset s: stream_t; kind: kind_t do
  rule "host sends a Command IU"
    !draining & host[s].state = TAG_FREE
  ==>
  begin
    host[s].state := TAG_BUSY;
    host[s].kind := kind;
    host[s].abort_sent := false;
    host[s].ready := false;
    host[s].primed := 0;
    host[s].received := 0;

    assert block[s].state = IDLE "overlapped tag";
    assert device[s].state != HOLDING & from_device[s].length = 0 "tag reused while the device may still answer it";
    block[s].state := QUEUED;
    block[s].kind := kind;
    block[s].in_order := kind = WRITE;
    order[order_length] := s;
    order_length := order_length + 1;
  end;
end;

ruleset s: stream_t do
  rule "host sends ABORT TASK"
    !draining & host[s].state = TAG_BUSY & !host[s].abort_sent
  ==>
  begin
    host[s].abort_sent := true;
    undefine host[s].ready;

    switch block[s].state
    case QUEUED:
      retire(s);
      response_iu(s);
    case ACTIVE:
      assert link_up "active stream with the link down";
      send(ABORT, s, 0, block[s].kind);
      release_staged(s, block[s].staged);
      block[s].state := ABORTING;
      undefine block[s].ready_sent;
      block[s].in_order := false;
      undefine block[s].need;
      undefine block[s].last_request;
    case ENDED:
      release_staged(s, block[s].staged);
      block[s].state := ABORTED;
      undefine block[s].ready_sent;
      undefine block[s].cause;
      undefine block[s].residue;
    else
      error "ABORT TASK for a stream in an unexpected state";
    endswitch;
  end;

  rule "host sends a data-out packet"
    host[s].state = TAG_BUSY & host[s].primed > 0
  ==>
  begin
    host[s].primed := host[s].primed - 1;

    assert block[s].state != IDLE & block[s].kind = WRITE "data-out packet on a stream that is not a write";
    switch block[s].state
    case ACTIVE:
      stage(s);
    case ENDED, ABORTING, ABORTED:
      release_granted(s, 1);
    else
      error "data-out packet on a stream that has no primed credit";
    endswitch;
  end;
end;

-- block

ruleset s: stream_t do
  rule "block sends CMD"
    link_up & block[s].state = QUEUED & first_queued(s)
  ==>
  begin
    send(CMD, s, 0, block[s].kind);
    block[s].state := ACTIVE;
    block[s].need := 0;
    block[s].ready_sent := false;
    block[s].last_request := false;
  end;

  rule "block grants credit"
    block[s].state = ACTIVE & block[s].need > 0 & grant_size(s) > 0
  ==>
  var size: pool_t;
  begin
    size := grant_size(s);
    bind(s, size);
    block[s].need := block[s].need - size;
    if block[s].kind = WRITE then
      if !block[s].ready_sent then
        assert host[s].state = TAG_BUSY & host[s].kind = WRITE & !host[s].ready "unexpected Write Ready IU";
        host[s].ready := true;
        block[s].ready_sent := true;
      endif;
      assert size > 0 "zero data-out prime";
      host[s].primed := host[s].primed + size;
    else
      send(RCREDIT, s, size, READ);
    endif;
  end;

  rule "block sends WDATA"
    block[s].state = ACTIVE & is_head(s) & block[s].staged > 0
  ==>
  begin
    release_staged(s, 1);
    send(WDATA, s, 0, WRITE);
    if block[s].last_request & block[s].need = 0 & held(s) = 0 then
      block[s].in_order := false;
    endif;
  end;

  rule "block sends a data-in packet"
    (block[s].state = ACTIVE | block[s].state = ENDED) & block[s].kind = READ & block[s].staged > 0
  ==>
  begin
    if !block[s].ready_sent then
      assert host[s].state = TAG_BUSY & host[s].kind = READ & !host[s].ready "unexpected Read Ready IU";
      host[s].ready := true;
      block[s].ready_sent := true;
    endif;
    release_staged(s, 1);

    assert host[s].state = TAG_BUSY & host[s].kind = READ "data-in packet for a tag with no read";
    assert host[s].ready "data-in packet ahead of Read Ready IU";
    assert host[s].received < LENGTH "data-in packet beyond the read";
    host[s].received := host[s].received + 1;
  end;

  rule "block sends a Sense IU"
    block[s].state = ENDED & held(s) = 0
  ==>
  begin
    sense_iu(s);
    retire(s);
  end;

  rule "block sends a Response IU"
    block[s].state = ABORTED & held(s) = 0
  ==>
  begin
    response_iu(s);
    retire(s);
  end;

  rule "block takes a frame from the device"
    from_device[s].length > 0
  ==>
  var f: frame_t;
  begin
    f := from_device[s].frames[0];
    for i := 0 to DEPTH - 2 do
      if i + 1 < from_device[s].length then
        from_device[s].frames[i] := from_device[s].frames[i + 1];
      endif;
    endfor;
    from_device[s].length := from_device[s].length - 1;
    undefine from_device[s].frames[from_device[s].length];

    if block[s].state = ABORTING & !(f.code = STATUS & f.flag) then
      cover "STATUS answering the CMD dropped while aborting" f.code = STATUS;
    else
      switch f.code
      case RDATA:
        assert block[s].state = ACTIVE & block[s].kind = READ "unexpected RDATA";
        stage(s);
      case WREQ:
        assert block[s].state = ACTIVE & block[s].kind = WRITE "unexpected WREQ";
        block[s].need := block[s].need + f.count;
        block[s].last_request := f.flag;
      case RREQ:
        assert block[s].state = ACTIVE & block[s].kind = READ "unexpected RREQ";
        block[s].need := block[s].need + f.count;
      case STATUS:
        if f.flag then
          assert block[s].state = ABORTING "ABORT answer for a stream that is not aborting";
          abort_answered(s);
        else
          assert block[s].state = ACTIVE "unexpected STATUS";
          cover "early STATUS with data-out primes outstanding" block[s].kind = WRITE & block[s].granted > 0;
          cover "read STATUS while data is still staged" block[s].kind = READ & block[s].staged > 0;
          end_command(s, BY_STATUS);
          if block[s].kind = READ then
            block[s].residue := f.count;
          endif;
        endif;
      else
        error "frame type that the device does not send";
      endswitch;
    endif;
  end;
end;

-- device

-- the device may serve a read first and then asks for no write data until the read's offer is
-- wholly credited
function read_first(): boolean;
begin
  return exists t: stream_t do
    device[t].state = HOLDING & device[t].kind = READ & device[t].first
  end;
end;

ruleset s: stream_t do
  rule "device serves a read first"
    device[s].state = HOLDING & device[s].kind = READ & device[s].credit < device[s].requested & !read_first()
  ==>
  begin
    device[s].first := true;
  end;
end;

ruleset s: stream_t; count: 1..LENGTH do
  rule "device sends WREQ"
    device[s].state = HOLDING & device[s].kind = WRITE & device[s].requested + count <= LENGTH & !read_first()
  ==>
  begin
    device[s].requested := device[s].requested + count;
    answer(WREQ, s, count, device[s].requested = LENGTH);
  end;

  rule "device sends RREQ"
    device[s].state = HOLDING & device[s].kind = READ & device[s].requested + count <= LENGTH
  ==>
  begin
    device[s].requested := device[s].requested + count;
    answer(RREQ, s, count, false);
  end;
end;

ruleset s: stream_t do
  rule "device sends RDATA"
    device[s].state = HOLDING & device[s].kind = READ & device[s].moved < device[s].credit
  ==>
  begin
    device[s].moved := device[s].moved + 1;
    answer(RDATA, s, 0, false);
  end;

  rule "device sends STATUS"
    device[s].state = HOLDING & (!draining | device[s].moved = LENGTH)
  ==>
  begin
    if device[s].kind = READ then
      answer(STATUS, s, device[s].moved, false);
    else
      answer(STATUS, s, 0, false);
    endif;
    undefine device[s];
    device[s].state := ANSWERED;
  end;
end;

-- link

rule "link goes down"
  link_up & !draining
==>
begin
  link_up := false;
  flush();
  undefine device;
  for s: stream_t do
    device[s].state := EMPTY;
    if block[s].state = ACTIVE then
      end_command(s, BY_LINK_DOWN);
    elsif block[s].state = ABORTING then
      abort_answered(s);
    endif;
  endfor;
end;

rule "link comes up"
  !link_up
==>
begin
  link_up := true;
end;

-- drain: from here on no new command and no fault, so every command must end

rule "drain starts"
  !draining
==>
begin
  draining := true;
end;

-- a drained state ends a run, so it must not be reported as a deadlock
rule "drain ends"
  draining & forall s: stream_t do host[s].state = TAG_FREE end
==>
begin
end;

-- properties

invariant "free plus held equals the slot count"
  free_count + total_held() = SLOTS;

invariant "no stream above the cap"
  forall s: stream_t do
    held(s) <= CAP
  end;

invariant "every primed packet has a granted slot"
  forall s: stream_t do
    block[s].state = IDLE | block[s].kind = READ | block[s].granted = host[s].primed
  end;

-- judged on drained states only, because every state has a drained successor
liveness "a read with need is granted credit"
  !draining | forall s: stream_t do
    block[s].state != ACTIVE | block[s].kind != READ | block[s].need = 0
  end;

cover "a later write holds slots while the head write waits for its request"
  exists s: stream_t do
    exists t: stream_t do
      s != t & block[s].state = ACTIVE & block[t].state = ACTIVE &
      block[s].kind = WRITE & block[t].kind = WRITE &
      is_head(s) & held(s) = 0 & !is_head(t) & held(t) > 0
    end
  end;

cover "a read is credited while a later write's data waits and the device serves the read first"
  exists s: stream_t do
    exists r: stream_t do
      block[s].state = ACTIVE & block[s].kind = WRITE & !is_head(s) & block[s].staged > 0 &
      block[r].state = ACTIVE & block[r].kind = READ & device[r].state = HOLDING & device[r].first &
      device[r].credit > 0
    end
  end;
