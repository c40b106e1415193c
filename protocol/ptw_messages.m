-- Walker message protocol

-- Protocol options
-- Each option is true in the design. Setting one to false restores the rule that
-- the fix replaced, and the checker must then report the named error.
const
  JOIN_SAME_OLD: true;          -- join and old bit kept per walk, not per read
  STAGED_ADD_SAME_OLD: true;    -- a word is added to the staged line only at an equal old bit
  PARKED_EXCLUDED: true;        -- parked walks do not hold flush done
  TOP_MARKS_COMPLETIONS: true;  -- flush marks the completions waiting in the top as old

-- Data check option
-- The design keeps one old bit, so two flushes merge. Setting this to true checks
-- each flush separately, and the checker then reports the accepted merge case.
const
  STRICT_DATA: false;

-- Sizes
const
  SLICE_COUNT: 1;
  WALKS: 2;
  LINES: 2;
  SLOTS: 2;
  LEVELS: 2;
  READ_CREDITS: 2;
  DONE_CREDITS: 1;

type
  slice_id: scalarset(SLICE_COUNT);
  walk_id: scalarset(WALKS);
  line_id: scalarset(LINES);
  slot_id: scalarset(SLOTS);
  level_t: 0..LEVELS-1;
  age_t: 0..2;
  read_count_t: 0..READ_CREDITS;
  done_count_t: 0..DONE_CREDITS;

  walk_state: enum { FREE, NEED, HEAD, MEMBER, STAGED, PARKED, DONE };
  outcome_t: enum { NEXT, LEAF, FAULT };

  -- The age fields are not design state. They count the flushes since a walk was
  -- allocated or since a read was issued (saturating at 2), and only the checks read them.
  walk_rec: record
    state: walk_state;
    level: level_t;
    line: line_id;
    old: boolean;
    issued: boolean;
    head: walk_id;
    slot: slot_id;
    reported: boolean;
    fault: boolean;
    age: age_t;
  end;

  read_rec: record
    walk: walk_id;
    line: line_id;
    age: age_t;
  end;

  completion_rec: record
    fault: boolean;
    old: boolean;
    age: age_t;
  end;

  slot_rec: record
    line: line_id;
    old: boolean;
    age: age_t;
  end;

  staging_rec: record
    valid: boolean;
    line: line_id;
    old: boolean;
    slot: slot_id;
  end;

  entry_rec: record
    valid: boolean;
    age: age_t;
  end;

  leaf_message_rec: record
    valid: boolean;
    drop: boolean;
    age: age_t;
  end;

var
  walk: array[slice_id] of array[walk_id] of walk_rec;
  walk_cache: array[slice_id] of entry_rec;
  staging: array[slice_id] of staging_rec;
  slot: array[slice_id] of array[slot_id] of slot_rec;
  flush_in: array[slice_id] of boolean;

  new_credit: array[slice_id] of 0..WALKS;
  read_credit: array[slice_id] of read_count_t;
  read_queue_count: array[slice_id] of read_count_t;
  read_queue: array[slice_id] of array[1..READ_CREDITS] of read_rec;
  l2_read: array[slice_id] of array[walk_id] of read_rec;
  return_valid: boolean;
  return_slice: slice_id;
  return_read: read_rec;
  line_credit: array[slice_id] of 0..1;

  done_credit: array[slice_id] of done_count_t;
  done_queue_count: array[slice_id] of done_count_t;
  done_queue: array[slice_id] of array[1..DONE_CREDITS] of completion_rec;
  leaf_message: array[slice_id] of leaf_message_rec;
  leaf_cache: entry_rec;

  fault_credit: array[slice_id] of 0..1;
  holding_valid: array[slice_id] of boolean;
  holding_walk: array[slice_id] of walk_id;
  record_valid: boolean;
  record_slice: slice_id;
  record_walk: walk_id;
  host_known: array[slice_id] of array[walk_id] of boolean;
  host_waits: boolean;
  flush_pending: boolean;

-- Ghost ages
function older(a: age_t): age_t;
begin
  if a < 2 then return a + 1; else return a; endif;
end;

function max_age(a: age_t; b: age_t): age_t;
begin
  if a > b then return a; else return b; endif;
end;

-- Line-buffer slot use
function slot_busy(s: slice_id; k: slot_id): boolean;
begin
  if staging[s].valid & staging[s].slot = k then return true; endif;
  return exists w: walk_id do walk[s][w].state = STAGED & walk[s][w].slot = k end;
end;

