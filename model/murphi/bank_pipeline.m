-- Request queues, allocation, write hazards and return credit of a bank, cycle by cycle

const
  PORTS: 2;
  BANKS: 1;
  HANDLES: 2;
  QUEUE_DEPTH: 2;
  -- The design has eight credits and six buffer entries. The need classes
  -- count from the empty end of the buffer, so five and three check the same
  -- rules, and the design's sizes run past the time limit.
  CREDITS: 5;
  BUFFER_DEPTH: 3;
  DRAIN_CYCLES: 13;

  -- Counterexample runs leave out the drain so that their traces show every edge
  CHECK_DRAIN: true;

  -- writes go only to the handles below this number
  WRITTEN_HANDLES: 2;

  -- The sit-out check reads the blocked bits of the next cycle (the hazard
  -- compare) instead of the registered ones.
  SIT_OUT_FROM_NEXT_BLOCKED: false;

  -- A sit-out must leave its port a nominee in the next cycle
  CHECK_SIT_OUT_NOMINEE: false;

  -- Earlier rule, kept as a switch to replay its counterexample: the hazard
  -- compare leaves out wi.
  COMPARE_FROM_W0: false;

  -- Value and port symmetry reduction. Traces read more easily without it.
  REDUCE: true;

  -- port key range, for queues of up to three entries
  ENTRY_KEYS: 4 * HANDLES;
  KEY_LIMIT: 2 * (CREDITS + 1) * (BUFFER_DEPTH + 1) * 2 * (QUEUE_DEPTH + 1) * (QUEUE_DEPTH + 1) * 3 *
             ENTRY_KEYS * ENTRY_KEYS * ENTRY_KEYS;

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  handle_t: 0..HANDLES-1;
  input_t: 0..HANDLES;
  value_t: 0..1;
  slot_t: 0..QUEUE_DEPTH;
  kind_t: enum { IDLE, READ, WRITE };

  write_t: record
    valid: boolean;
    handle: handle_t;
    value: value_t;
  end;

  -- Entries are kept in age order, the oldest first. The RTL keeps them in
  -- slots with an age matrix, which gives the same order.
  entry_t: record
    handle: handle_t;
    blocked: boolean;
    sat_out: boolean;
  end;

  -- The RTL counts overtaking grants up to 3, and 2 and 3 act alike. Its
  -- registered req_ready equals granted_last | count < QUEUE_DEPTH.
  queue_t: record
    count: slot_t;
    entry: array [0..QUEUE_DEPTH-1] of entry_t;
    nominee: slot_t;
    overtaken: 0..2;
    credit: 0..CREDITS;
    granted_last: boolean;
  end;

  -- expected is the word that a read must return, taken at its grant
  command_t: record
    kind: kind_t;
    port: port_t;
    handle: handle_t;
    expected: value_t;
    value: value_t;
  end;

  word_t: record
    valid: boolean;
    port: port_t;
  end;

  state_t: record
    -- write port
    wi: write_t;
    w0: write_t;
    w1: write_t;
    memory: array [handle_t] of value_t;

    -- request queues and allocator
    queue: array [port_t] of queue_t;
    last_grant: array [bank_t] of port_t;

    -- bank stages
    command: array [bank_t] of command_t;
    sram: array [bank_t] of word_t;
    output: array [bank_t] of word_t;

    -- Return buffer, and a low beat in the return register. The register
    -- acts alike when it is empty and when it sends a high beat.
    buffer_count: array [port_t] of 0..BUFFER_DEPTH;
    low_beat: array [port_t] of boolean;
  end;

var
  s: state_t;

function bank_of(h: handle_t): bank_t;
begin
  return h % BANKS;
end;

function ready(q: queue_t): boolean;
begin
  return q.granted_last | q.count < QUEUE_DEPTH;
end;

-- Newest word of a handle among the writes that have reached w0
function committed(t: state_t; h: handle_t): value_t;
begin
  if t.w0.valid & t.w0.handle = h then
    return t.w0.value;
  elsif t.w1.valid & t.w1.handle = h then
    return t.w1.value;
  elsif t.command[bank_of(h)].kind = WRITE & t.command[bank_of(h)].handle = h then
    return t.command[bank_of(h)].value;
  else
    return t.memory[h];
  endif;
