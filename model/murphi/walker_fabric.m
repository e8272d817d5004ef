-- Requests, responses and credits between one walker's miss unit and the memory fabric, across core resets

const
  ENTRIES : 2;
  BUCKETS : 2;
  CREDITS : 1;
  RESETS : 2;
  SLOTS : ENTRIES * (RESETS + 1);

  -- false: after a core reset only the epoch screens the responses that are still on their way
  QUIET_WINDOW : true;

  -- false: the fabric may return its first credits while the walker is still in reset
  CREDIT_WAIT : true;

type
  entry_t : 0..ENTRIES-1;
  bucket_t : 0..BUCKETS-1;
  credit_t : 0..CREDITS;
  epoch_t : 0..1;
  reset_count_t : 0..RESETS;
  slot_t : scalarset(SLOTS);
  entry_state_t : enum { Free, Pending, Filled };

  -- the bucket is the request's address and the response's data; stale marks a message sent before the last core reset
  message_t : record
    valid : boolean;
    epoch : epoch_t;
    entry : entry_t;
    bucket : bucket_t;
    stale : boolean;
  end;

  miss_entry_t : record
    state : entry_state_t;
    bucket : bucket_t;
    sent : boolean;
  end;

var
  walker_reset : boolean;
  quiet : boolean;
  epoch : epoch_t;
  credits : credit_t;
  entries : array [entry_t] of miss_entry_t;

  fabric_reset : boolean;
  initial_credits : credit_t;
  owed_credits : credit_t;

  credit_wire : credit_t;
  requests : array [slot_t] of message_t;
  memory : array [slot_t] of message_t;
  resets : reset_count_t;

procedure clear_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].state := Free;
end;

function live_entry(b : bucket_t) : boolean;
begin
  return exists e : entry_t do entries[e].state != Free & entries[e].bucket = b endexists;
end;

function stale_in_memory() : boolean;
begin
  return exists m : slot_t do memory[m].valid & memory[m].stale endexists;
end;

function fresh_messages(e : entry_t) : 0..2 * SLOTS;
var
  total : 0..2 * SLOTS;
begin
  total := 0;
  for m : slot_t do
    if requests[m].valid & !requests[m].stale & requests[m].entry = e then
      total := total + 1;
    endif;
    if memory[m].valid & !memory[m].stale & memory[m].entry = e then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function fresh_in_memory() : 0..SLOTS;
var
  total : 0..SLOTS;
begin
  total := 0;
  for m : slot_t do
    if memory[m].valid & !memory[m].stale then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function requests_in_flight() : 0..SLOTS;
var
  total : 0..SLOTS;
begin
  total := 0;
  for m : slot_t do
    if requests[m].valid then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

procedure clear_message(var message : message_t);
begin
  undefine message;
  message.valid := false;
end;

-- a message goes to any empty slot; slots are a scalarset, so which one does not matter
procedure add_message(var queue : array [slot_t] of message_t; message : message_t);
var
  placed : boolean;
begin
  placed := false;
  for m : slot_t do
    if !placed & !queue[m].valid then
      placed := true;
      queue[m] := message;
    endif;
  endfor;
  assert placed "message slots exhausted";
end;

startstate
begin
  walker_reset := false;
  quiet := false;
  epoch := 0;
  credits := 0;
  for e : entry_t do
    clear_entry(e);
  endfor;
  fabric_reset := false;
  initial_credits := CREDITS;
  owed_credits := 0;
  credit_wire := 0;
  resets := 0;
  for m : slot_t do
    clear_message(requests[m]);
    clear_message(memory[m]);
  endfor;
end;

-- miss unit
ruleset b : bucket_t do
  rule "miss allocates an entry"
    !walker_reset & !live_entry(b) & exists e : entry_t do entries[e].state = Free endexists
  ==>
  var
    taken : boolean;
  begin
    taken := false;
    for e : entry_t do
      if !taken & entries[e].state = Free then
        taken := true;
        entries[e].state := Pending;
        entries[e].bucket := b;
        entries[e].sent := false;
      endif;
    endfor;
  end;
endruleset;