function free_slot_exists(s: slice_id): boolean;
begin
  return exists k: slot_id do !slot_busy(s, k) end;
end;

-- Clear the contents of unused slots
procedure tidy_slots(s: slice_id);
begin
  for k: slot_id do
    if !slot_busy(s, k) then
      undefine slot[s][k];
    endif;
  endfor;
end;

procedure free_walk(s: slice_id; w: walk_id);
begin
  undefine walk[s][w];
  walk[s][w].state := FREE;
end;

function old_busy(): boolean;
begin
  for s: slice_id do
    for w: walk_id do
      if walk[s][w].state != FREE & walk[s][w].old
         & (walk[s][w].state != PARKED | !PARKED_EXCLUDED) then
        return true;
      endif;
    endfor;
    for i: 1..DONE_CREDITS do
      if i <= done_queue_count[s] & done_queue[s][i].old then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function reads_in_flight(s: slice_id; w: walk_id): 0..WALKS+2;
var n: 0..WALKS+2;
begin
  n := 0;
  for i: 1..READ_CREDITS do
    if i <= read_queue_count[s] & read_queue[s][i].walk = w then n := n + 1; endif;
  endfor;
  if !isundefined(l2_read[s][w].line) then n := n + 1; endif;
  if return_valid & return_slice = s & return_read.walk = w then n := n + 1; endif;
  return n;
end;

-- New walk
ruleset s: slice_id; w: walk_id; hit: boolean do
  rule "top sends a new walk"
    new_credit[s] > 0 & !flush_in[s] & walk[s][w].state = FREE
    & (!hit | walk_cache[s].valid)
  ==>
  begin
    new_credit[s] := new_credit[s] - 1;
    walk[s][w].state := NEED;
    walk[s][w].old := false;
    walk[s][w].age := 0;
    walk[s][w].level := 0;
    if hit then
      if walk_cache[s].age > 0 then
        error "new walk starts from a stale page walk cache entry";
      endif;
      walk[s][w].level := LEVELS - 1;
    endif;
  end;
end;

-- A new walk with no free walk is an unexpected message.
ruleset s: slice_id do
  rule "top sends a new walk to a full slice"
    new_credit[s] > 0 & !flush_in[s]
    & forall w: walk_id do walk[s][w].state != FREE end
  ==>
  begin
    error "new walk arrives with no free walk";
  end;
end;

-- Step that needs memory
ruleset s: slice_id; w: walk_id; l: line_id do
  rule "walk needs a line"
    walk[s][w].state = NEED
  ==>
  var joined: boolean;
  begin
    walk[s][w].line := l;
    joined := false;

    -- add the word to the staged line
    if staging[s].valid & staging[s].line = l
       & (staging[s].old = walk[s][w].old | !STAGED_ADD_SAME_OLD) then
      walk[s][w].state := STAGED;
      walk[s][w].slot := staging[s].slot;
      joined := true;
    endif;

    -- join an open read
    if !joined then
      for h: walk_id do
        if !joined & walk[s][h].state = HEAD & walk[s][h].line = l
           & (walk[s][h].old = walk[s][w].old | !JOIN_SAME_OLD) then
          walk[s][w].state := MEMBER;
          walk[s][w].head := h;
          joined := true;
        endif;
      endfor;
    endif;

    -- become a head
    if !joined then
      walk[s][w].state := HEAD;
      walk[s][w].issued := false;
    endif;
  end;
end;

-- Read request
ruleset s: slice_id; w: walk_id do
  rule "slice sends a read"
    walk[s][w].state = HEAD & !walk[s][w].issued & read_credit[s] > 0
  ==>
  var n: read_count_t;
  begin
    read_credit[s] := read_credit[s] - 1;
    n := read_queue_count[s] + 1;
    read_queue[s][n].walk := w;
    read_queue[s][n].line := walk[s][w].line;
    read_queue[s][n].age := 0;
    read_queue_count[s] := n;
    walk[s][w].issued := true;
  end;
end;

ruleset s: slice_id do
  rule "top sends a read to the L2"
    read_queue_count[s] > 0
  ==>
  var w: walk_id;
  begin
    w := read_queue[s][1].walk;
    if !isundefined(l2_read[s][w].line) then
      error "two reads in flight with one ID";
    endif;
    l2_read[s][w] := read_queue[s][1];
    for i: 1..READ_CREDITS do
      if i < READ_CREDITS then
        read_queue[s][i] := read_queue[s][i+1];
      endif;
    endfor;
    undefine read_queue[s][READ_CREDITS];
    read_queue_count[s] := read_queue_count[s] - 1;
    if read_credit[s] = READ_CREDITS then
      error "read credit returned twice";
    endif;
    read_credit[s] := read_credit[s] + 1;
  end;
