-- TXG slice pipeline

const
  QUEUES: 2;
  RING: 4;
  SLOTS: QUEUES * RING;
  LINES: 7;
  LINE_FIFO: 4;

  -- Two banks and a one-line write buffer instead of four and three, so
  -- that the buffer fills and the read yields within eight slots.
  BANKS: 2;
  WRITE_BUFFER: 1;

  -- fault switches, all true for the planned pipeline
  PREDICT_YIELD: true;
  LOOK_PAST: true;
  CHOOSE_EVERY_CYCLE: true;
  START_GATE: true;

type
  queue_t: 0..QUEUES-1;
  queue_or_none_t: 0..QUEUES;
  slot_t: 0..SLOTS-1;
  slot_or_none_t: 0..SLOTS;
  index_t: 0..RING-1;
  count_t: 0..RING;
  line_t: 0..LINES;
  bank_t: 0..BANKS-1;
  buffer_count_t: 0..WRITE_BUFFER + 1;
  fifo_count_t: 0..LINE_FIFO + 1;

var
  -- slot tables, written by allocation records
  meta_line: array[slot_t] of line_t;
  meta_eop: array[slot_t] of boolean;
  valid: array[slot_t] of boolean;

  -- line store, holding the line number that was written
  store: array[slot_t] of line_t;

  -- write path
  input_valid: boolean;
  input_slot: slot_t;
  buffer: array[0..WRITE_BUFFER] of slot_t;
  buffer_count: buffer_count_t;

  -- read path
  read_valid: boolean;
  read_slot: slot_t;
  result_valid: boolean;
  result_slot: slot_t;
  fifo_count: fifo_count_t;
  yield: boolean;
  stall: boolean;

  -- rings and scheduler
  head: array[queue_t] of index_t;
  held: array[queue_t] of count_t;
  current: queue_or_none_t;
  following: queue_or_none_t;
  following_complete: boolean;
  round_robin: queue_t;
  complete_seen: boolean;
  past_fresh: boolean;

  -- request partition
  next_line: array[queue_t] of line_t;
  ring_credit: array[queue_t] of count_t;
  mark_due: array[queue_t] of boolean;
  awaiting: array[slot_t] of boolean;

  -- checker
  framing: queue_or_none_t;
  read_expect: array[queue_t] of line_t;

-- queue 0: two lines closed by a zero-length descriptor, three lines, two lines
-- queue 1: one line, two lines, two lines
function packet_end(q: queue_t; line: line_t): boolean;
begin
  if q = 0 then
    return line = 1 | line = 4 | line = 6;
  end;
  return line = 0 | line = 2 | line = 4;
end;

function closed_by_mark(q: queue_t; line: line_t): boolean;
begin
  return q = 0 & line = 1;
end;

function lines_of(q: queue_t): line_t;
begin
  if q = 0 then
    return 7;
  end;
  return 5;
end;

function slot_of(q: queue_t; index: index_t): slot_t;
begin
  return q * RING + index;
end;

function bank_of(s: slot_t): bank_t;
begin
  return s % BANKS;
end;

-- ring position of the start of the next packet to offer
function offer_start(q: queue_t): 0..RING + 1;
var
  skip: 0..RING + 1;
begin
  skip := 0;
  if q = current & LOOK_PAST then
    while skip < held[q] & !meta_eop[slot_of(q, (head[q] + skip) % RING)] do
      skip := skip + 1;
    end;
    skip := skip + 1;
  end;
  return skip;
end;

-- zero: no end allocated; one: head valid and end allocated; two: complete
function offer_level(q: queue_t): 0..2;
var
  start: 0..RING + 1;
  i: 0..RING + 1;
  all_valid: boolean;
  s: slot_t;
