// Lane front end, stages S0 to S2 of one cluster stream.
// S0 is a two-entry skid buffer behind a registered ready, and S1 applies the format check and
// the tag rules and forms the charge sums, mask, class and bin. A word that needs an implied
// marker waits one cycle in S1 while the token goes ahead of it. S2 holds the word until the
// slot table answers, runs the first divider step and keeps the bank space count.
module cpe_lane_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clu_valid,
  output logic        clu_ready,
  input  logic [95:0] clu_data,
  input  logic [5:0]  threshold,
  input  logic [15:0] tag_step,
  output logic        s2_valid,
  output logic [1:0]  s2_kind,
  output logic [15:0] s2_tag,
  output logic        s2_empty,
  output logic        s1_valid,
  output logic [15:0] s1_tag,
  input  logic        s2_advance,
  input  logic        s2_keep,
  input  logic        table_hold,
  input  logic        bank_free,
  output logic        format_error,
  output logic        stale_drop,
  output logic        implied_marker,
  output logic        s2_forward,
  output logic        s2_forward_cluster,
  output logic [8:0]  s2_address,
  output logic [8:0]  s2_row,
  output logic [8:0]  s2_col,
  output logic [9:0]  s2_charge_sum,
  output logic [10:0] s2_x_remainder,
  output logic [1:0]  s2_x_quotient,
  output logic        s2_x_negative,
  output logic [10:0] s2_y_remainder,
  output logic [1:0]  s2_y_quotient,
  output logic        s2_y_negative
);

  localparam logic [1:0] KIND_CLUSTER = 2'b01;
  localparam logic [1:0] KIND_MARKER  = 2'b10;
  localparam logic [1:0] KIND_IMPLIED = 2'b11;

  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_write_pointer;
  logic        skid_read_pointer;
  logic        skid_clock0;
  logic        skid_clock1;
  logic [95:0] skid_entry0;
  logic [95:0] skid_entry1;
  logic        s0_valid;
  logic [95:0] s0_word;

  logic        s1_token_sent;
  logic        s1_load;
  logic        s1_clock;
  logic [95:0] s1_word;
  logic [1:0]  s1_kind;
  logic [8:0]  s1_row;
  logic [8:0]  s1_col;
  logic [5:0]  charge [9];

  logic        first_word;
  logic [15:0] current_tag;
  logic        marker_taken;
  logic        pending_valid;
  logic [15:0] pending_tag;

  logic        tag_borrow;
  logic [15:0] tag_delta;
  logic [17:0] step_margin;
  logic        tag_same;
  logic        tag_later;
  logic        tag_older;
  logic        tag_within;
  logic        pending_match;
  logic        word_format_error;
  logic        word_stale;
  logic        word_jump;
  logic [15:0] pending_delta;
  logic        word_take;
  logic        word_new_event;
  logic        needs_token;
  logic        s1_take;
  logic        s1_drop;
  logic        s1_send_token;
  logic        s1_send_word;
  logic        s1_leave;

  logic [9:0]  charge_sum;
  logic [7:0]  right_sum;
  logic [7:0]  left_sum;
  logic [7:0]  lower_sum;
  logic [7:0]  upper_sum;
  logic [8:0]  x_difference;
  logic [7:0]  x_reverse;
  logic [8:0]  y_difference;
  logic [7:0]  y_reverse;
  logic        x_negative;
  logic        y_negative;
  logic [7:0]  x_magnitude;
  logic [7:0]  y_magnitude;
  logic [8:0]  mask;
  logic [2:0]  column_hit;
  logic [2:0]  row_hit;
  logic [1:0]  width;
  logic [1:0]  height;
  logic [4:0]  shape_class;

  logic        s2_full;
  logic        s2_load;
  logic        s2_leave;
  logic        s2_free;
  logic        s2_clock;
  logic [7:0]  s2_x_magnitude;
  logic [7:0]  s2_y_magnitude;

  logic [9:0]  bank_space;
  logic [9:0]  bank_space_next;
  logic        bank_space_free;

  // S0 skid buffer
  assign skid_push = clu_valid & clu_ready;
  assign s0_valid = skid_count != 2'd0;
  assign skid_pop = s1_load;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      clu_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write_pointer <= skid_write_pointer ^ skid_push;
      skid_read_pointer <= skid_read_pointer ^ skid_pop;
      clu_ready <= skid_count_next != 2'd2;
    end
  end

  cpe_clock_gate u_skid_gate0 (
    .clk         (clk),
    .enable      (skid_push & ~skid_write_pointer),
    .test_enable (scan_en),
    .gated_clk   (skid_clock0)
  );

  cpe_clock_gate u_skid_gate1 (
    .clk         (clk),
    .enable      (skid_push & skid_write_pointer),
    .test_enable (scan_en),
    .gated_clk   (skid_clock1)
  );

  always_ff @(posedge skid_clock0) begin
    skid_entry0 <= clu_data;
  end

  always_ff @(posedge skid_clock1) begin
    skid_entry1 <= clu_data;
  end

  assign s0_word = skid_read_pointer ? skid_entry1 : skid_entry0;

  // S1 word register
  assign s1_load = s0_valid & (~s1_valid | s1_leave);

  cpe_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_word <= s0_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_token_sent <= 1'b0;
    end else begin
      s1_valid <= s1_load | (s1_valid & ~s1_leave);
      s1_token_sent <= ~s1_load & (s1_token_sent | s1_send_token);
    end
  end

  assign s1_kind = s1_word[95:94];
  assign s1_tag = s1_word[93:78];
  assign s1_row = s1_word[71:63];
  assign s1_col = s1_word[62:54];

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      charge[k] = s1_word[53 - 6 * k -: 6];
    end
  end

  // Tag distance
  // The step test is formed from the operands beside the subtraction, with the borrow
  // choosing the wrapped case, so it does not wait for the difference.
  assign {tag_borrow, tag_delta} = {1'b0, s1_tag} - {1'b0, current_tag};
  assign step_margin = {2'b00, tag_step} + {2'b00, current_tag} - {2'b00, s1_tag};
  assign tag_within = tag_borrow ? (step_margin[17:16] == 2'b01) : ~step_margin[17];
  assign tag_same = s1_tag == current_tag;
  assign tag_later = ~tag_same & ~tag_delta[15];
  assign tag_older = tag_delta[15];
  assign pending_delta = s1_tag - pending_tag;
  assign pending_match = pending_valid & ~pending_delta[15] & (pending_delta <= tag_step);

  // Tag rules in order
  assign word_format_error = (s1_kind == 2'b00) | (s1_kind == 2'b11) | ((s1_kind == KIND_CLUSTER) & (s1_word[77:72] != 6'd0));
  assign word_stale = ~first_word & ((tag_same & marker_taken) | tag_older);
  assign word_new_event = ~first_word & tag_later & (tag_within | pending_match);
  assign word_jump = ~first_word & tag_later & ~tag_within & ~pending_match;
  assign word_take = first_word | (tag_same & ~marker_taken) | word_new_event;
  // The first word after reset and a confirmed jump always send an implied marker ahead
  assign needs_token = (first_word | (word_new_event & (~marker_taken | (tag_delta != 16'd1) | pending_match)))
                       & ~s1_token_sent;

  // A word whose token has gone is taken whatever the rules say now, because a change of
  // TAG_STEP in between must not strand the token.
  assign s1_take = s1_token_sent | (~word_format_error & word_take);
  assign s1_drop = ~s1_token_sent & (word_format_error | word_stale | word_jump);

  assign s1_send_token = s1_valid & s1_take & needs_token & s2_free;
  assign s1_send_word = s1_valid & s1_take & ~needs_token & s2_free;
  assign s1_leave = (s1_valid & s1_drop) | s1_send_word;

  // Lane tag state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= 1'b1;
      marker_taken <= 1'b0;
      pending_valid <= 1'b0;
    end else if (s1_send_word) begin
      first_word <= 1'b0;
      marker_taken <= s1_kind == KIND_MARKER;
      pending_valid <= 1'b0;
    end else if (s1_valid & s1_drop & ~word_format_error) begin
      pending_valid <= word_jump;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_send_word) begin
      current_tag <= s1_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid & s1_drop & ~word_format_error & word_jump) begin
      pending_tag <= s1_tag;
    end
  end

  // Drop and token counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_error <= 1'b0;
      stale_drop <= 1'b0;
      implied_marker <= 1'b0;
    end else begin
      format_error <= s1_valid & s1_drop & word_format_error;
      stale_drop <= s1_valid & s1_drop & ~word_format_error;
      implied_marker <= s1_send_token;
    end
  end

  // Window sums
  always_comb begin
    charge_sum = 10'd0;
    for (int k = 0; k < 9; k++) begin
      charge_sum = charge_sum + 10'(charge[k]);
    end
  end

  assign right_sum = 8'(charge[2]) + 8'(charge[5]) + 8'(charge[8]);
  assign left_sum = 8'(charge[0]) + 8'(charge[3]) + 8'(charge[6]);
  assign lower_sum = 8'(charge[6]) + 8'(charge[7]) + 8'(charge[8]);
  assign upper_sum = 8'(charge[0]) + 8'(charge[1]) + 8'(charge[2]);

  assign x_difference = {1'b0, right_sum} - {1'b0, left_sum};
  assign x_reverse = left_sum - right_sum;
  assign x_negative = x_difference[8];
  assign x_magnitude = x_negative ? x_reverse : x_difference[7:0];

  assign y_difference = {1'b0, lower_sum} - {1'b0, upper_sum};
  assign y_reverse = upper_sum - lower_sum;
  assign y_negative = y_difference[8];
  assign y_magnitude = y_negative ? y_reverse : y_difference[7:0];

  // Shape class
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      mask[k] = charge[k] > threshold;
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      column_hit[i] = mask[i] | mask[i + 3] | mask[i + 6];
      row_hit[i] = mask[3 * i] | mask[3 * i + 1] | mask[3 * i + 2];
    end
  end

  assign width = 2'(column_hit[0]) + 2'(column_hit[1]) + 2'(column_hit[2]);
  assign height = 2'(row_hit[0]) + 2'(row_hit[1]) + 2'(row_hit[2]);
  assign shape_class = {width, height, mask[4]};

  // S2 register
  assign s2_free = ~s2_full | s2_leave;
  assign s2_empty = ~s2_full;
  assign s2_load = s1_send_token | s1_send_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_full <= 1'b0;
      s2_kind <= 2'b00;
    end else begin
      s2_full <= s2_load | (s2_full & ~s2_leave);
      if (s2_load) begin
        s2_kind <= s1_send_token ? KIND_IMPLIED : s1_kind;
      end
    end
  end

  cpe_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_tag <= s1_tag;
    s2_charge_sum <= charge_sum;
    s2_x_magnitude <= x_magnitude;
    s2_x_negative <= x_negative;
    s2_y_magnitude <= y_magnitude;
    s2_y_negative <= y_negative;
    s2_address <= {shape_class, s1_row[8:7], s1_col[8:7]};
    s2_row <= s1_row;
    s2_col <= s1_col;
  end

  // Slot table request
  // A cluster is offered only with bank space, and not in the cycle that a table
  // access takes, so S3 is free for the access in the next cycle.
  assign s2_valid = s2_full & ((s2_kind != KIND_CLUSTER) | (bank_space_free & ~table_hold));
  assign s2_leave = s2_valid & s2_advance;
  assign s2_forward = s2_leave & s2_keep;
  assign s2_forward_cluster = s2_forward & (s2_kind == KIND_CLUSTER);

  // Bank space
  // The slot table's answer arrives late, so the free flag is prepared for each
  // change of the count and the answer only selects.
  logic bank_space_free_next;

  always_comb begin
    bank_space_next = bank_space;
    bank_space_free_next = bank_space != 10'd0;
    if (bank_free & ~s2_forward_cluster) begin
      bank_space_next = bank_space + 10'd1;
      bank_space_free_next = 1'b1;
    end else if (s2_forward_cluster & ~bank_free) begin
      bank_space_next = bank_space - 10'd1;
      bank_space_free_next = bank_space != 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_space <= 10'd512;
      bank_space_free <= 1'b1;
    end else begin
      bank_space <= bank_space_next;
      bank_space_free <= bank_space_free_next;
    end
  end

  // Divider step 1
  cpe_divider_step u_divider_x1 (
    .remainder_in  ({3'b000, s2_x_magnitude}),
    .divisor       (s2_charge_sum),
    .quotient      (s2_x_quotient),
    .remainder_out (s2_x_remainder)
  );

  cpe_divider_step u_divider_y1 (
    .remainder_in  ({3'b000, s2_y_magnitude}),
    .divisor       (s2_charge_sum),
    .quotient      (s2_y_quotient),
    .remainder_out (s2_y_remainder)
  );

endmodule
