-- TLBI slice pipeline

const
  PAGE_COUNT: 2;
  WAY_COUNT: 2;
  FIFO_DEPTH: 2;
  RESPONSE_DEPTH: 4;
  GEN_MODULUS: 2;
  SYNC_LIMIT: 2;
  HIT_LATENCY_LIMIT: 7;
  AGE_LIMIT: 8;
  AHEAD_LIMIT: 7;

  -- Each run follows either the tracked page table value or the witness lookup
  CHECK_DATA: true;
  CHECK_LATENCY: false;

  -- Known faults, each set true by one fault run of the Makefile
  FAULT_EARLY_FILL_CHECK: false;
  FAULT_REGISTERED_GEN: false;
  FAULT_SET_WINS: false;
  FAULT_ACK_SKIPS_PIPELINE: false;
  FAULT_LOOKUP_PRIORITY: false;
  FAULT_SECOND_WAITING: false;
  FAULT_DRAIN_MISCOUNT: false;
  FAULT_READY_IGNORES_ARRIVAL: false;

type
  page_t: 0 .. PAGE_COUNT - 1;
  way_t: 0 .. WAY_COUNT - 1;
  gen_t: 0 .. GEN_MODULUS - 1;

  -- Age of the tracked page table value
  mark_t: enum { FRESH, SUPERSEDED, COVERED_FIRST, COVERED_SECOND, FORBIDDEN };

  kind_t: enum { INV_PAGE, INV_ALL, SYNC };

  -- A walk of our set alone, or of one other set and then ours
  span_t: enum { SPAN_ONE, SPAN_TWO };

  message_choice_t: enum { NO_MESSAGE, SEND_INV_ONE, SEND_INV_TWO, SEND_INV_ALL, SEND_SYNC };

  message_t: record
    kind: kind_t;
    page: page_t;
    span: span_t;
  end;

  -- A lookup in flight. Value marks a hit on the tracked value, witness the lookup whose
  -- order and latency are followed.
  lookup_t: record
    valid: boolean;
    page: page_t;
    value: boolean;
    witness: boolean;
  end;

  fill_t: record
    valid: boolean;
    page: page_t;
    gen: gen_t;
    value: boolean;
    passed: boolean;
  end;

  walker_state_t: enum { WALKER_IDLE, WALKER_WALK, WALKER_SYNC };

var
  -- Valid and LRU flops, tag array
  valid: array [way_t] of boolean;
  tag: array [way_t] of page_t;
  value: array [way_t] of boolean;
  lru: way_t;

  -- Arbiter
  last_walk: boolean;
  last_fill: boolean;

  -- Lookup pipeline
  request: lookup_t;
  waiting: lookup_t;
  array_read: lookup_t;
  select: lookup_t;
  buffer: array [0 .. RESPONSE_DEPTH - 1] of lookup_t;
  buffer_count: 0 .. RESPONSE_DEPTH;

  -- Message FIFO and walker
  fifo: array [0 .. FIFO_DEPTH - 1] of message_t;
  fifo_count: 0 .. FIFO_DEPTH;
  walker: walker_state_t;
  current: message_t;
  ours_pending: boolean;
  other_pending: boolean;
  data_pending: boolean;
  data_ours: boolean;
  drain: 0 .. RESPONSE_DEPTH + 2;
  gen: gen_t;
  sync_pending: 0 .. SYNC_LIMIT;

  -- Fill buffer: the head entry, which asks for the arrays, the skid entry behind it, the
  -- registered fill_ready and the head's registered request to the arbiter
  head: fill_t;
  skid: fill_t;
  fill_ready: boolean;
  fill_request: boolean;

  -- The head's set read a cycle ahead of its write, with that cycle's updates applied
  ahead_valid: array [way_t] of boolean;
  ahead_lru: way_t;

  -- Tracked page table value
  tracking: boolean;
  tracked_page: page_t;
  tracked_mark: mark_t;

  -- Witness lookup
  witness_pending: boolean;
  witness_age: 0 .. AGE_LIMIT;
  witness_ahead: 0 .. AHEAD_LIMIT;

  -- Liveness observer
  armed: boolean;

  -- Arbiter observers
  ready_last: boolean;
  walk_waited: boolean;
  fill_lookups: 0 .. 3;

procedure clear_lookup(var l: lookup_t);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_fill(var f: fill_t);
begin
  undefine f;
  f.valid := false;
end;

-- Tracked value

function lookup_has_value(l: lookup_t): boolean;
begin
  if l.valid then
    if !isundefined(l.value) then
      return l.value;
    end;
  end;
  return false;