end;

function newest(t: state_t; h: handle_t): value_t;
begin
  if t.wi.valid & t.wi.handle = h then
    return t.wi.value;
  else
    return committed(t, h);
  endif;
end;

-- Blocked bit for the next cycle, from the handle in wi and the bank in w0
function hazard(t: state_t; h: handle_t): boolean;
var
  handle_hit: boolean;
begin
  handle_hit := t.wi.valid & t.wi.handle = h;
  if COMPARE_FROM_W0 then
    handle_hit := false;
  endif;
  return handle_hit | (t.w0.valid & bank_of(t.w0.handle) = bank_of(h));
end;

-- The bank has a write in w1 two cycles from now
function busy_soon(t: state_t; h: handle_t): boolean;
begin
  return t.wi.valid & bank_of(t.wi.handle) = bank_of(h);
end;

-- Words of a port between its grant and its return register
function in_flight(t: state_t; p: port_t): 0..3 * BANKS + BUFFER_DEPTH;
var
  count: 0..3 * BANKS + BUFFER_DEPTH;
begin
  count := t.buffer_count[p];
  for b: bank_t do
    if t.command[b].kind = READ & t.command[b].port = p then
      count := count + 1;
    endif;
    if t.sram[b].valid & t.sram[b].port = p then
      count := count + 1;
    endif;
    if t.output[b].valid & t.output[b].port = p then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_word(var w: word_t);
begin
  undefine w;
  w.valid := false;
end;

procedure flip(var value: value_t);
begin
  value := 1 - value;
end;

procedure flip_write(var w: write_t; h: handle_t);
begin
  if w.valid & w.handle = h then
    flip(w.value);
  endif;
end;

-- Only a word's agreement with the other words of its handle matters, so
-- every word of a handle is inverted whenever its memory word is 1. That
-- halves the states per written handle.
procedure normalise(var t: state_t);
begin
  for h: handle_t do
    if t.memory[h] = 1 then
      flip(t.memory[h]);
      flip_write(t.wi, h);
      flip_write(t.w0, h);
      flip_write(t.w1, h);
      for b: bank_t do
        if t.command[b].kind = WRITE & t.command[b].handle = h then
          flip(t.command[b].value);
        elsif t.command[b].kind = READ & t.command[b].handle = h then
          flip(t.command[b].expected);
        endif;
      endfor;
    endif;
  endfor;
end;

-- Ports are alike except for their numbers, so of two states that differ only
-- in the numbering we keep the one whose port 0 has the lower key.
function port_key(t: state_t; p: port_t): 0..KEY_LIMIT;
var
  key: 0..KEY_LIMIT;
begin
  key := t.queue[p].credit * 2 + (t.queue[p].granted_last ? 1 : 0);
  key := (key * (BUFFER_DEPTH + 1) + t.buffer_count[p]) * 2 + (t.low_beat[p] ? 1 : 0);
  key := ((key * (QUEUE_DEPTH + 1) + t.queue[p].count) * (QUEUE_DEPTH + 1) + t.queue[p].nominee) * 3 +
         t.queue[p].overtaken;
  for i: 0..QUEUE_DEPTH-1 do
    key := key * ENTRY_KEYS;
    if i < t.queue[p].count then
      key := key + t.queue[p].entry[i].handle * 4 + (t.queue[p].entry[i].sat_out ? 2 : 0);
      if !SIT_OUT_FROM_NEXT_BLOCKED then
        key := key + (t.queue[p].entry[i].blocked ? 1 : 0);
      endif;
    endif;
  endfor;
  return key;
end;

procedure swap_port(var p: port_t);
begin
  p := PORTS - 1 - p;
end;

procedure order_ports(var t: state_t);
var
  queue: queue_t;
  buffer_count: 0..BUFFER_DEPTH;
  low_beat: boolean;