begin
  -- Offer the framed queue only from the second cycle of its packet,
  -- because the RTL registers its look past that packet.
  if q = current & LOOK_PAST & !past_fresh then
    return 0;
  end;
  start := offer_start(q);
  if start >= held[q] then
    return 0;
  end;
  if !valid[slot_of(q, (head[q] + start) % RING)] then
    return 0;
  end;
  all_valid := true;
  i := start;
  while i < held[q] do
    s := slot_of(q, (head[q] + i) % RING);
    all_valid := all_valid & valid[s];
    if meta_eop[s] then
      if all_valid then
        return 2;
      end;
      return 1;
    end;
    i := i + 1;
  end;
  return 0;
end;

-- offer as the scheduler takes it, incomplete only while the flag is set
function offered_level(q: queue_t; early: boolean): 0..2;
var
  level: 0..2;
begin
  level := offer_level(q);
  if START_GATE & !early & level < 2 then
    return 0;
  end;
  return level;
end;

function schedule(early: boolean): queue_or_none_t;
var
  q: queue_t;
begin
  for level := 2 to 1 by -1 do
    for step := 0 to QUEUES - 1 do
      q := (round_robin + step) % QUEUES;
      if offered_level(q, early) = level then
        return q;
      end;
    end;
  end;
  return QUEUES;
end;

-- The top's flag changes a cycle only while the best offer or the packet
-- to follow is incomplete. It is set only in those cycles, so that every
-- other cycle is explored once.
function flag_matters(): boolean;
var
  best: 0..2;
  level: 0..2;
begin
  if following != QUEUES & !following_complete then
    return true;
  end;
  best := 0;
  for q: queue_t do
    level := offer_level(q);
    if level > best then
      best := level;
    end;
  end;
  return best = 1;
end;

function end_allocated(q: queue_t): boolean;
begin
  for i := 0 to RING - 1 do
    if i < held[q] & meta_eop[slot_of(q, (head[q] + i) % RING)] then
      return true;
    end;
  end;
  return false;
end;

function head_complete(q: queue_t): boolean;
var
  s: slot_t;
begin
  for i := 0 to RING - 1 do
    if i < held[q] then
      s := slot_of(q, (head[q] + i) % RING);
      if !valid[s] then
        return false;
      end;
      if meta_eop[s] then
        return true;
      end;
    end;
  end;
  return false;
end;

function done(): boolean;
begin
  for q: queue_t do
    if read_expect[q] != lines_of(q) then
      return false;
    end;
  end;
  return true;
end;

