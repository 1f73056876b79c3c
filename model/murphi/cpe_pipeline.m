-- Colyton-CPE reorder buffer, cycle by cycle

const
  LANES: 2;
  SLOTS: 2;
  TAGS: 16;
  HALF: 8;
  TAG_STEP: 2;
  HIT_LIMIT: 1;
  MAX_CLUSTERS: 1;
  BANK_DEPTH: 1;
  BUFFER_DEPTH: 1;
  BEAT_WIDTH: 2;

  -- Events 0 and 1 carry clusters and may lose markers. Event 2 is
  -- marker-only and closes whatever the faults left open.
  PAYLOAD_EVENTS: 2;
  LAST_EVENT: 2;
  FINISHED: 3;
  FIRST_TAG: 14;
  FAULTS: 1;
  STALL_LIMIT: 3;

  -- Seeded fault for the self-test: without the registered order, two
  -- lanes at the tail with different new tags wait for each other.
  ORDER_REGISTER: true;

  -- Seeded fault for the self-test: every new tag at the tail may open,
  -- however far it lies from the newest event that has left.
  SPAN_LIMIT: true;

type
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  position_t: 0..SLOTS;
  tag_t: 0..TAGS-1;
  count_t: 0..HIT_LIMIT;
  index_t: 0..HIT_LIMIT-1;
  event_t: 0..FINISHED;
  pointer_t: 0..2*BANK_DEPTH-1;
  entry_t: 0..BANK_DEPTH-1;
  kind_t: enum { CLUSTER, MARKER, TOKEN };
  action_t: enum { IDLE, SEND_CLUSTER, SEND_MARKER, LOSE_MARKER, LOSE_EVENT };
  lane_set_t: array[lane_t] of boolean;

  word_t: record
    kind: kind_t;
    tag: tag_t;
  end;

  hit_t: record
    tag: tag_t;
    index: index_t;
  end;

  stage_t: record
    valid: boolean;
    hit: hit_t;
  end;

  read_t: record
    valid: boolean;
    entry: entry_t;
    hit: hit_t;
  end;

  lane_state_t: record
    -- source
    event: event_t;
    clusters: 0..MAX_CLUSTERS;

    -- S0 and its registered ready
    ready: boolean;
    s0_valid: boolean;
    s0: word_t;

    -- S1 and the tag rules
    s1_valid: boolean;
    s1: word_t;
    token_sent: boolean;
    first_word: boolean;
    current: tag_t;
    marker_taken: boolean;

    -- S2 word or implied token
    s2_full: boolean;
    s2: word_t;
    bank_space: 0..BANK_DEPTH;

    -- S3 to S6, hits only
    stage: array[3..6] of stage_t;

    -- bank, prefetch reader and buffer
    bank: array[entry_t] of hit_t;
    written: array[entry_t] of boolean;
    commit_pointer: pointer_t;
    read_pointer: pointer_t;
    read: array[1..2] of read_t;
    buffer: array[0..BUFFER_DEPTH-1] of hit_t;
    buffer_fill: 0..BUFFER_DEPTH;

    -- merger
    taken: count_t;
  end;

  table_t: record
    open_count: position_t;
    tag: array[slot_t] of tag_t;
    count: array[slot_t] of array[lane_t] of count_t;
    flag: array[slot_t] of array[lane_t] of boolean;
    cursor: array[lane_t] of position_t;
    newest_valid: boolean;
    newest_tag: tag_t;
    shift: boolean;

    -- span limit
    reference_valid: boolean;
    reference_tag: tag_t;
    in_span: lane_set_t;

    -- Wait-one-cycle registers. Fields that the slot table reads only
    -- together with judged or order_kept are kept false without them.
    judged: lane_set_t;
    judged_later: lane_set_t;
    order_kept: boolean;
    order_first: lane_set_t;
    valid_before: lane_set_t;
  end;

  block_t: record
    lane: array[lane_t] of lane_state_t;
    table: table_t;
    faults: 0..FAULTS;
  end;

