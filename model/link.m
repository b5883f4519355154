-- TXG link protocol

const
  QUEUES: 2;
  RING: 2;
  LINES: 3;
  CREDITS: 2;
  RETRIES: 2;
  RESETS: 1;
  STOPS: 1;
  FOREIGN: 2;

  -- fault switches, all true for the specified protocol
  ENGINE_GUARD: true;
  LINK_RESET: true;
  FREE_AFTER_SEND: true;

type
  queue_t: 0..QUEUES-1;
  slot_t: 0..QUEUES*RING-1;
  line_t: 0..LINES;
  address_t: 0..QUEUES*LINES-1;
  engine_t: 0..1;
  tag_engine_t: 0..FOREIGN;
  credit_t: 0..CREDITS;
  ring_credit_t: 0..RING;

  slot_state_t: enum { FREE, WAIT, VALID };
  read_state_t: enum { IDLE, OPEN, RETRIED };

  slot_r: record
    state: slot_state_t;
    data: address_t;
  end;

  read_r: record
    state: read_state_t;
    address: address_t;
  end;

var
  -- registers
  enable: boolean;
  engine: engine_t;

  -- request partition
  credits: credit_t;
  next_line: array[queue_t] of line_t;
  ring_credit: array[queue_t] of ring_credit_t;
  address_table: array[slot_t] of address_t;
  pending: array[slot_t] of boolean;

  -- slice
  slot: array[slot_t] of slot_r;
  head: array[queue_t] of line_t;
  freeing: array[queue_t] of ring_credit_t;

  -- stream sink, first line of the open packet
  packet_start: array[queue_t] of line_t;

  -- link, one read per tag of either engine number
  link_credits: credit_t;
  link_read: array[engine_t] of array[slot_t] of read_r;

  -- bounds on the environment
  retries_left: 0..RETRIES;
  resets_left: 0..RESETS;
  stops_left: 0..STOPS;

-- packets of two lines then one line
function end_of_packet(line: line_t): boolean;
begin
  return line = 1 | line = LINES - 1;
end;

function first_of_packet(line: line_t): boolean;
begin
  if line = 0 then
    return true;
  end;
  return end_of_packet(line - 1);
end;

function address_of(q: queue_t; line: line_t): address_t;
begin
  return q * LINES + line;
end;

function slot_of(q: queue_t; line: line_t): slot_t;
begin
  return q * RING + line % RING;
end;

function idle(): boolean;
begin
  for q: queue_t do
    if ring_credit[q] != RING | !first_of_packet(next_line[q]) then
      return false;
    end;
  end;
  return true;
end;

function done(): boolean;
begin
  for q: queue_t do
    if head[q] != LINES then
      return false;
    end;
  end;
  return true;
end;

function free_slots(q: queue_t): ring_credit_t;
var count: ring_credit_t;
begin
  count := 0;
  for s: slot_t do
    if s / RING = q & slot[s].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function any_pending(): boolean;
begin
  for s: slot_t do
    if pending[s] then
      return true;
    end;
  end;
  return false;
end;

-- send one D2H read and hand its credit to the link
procedure send_read(s: slot_t; address: address_t);
begin
  assert credits > 0 "request sent without a credit";
  credits := credits - 1;
  link_credits := link_credits + 1;
  if link_read[engine][s].state = OPEN then
    error "tag used twice while outstanding";
  end;
  if link_read[engine][s].state = RETRIED & link_read[engine][s].address != address then
    error "retry reissued to another address";
  end;
  link_read[engine][s].state := OPEN;
  link_read[engine][s].address := address;
end;

-- take one H2D response at the engine
procedure receive(e: tag_engine_t; s: slot_t; retry: boolean; data: address_t);
begin
  if e != engine then
    return;
  end;
  if slot[s].state != WAIT | pending[s] then
    error "response for a slot with no outstanding read";
  end;
  if retry then
    pending[s] := true;
  else
    slot[s].state := VALID;
    slot[s].data := data;
  end;
end;

procedure clear_link();
begin
  for e: engine_t do
    for s: slot_t do
      link_read[e][s].state := IDLE;
      undefine link_read[e][s].address;
    end;
  end;
end;

-- request partition

