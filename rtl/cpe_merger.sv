// Head event tracking, beat packing and hit output
//
// We keep a registered copy of the slot table's head event, reloaded from the
// next slot in the cycle we pop, so a new head is ready without a lost cycle.
// Each cycle up to four of the head's hits are packed from the prefetch
// buffers into one beat. While the head is incomplete we hold back one known
// hit, so the beat that carries hit_last always has one and only an event
// without hits leaves with an empty mask. Beats go out through an output
// register with a skid register behind it, so hit_ready only reaches those
// registers.
module cpe_merger (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  head_valid,
  input  logic [15:0]           head_tag,
  input  logic [3:0][7:0]       head_count,
  input  logic [3:0]            head_done,
  input  logic [3:0]            head_flags,
  input  logic                  next_valid,
  input  logic [15:0]           next_tag,
  input  logic [3:0][7:0]       next_count,
  input  logic [3:0]            next_done,
  input  logic [3:0]            next_flags,
  output logic                  pop,
  input  logic [3:0][5:0]       words_available,
  input  logic [3:0][3:0]       words_at_least,
  input  logic [3:0][3:0][31:0] words,
  output logic [3:0][2:0]       take,
  output logic                  hit_valid,
  input  logic                  hit_ready,
  output logic [127:0]          hit_data,
  output logic [3:0]            hit_mask,
  output logic                  hit_first,
  output logic                  hit_last,
  output logic [15:0]           hit_tag,
  output logic [3:0]            hit_flags
);

  // Head event copy
  // above[lane][k] is set while more than k hits of the head remain on the
  // lane. We keep it as a thermometer so the packing below needs no adder.
  logic            event_valid;
  logic [15:0]     event_tag;
  logic [3:0]      event_flags;
  logic            event_complete;
  logic            event_started;
  logic [1:0]      first_lane;
  logic [3:0][7:0] taken;
  logic [3:0][4:0] above;

  // Output and skid registers
  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   mask;
    logic         first;
    logic         last;
    logic [15:0]  tag;
    logic [3:0]   flags;
  } beat_t;

  logic         out_valid;
  logic [127:0] out_data;
  logic [3:0]   out_mask;
  logic         out_first;
  logic         out_last;
  logic [15:0]  out_tag;
  logic [3:0]   out_flags;
  logic         skid_valid;
  beat_t        skid_beat;

  // Saturating sum of two thermometer codes of 0 to 4
  function automatic logic [3:0] thermometer_sum(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] a_at_least;
    logic [4:0] b_at_least;
    logic [3:0] sum;

    a_at_least = {a, 1'b1};
    b_at_least = {b, 1'b1};
    sum = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i <= k + 1; i++) begin
        sum[k] = sum[k] | (a_at_least[i] & b_at_least[k+1-i]);
      end
    end
    return sum;
  endfunction

  function automatic logic [2:0] thermometer_count(input logic [3:0] code);
    return {code[3], code[1] & !code[3], (code[0] & !code[1]) | (code[2] & !code[3])};
  endfunction

  // A beat can enter the output stage
  logic go;

  assign go = event_valid && !skid_valid;

  // Keep one hit of the last lane that has one, until the event is complete
  logic [3:0] has_remaining;
  logic [3:0] hold_back;

  assign has_remaining = {above[3][0], above[2][0], above[1][0], above[0][0]};
  assign hold_back[3]  = !event_complete && has_remaining[3];
  assign hold_back[2]  = !event_complete && has_remaining[2] && !has_remaining[3];
  assign hold_back[1]  = !event_complete && has_remaining[1] && (has_remaining[3:2] == 2'b00);
  assign hold_back[0]  = !event_complete && has_remaining[0] && (has_remaining[3:1] == 3'b000);

  // Hits of the head per lane
  logic [3:0][3:0] ready_code;
  logic [3:0]      all_arrived;
  logic [3:0][2:0] remaining_short;

  for (genvar lane = 0; lane < 4; lane++) begin : g_ready
    logic [3:0] available_code;
    logic [3:0] allowed_code;

    assign available_code        = words_at_least[lane];
    assign allowed_code          = hold_back[lane] ? above[lane][4:1] : above[lane][3:0];
    assign ready_code[lane]      = available_code & allowed_code & {4{go}};
    assign all_arrived[lane]     = &(available_code | ~above[lane][3:0]);
    assign remaining_short[lane] = thermometer_count(above[lane][3:0]);
  end

  // Remaining hits fit one beat
  logic [4:0] remaining_sum;
  logic       all_fit;

  assign remaining_sum = 5'(remaining_short[0]) + 5'(remaining_short[1]) +
                         5'(remaining_short[2]) + 5'(remaining_short[3]);
  assign all_fit = !above[0][4] && !above[1][4] && !above[2][4] && !above[3][4] &&
                   (remaining_sum <= 5'd4);

  // Packing order
  // Packing starts at the lane with the most hits of the head left, so a
  // lane that carries most of an event drains first and its bank reads go
  // on while the other lanes fill the later beats. The order is prepared
  // for all four start lanes and the registered start lane selects.
  logic [3:0][4:0][3:0] order_filled;
  logic [3:0][3:0][3:0] ahead_for;
  logic [3:0][3:0][3:0] reach_for;
  logic [3:0][3:0]      reach;
  logic [3:0][3:0]      take_code;
  logic [3:0][4:0]      offset_is;
  logic [3:0]           beat_mask;

  for (genvar start = 0; start < 4; start++) begin : g_order
    assign order_filled[start][0] = '0;

    for (genvar place = 0; place < 4; place++) begin : g_place
      localparam int LANE = (start + place) % 4;

      assign order_filled[start][place+1] = thermometer_sum(order_filled[start][place], ready_code[LANE]);
      assign ahead_for[start][LANE] = order_filled[start][place];
      assign reach_for[start][LANE] = order_filled[start][place+1];
    end
  end

  assign beat_mask = thermometer_sum(thermometer_sum(ready_code[0], ready_code[1]),
                                     thermometer_sum(ready_code[2], ready_code[3]));

  for (genvar lane = 0; lane < 4; lane++) begin : g_take
    logic [3:0] ahead;

    assign ahead       = first_lane[1] ? (first_lane[0] ? ahead_for[3][lane] : ahead_for[2][lane])
                                       : (first_lane[0] ? ahead_for[1][lane] : ahead_for[0][lane]);
    assign reach[lane] = first_lane[1] ? (first_lane[0] ? reach_for[3][lane] : reach_for[2][lane])
                                       : (first_lane[0] ? reach_for[1][lane] : reach_for[0][lane]);

    for (genvar k = 0; k < 4; k++) begin : g_code
      assign take_code[lane][k] = ready_code[lane][k] && !ahead[3-k];
    end

    assign offset_is[lane] = {ahead[3], ahead[2:0] & ~ahead[3:1], !ahead[0]};
    assign take[lane]      = thermometer_count(take_code[lane]);
  end

  // Word select
  logic [127:0] beat_data;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [15:0][31:0] part;
    logic [16:0][31:0] merged;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      for (genvar index = 0; index < 4; index++) begin : g_index
        if (index <= slot) begin : g_used
          assign part[lane*4+index] = (offset_is[lane][slot-index] && reach[lane][slot]) ? words[lane][index] : '0;
        end else begin : g_unused
          assign part[lane*4+index] = '0;
        end
      end
    end

    assign merged[0] = '0;

    for (genvar candidate = 0; candidate < 16; candidate++) begin : g_merge
      assign merged[candidate+1] = merged[candidate] | part[candidate];
    end

    assign beat_data[slot*32 +: 32] = merged[16];
  end

  // Beat decision
  logic beat_last;
  logic beat_valid;

  assign beat_last  = event_complete && all_fit && (all_arrived == 4'b1111);
  assign beat_valid = go && (beat_last || beat_mask[0]);

  assign pop = go && beat_last;

  // Head event update
  // Every count that depends on this cycle's take is prepared for each take
  // value, so the late take only selects. The head counts come late through
  // the slot table's move select, so they are compared with the taken counts
  // plus a constant rather than reduced by them first.
  logic [3:0][7:0] remaining_base;
  logic [3:0][4:0] above_next;
  logic [3:0][4:0] above_after_pop;
  logic [3:0][7:0] taken_next;

  for (genvar lane = 0; lane < 4; lane++) begin : g_update
    logic [4:0] take_is;
    logic [8:0] base_above;
    logic [8:0][8:0] taken_plus;
    logic [7:0] taken_now;
    logic [4:0] lane_above;
    logic [7:0] lane_taken;

    assign take_is              = {take_code[lane][3], take_code[lane][2:0] & ~take_code[lane][3:1], !take_code[lane][0]};
    assign taken_now            = taken[lane];
    assign remaining_base[lane] = head_count[lane] - taken_now;

    for (genvar m = 0; m < 9; m++) begin : g_base
      assign taken_plus[m] = 9'(taken_now) + 9'(m);
      assign base_above[m] = 9'(head_count[lane]) > taken_plus[m];
    end

    always_comb begin
      lane_above = '0;
      lane_taken = '0;
      for (int step = 0; step < 5; step++) begin
        if (take_is[step]) begin
          lane_above = lane_above | base_above[step +: 5];
          lane_taken = lane_taken | (taken_now + 8'(step));
        end
      end
    end

    assign above_next[lane] = lane_above;
    assign taken_next[lane] = lane_taken;

    for (genvar k = 0; k < 5; k++) begin : g_pop
      assign above_after_pop[lane][k] = next_count[lane] > 8'(k);
    end
  end

  // Hits left of the head, a cycle old, for the start lane below
  logic [3:0][7:0] remaining_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      remaining_late <= '0;
    else
      remaining_late <= remaining_base;
  end

  // Start lane of the next cycle
  function automatic logic [1:0] largest(input logic [7:0] value0, input logic [7:0] value1,
                                         input logic [7:0] value2, input logic [7:0] value3);
    logic       low_upper;
    logic       high_upper;
    logic [7:0] low_value;
    logic [7:0] high_value;

    low_upper  = value1 > value0;
    high_upper = value3 > value2;
    low_value  = low_upper ? value1 : value0;
    high_value = high_upper ? value3 : value2;
    return (high_value > low_value) ? {1'b1, high_upper} : {1'b0, low_upper};
  endfunction

  // Both choices come from counts a cycle old, which only moves the start lane.
  logic [1:0] first_lane_next;
  logic [1:0] first_lane_after_pop;

  assign first_lane_next = largest(remaining_late[0], remaining_late[1], remaining_late[2], remaining_late[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_lane_after_pop <= '0;
    else
      first_lane_after_pop <= largest(next_count[0], next_count[1], next_count[2], next_count[3]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid    <= 1'b0;
      event_tag      <= '0;
      event_flags    <= '0;
      event_complete <= 1'b0;
      event_started  <= 1'b0;
      taken          <= '0;
      above          <= '0;
      first_lane     <= '0;
    end else if (pop) begin
      event_valid    <= next_valid;
      event_tag      <= next_tag;
      event_flags    <= next_flags;
      event_complete <= next_done == 4'b1111;
      event_started  <= 1'b0;
      taken          <= '0;
      above          <= above_after_pop;
      first_lane     <= first_lane_after_pop;
    end else begin
      event_valid    <= head_valid;
      event_tag      <= head_tag;
      event_flags    <= head_flags;
      event_complete <= head_done == 4'b1111;
      event_started  <= event_started || beat_valid;
      taken          <= taken_next;
      above          <= above_next;
      first_lane     <= first_lane_next;
    end
  end

  // Output stage
  logic  out_free;
  logic  out_load;
  logic  skid_load;
  beat_t beat;
  logic  out_clk;
  logic  skid_clk;

  assign beat.data  = beat_data;
  assign beat.mask  = beat_mask;
  assign beat.first = !event_started;
  assign beat.last  = beat_last;
  assign beat.tag   = event_tag;
  assign beat.flags = event_flags;

  assign out_free  = !out_valid || hit_ready;
  assign out_load  = out_free && (skid_valid || beat_valid);
  assign skid_load = !out_free && beat_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid || beat_valid;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || beat_valid;
    end
  end

  cpe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The side fields are reset so that no hit_* control output is unknown
  // after reset. The words are qualified by hit_mask and take no reset.
  beat_t out_next;

  assign out_next = skid_valid ? skid_beat : beat;

  always_ff @(posedge out_clk) begin
    out_data <= out_next.data;
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_mask  <= '0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_tag   <= '0;
      out_flags <= '0;
    end else begin
      out_mask  <= out_next.mask;
      out_first <= out_next.first;
      out_last  <= out_next.last;
      out_tag   <= out_next.tag;
      out_flags <= out_next.flags;
    end
  end

  cpe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= beat;
  end

  assign hit_valid = out_valid;
  assign hit_data  = out_data;
  assign hit_mask  = out_mask;
  assign hit_first = out_first;
  assign hit_last  = out_last;
  assign hit_tag   = out_tag;
  assign hit_flags = out_flags;

`ifndef SYNTHESIS
  // Output event framing
  logic        inside_event;
  logic [15:0] inside_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inside_event <= 1'b0;
      inside_tag   <= '0;
    end else if (hit_valid && hit_ready) begin
      inside_event <= !hit_last;
      inside_tag   <= hit_tag;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_take_check
    take_within_available: assert property (
      @(posedge clk) disable iff (!rst_n)
      6'(take[lane]) <= words_available[lane])
      else $error("lane %0d take %0d with %0d available", lane, take[lane], words_available[lane]);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_pop_check
    pop_takes_all: assert property (
      @(posedge clk) disable iff (!rst_n)
      pop |-> (8'(take[lane]) == remaining_base[lane]))
      else $error("pop with head hits unsent on lane %0d", lane);
  end

  first_opens_event: assert property (
    @(posedge clk) disable iff (!rst_n)
    (hit_valid && hit_ready) |-> (hit_first == !inside_event))
    else $error("hit_first %0b inside an event %0b", hit_first, inside_event);

  beats_of_one_event: assert property (
    @(posedge clk) disable iff (!rst_n)
    (hit_valid && hit_ready && inside_event) |-> (hit_tag == inside_tag))
    else $error("tag %h within event %h", hit_tag, inside_tag);

  mask_filled_from_zero: assert property (
    @(posedge clk) disable iff (!rst_n)
    hit_valid |-> ((hit_mask inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}) ||
                   ((hit_mask == 4'b0000) && hit_first && hit_last)))
    else $error("mask %b first %0b last %0b", hit_mask, hit_first, hit_last);

  output_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    (hit_valid && !hit_ready) |=> (hit_valid && $stable({hit_data, hit_mask, hit_first, hit_last, hit_tag, hit_flags})))
    else $error("hit outputs changed while hit_ready was low");
`endif

endmodule