end;

-- Line return
ruleset s: slice_id; w: walk_id do
  rule "L2 returns a line"
    !isundefined(l2_read[s][w].line) & !return_valid
  ==>
  begin
    return_valid := true;
    return_slice := s;
    return_read := l2_read[s][w];
    undefine l2_read[s][w];
  end;
end;

ruleset s: slice_id do
  rule "slice returns the line credit"
    line_credit[s] = 0 & !staging[s].valid & free_slot_exists(s)
  ==>
  begin
    line_credit[s] := 1;
  end;
end;

ruleset s: slice_id; k: slot_id do
  rule "top sends a line to its slice"
    return_valid & return_slice = s & line_credit[s] = 1 & !slot_busy(s, k)
  ==>
  var h: walk_id;
  begin
    line_credit[s] := 0;
    h := return_read.walk;
    if staging[s].valid then
      error "line arrives while the staging register is full";
    endif;
    if walk[s][h].state != HEAD | !walk[s][h].issued then
      error "line arrives for a walk that has no open read";
    endif;
    if walk[s][h].line != return_read.line then
      error "line arrives with another read's address";
    endif;

    -- close the batch
    slot[s][k].line := return_read.line;
    slot[s][k].old := walk[s][h].old;
    slot[s][k].age := return_read.age;
    staging[s].valid := true;
    staging[s].line := return_read.line;
    staging[s].old := walk[s][h].old;
    staging[s].slot := k;
    for m: walk_id do
      if walk[s][m].state = MEMBER & walk[s][m].head = h then
        walk[s][m].state := STAGED;
        undefine walk[s][m].head;
        walk[s][m].slot := k;
      endif;
    endfor;
    walk[s][h].state := STAGED;
    undefine walk[s][h].issued;
    walk[s][h].slot := k;

    return_valid := false;
    undefine return_slice;
    undefine return_read;
  end;
end;

ruleset s: slice_id do
  rule "staging register drains"
    staging[s].valid
  ==>
  begin
    undefine staging[s];
    staging[s].valid := false;
    tidy_slots(s);
  end;
end;

-- Entry check
ruleset s: slice_id; w: walk_id; outcome: outcome_t; fill: boolean do
  rule "walk reads its word"
    walk[s][w].state = STAGED
    & (outcome != NEXT | walk[s][w].level < LEVELS - 1)
    & (!fill | outcome != FAULT)
  ==>
  var k: slot_id;
      data_age: age_t;
  begin
    k := walk[s][w].slot;

    -- check the data
    if slot[s][k].line != walk[s][w].line then
      error "walk uses another read's line";
    endif;
    if STRICT_DATA & slot[s][k].age > walk[s][w].age then
      error "walk uses a line issued before a flush that it was allocated after";
    endif;
    if !STRICT_DATA & walk[s][w].age = 0 & slot[s][k].age > 0 then
      error "current walk uses a line issued before the last flush";
    endif;
    if !JOIN_SAME_OLD then
      walk[s][w].old := slot[s][k].old;
    endif;
    data_age := max_age(walk[s][w].age, slot[s][k].age);
    undefine walk[s][w].slot;
    undefine walk[s][w].line;

    -- apply the outcome
    switch outcome
    case NEXT:
      walk[s][w].state := NEED;
      walk[s][w].level := walk[s][w].level + 1;
      if fill & !walk[s][w].old then
        if data_age > 0 & !flush_in[s] then
          error "stale walk fills the page walk cache";
        endif;
        walk_cache[s].valid := true;
        walk_cache[s].age := data_age;
      endif;
    case LEAF:
      walk[s][w].state := DONE;
      walk[s][w].fault := false;
      undefine walk[s][w].level;
      if fill & !walk[s][w].old & !leaf_message[s].valid then
        leaf_message[s].valid := true;
        leaf_message[s].drop := flush_in[s];
        leaf_message[s].age := data_age;
      endif;
    case FAULT:
      walk[s][w].state := PARKED;
      walk[s][w].reported := false;
    endswitch;
    tidy_slots(s);
  end;
end;

-- Leaf-cache insert
ruleset s: slice_id do
  rule "top takes a leaf fill"
    leaf_message[s].valid
  ==>
  begin
    if !leaf_message[s].drop then
      if leaf_message[s].age > 0 then
        error "stale leaf fill enters the leaf cache";
      endif;
      leaf_cache.valid := true;
      leaf_cache.age := leaf_message[s].age;
    endif;
    undefine leaf_message[s];
    leaf_message[s].valid := false;
  end;