end;

function value_held(): boolean;
begin
  for w: way_t do
    if valid[w] then
      if value[w] then
        return true;
      end;
    end;
  end;
  if lookup_has_value(select) then
    return true;
  end;
  for i := 0 to RESPONSE_DEPTH - 1 do
    if lookup_has_value(buffer[i]) then
      return true;
    end;
  end;
  if head.valid then
    if head.value then
      return true;
    end;
  end;
  if skid.valid then
    if skid.value then
      return true;
    end;
  end;
  return false;
end;

procedure shift_mark(old_mark: mark_t; new_mark: mark_t);
begin
  if tracking then
    if tracked_mark = old_mark then
      tracked_mark := new_mark;
    end;
  end;
end;

procedure supersede(page: page_t);
begin
  if tracking then
    if tracked_page = page then
      shift_mark(FRESH, SUPERSEDED);
    end;
  end;
end;

-- Lookups past the request register, which hold a response buffer credit

function credit_count(): 0 .. RESPONSE_DEPTH + 2;
begin
  return (array_read.valid ? 1 : 0) + (select.valid ? 1 : 0) + buffer_count;
end;

-- A fill of age GEN_MODULUS - 1 stops the walker, which stands for the fill time limit

function gen_in_flight(g: gen_t): boolean;
begin
  if head.valid then
    if head.gen = g then
      return true;
    end;
  end;
  if skid.valid then
    if skid.gen = g then
      return true;
    end;
  end;
  return false;
end;

function witness_count(): 0 .. RESPONSE_DEPTH + 4;
var count: 0 .. RESPONSE_DEPTH + 4;
begin
  count := 0;
  if request.valid then
    if request.witness then
      count := count + 1;
    end;
  end;
  if waiting.valid then
    if waiting.witness then
      count := count + 1;
    end;
  end;
  if array_read.valid then
    if array_read.witness then
      count := count + 1;
    end;
  end;
  if select.valid then
    if select.witness then
      count := count + 1;
    end;
  end;
  for i := 0 to RESPONSE_DEPTH - 1 do
    if buffer[i].valid then
      if buffer[i].witness then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function quiescent(): boolean;
begin
  return fifo_count = 0 & walker = WALKER_IDLE & sync_pending = 0 & !witness_pending;
end;

startstate "reset"
begin
  for w: way_t do
    valid[w] := false;
    undefine tag[w];
    undefine value[w];
  end;
  lru := 0;
  last_walk := false;
  last_fill := false;
  clear_lookup(request);
  clear_lookup(waiting);
  clear_lookup(array_read);
  clear_lookup(select);
  for i := 0 to RESPONSE_DEPTH - 1 do
    clear_lookup(buffer[i]);
  end;
  buffer_count := 0;
  undefine fifo;
  fifo_count := 0;
  walker := WALKER_IDLE;
  undefine current;
  ours_pending := false;
  other_pending := false;
  data_pending := false;
  data_ours := false;
  drain := 0;
  gen := 0;
  sync_pending := 0;
  clear_fill(head);
  clear_fill(skid);
  fill_ready := false;
  fill_request := false;
  undefine ahead_valid;
  undefine ahead_lru;
  tracking := false;
  undefine tracked_page;
  undefine tracked_mark;
  witness_pending := false;
  undefine witness_age;
  undefine witness_ahead;
  armed := false;
  ready_last := false;
  walk_waited := false;
  fill_lookups := 0;
end;

-- One clk cycle, the ruleset parameters being its inputs. A fill may carry any page and any
-- recent generation, because the interface asks only that its generation was returned
-- before its walk read the table. Its walk reads the table in the cycle the fill arrives.

ruleset request_offer: boolean; request_page: page_t; make_witness: boolean;
        response_ready: boolean;
        message_choice: message_choice_t; message_page: page_t;
        fill_offer: boolean; fill_page: page_t; fill_gen: gen_t; track_value: boolean do
rule "clock"
  (!armed | (!request_offer & message_choice = NO_MESSAGE & !fill_offer))
  & (request_offer | request_page = 0)
  & (!make_witness | (CHECK_LATENCY & request_offer & !witness_pending))
  & (message_choice = SEND_INV_ONE | message_choice = SEND_INV_TWO | message_choice = SEND_INV_ALL
     | message_page = 0)
  & (fill_offer | (fill_page = 0 & fill_gen = 0))
  & (message_choice = NO_MESSAGE | fifo_count < FIFO_DEPTH)
  & (CHECK_DATA | message_choice = NO_MESSAGE | message_choice = SEND_INV_ONE
     | message_choice = SEND_INV_TWO)
  & (message_choice != SEND_SYNC | sync_pending < SYNC_LIMIT)
  & (!fill_offer | fill_ready)
  & (!track_value | (CHECK_DATA & fill_offer & !tracking))
