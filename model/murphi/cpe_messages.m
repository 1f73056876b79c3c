-- Colyton-CPE reorder buffer, message level

const
  LANES: 2;
  SLOTS: 2;
  TAGS: 16;
  HALF: 8;
  TAG_STEP: 2;
  HIT_LIMIT: 1;
  MAX_CLUSTERS: 2;
  PIPE_DEPTH: 4;
  BANK_DEPTH: 2;

  -- Events 0 and 1 carry clusters and may carry one fault. Events 2 to 5
  -- are marker-only and fault-free, so that every lane sends later tags
  -- after any fault, which is what lets the queue drain.
  PAYLOAD_EVENTS: 2;
  LAST_EVENT: 5;
  FINISHED: 6;
  FIRST_TAG: 14;
  FAULTS: 1;

  -- Fault classes: 0 all, 1 marker of kind 11, 2 skipped marker,
  -- 3 repeated marker, 4 far-forward tag, 5 tag of the previous event,
  -- 6 tag jump, 7 core reset
  FAULT_ONLY: 0;

  -- Design choices, which the counterexample runs set back to the rules
  -- as first written. The two STRICT constants hold a corrupted tag to a
  -- cost of its own word also where it is a lane's first word after a
  -- reset or the only word of its lane's event.
  CONFIRM_NEAR_JUMP: true;
  FIRST_WORD_IMPLIES: true;
  STRICT_FIRST_WORD: false;
  STRICT_SOLE_WORD: false;

  -- Seeded fault for the self-test: every new tag at the tail may open,
  -- however far it lies from the newest event that has left.
  SPAN_LIMIT: true;

type
  lane_t: scalarset(LANES);
  slot_t: 0..SLOTS-1;
  position_t: 0..SLOTS;
  tag_t: 0..TAGS-1;
  count_t: 0..HIT_LIMIT;
  index_t: 0..HIT_LIMIT-1;
  event_t: 0..FINISHED;
  kind_t: enum { CLUSTER, MARKER, FORMAT_ERROR };
  item_kind_t: enum { HIT, CLOSE };
  answer_t: enum { NONE, WAIT, JUDGE, WALK, TOKEN_LEAVES, STALE, COUNT, TRUNCATE,
                   CLOSE_AT_CURSOR, OPEN };

  word_t: record
    kind: kind_t;
    tag: tag_t;
    corrupt: boolean;
  end;

  hit_t: record
    tag: tag_t;
    index: index_t;
  end;

  item_t: record
    kind: item_kind_t;
    hit: hit_t;
  end;

  source_t: record
    event: event_t;
    clusters: 0..MAX_CLUSTERS;
  end;

  link_t: record
    valid: boolean;
    word: word_t;
  end;

  tag_state_t: record
    started: boolean;
    current: tag_t;
    marker_taken: boolean;
    pending: boolean;
    jump: tag_t;
  end;

  -- An implied token waits in S2 ahead of its word and carries its tag.
  -- judged and judged_later hold the registered compare with the newest
  -- tag, judged_later being kept false without judged.
  stage2_t: record
    token: boolean;
    valid: boolean;
    word: word_t;
    judged: boolean;
    judged_later: boolean;
  end;

  pipe_t: record
    item: array[0..PIPE_DEPTH-1] of item_t;
    fill: 0..PIPE_DEPTH;
  end;

  hits_t: record
    entry: array[0..BANK_DEPTH-1] of hit_t;
    fill: 0..BANK_DEPTH;
  end;

var
  source: array[lane_t] of source_t;
  faults: 0..FAULTS;
  link: array[lane_t] of link_t;
  tag_state: array[lane_t] of tag_state_t;
  stage2: array[lane_t] of stage2_t;
  pipe: array[lane_t] of pipe_t;
  bank: array[lane_t] of hits_t;
  taken: array[lane_t] of count_t;

  -- slot table, oldest event at position 0
  open_count: position_t;
  slot_tag: array[slot_t] of tag_t;
  slot_count: array[slot_t] of array[lane_t] of count_t;
  slot_flag: array[slot_t] of array[lane_t] of boolean;
  cursor: array[lane_t] of position_t;
  newest_valid: boolean;
  newest_tag: tag_t;
  reference_valid: boolean;
  reference_tag: tag_t;
  pops: position_t;

  -- Ghost state for the checks
  left_valid: boolean;
  left_tag: tag_t;
  far_fault: boolean;
  far_first_word: boolean;
  far_sole_word: boolean;

