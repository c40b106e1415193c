-- Slice step pipeline

-- Pipeline options
-- Each option is true in the design. Setting one to false restores the rule that
-- the fix replaced, and the checker must then report the named error.
const
  STAGED_BIT: true;        -- wake compare uses the staged bit and slot, not the batch head
  CLOSE_AT_ACCEPT: true;   -- a walk that matches a line in its acceptance cycle adds its word
  ADD_SEES_WRITE: true;    -- an added word counts as written when it is written in the same cycle
  FORWARD_INSERT: true;    -- an insert forwards its merged word and tag until the write lands

-- Sizes
const
  WALKS: 3;
  SLOTS: 2;
  WORDS: 2;
  LINES: 2;
  WAYS: 2;
  TAGS: 2;

type
  walk_id: scalarset(WALKS);
  slot_id: scalarset(SLOTS);
  line_id: scalarset(LINES);
  tag_id: scalarset(TAGS);
  word_id: 0..WORDS-1;
  way_id: 0..WAYS-1;

  walk_state: enum { FREE, READY, BUSY, HEAD, MEMBER, WAIT };
  outcome_t: enum { NEXT, FINISH };

  walk_rec: record
    state: walk_state;
    lookup: boolean;
    staged: boolean;
    slot: slot_id;
    word: word_id;
    line: line_id;
    head: walk_id;
  end;

  way_word: array[way_id] of tag_id;

var
  walk: array[walk_id] of walk_rec;

  -- pipeline registers
  read_valid: boolean;
  read_walk: walk_id;
  check_valid: boolean;
  check_walk: walk_id;

  -- staging register and line buffer
  staging_valid: boolean;
  staging_line: line_id;
  staging_head: walk_id;
  staging_slot: slot_id;
  staging_needed: array[word_id] of boolean;
  slot_busy: array[slot_id] of boolean;
  slot_line: array[slot_id] of line_id;
  written: array[slot_id] of array[word_id] of boolean;

  -- page walk cache, one set
  cache_valid: array[way_id] of boolean;
  cache_tag: array[way_id] of tag_id;
  cache_data: way_word;
  cache_lru: way_id;
  insert_valid: boolean;
  insert_way: way_id;
  insert_tag: tag_id;
  insert_data: way_word;

function ready_exists(): boolean;
begin
  return exists w: walk_id do walk[w].state = READY end;
end;

function free_slot_exists(): boolean;
begin
  return exists k: slot_id do !slot_busy[k] end;
end;

-- Word written next by the staging register
function next_word(): word_id;
begin
  for i: word_id do
    if staging_needed[i] & !written[staging_slot][i] then return i; endif;
  endfor;
  error "staging register holds no word to write";
  return 0;
end;

procedure free_walk(w: walk_id);
begin
  undefine walk[w];
  walk[w].state := FREE;
end;