begin
  if port_key(t, 1) < port_key(t, 0) then
    queue := t.queue[0];
    t.queue[0] := t.queue[1];
    t.queue[1] := queue;
    buffer_count := t.buffer_count[0];
    t.buffer_count[0] := t.buffer_count[1];
    t.buffer_count[1] := buffer_count;
    low_beat := t.low_beat[0];
    t.low_beat[0] := t.low_beat[1];
    t.low_beat[1] := low_beat;
    for b: bank_t do
      swap_port(t.last_grant[b]);
      if t.command[b].kind = READ then
        swap_port(t.command[b].port);
      endif;
      if t.sram[b].valid then
        swap_port(t.sram[b].port);
      endif;
      if t.output[b].valid then
        swap_port(t.output[b].port);
      endif;
    endfor;
  endif;
end;

-- One core_clk edge. The write port may take a write, and each read port may
-- push a request while its registered ready is set.
procedure clock(var t: state_t; write_in: input_t; request0: input_t; request1: input_t; reduce: boolean);
var
  request_in: array [port_t] of input_t;
  urgent: array [port_t] of boolean;
  critical: array [port_t] of boolean;
  granted: array [port_t] of boolean;
  credit_return: array [port_t] of boolean;
  grant_port: array [bank_t] of 0..PORTS;
  grant_handle: array [bank_t] of handle_t;
  grant_expected: array [bank_t] of value_t;
  rank: 0..2;
  best_rank: 0..2;
  candidate: port_t;
  arrivals: 0..BANKS;
  second_beat: boolean;
  credit_next: 0..CREDITS;
  sit_out: slot_t;
  other_eligible: boolean;
  q: queue_t;
  next: queue_t;
  kept: slot_t;
  first: slot_t;
  hold_oldest: boolean;
  has_credit: boolean;
  write_value: value_t;
  blocked_next: array [handle_t] of boolean;
  bank_busy_soon: array [handle_t] of boolean;