-- Tag arithmetic

function distance(later_tag: tag_t; earlier_tag: tag_t): tag_t;
begin
  return (later_tag + TAGS - earlier_tag) % TAGS;
end;

function later(b: tag_t; a: tag_t): boolean;
begin
  return distance(b, a) >= 1 & distance(b, a) < HALF;
end;

function event_tag(event: event_t): tag_t;
begin
  return (FIRST_TAG + event) % TAGS;
end;

-- Lane queues

function stage2_busy(l: lane_t): boolean;
begin
  return stage2[l].token | stage2[l].valid;
end;

function pipe_hits(l: lane_t): 0..PIPE_DEPTH;
var n: 0..PIPE_DEPTH;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe[l].fill then
      if pipe[l].item[i].kind = HIT then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function bank_space(l: lane_t): boolean;
begin
  return pipe_hits(l) + bank[l].fill < BANK_DEPTH;
end;

procedure link_push(l: lane_t; k: kind_t; t: tag_t);
begin
  link[l].valid := true;
  link[l].word.kind := k;
  link[l].word.tag := t;
  link[l].word.corrupt := false;
end;

procedure link_push_corrupt(l: lane_t; k: kind_t; t: tag_t);
begin
  link_push(l, k, t);
  link[l].word.corrupt := true;
  far_fault := true;
end;

procedure link_pop(l: lane_t);
begin
  link[l].valid := false;
  undefine link[l].word;
end;

procedure pipe_push(l: lane_t; k: item_kind_t; t: tag_t; index: count_t);
begin
  if pipe[l].fill = PIPE_DEPTH then
    error "lane pipeline overflow";
  endif;
  pipe[l].item[pipe[l].fill].kind := k;
  pipe[l].item[pipe[l].fill].hit.tag := t;
  if k = HIT then
    pipe[l].item[pipe[l].fill].hit.index := index;
  endif;
  pipe[l].fill := pipe[l].fill + 1;
end;

procedure pipe_pop(l: lane_t);
begin
  for i: 0..PIPE_DEPTH-2 do
    pipe[l].item[i] := pipe[l].item[i+1];
  endfor;
  undefine pipe[l].item[PIPE_DEPTH-1];
  pipe[l].fill := pipe[l].fill - 1;
end;

procedure hits_push(var q: hits_t; h: hit_t);
begin
  q.entry[q.fill] := h;
  q.fill := q.fill + 1;
end;

procedure hits_pop(var q: hits_t);
begin
  for i: 0..BANK_DEPTH-2 do
    q.entry[i] := q.entry[i+1];
  endfor;
  undefine q.entry[BANK_DEPTH-1];
  q.fill := q.fill - 1;
end;

procedure stage2_clear_word(l: lane_t);
begin
  stage2[l].valid := false;
  undefine stage2[l].word;
  stage2[l].judged := false;
  stage2[l].judged_later := false;
end;

-- Slot table answer for the item at the front of S2 (the token, else the
-- word), as the specification's rules give it

function front_tag(l: lane_t): tag_t;
begin
  return stage2[l].word.tag;
end;

function matches(l: lane_t; position: position_t): boolean;
begin
  return position < open_count & slot_tag[position] = front_tag(l);
end;

function match_any(l: lane_t): boolean;
begin
  for s: slot_t do
    if matches(l, s) then
      return true;
    endif;
  endfor;
  return false;
end;

function match_closed(l: lane_t): boolean;
begin
  for s: slot_t do
    if s < cursor[l] & matches(l, s) then
      return true;
    endif;
  endfor;
  return false;
end;

function later_now(l: lane_t): boolean;
begin
  return !newest_valid | later(front_tag(l), newest_tag);
end;

function in_span(l: lane_t): boolean;
begin
  return !SPAN_LIMIT | !reference_valid | later(front_tag(l), reference_tag);
end;

-- A word at the tail that matches no open tag and lies within the span,
-- and is offered to the table
function fresh(l: lane_t): boolean;
begin
  if !stage2[l].valid | stage2[l].token then
    return false;
  endif;
  if stage2[l].word.kind = FORMAT_ERROR | (stage2[l].word.kind = CLUSTER & !bank_space(l)) then
    return false;
  endif;
  return cursor[l] = open_count & !match_any(l) & in_span(l);
end;

function answer(l: lane_t): answer_t;
var is_token: boolean;
    unplaced: boolean;
    older_waiting: boolean;
