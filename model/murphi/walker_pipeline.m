-- Walker pipeline W0..W5 with context table, miss entries and fill registers, one rule firing per clock

const
  WALKS : 3;
  STEPS : 2;
  ENTRIES : 1;
  LINES : 1;
  BUCKETS : 2;

  -- false gives the design before review: a miss treats a filled entry as live and parks on it
  FILLED_STATE : true;

  -- false drops the second look at the entry in W5
  W5_RECHECK : true;

type
  walk_t : 0..WALKS-1;
  walk_pick_t : 0..WALKS;
  step_t : 0..STEPS-1;
  entry_t : 0..ENTRIES-1;
  entry_pick_t : 0..ENTRIES;
  line_t : 0..LINES-1;
  bucket_t : 0..BUCKETS-1;
  count_t : 0..WALKS;
  stage_t : 1..5;

  walk_state_t : enum { Absent, Queued, Busy, Ready, Parked, Finished };
  entry_state_t : enum { Free, Pending, Filled };
  decision_t : enum { Hit, Park, Retry };

  stage_entry_t : record
    valid : boolean;
    walk : walk_t;
    step : step_t;
    hit : boolean;
    decision : decision_t;
    entry : entry_t;
  end;

  walk_slot_t : record
    state : walk_state_t;
    context : step_t;
    pinned : boolean;
    entry : entry_t;
  end;

  miss_entry_t : record
    state : entry_state_t;
    bucket : bucket_t;
    parked : count_t;
    requested : boolean;
  end;

  line_entry_t : record
    valid : boolean;
    tag : bucket_t;
    data : bucket_t;
  end;

  fill_t : record
    valid : boolean;
    entry : entry_t;
    data : bucket_t;
  end;

var
  walks : array [walk_t] of walk_slot_t;
  stages : array [stage_t] of stage_entry_t;
  entries : array [entry_t] of miss_entry_t;
  lines : array [line_t] of line_entry_t;
  fill_first : fill_t;
  fill_second : fill_t;

-- bucket visited by each walk at each step; walks 0 and 2 start in bucket 0, walk 1 in bucket 1
function path(w : walk_t; s : step_t) : bucket_t;
begin
  if w = 2 then
    return 0;
  endif;
  return (w + s) % BUCKETS;
end;

function line_of(b : bucket_t) : line_t;
begin
  return b % LINES;
end;

function live(state : entry_state_t) : boolean;
begin
  return state = Pending | (!FILLED_STATE & state = Filled);
end;