begin
  request_in[0] := request0;
  request_in[1] := request1;

  -- hazard compare for the next cycle
  for h: handle_t do
    blocked_next[h] := hazard(t, h);
    bank_busy_soon[h] := busy_soon(t, h);
  endfor;

  -- each write inverts the newest word of its handle
  if write_in < HANDLES then
    write_value := 1 - newest(t, write_in);
  else
    undefine write_value;
  endif;

  -- need classes, with the last grant not yet charged
  for p: port_t do
    urgent[p] := t.queue[p].credit >= CREDITS - 3 & !t.queue[p].granted_last;
    critical[p] := t.queue[p].credit >= CREDITS - 2;
    granted[p] := false;
  endfor;

  -- grant at each bank, critical ports first, then urgent ones, then the
  -- rest, round-robin from the port after the last grant
  for b: bank_t do
    grant_port[b] := PORTS;
    undefine grant_handle[b];
    undefine grant_expected[b];
    best_rank := 0;
    for offset: 1..PORTS do
      candidate := (t.last_grant[b] + offset) % PORTS;
      q := t.queue[candidate];
      if q.nominee < QUEUE_DEPTH then
        if bank_of(q.entry[q.nominee].handle) = b then
          if critical[candidate] then
            rank := 2;
          elsif urgent[candidate] then
            rank := 1;
          else
            rank := 0;
          endif;
          if grant_port[b] = PORTS | rank > best_rank then
            grant_port[b] := candidate;
            best_rank := rank;
          endif;
        endif;
      endif;
    endfor;
    if grant_port[b] < PORTS then
      q := t.queue[grant_port[b]];
      granted[grant_port[b]] := true;
      grant_handle[b] := q.entry[q.nominee].handle;
      grant_expected[b] := committed(t, grant_handle[b]);
      if q.credit = 0 | (q.credit = 1 & q.granted_last) then
        error "grant without return credit";
      endif;
      t.last_grant[b] := grant_port[b];
    endif;
  endfor;

  -- return register and buffer
  for p: port_t do
    arrivals := 0;
    for b: bank_t do
      if t.output[b].valid & t.output[b].port = p then
        arrivals := arrivals + 1;
      endif;
    endfor;
    if arrivals > 1 then
      error "two words reach one port in the same cycle";
    endif;

    -- The register loads the buffer head, or the arriving word past an empty
    -- buffer, except while it sends its high beat.
    second_beat := t.low_beat[p];
    credit_return[p] := !second_beat & (t.buffer_count[p] > 0 | arrivals = 1);
    if arrivals = 1 & second_beat then
      if t.buffer_count[p] = BUFFER_DEPTH then
        error "return buffer overflow";
      endif;
      t.buffer_count[p] := t.buffer_count[p] + 1;
    elsif arrivals = 0 & credit_return[p] then
      t.buffer_count[p] := t.buffer_count[p] - 1;
    endif;

    t.low_beat[p] := credit_return[p];
  endfor;

  -- request queues, with the nomination for the next cycle
  for p: port_t do
    q := t.queue[p];
    if q.granted_last & !credit_return[p] then
      credit_next := q.credit - 1;
    elsif credit_return[p] & !q.granted_last then
      credit_next := q.credit + 1;
    else
      credit_next := q.credit;
    endif;

    -- A nominee of a critical port that loses its bank sits out the next
    -- cycle, once while queued, if another entry is eligible.
    sit_out := QUEUE_DEPTH;
    if q.nominee < QUEUE_DEPTH & critical[p] & !granted[p] then
      if !q.entry[q.nominee].sat_out then
        other_eligible := false;
        for i: 0..QUEUE_DEPTH-1 do
          if i < q.count & i != q.nominee then
            if SIT_OUT_FROM_NEXT_BLOCKED then
              other_eligible := other_eligible | !blocked_next[q.entry[i].handle];
            else
              other_eligible := other_eligible | !q.entry[i].blocked;
            endif;
          endif;
        endfor;
        if other_eligible then
          sit_out := q.nominee;
        endif;
      endif;
    endif;

    -- kept entries in age order, the granted one taken out
    undefine next;
    kept := 0;
    for i: 0..QUEUE_DEPTH-1 do
      if i < q.count & !(granted[p] & i = q.nominee) then
        next.entry[kept] := q.entry[i];
        if i = sit_out then
          next.entry[kept].sat_out := true;
        endif;
        kept := kept + 1;
      endif;
    endfor;

    if !granted[p] then
      next.overtaken := q.overtaken;
    elsif q.nominee = 0 then
      next.overtaken := 0;
    elsif q.overtaken < 2 then
      next.overtaken := q.overtaken + 1;
    else
      next.overtaken := 2;
    endif;

    -- oldest eligible kept entry, passing over the one that sits out
    first := QUEUE_DEPTH;
    for i: 0..QUEUE_DEPTH-1 do
      if first = QUEUE_DEPTH & i < kept & i != sit_out then
        if !blocked_next[next.entry[i].handle] then
          first := i;
        endif;
      endif;
    endfor;

    -- A port that is not critical holds its credit while its oldest entry,
    -- overtaken twice, waits for a bank that is free in the next cycle.
    hold_oldest := false;
    if credit_next < 3 & next.overtaken = 2 & kept > 0 then
      hold_oldest := blocked_next[next.entry[0].handle] & !bank_busy_soon[next.entry[0].handle];
    endif;
    has_credit := credit_next >= 2 | (credit_next >= 1 & !granted[p]);
    if has_credit & !hold_oldest then
      next.nominee := first;
    else
      next.nominee := QUEUE_DEPTH;
    endif;

    if CHECK_SIT_OUT_NOMINEE & sit_out < QUEUE_DEPTH & next.nominee = QUEUE_DEPTH then
      error "a sit-out left its port without a nominee";
    endif;

    -- blocked bits registered for the next cycle
    for i: 0..QUEUE_DEPTH-1 do
      if i < kept then
        if SIT_OUT_FROM_NEXT_BLOCKED then
          undefine next.entry[i].blocked;
        else
          next.entry[i].blocked := blocked_next[next.entry[i].handle];
        endif;
      endif;
    endfor;

    -- push behind the kept entries
    next.count := kept;
    if request_in[p] < HANDLES then
      if kept = QUEUE_DEPTH then
        error "push into a full request queue";
      endif;
      next.entry[kept].handle := request_in[p];
      next.entry[kept].sat_out := false;
      if SIT_OUT_FROM_NEXT_BLOCKED then
        undefine next.entry[kept].blocked;
      else
        next.entry[kept].blocked := blocked_next[request_in[p]];
      endif;
      next.count := kept + 1;
    endif;

    next.credit := credit_next;
    next.granted_last := granted[p];
    t.queue[p] := next;
  endfor;

  -- bank output register and SRAM access
  for b: bank_t do
    t.output[b] := t.sram[b];
    clear_word(t.sram[b]);
    if t.command[b].kind = READ then
      if t.memory[t.command[b].handle] != t.command[b].expected then
        error "read missed a write that reached w0 before its grant";
      endif;
      t.sram[b].valid := true;
      t.sram[b].port := t.command[b].port;
    elsif t.command[b].kind = WRITE then
      t.memory[t.command[b].handle] := t.command[b].value;
    endif;
  endfor;

  -- bank command register, from w1 or from the grant
  for b: bank_t do
    undefine t.command[b];
    t.command[b].kind := IDLE;
    if t.w1.valid & bank_of(t.w1.handle) = b then
      t.command[b].kind := WRITE;
      t.command[b].handle := t.w1.handle;
      t.command[b].value := t.w1.value;
    endif;
    if grant_port[b] < PORTS then
      if t.command[b].kind != IDLE then
        error "read and write collide at the bank command register";
      endif;
      t.command[b].kind := READ;
      t.command[b].port := grant_port[b];
      t.command[b].handle := grant_handle[b];
      t.command[b].expected := grant_expected[b];
    endif;
  endfor;

  -- write pipeline
  t.w1 := t.w0;
  t.w0 := t.wi;
  clear_write(t.wi);
  if write_in < HANDLES then
    t.wi.valid := true;
    t.wi.handle := write_in;
    t.wi.value := write_value;
  endif;

  if reduce then
    normalise(t);
    order_ports(t);
  endif;