ruleset q: queue_t do
  rule "issue line"
    next_line[q] < LINES & ring_credit[q] > 0 & credits > 0 & !any_pending()
    & (enable | !first_of_packet(next_line[q]))
  ==>
  var s: slot_t;
  begin
    s := slot_of(q, next_line[q]);
    if slot[s].state != FREE then
      error "slot reused before its line left";
    end;
    address_table[s] := address_of(q, next_line[q]);
    slot[s].state := WAIT;
    send_read(s, address_table[s]);
    ring_credit[q] := ring_credit[q] - 1;
    next_line[q] := next_line[q] + 1;
  end;
end;

ruleset s: slot_t do
  rule "reissue retry"
    pending[s] & credits > 0
  ==>
  begin
    pending[s] := false;
    send_read(s, address_table[s]);
  end;
end;

ruleset q: queue_t do
  rule "take slot release"
    freeing[q] > 0
  ==>
  begin
    freeing[q] := freeing[q] - 1;
    ring_credit[q] := ring_credit[q] + 1;
  end;
end;

-- slice

ruleset q: queue_t do
  rule "send head line"
    head[q] < LINES & slot[slot_of(q, head[q])].state = VALID
  ==>
  var s: slot_t;
  begin
    s := slot_of(q, head[q]);
    if slot[s].data != address_of(q, head[q]) then
      error "line out of queue order";
    end;
    slot[s].state := FREE;
    undefine slot[s].data;
    if FREE_AFTER_SEND then
      freeing[q] := freeing[q] + 1;
    end;
    if end_of_packet(head[q]) then
      packet_start[q] := head[q] + 1;
    end;
    head[q] := head[q] + 1;
  end;
end;

-- link

rule "return credit"
  link_credits > 0
==>
begin
  link_credits := link_credits - 1;
  credits := credits + 1;
end;

ruleset e: engine_t; s: slot_t do
  rule "data response"
    link_read[e][s].state = OPEN
  ==>
  var address: address_t;
  begin
    address := link_read[e][s].address;
    link_read[e][s].state := IDLE;
    undefine link_read[e][s].address;
    receive(e, s, false, address);
    if !FREE_AFTER_SEND & e = engine then
      freeing[s / RING] := freeing[s / RING] + 1;
    end;
  end;

  rule "retry response"
    link_read[e][s].state = OPEN & retries_left > 0
  ==>
  begin
    retries_left := retries_left - 1;
    link_read[e][s].state := RETRIED;
    receive(e, s, true, link_read[e][s].address);
  end;
end;

ruleset s: slot_t; retry: boolean do
  rule "response for the other engine"
    true
  ==>
  var data: address_t;
  begin
    data := 0;
    receive(FOREIGN, s, retry, data);
  end;
end;

-- software

rule "set enable"
  !enable
==>
begin
  enable := true;
end;

rule "clear enable"
  enable & stops_left > 0
==>
begin
  stops_left := stops_left - 1;
  enable := false;
end;

rule "write engine number"
  !ENGINE_GUARD | !enable & idle()
==>
begin
  engine := 1 - engine;
end;

-- core reset, shared with the link controller

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  enable := false;
  engine := 0;
  credits := 0;
  for s: slot_t do
    slot[s].state := FREE;
    undefine slot[s].data;
    undefine address_table[s];
    pending[s] := false;
  end;
  for q: queue_t do
    ring_credit[q] := RING;
    freeing[q] := 0;
    next_line[q] := packet_start[q];
    head[q] := packet_start[q];
  end;

  if LINK_RESET then
    clear_link();
    link_credits := CREDITS;
  end;
end;

startstate "reset"
begin
  enable := false;
  engine := 0;
  credits := 0;
  for s: slot_t do
    slot[s].state := FREE;
    undefine slot[s].data;
    undefine address_table[s];
    pending[s] := false;
  end;
  for q: queue_t do
    ring_credit[q] := RING;
    freeing[q] := 0;
    next_line[q] := 0;
    head[q] := 0;
    packet_start[q] := 0;
  end;
  clear_link();
  link_credits := CREDITS;
  retries_left := RETRIES;
  resets_left := RESETS;
  stops_left := STOPS;
end;

-- properties

invariant "credits conserved"
  credits + link_credits = CREDITS;

invariant "no ring credit for a slot in use"
  forall q: queue_t do
    ring_credit[q] + freeing[q] <= free_slots(q)
  end;

invariant "no read outstanding under another engine number"
  forall e: engine_t do
    forall s: slot_t do
      e = engine | link_read[e][s].state = IDLE
    end
  end;

invariant "retry pending only for a retried read"
  forall s: slot_t do
    !pending[s] | link_read[engine][s].state = RETRIED
  end;

liveness "every line is sent"
  done();