var
  block: block_t;

  -- Ghost state for the checks
  left_valid: boolean;
  left_tag: tag_t;
  lost_lane: lane_t;
  lost_first: event_t;
  lost_last: event_t;
  stalled: 0..STALL_LIMIT;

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

-- Lane helpers

function visible(l: lane_t): boolean;
begin
  return block.lane[l].s2_full
         & (block.lane[l].s2.kind != CLUSTER | block.lane[l].bank_space > 0);
end;

function reads_in_flight(l: lane_t): 0..2;
begin
  return (block.lane[l].read[1].valid ? 1 : 0) + (block.lane[l].read[2].valid ? 1 : 0);
end;

-- Sources

function action_enabled(l: lane_t; a: action_t): boolean;
var ready: boolean;
    unfinished: boolean;
begin
  ready := block.lane[l].ready;
  unfinished := block.lane[l].event <= LAST_EVENT;
  -- With ready low, every send has the same effect, so only one is tried.
  switch a
  case IDLE:
    return ready | !unfinished;
  case SEND_CLUSTER:
    return ready & block.lane[l].event < PAYLOAD_EVENTS & block.lane[l].clusters < MAX_CLUSTERS;
  case SEND_MARKER:
    return unfinished;
  case LOSE_MARKER:
    return block.faults < FAULTS & block.lane[l].event < PAYLOAD_EVENTS;
  case LOSE_EVENT:
    return block.faults < FAULTS & block.lane[l].event + 1 < PAYLOAD_EVENTS
           & block.lane[l].clusters > 0;
  endswitch;
  return false;
end;

function sending(a: action_t): boolean;
begin
  return a = SEND_CLUSTER | a = SEND_MARKER;
end;

function losing(a: action_t): boolean;
begin
  return a = LOSE_MARKER | a = LOSE_EVENT;
end;

-- hit_ready low is tried only where the merger could act, because
-- elsewhere it gives the same cycle as hit_ready high.
function merger_busy(): boolean;
var head: position_t;
    complete: boolean;
begin
  head := block.table.shift ? 1 : 0;
  if block.table.open_count <= head then
    return false;
  endif;
  complete := true;
  for l: lane_t do
    if block.lane[l].buffer_fill > 0 then
      return true;
    endif;
    complete := complete & block.table.cursor[l] > head;
  endfor;
  return complete;
end;

function drained(): boolean;
begin
  for l: lane_t do
    if block.lane[l].event != FINISHED | block.lane[l].s0_valid | block.lane[l].s1_valid
       | block.lane[l].s2_full | block.lane[l].commit_pointer != block.lane[l].read_pointer
       | reads_in_flight(l) > 0 | block.lane[l].buffer_fill > 0 then
      return false;
    endif;
    for k: 3..6 do
      if block.lane[l].stage[k].valid then
        return false;
      endif;
    endfor;
  endfor;
  return block.table.open_count = 0 & !block.table.shift;
end;