end;

-- Completion
ruleset s: slice_id; w: walk_id do
  rule "slice sends a completion"
    walk[s][w].state = DONE & done_credit[s] > 0
  ==>
  var n: done_count_t;
  begin
    done_credit[s] := done_credit[s] - 1;
    n := done_queue_count[s] + 1;
    done_queue[s][n].fault := walk[s][w].fault;
    done_queue[s][n].old := walk[s][w].old | (TOP_MARKS_COMPLETIONS & flush_in[s]);
    done_queue[s][n].age := walk[s][w].age;
    done_queue_count[s] := n;
    free_walk(s, w);
    if new_credit[s] = WALKS then
      error "walk credit returned twice";
    endif;
    new_credit[s] := new_credit[s] + 1;
  end;
end;

ruleset s: slice_id do
  rule "fill router sends a fill"
    done_queue_count[s] > 0
  ==>
  begin
    for i: 1..DONE_CREDITS do
      if i < DONE_CREDITS then
        done_queue[s][i] := done_queue[s][i+1];
      endif;
    endfor;
    undefine done_queue[s][DONE_CREDITS];
    done_queue_count[s] := done_queue_count[s] - 1;
    done_credit[s] := done_credit[s] + 1;
  end;
end;

-- Fault report
ruleset s: slice_id; w: walk_id do
  rule "slice reports a parked walk"
    walk[s][w].state = PARKED & !walk[s][w].reported & fault_credit[s] = 1
  ==>
  begin
    if holding_valid[s] then
      error "fault report overwrites the holding register";
    endif;
    fault_credit[s] := 0;
    walk[s][w].reported := true;
    holding_valid[s] := true;
    holding_walk[s] := w;
  end;
end;

ruleset s: slice_id do
  rule "top moves a report to the record register"
    holding_valid[s] & !record_valid
  ==>
  begin
    record_valid := true;
    record_slice := s;
    record_walk := holding_walk[s];
    holding_valid[s] := false;
    undefine holding_walk[s];
    fault_credit[s] := 1;
  end;
end;

rule "host reads the fault record"
  record_valid
==>
begin
  host_known[record_slice][record_walk] := true;
  record_valid := false;
  undefine record_slice;
  undefine record_walk;
end;

-- Resume
-- The host resumes only walks whose record it has read. A host that waits for
-- flush done before it resumes is one of the two host behaviours checked.
ruleset s: slice_id; w: walk_id; abort: boolean do
  rule "host resumes a walk"
    host_known[s][w] & !flush_in[s] & (!host_waits | !flush_pending)
  ==>
  begin
    host_known[s][w] := false;
    if walk[s][w].state = PARKED then
      undefine walk[s][w].reported;
      if abort then
        walk[s][w].state := DONE;
        walk[s][w].fault := true;
        undefine walk[s][w].level;
      else
        walk[s][w].state := NEED;
        walk[s][w].level := 0;
        walk[s][w].old := false;
        walk[s][w].age := 0;
      endif;
    endif;
  end;
end;

-- Flush
-- The ghost ages advance when the host's write is applied, which is the moment
-- the tables may change. The slices see the pulse later.
rule "host writes FLUSH or ROOT"
  forall s: slice_id do !flush_in[s] end
==>
begin
  flush_pending := true;
  leaf_cache.valid := false;
  undefine leaf_cache.age;
  if return_valid then return_read.age := older(return_read.age); endif;
  for s: slice_id do
    flush_in[s] := true;
    for w: walk_id do
      if walk[s][w].state != FREE then
        walk[s][w].age := older(walk[s][w].age);
      endif;
      if !isundefined(l2_read[s][w].line) then
        l2_read[s][w].age := older(l2_read[s][w].age);
      endif;
    endfor;
    for i: 1..READ_CREDITS do
      if i <= read_queue_count[s] then
        read_queue[s][i].age := older(read_queue[s][i].age);
      endif;
    endfor;
    for k: slot_id do
      if slot_busy(s, k) then
        slot[s][k].age := older(slot[s][k].age);
      endif;
    endfor;
    for i: 1..DONE_CREDITS do
      if i <= done_queue_count[s] then
        done_queue[s][i].age := older(done_queue[s][i].age);
        if TOP_MARKS_COMPLETIONS then
          done_queue[s][i].old := true;
        endif;
      endif;
    endfor;
    if walk_cache[s].valid then
      walk_cache[s].age := older(walk_cache[s].age);
    endif;
    if leaf_message[s].valid then
      leaf_message[s].drop := true;
      leaf_message[s].age := older(leaf_message[s].age);
    endif;
  endfor;