begin
  if !stage2_busy(l) then
    return NONE;
  endif;
  is_token := stage2[l].token;
  if !is_token & stage2[l].word.kind = CLUSTER & !bank_space(l) then
    return NONE;
  endif;

  -- beyond the cursor: close the slot at the cursor and wait
  if match_any(l) & !matches(l, cursor[l]) & !match_closed(l) then
    return WALK;
  endif;

  -- no match while the lane still has open slots: one cycle for the
  -- registered compare with the newest tag
  unplaced := !match_any(l) & cursor[l] != open_count;
  if unplaced & !stage2[l].judged then
    return JUDGE;
  endif;
  if unplaced & stage2[l].judged_later then
    return WALK;
  endif;

  if is_token then
    return TOKEN_LEAVES;
  endif;
  if match_closed(l) | unplaced then
    return STALE;
  endif;
  if matches(l, cursor[l]) then
    if stage2[l].word.kind = MARKER then
      return CLOSE_AT_CURSOR;
    elsif slot_count[cursor[l]][l] = HIT_LIMIT then
      return TRUNCATE;
    else
      return COUNT;
    endif;
  endif;

  -- a new tag at the tail opens when a slot is free, the tag lies within
  -- the span and no other lane holds an older new tag at the tail
  if cursor[l] = open_count & !match_any(l) then
    if !in_span(l) then
      return WAIT;
    endif;
    if !later_now(l) then
      error "new tag at the tail is not later than the newest";
    endif;
    older_waiting := false;
    for k: lane_t do
      if k != l & fresh(k) then
        if later(front_tag(l), front_tag(k)) then
          older_waiting := true;
        endif;
      endif;
    endfor;
    if open_count = SLOTS | older_waiting then
      return WAIT;
    endif;
    return OPEN;
  endif;

  error "S2 word that no slot table rule covers";
  return NONE;
end;

procedure block_reset();
begin
  for l: lane_t do
    link_pop(l);
    tag_state[l].started := false;
    undefine tag_state[l].current;
    tag_state[l].marker_taken := false;
    tag_state[l].pending := false;
    undefine tag_state[l].jump;
    stage2[l].token := false;
    stage2_clear_word(l);
    pipe[l].fill := 0;
    undefine pipe[l].item;
    bank[l].fill := 0;
    undefine bank[l].entry;
    taken[l] := 0;
    cursor[l] := 0;
  endfor;
  open_count := 0;
  undefine slot_tag;
  for s: slot_t do
    for l: lane_t do
      slot_count[s][l] := 0;
      slot_flag[s][l] := false;
    endfor;
  endfor;
  newest_valid := false;
  undefine newest_tag;
  reference_valid := false;
  undefine reference_tag;
  pops := 0;
  left_valid := false;
  undefine left_tag;
end;

startstate
begin
  for l: lane_t do
    source[l].event := 0;
    source[l].clusters := 0;
  endfor;
  faults := 0;
  far_fault := false;
  far_first_word := false;
  far_sole_word := false;
  block_reset();
end;

-- Sources

function fault_allowed(class: 1..7): boolean;
begin
  return faults < FAULTS & (FAULT_ONLY = 0 | FAULT_ONLY = class);
end;

function can_send_cluster(l: lane_t): boolean;
begin
  return source[l].event < PAYLOAD_EVENTS & source[l].clusters < MAX_CLUSTERS & !link[l].valid;
end;

function can_send_marker(l: lane_t): boolean;
begin
  return source[l].event <= LAST_EVENT & !link[l].valid;
end;