ruleset e : entry_t do
  rule "request sent on a credit"
    !walker_reset & !quiet & credits > 0 & entries[e].state = Pending & !entries[e].sent
  ==>
  var
    request : message_t;
  begin
    credits := credits - 1;
    entries[e].sent := true;
    request.valid := true;
    request.epoch := epoch;
    request.entry := e;
    request.bucket := entries[e].bucket;
    request.stale := false;
    add_message(requests, request);
  end;

  rule "parked walks replayed, entry freed"
    !walker_reset & entries[e].state = Filled
  ==>
  begin
    clear_entry(e);
  end;
endruleset;

rule "credit arrives"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if !walker_reset then
    assert credits < CREDITS "more credits than the fabric gave";
    credits := credits + 1;
  endif;
end;

ruleset m : slot_t do
  rule "response arrives"
    memory[m].valid
  ==>
  var
    response : message_t;
  begin
    response := memory[m];
    clear_message(memory[m]);
    if !walker_reset & !quiet & response.epoch = epoch then
      if entries[response.entry].state != Pending then
        error "response for an entry that is not pending";
      endif;
      assert entries[response.entry].sent "response before its request";
      assert !response.stale "response from before a core reset accepted";
      assert response.bucket = entries[response.entry].bucket "response data of another bucket";
      entries[response.entry].state := Filled;
    endif;
  end;
endruleset;

-- fabric
ruleset m : slot_t do
  rule "fabric takes a request"
    !fabric_reset & requests[m].valid
  ==>
  begin
    assert owed_credits < CREDITS "fabric owes more credits than it gave";
    owed_credits := owed_credits + 1;
    add_message(memory, requests[m]);
    clear_message(requests[m]);
  end;
endruleset;

rule "fabric returns a credit"
  !fabric_reset & owed_credits > 0
==>
begin
  owed_credits := owed_credits - 1;
  assert credit_wire < CREDITS "credit wire overflow";
  credit_wire := credit_wire + 1;
end;

-- CREDIT_WAIT=16 cycles after release covers resets released up to 8 cycles apart
rule "fabric returns an initial credit"
  !fabric_reset & initial_credits > 0 & (!CREDIT_WAIT | !walker_reset)
==>
begin
  initial_credits := initial_credits - 1;
  assert credit_wire < CREDITS "credit wire overflow";
  credit_wire := credit_wire + 1;
end;

-- core reset, shared by the walker and its fabric partner
rule "core reset asserted"
  resets < RESETS
==>
begin
  resets := resets + 1;
  walker_reset := true;
  quiet := false;
  credits := 0;
  for e : entry_t do
    clear_entry(e);
  endfor;
  fabric_reset := true;
  initial_credits := 0;
  owed_credits := 0;
  credit_wire := 0;

  -- requests already with the fabric may still be answered
  for m : slot_t do
    if requests[m].valid then
      add_message(memory, requests[m]);
      clear_message(requests[m]);
    endif;
  endfor;
  for m : slot_t do
    if memory[m].valid then
      memory[m].stale := true;
    endif;
  endfor;
end;

rule "walker leaves reset"
  walker_reset
==>
begin
  walker_reset := false;
  epoch := 1 - epoch;
  quiet := QUIET_WINDOW;
end;

rule "fabric leaves reset"
  fabric_reset
==>
begin
  fabric_reset := false;
  initial_credits := CREDITS;
end;

-- the fabric answers within 1,000 cycles and the window lasts 1,024, so no stale response outlives it
rule "quiet window ends"
  quiet & !walker_reset & !stale_in_memory()
==>
begin
  quiet := false;
end;

-- ownership
invariant "credits are conserved"
  (!walker_reset & !fabric_reset)
  -> credits + credit_wire + owed_credits + initial_credits
     + requests_in_flight() = CREDITS;

invariant "one request per pending entry"
  forall e : entry_t do
    fresh_messages(e) = ((entries[e].state = Pending & entries[e].sent) ? 1 : 0)
  endforall;

invariant "one live entry per bucket"
  forall x : entry_t do forall y : entry_t do
    (x != y & entries[x].state != Free & entries[y].state != Free)
      -> entries[x].bucket != entries[y].bucket
  endforall endforall;

-- cases that the run must reach
cover "stale response arrives after the walker left reset"
  !walker_reset & stale_in_memory();

cover "two requests outstanding"
  fresh_in_memory() = 2;

-- deadlock
liveness "every miss is served"
  forall e : entry_t do entries[e].state = Free endforall;