ruleset pick: walk_id; arrive: walk_id; line_returns: boolean; new_walk: boolean;
        outcome: outcome_t; next_line: line_id; next_word_choice: word_id;
        check_tag: tag_id; read_tag: tag_id do
  rule "clock"
    -- pick is work-conserving
    (walk[pick].state = READY | !ready_exists())

    -- a line is taken only with an empty staging register and a free slot
    & (!line_returns | (walk[arrive].state = HEAD & !staging_valid & free_slot_exists()))
    & (!new_walk | exists w: walk_id do walk[w].state = FREE end)

    -- only a line step at a walk in the check stage chooses an outcome
    & (outcome = NEXT | (check_valid & !walk[check_walk].lookup))
    & (next_word_choice = 0 | (check_valid & outcome = NEXT))
  ==>
  var
    writing: boolean;
    write_slot: slot_id;
    write_word: word_id;
    accept_slot: slot_id;
    view_valid: array[way_id] of boolean;
    view_tag: array[way_id] of tag_id;
    view_data: way_word;
    hit: boolean;
    victim: way_id;
    found: boolean;
    x: walk_id;
    r: walk_id;
    added: boolean;
    do_insert: boolean;
    new_insert_way: way_id;
    new_insert_data: way_word;
    pick_valid: boolean;
    batch: array[walk_id] of boolean;
    allocate: walk_id;
  begin
    -- sample the flops that this cycle's decisions read
    pick_valid := walk[pick].state = READY;
    for m: walk_id do
      batch[m] := line_returns
                  & (m = arrive | (walk[m].state = MEMBER & walk[m].head = arrive));
    endfor;
    if new_walk then
      found := false;
      for w: walk_id do
        if !found & walk[w].state = FREE then
          allocate := w;
          found := true;
        endif;
      endfor;
    endif;

    -- take the write in progress
    writing := staging_valid;
    if writing then
      write_slot := staging_slot;
      write_word := next_word();
    endif;

    -- build the cache view seen by this cycle's accesses
    for v: way_id do
      view_valid[v] := cache_valid[v];
      if cache_valid[v] then view_tag[v] := cache_tag[v]; endif;
      if !isundefined(cache_data[v]) then view_data[v] := cache_data[v]; endif;
    endfor;
    if insert_valid & FORWARD_INSERT then
      view_valid[insert_way] := true;
      view_tag[insert_way] := insert_tag;
      view_data := insert_data;
    endif;

    -- choose the slot for an arriving line
    if line_returns then
      found := false;
      for k: slot_id do
        if !found & !slot_busy[k] then
          accept_slot := k;
          found := true;
        endif;
      endfor;
    endif;

    -- check a picked walk against the pipeline
    if pick_valid
       & ((check_valid & check_walk = pick) | (read_valid & read_walk = pick)) then
      error "walk picked while still in the pipeline";
    endif;

    -- read stage: cache lookup or line-buffer read
    if read_valid then
      r := read_walk;
      if walk[r].lookup then
        hit := false;
        for v: way_id do
          if view_valid[v] & view_tag[v] = read_tag then
            if isundefined(view_data[v]) | view_data[v] != read_tag then
              error "cache lookup returns another tag's entry";
            endif;
            hit := true;
          endif;
        endfor;
      else
        if !written[walk[r].slot][walk[r].word] then
          error "walk reads its word before it is written";
        endif;
        if slot_line[walk[r].slot] != walk[r].line then
          error "walk reads another read's line";
        endif;
        if writing & write_slot = walk[r].slot & write_word = walk[r].word then
          error "line buffer read and written at one address in one cycle";
        endif;
      endif;
    endif;

    -- wake walks on the word being written
    if writing then
      for w: walk_id do
        if STAGED_BIT then
          if walk[w].state = WAIT & walk[w].staged
             & walk[w].slot = write_slot & walk[w].word = write_word then
            walk[w].state := READY;
          endif;
        else
          if (walk[w].state = WAIT | walk[w].state = MEMBER)
             & walk[w].head = staging_head & walk[w].word = write_word then
            if walk[w].state = MEMBER then
              walk[w].slot := write_slot;
              walk[w].staged := true;
            endif;
            walk[w].state := READY;
          endif;
        endif;
        if walk[w].state = READY & !walk[w].lookup & walk[w].slot = write_slot
           & walk[w].word = write_word & walk[w].line != staging_line then
          error "walk woken by another read's line";
        endif;
      endfor;
      written[write_slot][write_word] := true;
    endif;

    -- check stage
    do_insert := false;
    if check_valid then
      x := check_walk;
      if outcome = FINISH then
        free_walk(x);
      else
        walk[x].line := next_line;
        walk[x].word := next_word_choice;
        added := false;

        -- insert the entry just read
        if !walk[x].lookup then
          hit := false;
          for v: way_id do
            if view_valid[v] & view_tag[v] = check_tag then hit := true; endif;
          endfor;
          if !hit then
            found := false;
            for v: way_id do
              if !found & !view_valid[v] then
                new_insert_way := v;
                found := true;
              endif;
            endfor;
            if !found then new_insert_way := cache_lru; endif;
            for v: way_id do
              if !isundefined(view_data[v]) then
                new_insert_data[v] := view_data[v];
              else
                undefine new_insert_data[v];
              endif;
            endfor;
            new_insert_data[new_insert_way] := check_tag;
            do_insert := true;
          endif;
        endif;
        walk[x].lookup := false;

        -- add to a line accepted in this cycle
        if line_returns & CLOSE_AT_ACCEPT & walk[arrive].line = next_line then
          walk[x].state := WAIT;
          walk[x].staged := true;
          walk[x].slot := accept_slot;
          if !STAGED_BIT then walk[x].head := arrive; endif;
          added := true;
        endif;

        -- add to the staged line
        if !added & staging_valid & staging_line = next_line then
          walk[x].staged := true;
          walk[x].slot := staging_slot;
          if !STAGED_BIT then walk[x].head := staging_head; endif;
          if written[staging_slot][next_word_choice]
             & (ADD_SEES_WRITE | !writing | write_word != next_word_choice) then
            walk[x].state := READY;
          else
            walk[x].state := WAIT;
          endif;
          staging_needed[next_word_choice] := true;
          added := true;
        endif;

        -- join an open read
        if !added then
          for h: walk_id do
            if !added & walk[h].state = HEAD & walk[h].line = next_line then
              walk[x].state := MEMBER;
              walk[x].head := h;
              added := true;
            endif;
          endfor;
        endif;

        -- become a head
        if !added then
          walk[x].state := HEAD;
        endif;
      endif;
    endif;

    -- accept the line and close the batch
    if line_returns then
      if slot_busy[accept_slot] then
        error "slot allocated twice";
      endif;
      slot_busy[accept_slot] := true;
      slot_line[accept_slot] := walk[arrive].line;
      for i: word_id do written[accept_slot][i] := false; endfor;
      staging_valid := true;
      staging_line := walk[arrive].line;
      staging_slot := accept_slot;
      if !STAGED_BIT then staging_head := arrive; endif;
      for i: word_id do staging_needed[i] := false; endfor;
      for m: walk_id do
        if batch[m] then
          walk[m].state := WAIT;
          walk[m].staged := true;
          walk[m].slot := accept_slot;
          if STAGED_BIT then undefine walk[m].head; else walk[m].head := arrive; endif;
          staging_needed[walk[m].word] := true;
        endif;
      endfor;
      if CLOSE_AT_ACCEPT & check_valid & walk[check_walk].state = WAIT
         & walk[check_walk].line = staging_line then
        staging_needed[walk[check_walk].word] := true;
      endif;
    endif;

    -- drain the staging register
    if staging_valid
       & forall i: word_id do staging_needed[i] -> written[staging_slot][i] end then
      staging_valid := false;
      undefine staging_line;
      undefine staging_head;
      undefine staging_slot;
      undefine staging_needed;
    endif;

    -- move the read stage on
    if read_valid then
      r := read_walk;
      if !walk[r].lookup then
        walk[r].staged := false;
        undefine walk[r].slot;
      endif;
      check_valid := true;
      check_walk := r;
    else
      check_valid := false;
      undefine check_walk;
    endif;

    -- pick
    if pick_valid then
      walk[pick].state := BUSY;
      read_valid := true;
      read_walk := pick;
    else
      read_valid := false;
      undefine read_walk;
    endif;

    -- allocate a new walk
    if new_walk then
      walk[allocate].state := READY;
      walk[allocate].lookup := true;
      walk[allocate].staged := false;
    endif;

    -- land the cache write and start the next insert
    if insert_valid then
      cache_data := insert_data;
      cache_valid[insert_way] := true;
      cache_tag[insert_way] := insert_tag;
      cache_lru := (insert_way = 0) ? 1 : 0;
    endif;
    if do_insert then
      insert_valid := true;
      insert_way := new_insert_way;
      insert_tag := check_tag;
      insert_data := new_insert_data;
    else
      insert_valid := false;
      undefine insert_way;
      undefine insert_tag;
      undefine insert_data;
    endif;

    -- free slots that no staged walk and no staging register refers to
    for k: slot_id do
      if slot_busy[k] & !(staging_valid & staging_slot = k)
         & forall w: walk_id do !(walk[w].state != FREE & walk[w].staged & walk[w].slot = k) end then
        slot_busy[k] := false;
        undefine slot_line[k];
        undefine written[k];
      endif;
    endfor;
  end;