end;

ruleset s: slice_id do
  rule "slice takes the flush pulse"
    flush_in[s]
  ==>
  begin
    for w: walk_id do
      if walk[s][w].state != FREE then
        walk[s][w].old := true;
      endif;
    endfor;
    for k: slot_id do
      if slot_busy(s, k) then
        slot[s][k].old := true;
      endif;
    endfor;
    if staging[s].valid then
      staging[s].old := true;
    endif;
    walk_cache[s].valid := false;
    undefine walk_cache[s].age;
    flush_in[s] := false;
  end;
end;

rule "top reports flush done"
  flush_pending & !old_busy() & forall s: slice_id do !flush_in[s] end
==>
begin
  for s: slice_id do
    for w: walk_id do
      if walk[s][w].state != FREE & walk[s][w].state != PARKED
         & !(walk[s][w].state = DONE & walk[s][w].fault)
         & walk[s][w].age > 0 then
        error "flush done while a walk from before the flush can still fill";
      endif;
    endfor;
    for i: 1..DONE_CREDITS do
      if i <= done_queue_count[s] & !done_queue[s][i].fault & done_queue[s][i].age > 0 then
        error "flush done while a completion from before the flush waits in the top";
      endif;
    endfor;
  endfor;
  flush_pending := false;
end;

-- Reset state
ruleset waits: boolean do
  startstate "core reset"
  begin
    for s: slice_id do
      for w: walk_id do
        undefine walk[s][w];
        walk[s][w].state := FREE;
        undefine l2_read[s][w];
        host_known[s][w] := false;
      endfor;
      undefine walk_cache[s];
      walk_cache[s].valid := false;
      undefine staging[s];
      staging[s].valid := false;
      undefine slot[s];
      flush_in[s] := false;
      new_credit[s] := WALKS;
      read_credit[s] := READ_CREDITS;
      read_queue_count[s] := 0;
      undefine read_queue[s];
      line_credit[s] := 0;
      done_credit[s] := DONE_CREDITS;
      done_queue_count[s] := 0;
      undefine done_queue[s];
      undefine leaf_message[s];
      leaf_message[s].valid := false;
      fault_credit[s] := 1;
      holding_valid[s] := false;
      undefine holding_walk[s];
    endfor;
    return_valid := false;
    undefine return_slice;
    undefine return_read;
    undefine leaf_cache;
    leaf_cache.valid := false;
    record_valid := false;
    undefine record_slice;
    undefine record_walk;
    flush_pending := false;
    host_waits := waits;
  end;
end;

-- Ownership
invariant "one read in flight for each open head"
  forall s: slice_id do forall w: walk_id do
    (walk[s][w].state = HEAD & walk[s][w].issued) = (reads_in_flight(s, w) = 1)
    & reads_in_flight(s, w) <= 1
  end end;

invariant "a member waits on an open head of its own line"
  forall s: slice_id do forall w: walk_id do
    walk[s][w].state = MEMBER ->
      (walk[s][walk[s][w].head].state = HEAD
       & walk[s][walk[s][w].head].line = walk[s][w].line)
  end end;

invariant "credits add up"
  forall s: slice_id do
    read_credit[s] + read_queue_count[s] = READ_CREDITS
    & done_credit[s] + done_queue_count[s] = DONE_CREDITS
    & fault_credit[s] + (holding_valid[s] ? 1 : 0) = 1
  end;

invariant "a line credit stands for an empty staging register and a free slot"
  forall s: slice_id do
    line_credit[s] = 1 -> (!staging[s].valid & free_slot_exists(s))
  end;

-- Data
invariant "leaf cache holds only current entries"
  leaf_cache.valid -> leaf_cache.age = 0;

invariant "page walk cache holds only current entries once the flush is seen"
  forall s: slice_id do
    (walk_cache[s].valid & !flush_in[s]) -> walk_cache[s].age = 0
  end;

-- Progress
ruleset s: slice_id; w: walk_id do
  liveness "every walk completes or parks"
    walk[s][w].state = FREE | walk[s][w].state = PARKED;
end;

liveness "flush done is reported"
  !flush_pending;

ruleset s: slice_id do
  liveness "line-buffer slots are freed"
    !staging[s].valid & forall k: slot_id do !slot_busy(s, k) end;
end;
