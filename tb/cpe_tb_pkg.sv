// Reference functions and event records of the colyton_cpe testbench
`ifndef CPE_TB_PKG_SV
`define CPE_TB_PKG_SV

package cpe_tb_pkg;

  localparam logic [1:0] KIND_CLUSTER = 2'b01;
  localparam logic [1:0] KIND_MARKER = 2'b10;

  localparam logic [7:0] NODE = 8'h01;
  localparam logic [1:0] OP_FETCH = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_UNKNOWN = 2'b11;
  localparam logic [1:0] STATUS_ACCEPTED = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0002;
  localparam logic [15:0] ADDRESS_TAG_STEP = 16'h0003;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [31:0] ID_VALUE = 32'h4350_4531;

  localparam int COUNTER_FORMAT = 0;
  localparam int COUNTER_STALE = 1;
  localparam int COUNTER_TRUNC = 2;
  localparam int COUNTER_IMPLIED = 3;

  localparam int LATENCY_LIMIT = 14;

  // Request to the ring master
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] op;
    logic [15:0] address;
    logic [31:0] data;
    logic [63:0] frame;
    logic [3:0] length;
    logic [7:0] idle;
  } ring_request_t;

  // Hit as expected, with the value it takes from the old table entry while that entry changes
  typedef struct packed {
    logic [95:0] word;
    logic [8:0] address;
    logic [31:0] alternative;
    logic [31:0] value;
  } expected_hit_t;

  // Tag order modulo 2^16
  function automatic bit tag_later(logic [15:0] b, logic [15:0] a);
    logic [15:0] difference;
    difference = b - a;
    return difference != 16'd0 && difference < 16'h8000;
  endfunction

  function automatic logic [15:0] counter_address(int lane, int counter);
    return 16'h0010 + 16'(4 * lane) + 16'(counter);
  endfunction

  function automatic logic [15:0] table_register(int lane, logic [8:0] entry);
    return 16'h1000 + 16'(512 * lane) + {7'd0, entry};
  endfunction

  function automatic int charge(logic [95:0] word, int k);
    return int'(word[53 - 6 * k -: 6]);
  endfunction

  // Shape class and position bin
  function automatic logic [8:0] table_address(logic [95:0] word, logic [5:0] threshold);
    bit row_used [3];
    bit column_used [3];
    int width;
    int height;
    bit seed;
    logic [4:0] shape;
    logic [3:0] position_bin;
    width = 0;
    height = 0;
    for (int r = 0; r < 3; r++) begin
      row_used[r] = 1'b0;
      column_used[r] = 1'b0;
    end
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        if (charge(word, 3 * r + c) > int'(threshold)) begin
          row_used[r] = 1'b1;
          column_used[c] = 1'b1;
        end
      end
    end
    for (int i = 0; i < 3; i++) begin
      width += int'(column_used[i]);
      height += int'(row_used[i]);
    end
    seed = charge(word, 4) > int'(threshold);
    shape = {2'(width), 2'(height), seed};
    position_bin = {word[71:70], word[62:61]};
    return {shape, position_bin};
  endfunction

  function automatic int fraction(int difference, int sum);
    int magnitude;
    if (sum == 0) begin
      return 0;
    end
    magnitude = (32 * (difference < 0 ? -difference : difference)) / sum;
    return difference < 0 ? -magnitude : magnitude;
  endfunction

  // Corrected hit word of one cluster
  function automatic logic [31:0] hit_word(int lane, logic [95:0] word, logic [31:0] entry, bit enable);
    int q [9];
    int sum;
    int dx;
    int dy;
    int row;
    int column;
    int x;
    int y;
    int x_offset;
    int y_offset;
    logic [1:0] error;
    bit clipped;
    sum = 0;
    for (int k = 0; k < 9; k++) begin
      q[k] = charge(word, k);
      sum += q[k];
    end
    dx = q[2] + q[5] + q[8] - q[0] - q[3] - q[6];
    dy = q[6] + q[7] + q[8] - q[0] - q[1] - q[2];
    row = int'(word[71:63]);
    column = int'(word[62:54]);
    x_offset = enable ? int'($signed(entry[29:15])) : 0;
    y_offset = enable ? int'($signed(entry[14:0])) : 0;
    error = enable ? entry[31:30] : 2'd0;
    x = 32 * column + fraction(dx, sum) + x_offset;
    y = 32 * row + fraction(dy, sum) + y_offset;
    clipped = 1'b0;
    if (x < 0) begin
      x = 0;
      clipped = 1'b1;
    end
    if (x > 16383) begin
      x = 16383;
      clipped = 1'b1;
    end
    if (y < 0) begin
      y = 0;
      clipped = 1'b1;
    end
    if (y > 16383) begin
      y = 16383;
      clipped = 1'b1;
    end
    if (clipped || sum == 0) begin
      error = 2'd3;
    end
    return {2'(lane), error, 14'(x), 14'(y)};
  endfunction

  function automatic logic [95:0] cluster_word(logic [15:0] tag, logic [8:0] row, logic [8:0] column, logic [53:0] charges);
    return {KIND_CLUSTER, tag, 6'd0, row, column, charges};
  endfunction

  function automatic logic [95:0] marker_word(logic [15:0] tag, logic [77:0] filler);
    return {KIND_MARKER, tag, filler};
  endfunction

  function automatic bit shape_valid(logic [4:0] shape);
    if (shape[4:3] == 2'd0 || shape[2:1] == 2'd0) begin
      return shape == 5'd0;
    end
    return 1'b1;
  endfunction

  // Stimulus source: pseudo-random numbers, reproducible for a seed, and the words built from them
  class cpe_tb_stimulus;
    logic [63:0] state;
    int charge_low;
    int charge_high;
    int edge_percent;
    int zero_percent;
    int failures;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(seed);
      charge_low = 63;
      charge_high = 0;
      edge_percent = 10;
      zero_percent = 30;
      failures = 0;
      for (int i = 0; i < 8; i++) begin
        void'(random32());
      end
    endfunction

    function logic [31:0] random32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // Nine charges that give the shape class at the threshold
    function logic [53:0] charges(logic [4:0] shape, logic [5:0] threshold);
      int width;
      int height;
      int columns [3];
      int rows [3];
      bit mask [9];
      bit row_used [3];
      bit column_used [3];
      int used_rows;
      int used_columns;
      int swap;
      int other;
      int q;
      int low_limit;
      int high_floor;
      logic [53:0] result;
      width = int'(shape[4:3]);
      height = int'(shape[2:1]);
      low_limit = int'(threshold) < charge_low ? int'(threshold) : charge_low;
      high_floor = int'(threshold) + 1 > charge_high ? int'(threshold) + 1 : charge_high;
      for (int attempt = 0; attempt < 200; attempt++) begin
        for (int i = 0; i < 3; i++) begin
          columns[i] = i;
          rows[i] = i;
        end
        for (int i = 2; i > 0; i--) begin
          other = range(0, i);
          swap = columns[i];
          columns[i] = columns[other];
          columns[other] = swap;
          other = range(0, i);
          swap = rows[i];
          rows[i] = rows[other];
          rows[other] = swap;
        end
        for (int k = 0; k < 9; k++) begin
          mask[k] = 1'b0;
        end
        if (width > 0 && height > 0) begin
          for (int i = 0; i < (width > height ? width : height); i++) begin
            mask[3 * rows[i % height] + columns[i % width]] = 1'b1;
          end
          for (int r = 0; r < height; r++) begin
            for (int c = 0; c < width; c++) begin
              if (chance(30)) begin
                mask[3 * rows[r] + columns[c]] = 1'b1;
              end
            end
          end
        end
        mask[4] = shape[0];
        for (int i = 0; i < 3; i++) begin
          row_used[i] = 1'b0;
          column_used[i] = 1'b0;
        end
        for (int r = 0; r < 3; r++) begin
          for (int c = 0; c < 3; c++) begin
            if (mask[3 * r + c]) begin
              row_used[r] = 1'b1;
              column_used[c] = 1'b1;
            end
          end
        end
        used_rows = int'(row_used[0]) + int'(row_used[1]) + int'(row_used[2]);
        used_columns = int'(column_used[0]) + int'(column_used[1]) + int'(column_used[2]);
        if (used_rows == height && used_columns == width) begin
          for (int k = 0; k < 9; k++) begin
            if (mask[k]) begin
              q = range(high_floor, 63);
            end else if (chance(40)) begin
              q = 0;
            end else begin
              q = range(0, low_limit);
            end
            result[53 - 6 * k -: 6] = 6'(q);
          end
          return result;
        end
      end
      failures++;
      return 54'd0;
    endfunction

    function logic [95:0] cluster_at(logic [15:0] tag, logic [8:0] entry, logic [5:0] threshold);
      logic [8:0] row;
      logic [8:0] column;
      logic [53:0] window;
      row = {entry[3:2], 7'(random32())};
      column = {entry[1:0], 7'(random32())};
      if (chance(edge_percent)) begin
        row[6:0] = chance(50) ? 7'd0 : 7'd127;
      end
      if (chance(edge_percent)) begin
        column[6:0] = chance(50) ? 7'd0 : 7'd127;
      end
      if (entry[8:4] == 5'd0 && chance(zero_percent)) begin
        window = 54'd0;
      end else begin
        window = charges(entry[8:4], threshold);
      end
      return cluster_word(tag, row, column, window);
    endfunction

    // Table address of a valid shape class
    function logic [8:0] entry();
      logic [4:0] shape;
      do begin
        shape = 5'(random32());
      end while (!shape_valid(shape));
      return {shape, 4'(random32())};
    endfunction

    // Offsets mostly small, some large enough to clip
    function logic [31:0] table_entry();
      int x_offset;
      int y_offset;
      x_offset = chance(85) ? range(-70, 70) : range(-16384, 16383);
      y_offset = chance(85) ? range(-70, 70) : range(-16384, 16383);
      return {2'(random32()), 15'(x_offset), 15'(y_offset)};
    endfunction

    function logic [95:0] marker(logic [15:0] tag);
      return marker_word(tag, {14'(random32()), random32(), random32()});
    endfunction

    // Kind 00, kind 11, or a cluster with reserved bits set
    function logic [95:0] bad_word(int variety, logic [15:0] tag);
      logic [95:0] word;
      word = {random32(), random32(), random32()};
      word[93:78] = tag;
      case (variety)
        0: word[95:94] = 2'b00;
        1: word[95:94] = 2'b11;
        default: begin
          word[95:94] = KIND_CLUSTER;
          word[77:72] = 6'(range(1, 63));
        end
      endcase
      return word;
    endfunction
  endclass

  // One event as the scoreboard expects it at the hit port
  class cpe_tb_event;
    logic [15:0] tag;
    bit closed [4];
    bit implied [4];
    bit truncated [4];
    bit flag_free [4];
    int count [4];
    expected_hit_t hits [4][$];
    int taken [4];
    bit loose;
    bit closing_seen;
    int last_marker_cycle;
    bit latency_armed;
    bit ready_dropped;
    bit first_out;
    logic [3:0] first_flags;

    function new(logic [15:0] event_tag);
      tag = event_tag;
      for (int lane = 0; lane < 4; lane++) begin
        closed[lane] = 1'b0;
        implied[lane] = 1'b0;
        truncated[lane] = 1'b0;
        flag_free[lane] = 1'b0;
        count[lane] = 0;
        taken[lane] = 0;
      end
      loose = 1'b0;
      closing_seen = 1'b0;
      last_marker_cycle = 0;
      latency_armed = 1'b0;
      ready_dropped = 1'b0;
      first_out = 1'b0;
      first_flags = 4'd0;
    endfunction

    function bit complete();
      return closed[0] && closed[1] && closed[2] && closed[3];
    endfunction

    function logic [3:0] flags();
      logic [3:0] value;
      for (int lane = 0; lane < 4; lane++) begin
        value[lane] = implied[lane] || truncated[lane];
      end
      return value;
    endfunction

    function logic [3:0] free_bits();
      logic [3:0] value;
      for (int lane = 0; lane < 4; lane++) begin
        value[lane] = flag_free[lane];
      end
      return value;
    endfunction

    function int total_hits();
      return hits[0].size() + hits[1].size() + hits[2].size() + hits[3].size();
    endfunction
  endclass

endpackage

`endif