ruleset l: lane_t do

  rule "send cluster"
    can_send_cluster(l)
  ==>
  begin
    link_push(l, CLUSTER, event_tag(source[l].event));
    source[l].clusters := source[l].clusters + 1;
  end;

  rule "send marker"
    can_send_marker(l)
  ==>
  begin
    link_push(l, MARKER, event_tag(source[l].event));
    source[l].event := source[l].event + 1;
    source[l].clusters := 0;
  end;

  -- Faults

  rule "marker with kind 11"
    fault_allowed(1) & source[l].event < PAYLOAD_EVENTS
    & !link[l].valid
  ==>
  begin
    link_push(l, FORMAT_ERROR, event_tag(source[l].event));
    source[l].event := source[l].event + 1;
    source[l].clusters := 0;
    faults := faults + 1;
  end;

  rule "skipped marker"
    fault_allowed(2) & source[l].event < PAYLOAD_EVENTS
  ==>
  begin
    source[l].event := source[l].event + 1;
    source[l].clusters := 0;
    faults := faults + 1;
  end;

  rule "repeated marker"
    fault_allowed(3) & source[l].event > 0 & source[l].event < PAYLOAD_EVENTS
    & !link[l].valid
  ==>
  begin
    link_push(l, MARKER, event_tag(source[l].event - 1));
    faults := faults + 1;
  end;

  rule "cluster tag corrupted far forward"
    fault_allowed(4) & source[l].event < PAYLOAD_EVENTS
    & source[l].clusters < MAX_CLUSTERS & !link[l].valid
  ==>
  begin
    link_push_corrupt(l, CLUSTER, (event_tag(source[l].event) + TAG_STEP + 1) % TAGS);
    source[l].clusters := source[l].clusters + 1;
    faults := faults + 1;
  end;

  rule "marker tag corrupted far forward"
    fault_allowed(4) & source[l].event < PAYLOAD_EVENTS
    & !link[l].valid
  ==>
  begin
    link_push_corrupt(l, MARKER, (event_tag(source[l].event) + TAG_STEP + 1) % TAGS);
    far_sole_word := (source[l].clusters = 0);
    source[l].event := source[l].event + 1;
    source[l].clusters := 0;
    faults := faults + 1;
  end;

  rule "cluster tag corrupted to the previous one"
    fault_allowed(5) & source[l].event > 0 & source[l].event < PAYLOAD_EVENTS
    & source[l].clusters < MAX_CLUSTERS & !link[l].valid
  ==>
  begin
    link_push(l, CLUSTER, event_tag(source[l].event - 1));
    source[l].clusters := source[l].clusters + 1;
    faults := faults + 1;
  end;

  -- The source skips TAG_STEP events at an event boundary, so its next
  -- tag is a real jump. Two marker-only events follow the landing.
  rule "tag jump"
    fault_allowed(6) & source[l].clusters = 0 & source[l].event > 0
    & source[l].event + TAG_STEP + 1 < LAST_EVENT
  ==>
  begin
    source[l].event := source[l].event + TAG_STEP + 1;
    faults := faults + 1;
  end;

endruleset;

-- Words in S0 are lost with the reset, and the sources go on sending.
rule "core reset"
  fault_allowed(7) & forall l: lane_t do source[l].event < PAYLOAD_EVENTS end
==>
begin
  block_reset();
  faults := faults + 1;
end;

-- S1 tag rules

function jump_confirmed(l: lane_t; t: tag_t): boolean;
begin
  if !tag_state[l].pending then
    return false;
  elsif CONFIRM_NEAR_JUMP then
    return t = tag_state[l].jump
           | (later(t, tag_state[l].jump) & distance(t, tag_state[l].jump) <= TAG_STEP);
  else
    return t = tag_state[l].jump;
  endif;
end;

function can_s1(l: lane_t): boolean;
begin
  return link[l].valid & !stage2_busy(l);
end;

ruleset l: lane_t do
  rule "S1"
    can_s1(l)
  ==>
  var w: word_t;
      step: tag_t;
      take: boolean;
      implied: boolean;
      keep_jump: boolean;
  begin
    w := link[l].word;
    link_pop(l);
    take := false;
    implied := false;
    keep_jump := false;

    if w.kind = FORMAT_ERROR then
      keep_jump := tag_state[l].pending;
    elsif !tag_state[l].started then
      take := true;
      implied := FIRST_WORD_IMPLIES;
      far_first_word := far_first_word | w.corrupt;
    elsif w.tag = tag_state[l].current then
      take := !tag_state[l].marker_taken;
    elsif later(w.tag, tag_state[l].current) then
      step := distance(w.tag, tag_state[l].current);
      if step <= TAG_STEP then
        take := true;
        implied := !tag_state[l].marker_taken | step > 1;
      elsif jump_confirmed(l, w.tag) then
        take := true;
        implied := true;
      else
        tag_state[l].jump := w.tag;
        keep_jump := true;
      endif;
    endif;

    tag_state[l].pending := keep_jump;
    if !keep_jump then
      undefine tag_state[l].jump;
    endif;

    if !take & faults = 0 then
      error "word dropped in S1 in a run without faults";
    endif;
    if !take & far_fault & !w.corrupt & w.kind != FORMAT_ERROR
       & (STRICT_FIRST_WORD | !far_first_word) then
      error "a corrupted tag cost more than its own word";
    endif;

    if take then
      tag_state[l].started := true;
      tag_state[l].current := w.tag;
      tag_state[l].marker_taken := (w.kind = MARKER);
      stage2[l].valid := true;
      stage2[l].word := w;
      stage2[l].token := implied;
      stage2[l].judged := false;
      stage2[l].judged_later := false;
    endif;
  end;