-- one clock cycle: allocate picks a record (QUEUES for none), arrive an
-- H2D line (SLOTS for none), ready the stream side, start_early the top's
-- flag as the scheduler's register holds it
ruleset allocate: queue_or_none_t; arrive: slot_or_none_t; ready: boolean;
        start_early: boolean do
  rule "cycle"
    (allocate = QUEUES
      | mark_due[allocate]
      | next_line[allocate] < lines_of(allocate) & ring_credit[allocate] > 0)
    & (arrive = SLOTS | awaiting[arrive])
    & (!start_early | flag_matters())
  ==>
  var
    pick: queue_or_none_t;
    level: array[queue_t] of 0..2;
    best: 0..2;
    ended: boolean;
    commit: boolean;
    commit_slot: slot_t;
    candidate: slot_or_none_t;
    occupancy: 0..LINE_FIFO + 3;
    was_current: queue_or_none_t;
    held_read: boolean;
    busy: array[bank_t] of boolean;
    pending: array[0..WRITE_BUFFER] of slot_t;
    pending_count: buffer_count_t;
    lost: boolean;
    s: slot_t;
    q: queue_t;
    all_one_bank: boolean;
  begin
    -- sample the registers that feed the scheduler, the loop and the stall
    was_current := current;
    pick := schedule(start_early);
    best := 0;
    for i: queue_t do
      level[i] := offer_level(i);
      if level[i] > best then
        best := level[i];
      end;
    end;
    commit := false;
    undefine commit_slot;
    if current != QUEUES & !stall & held[current] > 0 then
      commit_slot := slot_of(current, head[current]);
      commit := valid[commit_slot];
    end;
    if current != QUEUES & complete_seen & !commit & !stall then
      error "complete offer waits for a line";
    end;
    held_read := read_valid & yield;
    if held_read then
      candidate := read_slot;
    elsif current != QUEUES & held[current] > 0 then
      candidate := slot_of(current, head[current]);
    else
      candidate := SLOTS;
    end;
    occupancy := fifo_count + (result_valid ? 1 : 0) + (read_valid ? 1 : 0);

    -- drain the stream side
    if ready & fifo_count > 0 then
      fifo_count := fifo_count - 1;
    end;

    -- move the read result into the line FIFO and free its slot
    if result_valid then
      if fifo_count = LINE_FIFO then
        error "line FIFO overflow";
      end;
      fifo_count := fifo_count + 1;
      q := result_slot / RING;
      ring_credit[q] := ring_credit[q] + 1;
      undefine meta_line[result_slot];
      undefine meta_eop[result_slot];
      result_valid := false;
      undefine result_slot;
    end;

    -- collect the pending writes, oldest first
    pending_count := 0;
    for i := 0 to WRITE_BUFFER - 1 do
      if i < buffer_count then
        pending[pending_count] := buffer[i];
        pending_count := pending_count + 1;
      end;
    end;
    if input_valid then
      pending[pending_count] := input_slot;
      pending_count := pending_count + 1;
    end;

    -- read the line store unless the read yields this cycle
    for b: bank_t do
      busy[b] := false;
    end;
    lost := false;
    if read_valid & !PREDICT_YIELD & pending_count > WRITE_BUFFER then
      all_one_bank := true;
      for i := 0 to WRITE_BUFFER do
        if i < pending_count & bank_of(pending[i]) != bank_of(read_slot) then
          all_one_bank := false;
        end;
      end;
      lost := all_one_bank;
    end;
    if read_valid & !yield & !lost then
      s := read_slot;
      q := s / RING;
      if isundefined(store[s]) then
        error "slot read before its write";
      end;
      if store[s] != meta_line[s] | meta_line[s] != read_expect[q] then
        error "line lost or out of queue order";
      end;
      read_expect[q] := read_expect[q] + 1;
      undefine store[s];
      busy[bank_of(s)] := true;
      result_valid := true;
      result_slot := s;
      read_valid := false;
      undefine read_slot;
    elsif lost then
      read_valid := false;
      undefine read_slot;
    end;

    -- write every pending line whose bank is free, the rest wait
    buffer_count := 0;
    for i := 0 to WRITE_BUFFER do
      if i < pending_count then
        s := pending[i];
        if busy[bank_of(s)] then
          if buffer_count = WRITE_BUFFER then
            error "write buffer overflow";
          end;
          buffer[buffer_count] := s;
          buffer_count := buffer_count + 1;
        else
          busy[bank_of(s)] := true;
          if !isundefined(store[s]) then
            error "line overwritten before it was read";
          end;
          store[s] := meta_line[s];
          valid[s] := true;
        end;
      end;
    end;
    for i := 0 to WRITE_BUFFER do
      if i >= buffer_count then
        undefine buffer[i];
      end;
    end;

    -- register the arriving line
    if arrive != SLOTS then
      awaiting[arrive] := false;
      input_valid := true;
      input_slot := arrive;
    else
      input_valid := false;
      undefine input_slot;
    end;

    -- advance the head loop
    ended := false;
    if commit then
      q := was_current;
      if framing = QUEUES then
        if !end_allocated(q) then
          error "packet started before its end was allocated";
        end;
        framing := q;
      elsif framing != q then
        error "packets interleave";
      end;
      valid[commit_slot] := false;
      read_valid := true;
      read_slot := commit_slot;
      head[q] := (head[q] + 1) % RING;
      held[q] := held[q] - 1;
      if meta_eop[commit_slot] then
        framing := QUEUES;
        complete_seen := false;
        ended := true;
      end;
    end;

    -- start the next packet, or choose again the one to follow
    past_fresh := current != QUEUES & !ended;
    if current = QUEUES | ended then
      if following = QUEUES then
        current := pick;
      elsif following_complete | start_early | !START_GATE then
        current := following;
      else
        -- drop an incomplete packet to follow while the flag is low
        current := QUEUES;
      end;
      following := QUEUES;
      following_complete := false;

      if current != QUEUES then
        if !start_early & level[current] < 2 then
          error "incomplete packet started with the flag low";
        end;
        round_robin := (current + 1) % QUEUES;
      end;
    elsif CHOOSE_EVERY_CYCLE | following = QUEUES then
      following := pick;
      following_complete := pick != QUEUES & level[pick] = 2;
    end;

    -- check the choice against this cycle's offers
    if was_current != QUEUES & !ended & following != QUEUES
       & level[following] < best then
      error "complete packet waits behind an incomplete choice";
    end;

    -- take an allocation record
    if allocate != QUEUES then
      q := allocate;
      if mark_due[q] then
        s := slot_of(q, (next_line[q] - 1) % RING);
        if held[q] = 0 | s != slot_of(q, (head[q] + held[q] - 1) % RING) then
          error "mark for a slot already read";
        end;
        meta_eop[s] := true;
        mark_due[q] := false;
      else
        s := slot_of(q, next_line[q] % RING);
        if !isundefined(meta_line[s]) then
          error "allocation for a slot in use";
        end;
        meta_line[s] := next_line[q];
        meta_eop[s] := packet_end(q, next_line[q]) & !closed_by_mark(q, next_line[q]);
        mark_due[q] := closed_by_mark(q, next_line[q]);
        awaiting[s] := true;
        held[q] := held[q] + 1;
        ring_credit[q] := ring_credit[q] - 1;
        next_line[q] := next_line[q] + 1;
      end;
    end;

    -- mark the offer complete once every line of the packet is in
    if current != QUEUES & !complete_seen then
      complete_seen := head_complete(current);
    end;

    -- predict the yield of the next read and register the stall
    all_one_bank := candidate != SLOTS
                    & buffer_count + (input_valid ? 1 : 0) > WRITE_BUFFER;
    if all_one_bank then
      for i := 0 to WRITE_BUFFER - 1 do
        if i < buffer_count & bank_of(buffer[i]) != bank_of(candidate) then
          all_one_bank := false;
        end;
      end;
      if input_valid & bank_of(input_slot) != bank_of(candidate) then
        all_one_bank := false;
      end;
    end;
    yield := PREDICT_YIELD & all_one_bank;
    stall := yield | occupancy + 2 > LINE_FIFO;
  end;
end;

startstate "reset"
begin
  for s: slot_t do
    undefine meta_line[s];
    undefine meta_eop[s];
    valid[s] := false;
    undefine store[s];
    awaiting[s] := false;
  end;
  input_valid := false;
  undefine input_slot;
  for i := 0 to WRITE_BUFFER do
    undefine buffer[i];
  end;
  buffer_count := 0;
  read_valid := false;
  undefine read_slot;
  result_valid := false;
  undefine result_slot;
  fifo_count := 0;
  yield := false;
  stall := false;
  for q: queue_t do
    head[q] := 0;
    held[q] := 0;
    next_line[q] := 0;
    ring_credit[q] := RING;
    mark_due[q] := false;
    read_expect[q] := 0;
  end;
  current := QUEUES;
  following := QUEUES;
  following_complete := false;
  round_robin := 0;
  complete_seen := false;
  past_fresh := false;
  framing := QUEUES;
end;

invariant "valid only for a written slot"
  forall s: slot_t do
    !valid[s] | !isundefined(store[s])
  end;

liveness "every line leaves"
  done();