function waiting(x : entry_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  for w : walk_t do
    if walks[w].state = Parked | walks[w].pinned then
      if walks[w].entry = x then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

function any_walk(state : walk_state_t) : boolean;
begin
  return exists w : walk_t do walks[w].state = state endexists;
end;

-- the scheduler idles only when it must, and picks only a ready walk
function pick_allowed(pick : walk_pick_t) : boolean;
begin
  if pick = WALKS then
    return fill_first.valid | any_walk(Queued) | !any_walk(Ready);
  endif;
  return walks[pick].state = Ready & !fill_first.valid & !any_walk(Queued);
end;

function respond_allowed(respond : entry_pick_t) : boolean;
begin
  if respond = ENTRIES then
    return true;
  endif;
  return entries[respond].requested;
end;

procedure clear_stage(var s : stage_entry_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_fill(var f : fill_t);
begin
  undefine f;
  f.valid := false;
end;

startstate
begin
  for w : walk_t do
    undefine walks[w];
    walks[w].state := Absent;
    walks[w].pinned := false;
  endfor;
  for s : stage_t do
    clear_stage(stages[s]);
  endfor;
  for e : entry_t do
    undefine entries[e];
    entries[e].state := Free;
    entries[e].parked := 0;
    entries[e].requested := false;
  endfor;
  for l : line_t do
    undefine lines[l];
    lines[l].valid := false;
  endfor;
  clear_fill(fill_first);
  clear_fill(fill_second);
end;

-- one clock: a response may arrive, a walk may arrive, and the scheduler picks a ready walk
ruleset respond : entry_pick_t do
ruleset arrive : boolean do
ruleset pick : walk_pick_t do
  rule "clock"
    respond_allowed(respond) & (!arrive | any_walk(Absent)) & pick_allowed(pick)
  ==>
  var
    old_walks : array [walk_t] of walk_slot_t;
    old_stages : array [stage_t] of stage_entry_t;
    old_entries : array [entry_t] of miss_entry_t;
    old_lines : array [line_t] of line_entry_t;
    old_fill_first : fill_t;
    old_fill_second : fill_t;
    added : array [entry_t] of count_t;
    removed : array [entry_t] of count_t;
    w : walk_t;
    e : entry_t;
    need : bucket_t;
    found : boolean;
    taken : boolean;
    picked : stage_entry_t;
    after : stage_entry_t;
  begin
    old_walks := walks;
    old_stages := stages;
    old_entries := entries;
    old_lines := lines;
    old_fill_first := fill_first;
    old_fill_second := fill_second;
    for x : entry_t do
      added[x] := 0;
      removed[x] := 0;
    endfor;

    -- W5 writeback, park or finish
    if old_stages[5].valid then
      w := old_stages[5].walk;
      switch old_stages[5].decision
      case Hit:
        if old_stages[5].step = STEPS - 1 then
          walks[w].state := Finished;
          undefine walks[w].context;
        else
          walks[w].context := old_stages[5].step + 1;
          walks[w].state := Ready;
        endif;
      case Retry:
        walks[w].context := old_stages[5].step;
        walks[w].state := Ready;
      case Park:
        walks[w].context := old_stages[5].step;
        e := old_stages[5].entry;
        if W5_RECHECK
           & (!live(old_entries[e].state) | (old_fill_second.valid & old_fill_second.entry = e)) then
          walks[w].state := Ready;
        else
          walks[w].state := Parked;
          walks[w].entry := e;
          added[e] := added[e] + 1;
        endif;
      endswitch;
    endif;

    -- fill from the second register
    if old_fill_second.valid then
      e := old_fill_second.entry;
      assert old_entries[e].state = Pending "fill for an entry that is not pending";
      assert old_fill_second.data = old_entries[e].bucket "fill data of another bucket";
      assert !old_stages[1].valid "fill write meets a W1 read";
      lines[line_of(old_entries[e].bucket)].valid := true;
      lines[line_of(old_entries[e].bucket)].tag := old_entries[e].bucket;
      lines[line_of(old_entries[e].bucket)].data := old_fill_second.data;
      entries[e].state := Filled;
      for x : walk_t do
        if old_walks[x].state = Parked & old_walks[x].entry = e then
          walks[x].state := Ready;
          walks[x].pinned := true;
        endif;
      endfor;
    endif;

    -- W3 miss lookup and allocate, and the replay of a pinned walk
    clear_stage(after);
    if old_stages[3].valid then
      after := old_stages[3];
      w := old_stages[3].walk;
      if old_walks[w].pinned then
        e := old_walks[w].entry;
        removed[e] := removed[e] + 1;
        walks[w].pinned := false;
        undefine walks[w].entry;
      endif;

      if old_stages[3].hit then
        after.decision := Hit;
      else
        need := path(w, old_stages[3].step);
        found := false;
        for x : entry_t do
          if old_entries[x].state != Free & line_of(old_entries[x].bucket) = line_of(need) then
            found := true;
            e := x;
          endif;
        endfor;
        if found then
          if live(old_entries[e].state) then
            after.decision := Park;
            after.entry := e;
          else
            after.decision := Retry;
          endif;
        else
          taken := false;
          for x : entry_t do
            if !taken & old_entries[x].state = Free then
              taken := true;
              entries[x].state := Pending;
              entries[x].bucket := need;
              entries[x].requested := true;
              after.decision := Park;
              after.entry := x;
            endif;
          endfor;
          if !taken then
            after.decision := Retry;
          endif;
        endif;
      endif;
    endif;

    -- pin counts, and free an entry whose parked walks have all replayed
    for x : entry_t do
      entries[x].parked := old_entries[x].parked + added[x] - removed[x];
      if entries[x].state = Filled & entries[x].parked = 0 then
        entries[x].state := Free;
        undefine entries[x].bucket;
        entries[x].requested := false;
      endif;
    endfor;

    -- W1 reads tag and data, compared in W2
    stages[2] := old_stages[1];
    if old_stages[1].valid then
      need := path(old_stages[1].walk, old_stages[1].step);
      stages[2].hit := old_lines[line_of(need)].valid & old_lines[line_of(need)].tag = need;
      if stages[2].hit then
        assert old_lines[line_of(need)].data = need "hit returns another bucket's data";
      endif;
    endif;

    -- W0 pick: a new walk first, none while the first fill register is full
    clear_stage(picked);
    if !old_fill_first.valid then
      taken := false;
      for x : walk_t do
        if !taken & old_walks[x].state = Queued then
          taken := true;
          picked.valid := true;
          picked.walk := x;
          picked.step := 0;
          walks[x].state := Busy;
        endif;
      endfor;
      if !taken & pick != WALKS then
        assert walks[pick].state = Ready "picked walk written in this cycle";
        picked.valid := true;
        picked.walk := pick;
        picked.step := old_walks[pick].context;
        walks[pick].state := Busy;
      endif;
    endif;

    -- arrivals in order into the input buffer
    if arrive then
      taken := false;
      for x : walk_t do
        if !taken & old_walks[x].state = Absent then
          taken := true;
          walks[x].state := Queued;
        endif;
      endfor;
    endif;

    -- pipeline registers
    stages[1] := picked;
    stages[3] := old_stages[2];
    stages[4] := after;
    stages[5] := old_stages[4];
    for s : stage_t do
      if !stages[s].valid then
        clear_stage(stages[s]);
      endif;
    endfor;

    -- fill registers at the partition edge
    fill_second := old_fill_first;
    clear_fill(fill_first);
    if respond != ENTRIES then
      fill_first.valid := true;
      fill_first.entry := respond;
      fill_first.data := old_entries[respond].bucket;
      entries[respond].requested := false;
    endif;
  end;
endruleset;
endruleset;
endruleset;

-- ownership
invariant "a busy walk is in exactly one stage"
  forall w : walk_t do
    (walks[w].state = Busy)
    = (exists s : stage_t do stages[s].valid & stages[s].walk = w endexists)
  endforall
  & forall s : stage_t do forall t : stage_t do
      (s != t & stages[s].valid & stages[t].valid) -> stages[s].walk != stages[t].walk
    endforall endforall;

invariant "one live entry per line"
  forall x : entry_t do forall y : entry_t do
    (x != y & entries[x].state != Free & entries[y].state != Free)
      -> line_of(entries[x].bucket) != line_of(entries[y].bucket)
  endforall endforall;

invariant "pin count equals parked and pinned walks"
  forall x : entry_t do entries[x].parked = waiting(x) endforall;

invariant "a free entry has no request and no walks"
  forall x : entry_t do
    entries[x].state = Free -> (!entries[x].requested & entries[x].parked = 0)
  endforall;

invariant "a request belongs to a pending entry"
  forall x : entry_t do
    entries[x].requested -> entries[x].state = Pending
  endforall;

-- the design without a filled state has nothing to hold this against, so only liveness finds its deadlock
invariant "a parked walk waits on a pending entry"
  FILLED_STATE -> forall w : walk_t do
    walks[w].state = Parked -> entries[walks[w].entry].state = Pending
  endforall;

-- cases that the run must reach
cover "two walks parked on one entry"
  exists x : entry_t do entries[x].parked >= 2 endexists;

cover "miss meets a filled entry and retries"
  !FILLED_STATE | (stages[4].valid & stages[4].decision = Retry);

cover "W5 finds its entry filled"
  stages[5].valid & stages[5].decision = Park
  & (entries[stages[5].entry].state != Pending
     | (fill_second.valid & fill_second.entry = stages[5].entry));

-- one entry can never see two fills in a row, so this case only counts with more entries
cover "fills in consecutive cycles"
  ENTRIES = 1 | (fill_first.valid & fill_second.valid);

-- deadlock
liveness "every walk finishes"
  forall w : walk_t do walks[w].state = Finished endforall;
