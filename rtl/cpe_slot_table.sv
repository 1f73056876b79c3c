// Slot table: the open events of the reorder buffer in tag order, oldest in slot 0.
// Each lane closes slots in queue order, so a cursor on the first slot it has not closed replaces
// its closed and done flags. Its S2 word is matched against every open tag: a match at the cursor
// counts or closes, a match or a new tag beyond it moves the cursor on one slot a cycle, and at the
// tail a tag later than the newest opens a slot, once it lies within half the tag space of the
// newest event that has left. The slots move down one place in the cycle after the merger pops the
// head, and head and next are taken past a pending move. The tag compares are made a cycle ahead
// and registered, so the answers start from registers of the table.
module cpe_slot_table #(
  parameter int SLOTS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       s2_valid,
  input  logic [3:0][1:0]  s2_kind,
  input  logic [3:0][15:0] s2_tag,
  input  logic [3:0]       s2_empty,
  input  logic [3:0]       s1_valid,
  input  logic [3:0][15:0] s1_tag,
  output logic [3:0]       s2_advance,
  output logic [3:0]       s2_keep,
  input  logic [3:0]       s6_close,
  output logic [3:0]       stale_drop,
  output logic [3:0]       truncated_drop,
  output logic             head_valid,
  output logic [15:0]      head_tag,
  output logic [3:0][7:0]  head_count,
  output logic [3:0]       head_done,
  output logic [3:0]       head_flags,
  output logic             next_valid,
  output logic [15:0]      next_tag,
  output logic [3:0][7:0]  next_count,
  output logic [3:0]       next_done,
  output logic [3:0]       next_flags,
  input  logic             pop,
  output logic [5:0]       open_slots
);

  localparam int POSITION_WIDTH = $clog2(SLOTS + 1);

  typedef logic [POSITION_WIDTH-1:0] position_t;

  // Tag order
  function automatic logic low_less(input logic [14:0] left, input logic [14:0] right);
    logic [15:0] less;
    logic [15:0] same;
    less = {1'b0, ~left & right};
    same = {1'b1, ~(left ^ right)};
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i = i + 2 * span) begin
        less[i] = less[i + span] || (same[i + span] && less[i]);
        same[i] = same[i + span] && same[i];
      end
    end
    return less[0];
  endfunction

  // Tag b is later than tag a when (b - a) mod 2^16 lies in 1 to 32767. The top bit of the
  // difference is b[15] ^ a[15] ^ borrow, and the borrow is a 15-bit compare built as a tree.
  function automatic logic tag_later(input logic [15:0] b, input logic [15:0] a);
    return (b != a) && ((b[15] ^ a[15]) == low_less(b[14:0], a[14:0]));
  endfunction

  function automatic logic [SLOTS-1:0] one_hot(input position_t position);
    logic [SLOTS-1:0] result;
    for (int s = 0; s < SLOTS; s++)
      result[s] = position == position_t'(s);
    return result;
  endfunction

  // Slot state
  position_t                  open_count;
  logic [SLOTS-1:0][15:0]     slot_tag;
  logic [SLOTS-1:0][3:0][7:0] slot_count;
  logic [SLOTS-1:0][3:0]      slot_flag;
  logic                       newest_valid;
  logic [15:0]                newest_tag;
  logic                       shift;

  // Lane state
  position_t [3:0]            cursor;
  logic [3:0][7:0]            lane_count;

  // Positions
  logic [SLOTS-1:0]      open;
  logic [SLOTS-1:0]      tail;
  logic                  slot_free;
  logic [3:0][SLOTS-1:0] at_cursor;
  logic [3:0][SLOTS-1:0] closed;
  logic [3:0]            at_tail;

  assign tail      = one_hot(open_count);
  assign slot_free = open_count != position_t'(SLOTS);

  for (genvar s = 0; s < SLOTS; s++) begin : g_open
    assign open[s] = position_t'(s) < open_count;
  end

  for (genvar l = 0; l < 4; l++) begin : g_position
    assign at_cursor[l] = one_hot(cursor[l]);

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign closed[l][s] = position_t'(s) < cursor[l];
    end
  end

  // Each lane's word against every open tag
  // Words of one lane never go back in tag order, so a lane that has closed every open slot and
  // brings a tag that matches none brings a new one, and only the magnitude compare with the newest
  // tag is needed otherwise. The span limit below keeps that compare exact. That case is rare, so
  // the compare is registered and such a word waits one cycle, which keeps the compare out of the
  // answer path.
  logic [3:0][SLOTS-1:0] tag_equal;
  logic [3:0][3:0]       lane_equal;
  logic [3:0]            is_cluster;
  logic [3:0]            is_marker;
  logic [3:0]            is_token;
  logic [3:0]            is_word;
  logic [3:0][SLOTS-1:0] tag_match;
  logic [3:0]            match_any;
  logic [3:0]            match;
  logic [3:0]            match_closed;
  logic [3:0]            unplaced;
  logic [3:0]            judged;
  logic [3:0]            judged_later;
  logic [3:0]            later_now;
  logic [3:0]            walk;
  logic [3:0]            in_span;
  logic [3:0]            fresh;
  logic [3:0]            stale_word;

  for (genvar l = 0; l < 4; l++) begin : g_compare
    assign is_token[l]   = s2_valid[l] && s2_kind[l] == 2'b11;
    assign is_marker[l]  = s2_valid[l] && s2_kind[l] == 2'b10;
    assign is_cluster[l] = s2_valid[l] && !s2_kind[l][1];
    assign is_word[l]    = is_cluster[l] || is_marker[l];

    assign tag_match[l] = open & tag_equal[l];

    assign match_any[l]    = |tag_match[l];
    assign match[l]        = |(tag_match[l] & at_cursor[l]);
    assign match_closed[l] = |(tag_match[l] & closed[l]);
    assign unplaced[l]     = s2_valid[l] && !match_any[l] && !at_tail[l];
    assign later_now[l]    = !newest_valid || tag_later(s2_tag[l], newest_tag);

    // A tag beyond the cursor closes the slot at the cursor with its missing-marker flag and waits,
    // because the lane's stream has passed that event for good. A token whose tag lies between open
    // tags cannot be placed, so it leaves and the lane's next word that can be placed does the rest.
    assign walk[l]       = s2_valid[l] && ((match_any[l] && !match[l] && !match_closed[l])
                                           || (unplaced[l] && judged[l] && judged_later[l]));
    assign fresh[l]      = is_word[l] && at_tail[l] && !match_any[l] && in_span[l];
    assign stale_word[l] = is_word[l] && (match_closed[l] || (unplaced[l] && judged[l] && !judged_later[l]));
  end

  // Opening: one new tag a cycle, the oldest first
  // Lanes that bring the same new tag share its slot at once. When another lane at the tail brings
  // a different tag, nobody opens in that cycle, and the order found from the magnitude compares
  // is registered and used in the next, provided no lane's S2 word has changed. The test against
  // the other lanes uses their tags only, so it stays out of the answer path.
  logic [3:0][3:0] preceded_by;
  logic [3:0]      first_opener;
  logic [3:0]      lowest_fresh;
  logic [3:0]      waiting;
  logic [3:0]      contested;
  logic [3:0]      valid_before;
  logic            order_kept;
  logic [3:0]      order_first;
  logic [3:0]      opener;
  logic [3:0]      opens;
  logic            open_now;
  logic [15:0]     opened_tag;

  assign waiting = is_word & at_tail;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      contested[l] = 1'b0;
      for (int k = 0; k < 4; k++)
        if (k != l)
          contested[l] = contested[l] || (waiting[k] && !lane_equal[k][l]);
    end
  end

  // One tree per pair of lanes gives the order both ways. Tags exactly 32768 apart are not
  // ordered, so the lower lane goes first to avoid two different tags opening together.
  for (genvar k = 0; k < 4; k++) begin : g_order
    assign preceded_by[k][k] = 1'b0;
    for (genvar l = k + 1; l < 4; l++) begin : g_pair
      logic flip;
      logic low_equal;
      logic l_less;
      logic k_less;
      assign flip              = s2_tag[l][15] ^ s2_tag[k][15];
      assign low_equal         = s2_tag[l][14:0] == s2_tag[k][14:0];
      assign l_less            = low_less(s2_tag[l][14:0], s2_tag[k][14:0]);
      assign k_less            = !l_less && !low_equal;
      assign preceded_by[l][k] = low_equal ? flip : (flip == l_less);
      assign preceded_by[k][l] = !low_equal && (flip == k_less);
    end
  end

  // With no newest tag after reset, three new tags can order in a circle, and the lowest lane
  // then opens alone.
  for (genvar l = 0; l < 4; l++) begin : g_opener
    assign first_opener[l] = fresh[l] && !(|(fresh & preceded_by[l]));
    assign lowest_fresh[l] = fresh[l] && !(|(fresh & 4'((1 << l) - 1)));
    assign opener[l]       = fresh[l] && (!contested[l] || (order_kept && order_first[l]
                                                           && s2_valid == valid_before));
  end

  assign opens      = slot_free ? opener : 4'b0000;
  assign open_now   = |opens;
  assign opened_tag = (opener[0] ? s2_tag[0] : 16'd0) | (opener[1] ? s2_tag[1] : 16'd0)
                      | (opener[2] ? s2_tag[2] : 16'd0) | (opener[3] ? s2_tag[3] : 16'd0);

  // Answers to the lanes
  logic [3:0]      full;
  logic [3:0]      count_hit;
  logic [3:0]      truncate;
  logic [3:0]      marker_close;
  logic [3:0]      token_leaves;
  logic [3:0]      step;
  logic [3:0]      count_write;
  logic [3:0][7:0] count_value;

  for (genvar l = 0; l < 4; l++) begin : g_answer
    assign full[l]         = &lane_count[l];
    assign count_hit[l]    = is_cluster[l] && match[l] && !full[l];
    assign truncate[l]     = is_cluster[l] && match[l] && full[l];
    assign marker_close[l] = is_marker[l] && match[l];
    assign token_leaves[l] = is_token[l] && !walk[l] && !(unplaced[l] && !judged[l]);

    assign s2_advance[l] = stale_word[l] || count_hit[l] || truncate[l] || marker_close[l]
                           || opens[l] || token_leaves[l];
    assign s2_keep[l]    = count_hit[l] || marker_close[l] || opens[l] || token_leaves[l];

    assign step[l]        = walk[l] || marker_close[l] || (opens[l] && is_marker[l]);
    assign count_write[l] = count_hit[l] || (opens[l] && is_cluster[l]);
    assign count_value[l] = count_hit[l] ? lane_count[l] + 8'd1 : 8'd1;
  end

  // Slot registers
  // A lane writes only the slot at its cursor, so each slot register takes either its own new
  // value or, in a move, the one from above. Free slots hold zero counters and flags, so an
  // opening cluster counts from zero like any other hit.
  logic [SLOTS:0]        open_at;
  logic [SLOTS:0][3:0]   write_at;
  logic [SLOTS-1:0][3:0] flag_at;

  assign open_at         = {1'b0, open_now ? tail : '0};
  assign write_at[SLOTS] = '0;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic            tag_load;
    logic            tag_clk;
    logic [15:0]     tag_above;
    logic [3:0][7:0] count_above;
    logic [3:0]      flag_above;

    if (s < SLOTS - 1) begin : g_below_top
      assign tag_above   = slot_tag[s+1];
      assign count_above = slot_count[s+1];
      assign flag_above  = slot_flag[s+1] | flag_at[s+1];
    end else begin : g_top
      assign tag_above   = opened_tag;
      assign count_above = '0;
      assign flag_above  = '0;
    end

    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic count_load;
      logic count_clk;

      assign write_at[s][l] = count_write[l] && at_cursor[l][s];
      assign flag_at[s][l]  = (walk[l] || truncate[l]) && at_cursor[l][s];
      assign count_load     = shift || write_at[s][l];

      cpe_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_load),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n)
          slot_count[s][l] <= '0;
        else
          slot_count[s][l] <= (shift && !write_at[s+1][l]) ? count_above[l] : count_value[l];
      end
    end

    assign tag_load = shift || open_at[s];

    cpe_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    // Tags are qualified by open_count, so they take no reset
    always_ff @(posedge tag_clk)
      slot_tag[s] <= (shift && !open_at[s+1]) ? tag_above : opened_tag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        slot_flag[s] <= '0;
      else if (shift)
        slot_flag[s] <= flag_above;
      else
        slot_flag[s] <= slot_flag[s] | flag_at[s];
    end
  end

  // Tag compares a cycle ahead
  // A lane's S2 tag next cycle is its S1 tag when S2 loads and otherwise the present one, whose
  // compares are already held. The load is taken as S1 valid with S2 empty or leaving, without the
  // lane's tag rules, which are too slow to cross to the table. Where S1 then drops its word, S2 is
  // empty and its compares are never read before the next load. A slot that opens takes each
  // lane's compare with the opening tag, and a move takes the compares of the slot above, as the
  // tags do.
  logic [3:0]            loads;
  logic [3:0][SLOTS-1:0] s1_equal;
  logic [3:0][3:0]       s1_lane_equal;
  logic [3:0]            opened_equal;

  for (genvar l = 0; l < 4; l++) begin : g_ahead
    assign loads[l] = s1_valid[l] && (s2_empty[l] || s2_advance[l]);

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign s1_equal[l][s] = s1_tag[l] == slot_tag[s];
    end

    for (genvar k = 0; k < 4; k++) begin : g_lane
      assign s1_lane_equal[l][k] = s1_tag[l] == s2_tag[k];
    end

    assign opened_equal[l] = |(opener & (loads[l] ? s1_lane_equal[l] : lane_equal[l]));

    for (genvar s = 0; s < SLOTS; s++) begin : g_equal
      logic equal_here;
      logic equal_above;

      assign equal_here = open_at[s] ? opened_equal[l]
                                     : (loads[l] ? s1_equal[l][s] : tag_equal[l][s]);

      if (s < SLOTS - 1) begin : g_below_top
        assign equal_above = open_at[s+1] ? opened_equal[l]
                                          : (loads[l] ? s1_equal[l][s+1] : tag_equal[l][s+1]);
      end else begin : g_top
        assign equal_above = opened_equal[l];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          tag_equal[l][s] <= 1'b0;
        else
          tag_equal[l][s] <= shift ? equal_above : equal_here;
      end
    end
  end

  // Span of the open events
  // Tags are ordered modulo 2^16, which is exact only within half the tag space. A slot therefore
  // opens only for a tag later than the newest event that has left, or before the first one has
  // left, than the first slot opened since the reset. Every open tag, and every word that a lane
  // brings while it still has an open slot, then lies within half the tag space of the newest tag,
  // and a word at the tail that is further on waits in S2 until older events leave. The reference
  // only moves on, so a compare that is a cycle old can only make such a word wait a cycle longer.
  logic        reference_valid;
  logic [15:0] reference_tag;
  logic [3:0]  s1_in_span;
  logic [3:0]  s2_in_span;

  for (genvar l = 0; l < 4; l++) begin : g_span
    assign s1_in_span[l] = tag_later(s1_tag[l], reference_tag);
    assign s2_in_span[l] = tag_later(s2_tag[l], reference_tag);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        in_span[l] <= 1'b1;
      else
        in_span[l] <= !reference_valid || (loads[l] ? s1_in_span[l] : s2_in_span[l]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reference_valid <= 1'b0;
    else if (open_now)
      reference_valid <= 1'b1;
  end

  always_ff @(posedge clk)
    if (pop)
      reference_tag <= head_tag;
    else if (!reference_valid && open_now)
      reference_tag <= opened_tag;

  // The six pairs of lanes, numbered 0 to 5 in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic int pair_number(input int low, input int high);
    return low * (7 - low) / 2 + high - low - 1;
  endfunction

  logic [5:0] pair_equal;

  for (genvar l = 0; l < 4; l++) begin : g_lane_equal
    for (genvar k = l + 1; k < 4; k++) begin : g_pair
      localparam int PAIR = pair_number(l, k);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          pair_equal[PAIR] <= 1'b0;
        else
          case ({loads[l], loads[k]})
            2'b11:   pair_equal[PAIR] <= s1_tag[l] == s1_tag[k];
            2'b10:   pair_equal[PAIR] <= s1_lane_equal[l][k];
            2'b01:   pair_equal[PAIR] <= s1_lane_equal[k][l];
            default: pair_equal[PAIR] <= pair_equal[PAIR];
          endcase
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < 4; k++)
        if (l == k)
          lane_equal[l][k] = 1'b1;
        else if (l < k)
          lane_equal[l][k] = pair_equal[pair_number(l, k)];
        else
          lane_equal[l][k] = pair_equal[pair_number(k, l)];
  end

  // Queue and lane registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count   <= '0;
      newest_valid <= 1'b0;
      judged       <= '0;
      judged_later <= '0;
      valid_before <= '0;
      order_kept   <= 1'b0;
      order_first  <= '0;
      shift        <= 1'b0;
    end else begin
      open_count   <= open_count + position_t'(open_now) - position_t'(shift);
      newest_valid <= newest_valid || open_now;
      judged       <= unplaced & ~s2_advance & {4{!open_now}};
      judged_later <= later_now;
      valid_before <= s2_valid;
      order_kept   <= |(fresh & contested) && !(|s2_advance);
      order_first  <= (|first_opener) ? first_opener : lowest_fresh;
      shift        <= pop;
    end
  end

  always_ff @(posedge clk)
    if (open_now)
      newest_tag <= opened_tag;

  // A lane at the tail stays there when it steps as a slot opens, and reaches it when it steps
  // from one short. The compare is kept in a register, since the opening decision starts from it.
  for (genvar l = 0; l < 4; l++) begin : g_lane_state
    logic one_short;

    assign one_short = cursor[l] + position_t'(1) == open_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cursor[l]     <= '0;
        lane_count[l] <= '0;
        at_tail[l]    <= 1'b1;
      end else begin
        cursor[l]     <= cursor[l] + position_t'(step[l]) - position_t'(shift);
        lane_count[l] <= step[l] ? 8'd0 : (count_write[l] ? count_value[l] : lane_count[l]);
        at_tail[l]    <= step[l] ? (open_now ? at_tail[l] : one_short) : (at_tail[l] && !open_now);
      end
    end
  end

  // Drop counts
  logic [3:0] stale_pulse;
  logic [3:0] truncated_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_pulse     <= '0;
      truncated_pulse <= '0;
    end else begin
      stale_pulse     <= stale_word;
      truncated_pulse <= truncate;
    end
  end

  // Outputs
  assign stale_drop     = stale_pulse;
  assign truncated_drop = truncated_pulse;

  assign head_valid = open_count > position_t'(shift);
  assign next_valid = open_count > position_t'(shift) + position_t'(1);
  assign head_tag   = shift ? slot_tag[1] : slot_tag[0];
  assign next_tag   = shift ? slot_tag[2] : slot_tag[1];
  assign head_flags = shift ? slot_flag[1] : slot_flag[0];
  assign next_flags = shift ? slot_flag[2] : slot_flag[1];

  for (genvar l = 0; l < 4; l++) begin : g_head
    assign head_count[l] = shift ? slot_count[1][l] : slot_count[0][l];
    assign next_count[l] = shift ? slot_count[2][l] : slot_count[1][l];
    assign head_done[l]  = cursor[l] > position_t'(shift);
    assign next_done[l]  = cursor[l] > position_t'(shift) + position_t'(1);
  end

  assign open_slots = 6'(open_count - position_t'(shift));