-- A flag on lane l's share of an event is only right for an event whose
-- marker the lane's source lost.
function flag_expected(l: lane_t; t: tag_t): boolean;
begin
  if block.faults = 0 | l != lost_lane then
    return false;
  endif;
  for e: 0..FINISHED-1 do
    if e >= lost_first & e <= lost_last & event_tag(e) = t then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_stage(var x: stage_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_read(var x: read_t);
begin
  undefine x;
  x.valid := false;
end;

startstate
begin
  undefine block;
  for l: lane_t do
    block.lane[l].event := 0;
    block.lane[l].clusters := 0;
    block.lane[l].ready := true;
    block.lane[l].s0_valid := false;
    block.lane[l].s1_valid := false;
    block.lane[l].token_sent := false;
    block.lane[l].first_word := true;
    block.lane[l].marker_taken := false;
    block.lane[l].s2_full := false;
    block.lane[l].bank_space := BANK_DEPTH;
    for k: 3..6 do
      clear_stage(block.lane[l].stage[k]);
    endfor;
    for i: entry_t do
      block.lane[l].written[i] := false;
    endfor;
    block.lane[l].commit_pointer := 0;
    block.lane[l].read_pointer := 0;
    for k: 1..2 do
      clear_read(block.lane[l].read[k]);
    endfor;
    block.lane[l].buffer_fill := 0;
    block.lane[l].taken := 0;
  endfor;

  block.table.open_count := 0;
  for s: slot_t do
    for l: lane_t do
      block.table.count[s][l] := 0;
      block.table.flag[s][l] := false;
    endfor;
  endfor;
  for l: lane_t do
    block.table.cursor[l] := 0;
    block.table.judged[l] := false;
    block.table.judged_later[l] := false;
    block.table.order_first[l] := false;
    block.table.valid_before[l] := false;
    block.table.in_span[l] := true;
  endfor;
  block.table.newest_valid := false;
  block.table.reference_valid := false;
  block.table.shift := false;
  block.table.order_kept := false;
  block.faults := 0;

  left_valid := false;
  undefine left_tag;
  undefine lost_lane;
  undefine lost_first;
  undefine lost_last;
  stalled := 0;
end;

ruleset a0: action_t; a1: action_t; hit_ready: boolean do
  rule "cycle"
    action_enabled(0, a0) & action_enabled(1, a1) & !(losing(a0) & losing(a1))
    & (hit_ready | merger_busy())
  ==>
  var next: block_t;
      t: table_t;
      action: array[lane_t] of action_t;
      cooperative: boolean;

      -- slot table answer
      valid: lane_set_t;
      is_token: lane_set_t;
      is_marker: lane_set_t;
      is_cluster: lane_set_t;
      is_word: lane_set_t;
      match_any: lane_set_t;
      match: lane_set_t;
      match_closed: lane_set_t;
      at_tail: lane_set_t;
      unplaced: lane_set_t;
      later_now: lane_set_t;
      walk: lane_set_t;
      fresh: lane_set_t;
      stale: lane_set_t;
      waiting: lane_set_t;
      contested: lane_set_t;
      first_opener: lane_set_t;
      lowest_fresh: lane_set_t;
      opener: lane_set_t;
      opens: lane_set_t;
      open_now: boolean;
      opened_tag: tag_t;
      count_hit: lane_set_t;
      truncate: lane_set_t;
      marker_close: lane_set_t;
      token_leaves: lane_set_t;
      advance: lane_set_t;
      keep: lane_set_t;
      step: lane_set_t;
      count_write: lane_set_t;
      lane_count: count_t;
      target: position_t;
      written_now: array[slot_t] of lane_set_t;
      preceded: boolean;
      any_advance: boolean;
      order_wait: boolean;
      any_first: boolean;
      tag_now: tag_t;
      other: tag_t;

      -- merger
      head: position_t;
      complete: boolean;
      pop: boolean;
      take: array[lane_t] of 0..BEAT_WIDTH;
      room: 0..BEAT_WIDTH;
      left_over: 0..LANES*HIT_LIMIT;
      available: 0..BUFFER_DEPTH;

      -- lanes
      item: stage_t;
      h: hit_t;
      entry: entry_t;
      bank_free: boolean;
      forward_cluster: boolean;
      s2_leave: boolean;
      s2_free: boolean;
      s1_load: boolean;
      s1_leave: boolean;
      take_word: boolean;
      drop_word: boolean;
      needs_token: boolean;
      send_token: boolean;
      send_word: boolean;
      push: boolean;
      w: word_t;
      distance_now: tag_t;
  begin
    next := block;
    t := block.table;
    action[0] := a0;
    action[1] := a1;

    -- Slot table: each lane's S2 word against every open tag
    for l: lane_t do
      valid[l] := visible(l);
      is_token[l] := valid[l] & block.lane[l].s2.kind = TOKEN;
      is_marker[l] := valid[l] & block.lane[l].s2.kind = MARKER;
      is_cluster[l] := valid[l] & block.lane[l].s2.kind = CLUSTER;
      is_word[l] := is_cluster[l] | is_marker[l];
      match_any[l] := false;
      match[l] := false;
      match_closed[l] := false;
      if valid[l] then
        tag_now := block.lane[l].s2.tag;
        for s: slot_t do
          if s < t.open_count then
            if t.tag[s] = tag_now then
              match_any[l] := true;
              if s = t.cursor[l] then
                match[l] := true;
              elsif s < t.cursor[l] then
                match_closed[l] := true;
              endif;
            endif;
          endif;
        endfor;
        later_now[l] := !t.newest_valid | later(tag_now, t.newest_tag);
      else
        later_now[l] := false;
      endif;
      at_tail[l] := t.cursor[l] = t.open_count;
      unplaced[l] := valid[l] & !match_any[l] & !at_tail[l];
      walk[l] := valid[l] & ((match_any[l] & !match[l] & !match_closed[l])
                             | (unplaced[l] & t.judged[l] & t.judged_later[l]));
      fresh[l] := is_word[l] & at_tail[l] & !match_any[l] & t.in_span[l];
      stale[l] := is_word[l] & (match_closed[l]
                                | (unplaced[l] & t.judged[l] & !t.judged_later[l]));
      waiting[l] := is_word[l] & at_tail[l];
      if fresh[l] & !later_now[l] then
        error "new tag at the tail is not later than the newest";
      endif;
    endfor;

    -- Opening: one new tag a cycle, the oldest first
    for l: lane_t do
      contested[l] := false;
      first_opener[l] := fresh[l];
      lowest_fresh[l] := fresh[l];
      for k: lane_t do
        if k != l then
          if waiting[k] & valid[l] then
            if block.lane[k].s2.tag != block.lane[l].s2.tag then
              contested[l] := true;
            endif;
          endif;
          if fresh[k] & fresh[l] then
            tag_now := block.lane[l].s2.tag;
            other := block.lane[k].s2.tag;
            if tag_now = other then
              preceded := false;
            elsif distance(tag_now, other) = HALF then
              preceded := k < l;
            else
              preceded := later(tag_now, other);
            endif;
            if preceded then
              first_opener[l] := false;
            endif;
            if k < l then
              lowest_fresh[l] := false;
            endif;
          endif;
        endif;
      endfor;
    endfor;

    open_now := false;
    undefine opened_tag;
    for l: lane_t do
      opener[l] := fresh[l] & (!contested[l]
                               | (ORDER_REGISTER & t.order_kept & t.order_first[l]
                                  & valid[0] = t.valid_before[0] & valid[1] = t.valid_before[1]));
      opens[l] := opener[l] & t.open_count != SLOTS;
      if opens[l] then
        for k: lane_t do
          if fresh[k] then
            if later(block.lane[l].s2.tag, block.lane[k].s2.tag) then
              error "a later new tag opened ahead of an older one";
            endif;
          endif;
        endfor;
        if open_now & opened_tag != block.lane[l].s2.tag then
          error "two different tags open in one cycle";
        endif;
        open_now := true;
        opened_tag := block.lane[l].s2.tag;
      endif;
    endfor;

    -- Answers to the lanes
    for l: lane_t do
      lane_count := at_tail[l] ? 0 : t.count[t.cursor[l]][l];
      count_hit[l] := is_cluster[l] & match[l] & lane_count < HIT_LIMIT;
      truncate[l] := is_cluster[l] & match[l] & lane_count = HIT_LIMIT;
      marker_close[l] := is_marker[l] & match[l];
      token_leaves[l] := is_token[l] & !walk[l] & !(unplaced[l] & !t.judged[l]);
      advance[l] := stale[l] | count_hit[l] | truncate[l] | marker_close[l] | opens[l]
                    | token_leaves[l];
      keep[l] := count_hit[l] | marker_close[l] | opens[l] | token_leaves[l];
      step[l] := walk[l] | marker_close[l] | (opens[l] & is_marker[l]);
      count_write[l] := count_hit[l] | (opens[l] & is_cluster[l]);
      if stale[l] & block.faults = 0 then
        error "stale word in a run without faults";
      endif;
    endfor;

    -- Merger: one beat of the head event, as after a pending move
    head := t.shift ? 1 : 0;
    pop := false;
    for l: lane_t do
      take[l] := 0;
    endfor;
    if hit_ready & t.open_count > head then
      complete := true;
      left_over := 0;
      for l: lane_t do
        if t.cursor[l] <= head then
          complete := false;
        endif;
        left_over := left_over + t.count[head][l] - block.lane[l].taken;
      endfor;
      room := BEAT_WIDTH;
      for l: lane_t do
        available := block.lane[l].buffer_fill;
        if t.count[head][l] - block.lane[l].taken < available then
          available := t.count[head][l] - block.lane[l].taken;
        endif;
        -- one counted hit stays behind while the event is incomplete
        while take[l] < available & room > 0 & (complete | left_over > 1) do
          take[l] := take[l] + 1;
          room := room - 1;
          left_over := left_over - 1;
        endwhile;
      endfor;

      for l: lane_t do
        for i: 0..BUFFER_DEPTH-1 do
          if i < take[l] then
            h := block.lane[l].buffer[i];
            if h.tag != t.tag[head] then
              error "hit sent with another event";
            endif;
            if h.index != block.lane[l].taken + i then
              error "hits of one lane out of order";
            endif;
          endif;
        endfor;
        next.lane[l].taken := block.lane[l].taken + take[l];
      endfor;

      if complete & left_over = 0 then
        pop := true;
        if left_valid & !later(t.tag[head], left_tag) then
          error "events out of tag order";
        endif;
        if block.faults = 0 & left_valid & t.tag[head] != (left_tag + 1) % TAGS then
          error "event lost in a run without faults";
        endif;
        left_valid := true;
        left_tag := t.tag[head];
        for l: lane_t do
          next.lane[l].taken := 0;
        endfor;
      endif;
    endif;

    -- Slot registers: each lane writes only the counter and flag of its own
    -- cursor slot, then a pending pop moves every slot down one place.
    for s: slot_t do
      for l: lane_t do
        written_now[s][l] := false;
      endfor;
    endfor;
    if open_now then
      next.table.tag[t.open_count] := opened_tag;
    endif;
    for l: lane_t do
      if count_write[l] | walk[l] | truncate[l] then
        if opens[l] then
          target := t.open_count;
        else
          target := SLOTS;
          for s: slot_t do
            if s < t.open_count & valid[l] & !walk[l] then
              if t.tag[s] = block.lane[l].s2.tag then
                target := s;
              endif;
            endif;
          endfor;
          if walk[l] then
            target := t.cursor[l];
          endif;
        endif;
        if target != t.cursor[l] | target = SLOTS then
          error "a lane writes a slot other than its cursor slot";
        endif;
        if written_now[target][l] then
          error "two writes to one counter in a cycle";
        endif;
        written_now[target][l] := true;
        if count_write[l] then
          next.table.count[target][l] := count_hit[l] ? t.count[target][l] + 1 : 1;
        else
          next.table.flag[target][l] := true;
          if !flag_expected(l, t.tag[target]) then
            error "missing-marker or truncation flag on a share that had its marker";
          endif;
        endif;
      endif;
    endfor;

    next.table.open_count := t.open_count + (open_now ? 1 : 0);
    for l: lane_t do
      next.table.cursor[l] := t.cursor[l] + (step[l] ? 1 : 0);
    endfor;
    if t.shift then
      for s: slot_t do
        if s + 1 < SLOTS then
          if s + 1 < next.table.open_count then
            next.table.tag[s] := next.table.tag[s+1];
          else
            undefine next.table.tag[s];
          endif;
          next.table.count[s] := next.table.count[s+1];
          next.table.flag[s] := next.table.flag[s+1];
        else
          undefine next.table.tag[s];
          for l: lane_t do
            next.table.count[s][l] := 0;
            next.table.flag[s][l] := false;
          endfor;
        endif;
      endfor;
      next.table.open_count := next.table.open_count - 1;
      for l: lane_t do
        next.table.cursor[l] := next.table.cursor[l] - 1;
      endfor;
    endif;
    next.table.shift := pop;
    next.table.newest_valid := t.newest_valid | open_now;
    if open_now then
      next.table.newest_tag := opened_tag;
    endif;
    next.table.reference_valid := t.reference_valid | open_now;
    if pop then
      next.table.reference_tag := t.tag[head];
    elsif open_now & !t.reference_valid then
      next.table.reference_tag := opened_tag;
    endif;

    any_advance := false;
    order_wait := false;
    any_first := false;
    for l: lane_t do
      any_advance := any_advance | advance[l];
      order_wait := order_wait | (fresh[l] & contested[l]);
      any_first := any_first | first_opener[l];
    endfor;
    for l: lane_t do
      next.table.judged[l] := unplaced[l] & !advance[l] & !open_now;
      next.table.judged_later[l] := next.table.judged[l] & later_now[l];
    endfor;
    next.table.order_kept := order_wait & !any_advance;
    for l: lane_t do
      if next.table.order_kept then
        next.table.order_first[l] := any_first ? first_opener[l] : lowest_fresh[l];
        next.table.valid_before[l] := valid[l];
      else
        next.table.order_first[l] := false;
        next.table.valid_before[l] := false;
      endif;
    endfor;

    for l: lane_t do

      -- S6 writes the bank through port A
      item := block.lane[l].stage[6];
      if item.valid then
        entry := block.lane[l].commit_pointer % BANK_DEPTH;
        if block.lane[l].written[entry] then
          error "bank write over an entry that was not read";
        endif;
        next.lane[l].bank[entry] := item.hit;
        next.lane[l].written[entry] := true;
        next.lane[l].commit_pointer := (block.lane[l].commit_pointer + 1) % (2*BANK_DEPTH);
      endif;

      -- Prefetch: issue, port B read a cycle later, data in the buffer
      -- at the end of the cycle after that
      bank_free := block.lane[l].read[1].valid;
      for i: 0..BUFFER_DEPTH-1 do
        if i + take[l] < block.lane[l].buffer_fill then
          next.lane[l].buffer[i] := block.lane[l].buffer[i + take[l]];
        else
          undefine next.lane[l].buffer[i];
        endif;
      endfor;
      next.lane[l].buffer_fill := block.lane[l].buffer_fill - take[l];
      if block.lane[l].read[2].valid then
        next.lane[l].buffer[next.lane[l].buffer_fill] := block.lane[l].read[2].hit;
        next.lane[l].buffer_fill := next.lane[l].buffer_fill + 1;
      endif;
      next.lane[l].read[2] := block.lane[l].read[1];
      if bank_free then
        entry := block.lane[l].read[1].entry;
        if !block.lane[l].written[entry] then
          error "prefetch read of an entry that is not yet written";
        endif;
        if item.valid & block.lane[l].commit_pointer % BANK_DEPTH = entry then
          error "port A and port B on one address in one cycle";
        endif;
        next.lane[l].read[2].hit := block.lane[l].bank[entry];
        next.lane[l].written[entry] := false;
        undefine next.lane[l].bank[entry];
      endif;
      clear_read(next.lane[l].read[1]);
      if block.lane[l].read_pointer != block.lane[l].commit_pointer
         & block.lane[l].buffer_fill + reads_in_flight(l) < BUFFER_DEPTH then
        next.lane[l].read[1].valid := true;
        next.lane[l].read[1].entry := block.lane[l].read_pointer % BANK_DEPTH;
        next.lane[l].read_pointer := (block.lane[l].read_pointer + 1) % (2*BANK_DEPTH);
      endif;

      -- S3 to S6 never stall
      next.lane[l].stage[6] := block.lane[l].stage[5];
      next.lane[l].stage[5] := block.lane[l].stage[4];
      next.lane[l].stage[4] := block.lane[l].stage[3];
      clear_stage(next.lane[l].stage[3]);

      -- S2 leaves with the answer
      s2_leave := valid[l] & advance[l];
      forward_cluster := s2_leave & keep[l] & is_cluster[l];
      if forward_cluster then
        next.lane[l].stage[3].valid := true;
        next.lane[l].stage[3].hit.tag := block.lane[l].s2.tag;
        next.lane[l].stage[3].hit.index := count_hit[l] ? t.count[t.cursor[l]][l] : 0;
      endif;
      next.lane[l].bank_space := block.lane[l].bank_space - (forward_cluster ? 1 : 0)
                                 + (bank_free ? 1 : 0);
      s2_free := !block.lane[l].s2_full | s2_leave;
      if s2_leave then
        next.lane[l].s2_full := false;
        undefine next.lane[l].s2;
      endif;

      -- S1 tag rules
      send_token := false;
      send_word := false;
      s1_leave := false;
      if block.lane[l].s1_valid then
        w := block.lane[l].s1;
        take_word := false;
        drop_word := false;
        needs_token := false;
        if block.lane[l].token_sent then
          take_word := true;
        elsif block.lane[l].first_word then
          take_word := true;
          needs_token := true;
        elsif w.tag = block.lane[l].current then
          take_word := !block.lane[l].marker_taken;
          drop_word := block.lane[l].marker_taken;
        elsif later(w.tag, block.lane[l].current) then
          distance_now := distance(w.tag, block.lane[l].current);
          if distance_now > TAG_STEP then
            error "tag jump outside the modelled faults";
          endif;
          take_word := true;
          needs_token := !block.lane[l].marker_taken | distance_now != 1;
        else
          drop_word := true;
        endif;
        if drop_word & block.faults = 0 then
          error "word dropped in S1 in a run without faults";
        endif;
        send_token := take_word & needs_token & s2_free;
        send_word := take_word & !needs_token & s2_free;
        s1_leave := drop_word | send_word;
        if send_word then
          next.lane[l].first_word := false;
          next.lane[l].marker_taken := w.kind = MARKER;
          next.lane[l].current := w.tag;
        endif;
        if send_token then
          next.lane[l].s2_full := true;
          next.lane[l].s2.kind := TOKEN;
          next.lane[l].s2.tag := w.tag;
        elsif send_word then
          next.lane[l].s2_full := true;
          next.lane[l].s2 := w;
        endif;
      endif;

      -- Span compare a cycle ahead, from S1 where S2 loads. It is kept true
      -- while S2 is empty, where the table never reads it.
      if !next.lane[l].s2_full | !t.reference_valid | !SPAN_LIMIT then
        next.table.in_span[l] := true;
      elsif block.lane[l].s1_valid & s2_free then
        next.table.in_span[l] := later(block.lane[l].s1.tag, t.reference_tag);
      else
        next.table.in_span[l] := later(block.lane[l].s2.tag, t.reference_tag);
      endif;

      s1_load := block.lane[l].s0_valid & (!block.lane[l].s1_valid | s1_leave);
      next.lane[l].token_sent := !s1_load & (block.lane[l].token_sent | send_token);
      if s1_leave then
        next.lane[l].s1_valid := false;
        undefine next.lane[l].s1;
      endif;

      -- S0 to S1
      if s1_load then
        next.lane[l].s1_valid := true;
        next.lane[l].s1 := block.lane[l].s0;
        next.lane[l].s0_valid := false;
        undefine next.lane[l].s0;
      endif;

      -- Source to S0
      push := block.lane[l].ready & sending(action[l]);
      if push then
        if next.lane[l].s0_valid then
          error "S0 overflow";
        endif;
        w.tag := event_tag(block.lane[l].event);
        if action[l] = SEND_CLUSTER then
          w.kind := CLUSTER;
          next.lane[l].clusters := block.lane[l].clusters + 1;
        else
          w.kind := MARKER;
          next.lane[l].event := block.lane[l].event + 1;
          next.lane[l].clusters := 0;
        endif;
        next.lane[l].s0_valid := true;
        next.lane[l].s0 := w;
      elsif losing(action[l]) then
        lost_lane := l;
        lost_first := block.lane[l].event;
        lost_last := block.lane[l].event + (action[l] = LOSE_MARKER ? 0 : 1);
        next.lane[l].event := block.lane[l].event + (action[l] = LOSE_MARKER ? 1 : 2);
        next.lane[l].clusters := 0;
        next.faults := block.faults + 1;
      endif;

      -- Registered ready from the skid buffer
      next.lane[l].ready := !next.lane[l].s0_valid;
    endfor;

    -- No progress with hit_ready high and every unfinished source sending
    cooperative := hit_ready & !drained();
    for l: lane_t do
      if !sending(action[l]) & block.lane[l].event != FINISHED then
        cooperative := false;
      endif;
    endfor;
    if cooperative & next = block then
      if stalled + 1 = STALL_LIMIT then
        error "no progress with hit_ready high and every source sending";
      endif;
      stalled := stalled + 1;
    else
      stalled := 0;
    endif;

    block := next;
  end;
endruleset;

-- Properties

function held(l: lane_t; t: tag_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for k: 3..6 do
    if block.lane[l].stage[k].valid then
      if block.lane[l].stage[k].hit.tag = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: entry_t do
    if block.lane[l].written[i] then
      if block.lane[l].bank[i].tag = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  if block.lane[l].read[2].valid then
    if block.lane[l].read[2].hit.tag = t then
      n := n + 1;
    endif;
  endif;
  for i: 0..BUFFER_DEPTH-1 do
    if i < block.lane[l].buffer_fill then
      if block.lane[l].buffer[i].tag = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function bank_entries(l: lane_t): 0..BANK_DEPTH+4;
var n: 0..BANK_DEPTH+4;
begin
  n := 0;
  for k: 3..6 do
    if block.lane[l].stage[k].valid then
      n := n + 1;
    endif;
  endfor;
  for i: entry_t do
    if block.lane[l].written[i] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "open slots in tag order"
  forall s: slot_t do
    s + 1 < block.table.open_count -> later(block.table.tag[s+1], block.table.tag[s])
  end
  & (block.table.open_count > (block.table.shift ? 1 : 0) & left_valid
     -> later(block.table.tag[block.table.shift ? 1 : 0], left_tag));

-- Before the first event leaves, the reference is the first slot opened
invariant "open tags later than the reference"
  forall s: slot_t do
    s >= (block.table.shift ? 1 : 0) & s < block.table.open_count
    -> block.table.reference_valid
       & (later(block.table.tag[s], block.table.reference_tag)
          | (!left_valid & s = 0 & block.table.tag[s] = block.table.reference_tag))
  end;

invariant "cursors inside the queue"
  forall l: lane_t do
    block.table.cursor[l] <= block.table.open_count
    & (block.table.shift -> block.table.cursor[l] >= 1)
  end;

invariant "free slots hold zero counters and flags"
  forall s: slot_t do
    s >= block.table.open_count -> forall l: lane_t do
      block.table.count[s][l] = 0 & !block.table.flag[s][l]
    end
  end;

-- Each counted hit is held exactly once: in S3 to S6, in the bank, in the
-- prefetch reader or buffer, or already sent with the head event
invariant "counted hits held once"
  forall s: slot_t do
    s < block.table.open_count -> forall l: lane_t do
      (s < (block.table.shift ? 1 : 0) -> held(l, block.table.tag[s]) = 0)
      & (s = (block.table.shift ? 1 : 0)
         -> block.table.count[s][l] = block.lane[l].taken + held(l, block.table.tag[s]))
      & (s > (block.table.shift ? 1 : 0)
         -> block.table.count[s][l] = held(l, block.table.tag[s]))
    end
  end;

invariant "bank space matches the entries in use"
  forall l: lane_t do
    block.lane[l].bank_space + bank_entries(l) = BANK_DEPTH
  end;