end;

startstate "core reset"
begin
  for w: walk_id do free_walk(w); endfor;
  read_valid := false;
  undefine read_walk;
  check_valid := false;
  undefine check_walk;
  staging_valid := false;
  undefine staging_line;
  undefine staging_head;
  undefine staging_slot;
  undefine staging_needed;
  for k: slot_id do
    slot_busy[k] := false;
  endfor;
  undefine slot_line;
  undefine written;
  for v: way_id do cache_valid[v] := false; endfor;
  undefine cache_tag;
  undefine cache_data;
  cache_lru := 0;
  insert_valid := false;
  undefine insert_way;
  undefine insert_tag;
  undefine insert_data;
end;

-- Line buffer
invariant "a staged walk refers to a busy slot"
  forall w: walk_id do
    (walk[w].state != FREE & walk[w].staged) -> slot_busy[walk[w].slot]
  end;

invariant "the staging register refers to a busy slot"
  staging_valid -> slot_busy[staging_slot];

invariant "one open read for each line"
  forall h: walk_id do forall j: walk_id do
    (h != j & walk[h].state = HEAD & walk[j].state = HEAD) -> walk[h].line != walk[j].line
  end end;

-- Page walk cache
invariant "every valid way holds its own tag's entry"
  forall v: way_id do
    cache_valid[v] -> (!isundefined(cache_data[v]) & cache_data[v] = cache_tag[v])
  end;

invariant "no tag is held twice"
  forall v: way_id do forall u: way_id do
    (v != u & cache_valid[v] & cache_valid[u]) -> cache_tag[v] != cache_tag[u]
  end end;

-- Progress
ruleset w: walk_id do
  liveness "every walk finishes"
    walk[w].state = FREE;
end;

liveness "line-buffer slots are freed"
  !staging_valid & forall k: slot_id do !slot_busy[k] end;
