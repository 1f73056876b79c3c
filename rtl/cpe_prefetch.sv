// Prefetch reader and buffer of one hit bank
//
// We read the bank's port B one word a cycle in write order, only at entries
// below the lane's committed pointer and only while the 24-word buffer has
// room for the word, counting reads still in flight. The merger sees the
// oldest four words and removes up to four a cycle. They come from a
// registered front of one word per column, refilled from a 20-word store
// behind it, so no select by the head pointer reaches the merger. A word
// arriving from the bank is shown in the same cycle when fewer than four are
// stored, so an event's last hit costs no extra cycle on its way to the
// merger.
module cpe_prefetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [9:0]       commit_pointer,
  output logic             read_enable,
  output logic [8:0]       read_address,
  input  logic [31:0]      read_data,
  output logic             bank_free,
  output logic [5:0]       words_available,
  output logic [3:0]       words_at_least,
  output logic [3:0][31:0] words,
  input  logic [2:0]       take
);

  localparam int WORDS = 24;
  localparam int DEPTH = WORDS - 4;
  localparam int ROWS  = DEPTH / 4;

  logic [9:0]  read_pointer;
  logic        read_pending;
  logic        read_arriving;
  logic        issue;
  logic [5:0]  reserved;
  logic [5:0]  available;
  logic [3:0]  at_least;
  logic [3:0]  held;
  logic [4:0]  head;
  logic [4:0]  tail;
  logic [31:0] store [DEPTH];

  function automatic logic [4:0] wrap(input logic [5:0] entry);
    return (entry >= 6'(DEPTH)) ? 5'(entry - 6'(DEPTH)) : entry[4:0];
  endfunction

  // Read issue
  assign issue = (read_pointer != commit_pointer) && (reserved != 6'(WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      read_enable   <= 1'b0;
      read_pending  <= 1'b0;
      read_arriving <= 1'b0;
    end else begin
      read_pointer  <= read_pointer + 10'(issue);
      read_enable   <= issue;
      read_pending  <= read_enable;
      read_arriving <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= read_pointer[8:0];
    end
  end

  assign bank_free = read_enable;

  // Occupancy
  // reserved counts every word read or being read and not yet taken, so it
  // bounds the stored words at the edge where the oldest read lands. The
  // merger's take arrives late, so each count is prepared for every take
  // value and the take only selects. held is the thermometer of the stored
  // words alone, without the word arriving in this cycle.
  logic [4:0] take_is;
  logic [5:0] reserved_next;
  logic [5:0] available_next;
  logic [4:0] head_next;
  logic [3:0] at_least_next;
  logic [3:0] held_next;
  logic [5:0] available_step [5];

  always_comb begin
    take_is        = 5'b00001 << take;
    reserved_next  = '0;
    available_next = '0;
    head_next      = '0;
    at_least_next  = '0;
    held_next      = '0;
    for (int step = 0; step < 5; step++) begin
      available_step[step] = available + 6'(read_pending) - 6'(step);
      if (take_is[step]) begin
        reserved_next  = reserved_next | (reserved + 6'(issue) - 6'(step));
        available_next = available_next | available_step[step];
        head_next      = head_next | wrap(6'(head) + 6'(step));
        for (int k = 0; k < 4; k++)
          at_least_next[k] = at_least_next[k] | (available_step[step] > 6'(k));
        for (int k = 0; k < 4; k++)
          held_next[k] = held_next[k] | (available > 6'(k + step));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved  <= '0;
      available <= '0;
      at_least  <= '0;
      held      <= '0;
      head      <= '0;
      tail      <= '0;
    end else begin
      reserved  <= reserved_next;
      available <= available_next;
      at_least  <= at_least_next;
      held      <= held_next;
      head      <= head_next;
      tail      <= wrap(6'(tail) + 6'(read_arriving));
    end
  end

  // The merger also gets the count as a thermometer, which keeps the compares out of its
  // packing paths.
  assign words_available = available;
  assign words_at_least  = at_least;

  // Buffer entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [31:0] entry_word;

    assign entry_load = read_arriving && (tail == 5'(entry));

    cpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= read_data;
    end

    assign store[entry] = entry_word;
  end

  // Next word of each column
  // Entry n sits in row n / 4 and column n mod 4, so the word after a front
  // word in its column is one row further on. The store also keeps the
  // front's words until later arrivals overwrite them. A word four or more
  // places behind the head is never overwritten, because the buffer holds at
  // most 24 words.
  logic [3:0][31:0] column_word;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [3:0] row_step;
    logic [2:0] row;

    assign row_step = 4'(head[4:2]) + 4'd1 + 4'(column < int'(head[1:0]));
    assign row      = (row_step >= 4'(ROWS)) ? 3'(row_step - 4'(ROWS)) : row_step[2:0];

    always_comb begin
      column_word[column] = store[column];
      for (int index = 1; index < ROWS; index++)
        if (row == 3'(index))
          column_word[column] = store[column + 4 * index];
    end
  end

  // Registered front
  // Front register c holds the oldest word of column c, which stands at
  // position (c - head) mod 4. When the merger takes it, the register loads
  // the next word of its column, from the store or the arriving word. That
  // word does not depend on the take, so the late take only enables the load.
  logic [3:0][31:0] front;
  logic [5:0]       stored_words;

  assign stored_words = available - 6'(read_arriving);

  for (genvar column = 0; column < 4; column++) begin : g_front
    logic [1:0]  position;
    logic        from_arriving;
    logic        column_load;
    logic        column_clk;
    logic [31:0] column_next;

    assign position      = 2'(column) - head[1:0];
    assign from_arriving = (stored_words == 6'(position)) || (stored_words == 6'(position) + 6'd4);
    assign column_next   = from_arriving ? read_data : column_word[column];
    assign column_load   = (take > 3'(position)) || (read_arriving && (stored_words == 6'(position)));

    cpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_load),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      front[column] <= column_next;
    end
  end

  // Words in age order
  // head_column is a one-hot copy of head mod 4 in its own register, so the
  // merger's words pass one AND-OR behind a register instead of behind the
  // head's decode.
  logic [3:0] head_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_column <= 4'b0001;
    else
      head_column <= 4'b0001 << head_next[1:0];
  end

  // The arriving word is the first one not yet stored
  for (genvar position = 0; position < 4; position++) begin : g_words
    logic [3:0]  rotation;
    logic [31:0] oldest;

    assign rotation = 4'({head_column, head_column} >> (4 - position));

    always_comb begin
      oldest = '0;
      for (int column = 0; column < 4; column++)
        oldest = oldest | ({32{rotation[column]}} & front[column]);
    end

    assign words[position] = held[position] ? oldest : read_data;
  end

`ifndef SYNTHESIS
  logic [9:0] presented_pointer;

  assign presented_pointer = read_pointer - 10'd1;

  read_below_commit: assert property (
    @(posedge clk) disable iff (!rst_n)
    read_enable |-> ((10'(commit_pointer - presented_pointer) != 10'd0) &&
                     (10'(commit_pointer - presented_pointer) <= 10'd512)))
    else $error("port B read at %0d, committed pointer %0d", presented_pointer, commit_pointer);

  take_within_available: assert property (
    @(posedge clk) disable iff (!rst_n)
    6'(take) <= available)
    else $error("take %0d with %0d words available", take, available);

  at_least_matches: assert property (
    @(posedge clk) disable iff (!rst_n)
    at_least == {available > 6'd3, available > 6'd2, available > 6'd1, available > 6'd0})
    else $error("thermometer %b with %0d words available", at_least, available);

  held_matches: assert property (
    @(posedge clk) disable iff (!rst_n)
    held == {stored_words > 6'd3, stored_words > 6'd2, stored_words > 6'd1, stored_words > 6'd0})
    else $error("stored thermometer %b with %0d words stored", held, stored_words);

  // Reference queue of the stored words, oldest first
  logic [31:0] expected [WORDS];

  always_ff @(posedge clk) begin
    for (int place = 0; place < WORDS; place++) begin
      if (place + int'(take) < int'(stored_words))
        expected[place] <= expected[place + int'(take)];
      else
        expected[place] <= read_data;
    end
  end

  for (genvar position = 0; position < 4; position++) begin : g_word_check
    word_matches_queue: assert property (
      @(posedge clk) disable iff (!rst_n)
      (6'(position) < stored_words) |-> (words[position] == expected[position]))
      else $error("word %0d is %h, expected %h", position, words[position], expected[position]);
  end

  for (genvar position = 4; position < WORDS; position++) begin : g_store_check
    store_matches_queue: assert property (
      @(posedge clk) disable iff (!rst_n)
      (6'(position) < stored_words) |-> (store[(int'(head) + position) % DEPTH] == expected[position]))
      else $error("stored word %0d is %h, expected %h", position,
                  store[(int'(head) + position) % DEPTH], expected[position]);
  end

  head_column_matches: assert property (
    @(posedge clk) disable iff (!rst_n)
    head_column == 4'(4'b0001 << head[1:0]))
    else $error("head column %b with head %0d", head_column, head);

  buffer_bounded: assert property (
    @(posedge clk) disable iff (!rst_n)
    (reserved <= 6'(WORDS)) && (available <= reserved) && (head < 5'(DEPTH)) && (tail < 5'(DEPTH)))
    else $error("buffer count out of range");
`endif

endmodule