==>
var walk_wanted: boolean;
var next_is_ours: boolean;
var walk_grant: boolean;
var fill_grant: boolean;
var lookup_grant: boolean;
var lookup_ready: boolean;
var request_ready: boolean;
var take: boolean;
var taken: message_t;
var ack: boolean;
var delivered: boolean;
var leaving: lookup_t;
var next_gen: gen_t;
var accept: boolean;
var victim: way_t;
var set_way: array [way_t] of boolean;
var clear_way: array [way_t] of boolean;
var clear_all: boolean;
var next_valid: array [way_t] of boolean;
var found: boolean;
var result: lookup_t;
var arrived: message_t;
var credits_at_start: 0 .. RESPONSE_DEPTH + 2;
var buffer_at_start: 0 .. RESPONSE_DEPTH;
var head_from_skid: boolean;
var head_from_port: boolean;
var skid_from_port: boolean;
var kept_count: 0 .. 2;
var incoming: fill_t;
begin
  credits_at_start := credit_count();
  buffer_at_start := buffer_count;

  -- Arbitrate the arrays: walk every second cycle, then fill and lookup alternate
  walk_wanted := walker = WALKER_WALK & (ours_pending | other_pending);
  next_is_ours := ours_pending & !other_pending;
  walk_grant := walk_wanted & !last_walk;
  lookup_ready := request.valid & credits_at_start < RESPONSE_DEPTH;
  fill_grant := false;
  lookup_grant := false;
  if !walk_grant then
    if FAULT_LOOKUP_PRIORITY then
      lookup_grant := lookup_ready;
      fill_grant := fill_request & !lookup_ready;
    else
      fill_grant := fill_request & (!lookup_ready | !last_fill);
      lookup_grant := lookup_ready & !fill_grant;
    end;
  end;
  assert !fill_request | head.valid "fill request with an empty head entry";

  if CHECK_LATENCY then
    assert !(walk_waited & walk_wanted & !walk_grant) "walk denied two cycles running";
    assert !(request.valid & !walk_grant & !fill_grant & !lookup_grant & ready_last)
      "lookup held back with the arrays free and the port ready";
  end;

  last_walk := walk_grant;
  if fill_grant then
    last_fill := true;
  elsif lookup_grant then
    last_fill := false;
  end;

  if FAULT_SECOND_WAITING then
    request_ready := !waiting.valid;
  else
    request_ready := !request.valid | lookup_grant;
  end;

  -- Response port
  delivered := response_ready & buffer_count > 0;
  if delivered then
    leaving := buffer[0];
    if leaving.witness then
      assert witness_ahead = 0 "lookup response overtook an older one";
      if !isundefined(witness_age) then
        assert witness_age >= 4 "lookup response earlier than four cycles";
        assert witness_age <= HIT_LATENCY_LIMIT "lookup latency above the limit with the port ready";
      end;
      witness_pending := false;
      undefine witness_age;
      undefine witness_ahead;
    elsif witness_pending then
      assert witness_ahead > 0 "lookup response overtook the witness";
      witness_ahead := witness_ahead - 1;
    end;
  end;

  -- Walker takes a message, a SYNC acknowledges once its responses have drained
  take := false;
  ack := false;
  if (walker = WALKER_IDLE | (walker = WALKER_WALK & !ours_pending & !other_pending))
     & fifo_count > 0 then
    if fifo[0].kind = SYNC | GEN_MODULUS = 1 | !gen_in_flight((gen + 1) % GEN_MODULUS) then
      take := true;
      taken := fifo[0];
    end;
  end;
  if walker = WALKER_SYNC & drain = 0 then
    ack := true;
  end;
  next_gen := gen;
  if take & taken.kind != SYNC then
    next_gen := (gen + 1) % GEN_MODULUS;
  end;

  -- Fill array-write cycle of the head entry with the generation check, victim the first
  -- way invalid in the read-ahead, else its LRU way
  for w: way_t do
    set_way[w] := false;
    clear_way[w] := false;
  end;
  accept := false;
  if fill_grant then
    if FAULT_EARLY_FILL_CHECK then
      accept := head.passed;
    elsif FAULT_REGISTERED_GEN then
      accept := head.gen = gen;
    else
      accept := head.gen = next_gen;
    end;
    if accept then
      victim := ahead_lru;
      found := false;
      for w: way_t do
        if !found & !ahead_valid[w] then
          victim := w;
          found := true;
        end;
      end;
      set_way[victim] := true;
    end;
  end;

  -- Walker compare and clear in the cycle the tag data arrives
  if data_ours then
    for w: way_t do
      if valid[w] then
        clear_way[w] := tag[w] = current.page;
      end;
    end;
  end;
  clear_all := take & taken.kind = INV_ALL;

  -- Lookup tag compare on the data read last cycle, lowest way first
  clear_lookup(result);
  if array_read.valid then
    result.valid := true;
    result.witness := array_read.witness;
    found := false;
    for w: way_t do
      if !found & valid[w] then
        if tag[w] = array_read.page then
          found := true;
          result.value := value[w];
          lru := (w = 0) ? 1 : 0;
        end;
      end;
    end;
  end;

  -- Read-ahead of the set for the next write, where a clear wins over a set
  for w: way_t do
    ahead_valid[w] := (valid[w] | set_way[w]) & !clear_way[w] & !clear_all;
  end;

  -- Valid bits, where a clear wins over a set
  for w: way_t do
    if FAULT_SET_WINS then
      next_valid[w] := (valid[w] & !clear_way[w] & !clear_all) | set_way[w];
    else
      next_valid[w] := (valid[w] | set_way[w]) & !clear_way[w] & !clear_all;
    end;
  end;
  for w: way_t do
    if set_way[w] then
      tag[w] := head.page;
      value[w] := head.value;
      lru := (w = 0) ? 1 : 0;
    end;
    valid[w] := next_valid[w];
    if !valid[w] then
      undefine tag[w];
      undefine value[w];
    end;
  end;

  ahead_lru := lru;

  -- Fill wait observer
  if CHECK_LATENCY then
    if fill_grant | !fill_request then
      fill_lookups := 0;
    elsif lookup_grant then
      fill_lookups := fill_lookups + 1;
    end;
    assert fill_lookups <= 1 "fill waited more than one lookup cycle";
  end;

  -- Response buffer
  if delivered then
    for i := 0 to RESPONSE_DEPTH - 1 do
      if i + 1 < buffer_count then
        buffer[i] := buffer[i + 1];
      end;
    end;
    clear_lookup(buffer[buffer_count - 1]);
    buffer_count := buffer_count - 1;
    if walker = WALKER_SYNC & drain > 0 then
      drain := drain - 1;
    end;
  end;
  if select.valid then
    assert buffer_count < RESPONSE_DEPTH "response buffer overflow";
    buffer[buffer_count] := select;
    buffer_count := buffer_count + 1;
  end;

  -- Pipeline stages
  select := result;
  if lookup_grant then
    array_read := request;
    if FAULT_SECOND_WAITING then
      request := waiting;
      clear_lookup(waiting);
    else
      clear_lookup(request);
    end;
  else
    clear_lookup(array_read);
  end;

  -- Witness age, lost once the port is not ready in the cycle of the request or later
  if witness_pending then
    if !response_ready then
      undefine witness_age;
    elsif !isundefined(witness_age) then
      if witness_age < AGE_LIMIT then
        witness_age := witness_age + 1;
      end;
    end;
  end;

  -- Request port
  if request_offer & request_ready then
    if request.valid then
      assert !waiting.valid "request register overflow";
      waiting.valid := true;
      waiting.page := request_page;
      waiting.witness := make_witness;
    else
      request.valid := true;
      request.page := request_page;
      request.witness := make_witness;
    end;
    if make_witness then
      witness_pending := true;
      if response_ready then
        witness_age := 1;
      else
        undefine witness_age;
      end;
      witness_ahead := ((request.valid & !request.witness) ? 1 : 0)
                       + ((waiting.valid & !waiting.witness) ? 1 : 0)
                       + (array_read.valid ? 1 : 0) + (select.valid ? 1 : 0) + buffer_count;
    end;
  end;

  -- Walker state
  if CHECK_LATENCY then
    ready_last := response_ready;
    walk_waited := walk_wanted & !walk_grant;
  end;
  data_ours := false;
  data_pending := false;
  if walk_grant then
    data_pending := true;
    if next_is_ours then
      ours_pending := false;
      data_ours := true;
    else
      other_pending := false;
    end;
  end;
  if walker = WALKER_WALK & !ours_pending & !other_pending & !data_pending then
    walker := WALKER_IDLE;
    undefine current;
  end;
  if ack then
    walker := WALKER_IDLE;
    undefine current;
    drain := 0;
  end;
  if take then
    for i := 0 to FIFO_DEPTH - 1 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    undefine fifo[fifo_count - 1];
    fifo_count := fifo_count - 1;
    if taken.kind = INV_PAGE then
      walker := WALKER_WALK;
      current := taken;
      ours_pending := true;
      other_pending := taken.span != SPAN_ONE;
    elsif taken.kind = SYNC then
      walker := WALKER_SYNC;
      current := taken;
      if FAULT_ACK_SKIPS_PIPELINE then
        drain := buffer_at_start;
      else
        drain := credits_at_start;
      end;
      if delivered & !FAULT_DRAIN_MISCOUNT then
        drain := drain - 1;
      end;
    end;
  end;
  gen := next_gen;

  -- Fill port. A fill goes into the head entry when the head is empty or leaves with an
  -- empty skid entry, else into the skid entry. The head asks for the arrays from the cycle
  -- after it is loaded from the port, or in the cycle it is loaded from the skid entry.
  -- fill_ready stays high while one more fill fits, counting a fill that may arrive now.
  clear_fill(incoming);
  if fill_offer then
    incoming.valid := true;
    incoming.page := fill_page;
    incoming.gen := fill_gen;
    incoming.value := track_value;
    if FAULT_EARLY_FILL_CHECK then
      incoming.passed := fill_gen = gen;
    end;
  end;
  head_from_skid := fill_grant & skid.valid;
  head_from_port := fill_grant ? !skid.valid : !head.valid;
  skid_from_port := !head_from_port & (!skid.valid | head_from_skid);
  assert !fill_offer | head_from_port | skid_from_port "fill buffer overflow";
  kept_count := (head.valid ? 1 : 0) + (skid.valid ? 1 : 0) - (fill_grant ? 1 : 0);
  if FAULT_READY_IGNORES_ARRIVAL then
    fill_ready := kept_count < 2;
  else
    fill_ready := kept_count + (fill_ready ? 1 : 0) < 2;
  end;
  fill_request := head_from_skid | (!fill_grant & head.valid);
  if head_from_skid then
    head := skid;
  elsif head_from_port then
    head := incoming;
  end;
  if skid_from_port then
    skid := incoming;
  elsif head_from_skid then
    clear_fill(skid);
  end;
  if fill_offer then
    if track_value then
      tracking := true;
      tracked_page := fill_page;
      tracked_mark := FRESH;
    end;
  end;

  -- Acknowledge into the root, then the message that the root sends this cycle
  if ack then
    shift_mark(COVERED_FIRST, FORBIDDEN);
    shift_mark(COVERED_SECOND, COVERED_FIRST);
    sync_pending := sync_pending - 1;
  end;
  if message_choice != NO_MESSAGE then
    undefine arrived;
    switch message_choice
    case SEND_INV_ONE, SEND_INV_TWO:
      arrived.kind := INV_PAGE;
      arrived.page := message_page;
      arrived.span := (message_choice = SEND_INV_ONE) ? SPAN_ONE : SPAN_TWO;
      supersede(message_page);
    case SEND_INV_ALL:
      arrived.kind := INV_ALL;
      supersede(message_page);
    else
      arrived.kind := SYNC;
      shift_mark(SUPERSEDED, (sync_pending = 0) ? COVERED_FIRST : COVERED_SECOND);
      sync_pending := sync_pending + 1;
    end;
    fifo[fifo_count] := arrived;
    fifo_count := fifo_count + 1;
  end;

  if tracking & !value_held() then
    tracking := false;
    undefine tracked_page;
    undefine tracked_mark;
  end;
end;
end;

-- The liveness observer stops every input but the response port

rule "observer arms"
  !armed
==>
begin
  armed := true;
end;

rule "observer disarms"
  armed & quiescent()
==>
begin
  armed := false;
end;

-- Properties

invariant "no stale entry is valid after its SYNC"
  tracking & tracked_mark = FORBIDDEN -> !exists w: way_t do valid[w] & value[w] end;

invariant "no stale hit is on its way to the port after its SYNC"
  tracking & tracked_mark = FORBIDDEN
  -> !(lookup_has_value(select) | exists i: 0 .. RESPONSE_DEPTH - 1 do lookup_has_value(buffer[i]) end);

invariant "the witness lookup is in the pipeline exactly once"
  witness_count() = (witness_pending ? 1 : 0);

liveness "every state drains to quiescence once the inputs stop"
  armed & quiescent();