`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;
  end

  // Queue shape and tag order
  logic queue_ordered;
  logic tags_unique;
  logic cursors_inside;
  logic span_kept;

  always_comb begin
    queue_ordered  = 1'b1;
    tags_unique    = 1'b1;
    cursors_inside = open_count <= position_t'(SLOTS);
    span_kept      = 1'b1;
    for (int s = 0; s < SLOTS; s++)
      if (position_t'(s) < open_count && reference_valid)
        span_kept = span_kept && (slot_tag[s] == reference_tag || tag_later(slot_tag[s], reference_tag));
    for (int s = 1; s < SLOTS; s++)
      if (position_t'(s) < open_count)
        queue_ordered = queue_ordered && tag_later(slot_tag[s], slot_tag[s-1]);
    for (int s = 0; s < SLOTS; s++)
      for (int t = 0; t < SLOTS; t++)
        if (t > s && position_t'(t) < open_count && slot_tag[s] == slot_tag[t])
          tags_unique = 1'b0;
    for (int l = 0; l < 4; l++)
      cursors_inside = cursors_inside && cursor[l] <= open_count;
  end

  always @(posedge clk) begin
    if (checking) begin
      assert (queue_ordered)
        else $error("open slots out of tag order");
      assert (tags_unique)
        else $error("two open slots share a tag");
      assert (span_kept)
        else $error("an open tag lies half the tag space or more from the newest event that left");
      assert (cursors_inside)
        else $error("a cursor is off the queue");
      assert (!pop || (head_valid && &head_done))
        else $error("pop of an incomplete head");
      assert (!shift || (cursor[0] != '0 && cursor[1] != '0 && cursor[2] != '0 && cursor[3] != '0))
        else $error("move of a head that a lane has not closed");
      assert (!(shift && pop && open_count < position_t'(2)))
        else $error("pop of a head that is not there");
    end
  end

  // Registered compares against the tags they stand for
  for (genvar l = 0; l < 4; l++) begin : g_equal_check
    always @(posedge clk) begin
      if (checking && s2_valid[l]) begin
        for (int s = 0; s < SLOTS; s++)
          if (position_t'(s) < open_count)
            assert (tag_equal[l][s] == (slot_tag[s] == s2_tag[l]))
              else $error("lane %0d compare with slot %0d is stale", l, s);
        for (int k = 0; k < 4; k++)
          if (s2_valid[k])
            assert (lane_equal[l][k] == (s2_tag[k] == s2_tag[l]))
              else $error("lanes %0d and %0d tag compare is stale", l, k);
      end
    end
  end

  // Each counter moves only with its own lane's kept cluster, and free slots stay clear
  logic [3:0]                 kept_cluster;
  logic [3:0][SLOTS-1:0]      counted;
  logic [3:0][SLOTS-1:0][7:0] count_expected;
  logic [3:0][SLOTS-1:0]      free_clear;

  for (genvar l = 0; l < 4; l++) begin : g_counter_check
    logic [SLOTS-1:0] same_tag;
    logic [3:0]       close_age;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic [7:0] count_next;

      if (s < SLOTS - 1) begin : g_below_top
        assign count_next = shift ? slot_count[s+1][l] + 8'(counted[l][s+1])
                                  : slot_count[s][l] + 8'(counted[l][s]);
      end else begin : g_top
        assign count_next = shift ? 8'd0 : slot_count[s][l] + 8'(counted[l][s]);
      end

      assign same_tag[s]   = position_t'(s) < open_count && slot_tag[s] == s2_tag[l];
      assign counted[l][s] = kept_cluster[l] && (same_tag[s] || (!(|same_tag) && tail[s]));
      assign free_clear[l][s] = position_t'(s) < open_count
                                || (slot_count[s][l] == 8'd0 && slot_flag[s][l] == 1'b0);

      always_ff @(posedge clk)
        count_expected[l][s] <= count_next;
    end

    assign kept_cluster[l] = s2_valid[l] && s2_kind[l] == 2'b01 && s2_advance[l] && s2_keep[l];

    // Markers and tokens that leave S2 reach S6 exactly four cycles later
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        close_age <= '0;
      else
        close_age <= {close_age[2:0], s2_valid[l] && s2_kind[l][1] && s2_advance[l] && s2_keep[l]};
    end

    always @(posedge clk) begin
      if (checking) begin
        for (int s = 0; s < SLOTS; s++)
          assert (slot_count[s][l] == count_expected[l][s])
            else $error("lane %0d counters moved without their lane", l);
        assert (&free_clear[l])
          else $error("lane %0d free slot with a counter or flag set", l);
        assert (s6_close[l] == close_age[3])
          else $error("lane %0d closing reached S6 out of step", l);
        assert (!s2_valid[l] || s2_kind[l] != 2'b00)
          else $error("lane %0d kind 00 in S2", l);
        assert (!fresh[l] || later_now[l])
          else $error("lane %0d new tag at the tail is not later than the newest", l);
        assert (at_tail[l] == (cursor[l] == open_count))
          else $error("lane %0d tail flag differs from its cursor", l);
        assert (lane_count[l] == (at_tail[l] ? 8'd0 : slot_count[cursor[l]][l]))
          else $error("lane %0d running count differs from its slot", l);
      end
    end
  end
`endif

endmodule