endruleset;

-- S2 slot table
-- A lane writes only the counter and flag of the slot at its own cursor,
-- and only its own lane's column.

function can_s2(l: lane_t): boolean;
var a: answer_t;
begin
  a := answer(l);
  if a = COUNT | a = CLOSE_AT_CURSOR | a = OPEN then
    return pipe[l].fill < PIPE_DEPTH;
  endif;
  return a != NONE & a != WAIT;
end;

procedure write_check(l: lane_t; position: position_t);
begin
  if position != cursor[l] | position >= open_count then
    error "a lane writes a slot other than its cursor slot";
  endif;
end;

ruleset l: lane_t do
  rule "S2"
    can_s2(l)
  ==>
  var a: answer_t;
      w: word_t;
      s: slot_t;
  begin
    a := answer(l);
    w := stage2[l].word;
    switch a
    case JUDGE:
      stage2[l].judged := true;
      stage2[l].judged_later := later_now(l);

    case WALK:
      s := cursor[l];
      write_check(l, s);
      slot_flag[s][l] := true;
      cursor[l] := cursor[l] + 1;
      if stage2[l].judged then
        stage2[l].judged_later := later_now(l);
      endif;

    case TOKEN_LEAVES:
      stage2[l].token := false;
      stage2[l].judged := false;
      stage2[l].judged_later := false;

    case STALE:
      if faults = 0 then
        error "stale word in a run without faults";
      elsif far_fault & (STRICT_FIRST_WORD | !far_first_word)
            & (STRICT_SOLE_WORD | !far_sole_word) & !w.corrupt then
        error "a corrupted tag cost more than its own word";
      endif;
      stage2_clear_word(l);

    case COUNT:
      s := cursor[l];
      write_check(l, s);
      pipe_push(l, HIT, w.tag, slot_count[s][l]);
      slot_count[s][l] := slot_count[s][l] + 1;
      stage2_clear_word(l);

    case TRUNCATE:
      s := cursor[l];
      write_check(l, s);
      slot_flag[s][l] := true;
      stage2_clear_word(l);

    case CLOSE_AT_CURSOR:
      pipe_push(l, CLOSE, w.tag, 0);
      cursor[l] := cursor[l] + 1;
      stage2_clear_word(l);

    case OPEN:
      s := open_count;
      slot_tag[s] := w.tag;
      open_count := open_count + 1;
      newest_valid := true;
      newest_tag := w.tag;
      if !reference_valid then
        reference_valid := true;
        reference_tag := w.tag;
      endif;
      write_check(l, s);
      if w.kind = CLUSTER then
        pipe_push(l, HIT, w.tag, 0);
        slot_count[s][l] := 1;
      else
        pipe_push(l, CLOSE, w.tag, 0);
        cursor[l] := cursor[l] + 1;
      endif;
      stage2_clear_word(l);
      -- an opening makes every pending compare with the newest tag void
      for k: lane_t do
        stage2[k].judged := false;
        stage2[k].judged_later := false;
      endfor;

    else
      error "S2 step without an answer";
    endswitch;
  end;
endruleset;

-- S6 bank write, and the slot table's check of each closing marker

function marker_closed(l: lane_t; t: tag_t): boolean;
begin
  for s: slot_t do
    if s < open_count & s >= cursor[l] then
      if slot_tag[s] = t then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function can_s6(l: lane_t): boolean;
begin
  return pipe[l].fill > 0;
end;

ruleset l: lane_t do
  rule "S6"
    can_s6(l)
  ==>
  var item: item_t;
  begin
    item := pipe[l].item[0];
    pipe_pop(l);
    switch item.kind
    case HIT:
      if bank[l].fill = BANK_DEPTH then
        error "bank write with the bank full";
      endif;
      hits_push(bank[l], item.hit);
    case CLOSE:
      if !marker_closed(l, item.hit.tag) then
        error "marker at S6 for a slot that its lane has not closed";
      endif;
    endswitch;
  end;
endruleset;

-- Merger, on the head event as after the pops that the slot table has
-- not yet applied

function head_complete(): boolean;
begin
  for l: lane_t do
    if cursor[l] <= pops | taken[l] != slot_count[pops][l] then
      return false;
    endif;
  endfor;
  return true;