end;

function drained(t: state_t): boolean;
begin
  return forall p: port_t do
    t.queue[p].count = 0 & t.queue[p].credit = CREDITS & !t.queue[p].granted_last &
    t.buffer_count[p] = 0 & !t.low_beat[p]
  endforall;
end;

-- Every queue empty, every credit back and every return register empty within
-- DRAIN_CYCLES edges without writes and requests. A drained state stays
-- drained without them.
function drains(t: state_t): boolean;
var
  idle: state_t;
begin
  idle := t;
  for cycle: 1..DRAIN_CYCLES do
    if drained(idle) then
      return true;
    endif;
    clock(idle, HANDLES, HANDLES, HANDLES, false);
  endfor;
  return drained(idle);
end;

startstate
begin
  undefine s;
  clear_write(s.wi);
  clear_write(s.w0);
  clear_write(s.w1);
  for h: handle_t do
    s.memory[h] := 0;
  endfor;
  for p: port_t do
    s.queue[p].count := 0;
    s.queue[p].nominee := QUEUE_DEPTH;
    s.queue[p].overtaken := 0;
    s.queue[p].credit := CREDITS;
    s.queue[p].granted_last := false;
    s.buffer_count[p] := 0;
    s.low_beat[p] := false;
  endfor;
  for b: bank_t do
    s.last_grant[b] := PORTS - 1;
    s.command[b].kind := IDLE;
    clear_word(s.sram[b]);
    clear_word(s.output[b]);
  endfor;
end;

ruleset write_in: input_t; request0: input_t; request1: input_t do
  rule "clock edge"
    (write_in = HANDLES | write_in < WRITTEN_HANDLES) &
    (request0 = HANDLES | ready(s.queue[0])) &
    (request1 = HANDLES | ready(s.queue[1]))
  ==>
  begin
    clock(s, write_in, request0, request1, REDUCE);
  end;
end;

-- The drain is checked by a rule that leaves the state as it is, so it runs
-- once for each state rather than once for each edge into it.
rule "writes and requests stop"
  CHECK_DRAIN
==>
begin
  if !drains(s) then
    error "the banks do not drain once writes and requests stop";
  endif;
end;

-- Properties

invariant "return credit is never lost"
  forall p: port_t do
    s.queue[p].credit + in_flight(s, p) = CREDITS + (s.queue[p].granted_last ? 1 : 0)
  endforall;