end;

function can_take(l: lane_t): boolean;
begin
  return open_count > pops & bank[l].fill > 0 & taken[l] < slot_count[pops][l];
end;

function can_send_last(): boolean;
begin
  return open_count > pops & head_complete();
end;

ruleset l: lane_t do
  rule "merger takes a hit"
    can_take(l)
  ==>
  var h: hit_t;
  begin
    h := bank[l].entry[0];
    if h.tag != slot_tag[pops] then
      error "hit sent with another event";
    endif;
    if h.index != taken[l] then
      error "hits of one lane out of order";
    endif;
    hits_pop(bank[l]);
    taken[l] := taken[l] + 1;
  end;
endruleset;

rule "merger sends the last beat"
  can_send_last()
==>
begin
  if left_valid & !later(slot_tag[pops], left_tag) then
    error "events out of tag order";
  endif;
  left_valid := true;
  left_tag := slot_tag[pops];
  reference_tag := slot_tag[pops];
  pops := pops + 1;
  for l: lane_t do
    taken[l] := 0;
  endfor;
end;

-- The pop is registered in the slot table, which moves the slots later.
rule "slot table applies a pop"
  pops > 0
==>
begin
  for l: lane_t do
    if cursor[l] = 0 then
      error "pop of a head that a lane has not closed";
    endif;
    cursor[l] := cursor[l] - 1;
  endfor;
  for s: slot_t do
    if s + 1 < SLOTS then
      if s + 1 < open_count then
        slot_tag[s] := slot_tag[s+1];
      else
        undefine slot_tag[s];
      endif;
      slot_count[s] := slot_count[s+1];
      slot_flag[s] := slot_flag[s+1];
    else
      undefine slot_tag[s];
      for l: lane_t do
        slot_count[s][l] := 0;
        slot_flag[s][l] := false;
      endfor;
    endif;
  endfor;
  open_count := open_count - 1;
  pops := pops - 1;
end;

-- End of the run

function drained(): boolean;
begin
  for l: lane_t do
    if source[l].event != FINISHED | link[l].valid | stage2_busy(l)
       | pipe[l].fill > 0 | bank[l].fill > 0 then
      return false;
    endif;
  endfor;
  return open_count = 0;
end;

rule "idle"
  drained()
==>
begin
end;

-- Properties

function held(l: lane_t; t: tag_t): 0..PIPE_DEPTH+BANK_DEPTH;
var n: 0..PIPE_DEPTH+BANK_DEPTH;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe[l].fill then
      if pipe[l].item[i].kind = HIT & pipe[l].item[i].hit.tag = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..BANK_DEPTH-1 do
    if i < bank[l].fill then
      if bank[l].entry[i].tag = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "open slots in tag order"
  forall s: slot_t do
    s + 1 < open_count -> later(slot_tag[s+1], slot_tag[s])
  end
  & (open_count > pops & left_valid -> later(slot_tag[pops], left_tag));

-- Before the first event leaves, the reference is the first slot opened
invariant "open tags later than the reference"
  forall s: slot_t do
    s >= pops & s < open_count -> reference_valid
      & (later(slot_tag[s], reference_tag)
         | (!left_valid & s = 0 & slot_tag[s] = reference_tag))
  end;

invariant "cursors inside the queue"
  pops <= open_count
  & forall l: lane_t do cursor[l] <= open_count & cursor[l] >= pops end;

invariant "free slots hold zero counters and flags"
  forall s: slot_t do
    s >= open_count -> forall l: lane_t do
      slot_count[s][l] = 0 & !slot_flag[s][l]
    end
  end;

-- Each counted hit is held exactly once: in the pipeline, in the bank or
-- already taken by the merger
invariant "counted hits held once"
  forall s: slot_t do
    s < open_count -> forall l: lane_t do
      (s < pops -> held(l, slot_tag[s]) = 0)
      & (s = pops -> slot_count[s][l] = taken[l] + held(l, slot_tag[s]))
      & (s > pops -> slot_count[s][l] = held(l, slot_tag[s]))
    end
  end;

invariant "held hits belong to open events"
  forall l: lane_t do
    forall i: 0..BANK_DEPTH-1 do
      i < bank[l].fill -> exists s: slot_t do
        s < open_count & s >= pops & slot_tag[s] = bank[l].entry[i].tag
      end
    end
  end;

liveness "queue drains"
  drained();
