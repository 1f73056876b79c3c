// Self-checking top-level testbench of colyton_cpe
`include "tb/cpe_tb_pkg.sv"

module colyton_cpe_tb;
  import cpe_tb_pkg::*;

  // Slots of the design, kept equal to the default in rtl/colyton_cpe.sv
  parameter int SLOTS = 12;

  // Ports of the design
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] clu_valid = 4'd0;
  logic [95:0] clu_data [4];
  wire [3:0] clu_ready;
  wire hit_valid;
  logic hit_ready = 1'b0;
  wire [127:0] hit_data;
  wire [3:0] hit_mask;
  wire hit_first;
  wire hit_last;
  wire [15:0] hit_tag;
  wire [3:0] hit_flags;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  colyton_cpe dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .clu0_valid(clu_valid[0]),
    .clu0_ready(clu_ready[0]),
    .clu0_data(clu_data[0]),
    .clu1_valid(clu_valid[1]),
    .clu1_ready(clu_ready[1]),
    .clu1_data(clu_data[1]),
    .clu2_valid(clu_valid[2]),
    .clu2_ready(clu_ready[2]),
    .clu2_data(clu_data[2]),
    .clu3_valid(clu_valid[3]),
    .clu3_ready(clu_ready[3]),
    .clu3_data(clu_data[3]),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .hit_mask(hit_mask),
    .hit_first(hit_first),
    .hit_last(hit_last),
    .hit_tag(hit_tag),
    .hit_flags(hit_flags),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 8.333;
  real ring_period = 50.0;
  real core_drive_delay = 0.7;
  real core_sample_lead = 0.4;
  real ring_drive_delay = 3.0;
  real ring_sample_lead = 3.0;
  bit clocks_running = 1'b0;
  int cycle_limit = 40000;

  // Results
  logic [15:0] latency_tags_measured [$];
  bit output_in_event = 1'b0;
  event ring_last_byte;
  int error_count = 0;
  int cycle = 0;
  int ring_cycle = 0;
  int latency_max = 0;
  int latency_events = 0;
  int latency_misses = 0;
  int case_latency_worst = 0;
  int beats_seen = 0;
  int events_seen = 0;
  int loose_events_seen = 0;
  int unsure_events = 0;
  int hits_seen = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  cpe_tb_stimulus stimulus;

  function automatic logic [31:0] random32();
    return stimulus.random32();
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  // Clocks, with inputs driven after the rising edge and outputs sampled just before it
  initial begin : core_clock_loop
    wait (clocks_running);
    #(1.3);
    forever begin
      core_clk = 1'b1;
      #(core_drive_delay);
      core_drive();
      #(core_period / 2.0 - core_drive_delay);
      core_clk = 1'b0;
      #(core_period / 2.0 - core_sample_lead);
      core_sample();
      #(core_sample_lead);
    end
  end

  initial begin : ring_clock_loop
    wait (clocks_running);
    #(17.77);
    forever begin
      ring_clk = 1'b1;
      #(ring_drive_delay);
      ring_drive();
      #(ring_period / 2.0 - ring_drive_delay);
      ring_clk = 1'b0;
      #(ring_period / 2.0 - ring_sample_lead);
      ring_sample();
      #(ring_sample_lead);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Register and table model

  bit control_value = 1'b1;
  logic [5:0] threshold_value = 6'd4;
  logic [15:0] tag_step_value = 16'd64;
  int counter_value [4][4];
  int stale_slack [4];
  logic [31:0] table_value [4][512];
  bit table_known [4][512];
  logic [31:0] table_old_value [4][512];
  bit table_changing [4][512];
  bit status_known = 1'b0;
  bit uncertain_valid = 1'b0;
  logic [15:0] uncertain_address = 16'd0;
  logic [31:0] status_value = 32'd0;

  function automatic void registers_to_reset_values();
    control_value = 1'b1;
    threshold_value = 6'd4;
    tag_step_value = 16'd64;
    for (int lane = 0; lane < 4; lane++) begin
      stale_slack[lane] = 0;
      for (int counter = 0; counter < 4; counter++) begin
        counter_value[lane][counter] = 0;
      end
    end
  endfunction

  function automatic void count_drop(int lane, int counter);
    if (counter_value[lane][counter] < 65535) begin
      counter_value[lane][counter]++;
    end
  endfunction

  function automatic logic [31:0] register_expected(logic [15:0] address, output bit known);
    int lane;
    known = !(uncertain_valid && address == uncertain_address);
    if (!known) begin
      return 32'd0;
    end
    if (address == ADDRESS_ID) begin
      return ID_VALUE;
    end
    if (address == ADDRESS_CONTROL) begin
      return {31'd0, control_value};
    end
    if (address == ADDRESS_THRESHOLD) begin
      return {26'd0, threshold_value};
    end
    if (address == ADDRESS_TAG_STEP) begin
      return {16'd0, tag_step_value};
    end
    if (address == ADDRESS_STATUS) begin
      known = status_known;
      return status_value;
    end
    if (address >= 16'h0010 && address <= 16'h001F) begin
      lane = int'(address[3:2]);
      if (address[1:0] == 2'(COUNTER_STALE) && stale_slack[lane] != 0) begin
        known = 1'b0;
      end
      return 32'(counter_value[lane][address[1:0]]);
    end
    if (address >= 16'h1000 && address <= 16'h17FF) begin
      lane = int'(address[10:9]);
      known = table_known[lane][address[8:0]] && !table_changing[lane][address[8:0]];
      return table_value[lane][address[8:0]];
    end
    return 32'd0;
  endfunction

  function automatic void register_write(logic [15:0] address, logic [31:0] data);
    int lane;
    if (address == ADDRESS_CONTROL) begin
      control_value = data[0];
    end else if (address == ADDRESS_THRESHOLD) begin
      threshold_value = data[5:0];
    end else if (address == ADDRESS_TAG_STEP) begin
      tag_step_value = data[15:0];
    end else if (address >= 16'h0010 && address <= 16'h001F) begin
      lane = int'(address[3:2]);
      counter_value[lane][address[1:0]] = 0;
      if (address[1:0] == 2'(COUNTER_STALE)) begin
        stale_slack[lane] = 0;
      end
    end else if (address >= 16'h1000 && address <= 16'h17FF) begin
      lane = int'(address[10:9]);
      table_write_model(lane, address[8:0], data);
    end
  endfunction

  // Entries written during traffic: clusters in flight may take either value until the next frame ends
  int changing_lane [$];
  int changing_entry [$];

  function automatic void table_write_model(int lane, logic [8:0] entry, logic [31:0] data);
    if (table_known[lane][entry] && table_value[lane][entry] != data) begin
      table_old_value[lane][entry] = table_value[lane][entry];
      table_changing[lane][entry] = 1'b1;
      changing_lane.push_back(lane);
      changing_entry.push_back(int'(entry));
      mark_hits_changing(lane, entry, data);
    end
    table_value[lane][entry] = data;
    table_known[lane][entry] = 1'b1;
  endfunction

  function automatic void table_changes_settled();
    while (changing_lane.size() > 0) begin
      table_changing[changing_lane[0]][changing_entry[0]] = 1'b0;
      void'(changing_lane.pop_front());
      void'(changing_entry.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Scoreboard: tag rules of S1, slot rules of S2, events in tag order

  bit lane_started [4];
  logic [15:0] lane_tag [4];
  bit lane_marker [4];
  bit lane_pending [4];
  logic [15:0] lane_pending_tag [4];
  bit lane_s2_valid [4];
  logic [15:0] lane_s2_tag [4];
  cpe_tb_event events [$];
  bit newest_valid = 1'b0;
  logic [15:0] newest_tag = 16'd0;
  bit reference_valid = 1'b0;
  logic [15:0] reference_tag = 16'd0;
  bit words_in_flight = 1'b0;

  // After a core reset in mid-traffic, events older than the latest first tag depend on timing
  bit loose_active = 1'b0;
  bit loose_limit_valid = 1'b0;
  logic [15:0] loose_limit = 16'd0;
  bit loose_seen [4];
  logic [15:0] loose_first [4];

  function automatic void model_lanes_clear();
    for (int lane = 0; lane < 4; lane++) begin
      lane_started[lane] = 1'b0;
      lane_tag[lane] = 16'd0;
      lane_marker[lane] = 1'b0;
      lane_pending[lane] = 1'b0;
      lane_pending_tag[lane] = 16'd0;
      lane_s2_valid[lane] = 1'b0;
      lane_s2_tag[lane] = 16'd0;
      loose_seen[lane] = 1'b0;
      loose_first[lane] = 16'd0;
    end
    s2_clear();
  endfunction

  function automatic bit tag_is_loose(logic [15:0] tag);
    if (!loose_active) begin
      return 1'b0;
    end
    if (!loose_limit_valid) begin
      return 1'b1;
    end
    return tag_later(loose_limit, tag);
  endfunction

  function automatic cpe_tb_event find_event(logic [15:0] tag);
    foreach (events[i]) begin
      if (events[i].tag == tag) begin
        return events[i];
      end
    end
    return null;
  endfunction

  function automatic cpe_tb_event insert_loose_event(logic [15:0] tag);
    cpe_tb_event record;
    int position;
    record = new(tag);
    record.loose = 1'b1;
    position = events.size();
    foreach (events[i]) begin
      if (tag_later(events[i].tag, tag)) begin
        position = i;
        break;
      end
    end
    events.insert(position, record);
    return record;
  endfunction

  function automatic expected_hit_t expected_hit(int lane, logic [95:0] word);
    expected_hit_t hit;
    logic [8:0] entry;
    entry = table_address(word, threshold_value);
    hit.address = entry;
    hit.word = word;
    if (control_value && !table_known[lane][entry]) begin
      fail($sformatf("stimulus on lane %0d uses table entry %0d, which was never loaded", lane, entry));
    end
    hit.value = hit_word(lane, word, table_value[lane][entry], control_value);
    hit.alternative = hit.value;
    if (control_value && table_changing[lane][entry]) begin
      hit.alternative = hit_word(lane, word, table_old_value[lane][entry], control_value);
    end
    return hit;
  endfunction

  function automatic void mark_hits_changing(int lane, logic [8:0] entry, logic [31:0] data);
    foreach (events[i]) begin
      for (int h = events[i].taken[lane]; h < events[i].hits[lane].size(); h++) begin
        if (events[i].hits[lane][h].address == entry) begin
          events[i].hits[lane][h].alternative = hit_word(lane, events[i].hits[lane][h].word, data, 1'b1);
        end
      end
    end
    foreach (s2_queue[lane][i]) begin
      if (s2_queue[lane][i].kind == KIND_CLUSTER && s2_queue[lane][i].hit.address == entry) begin
        s2_queue[lane][i].hit.alternative = hit_word(lane, s2_queue[lane][i].word, data, 1'b1);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // S2 and the slot table

  // A word reaches S2 three cycles after its transfer, and a word with a new tag waits there while
  // every slot is held. A slot frees in the cycle after its last beat shows on the hit port. The port
  // hides some pops (a last beat held in the merger's skid register) and some cycles in S2, so a new
  // tag whose order against a later one rests on those cycles is checked loosely.
  localparam logic [1:0] KIND_TOKEN = 2'b11;
  localparam int S2_DELAY = 3;
  localparam int ORDER_WINDOW = 4;

  typedef struct {
    logic [1:0] kind;
    logic [15:0] tag;
    logic [95:0] word;
    expected_hit_t hit;
    int taken_cycle;
    int ready;
  } s2_item_t;

  s2_item_t s2_queue [4][$];
  int s2_free_cycle [4];
  bit s2_waiting [4];
  int s2_waiting_since [4];
  bit s2_unsure [4];
  bit s2_judged [4];
  bit pop_shown = 1'b0;
  logic [15:0] pop_shown_tag = 16'd0;
  int hidden_pop_cycle = -1000;
  logic [15:0] recent_tag [$];
  int recent_cycle [$];
  bit settled_valid = 1'b0;
  logic [15:0] settled_tag = 16'd0;

  function automatic void s2_clear();
    for (int lane = 0; lane < 4; lane++) begin
      s2_queue[lane].delete();
      s2_free_cycle[lane] = 0;
      s2_waiting[lane] = 1'b0;
      s2_waiting_since[lane] = 0;
      s2_unsure[lane] = 1'b0;
      s2_judged[lane] = 1'b0;
    end
    pop_shown = 1'b0;
    recent_tag.delete();
    recent_cycle.delete();
    settled_valid = 1'b0;
  endfunction

  function automatic bit s2_idle();
    for (int lane = 0; lane < 4; lane++) begin
      if (s2_queue[lane].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void s2_push(int lane, logic [1:0] kind, logic [95:0] word);
    s2_item_t item;
    item.kind = kind;
    item.tag = word[93:78];
    item.word = word;
    item.hit = '0;
    if (kind == KIND_CLUSTER) begin
      item.hit = expected_hit(lane, word);
    end
    item.taken_cycle = cycle;
    item.ready = cycle + S2_DELAY;
    if (s2_queue[lane].size() > 0 && s2_queue[lane][$].ready >= item.ready) begin
      item.ready = s2_queue[lane][$].ready + 1;
    end
    s2_queue[lane].push_back(item);
  endfunction

  // A tag is placed in the queue when it matches an event or is later than every event opened
  function automatic bit tag_placed(logic [15:0] tag);
    return find_event(tag) != null || !newest_valid || tag_later(tag, newest_tag);
  endfunction

  // The lane's first open event ahead of a placed tag, in queue order: before its match, or any
  // when the tag is new. The open events may lie more than half the tag space apart, so they are
  // not compared with the tag one by one.
  function automatic cpe_tb_event older_open(int lane, logic [15:0] tag);
    foreach (events[i]) begin
      if (events[i].tag == tag) begin
        return null;
      end
      if (!events[i].closed[lane]) begin
        return events[i];
      end
    end
    return null;
  endfunction

  function automatic bit lane_open(int lane);
    foreach (events[i]) begin
      if (!events[i].closed[lane]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit needs_slot(s2_item_t item);
    return item.kind != KIND_TOKEN && find_event(item.tag) == null && !tag_is_loose(item.tag)
           && (!newest_valid || tag_later(item.tag, newest_tag));
  endfunction

  function automatic int slots_held();
    return events.size() - int'(pop_shown);
  endfunction

  // A new slot opens only for a tag later than the newest event that has left (or, until one has
  // left, than the first slot opened), so the open tags stay within half the tag space
  function automatic bit tag_in_span(logic [15:0] tag);
    if (pop_shown) begin
      return tag_later(tag, pop_shown_tag);
    end
    return !reference_valid || tag_later(tag, reference_tag);
  endfunction

  function automatic bit loose_held();
    foreach (events[i]) begin
      if (events[i].loose) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // One cycle of S2 on every lane
  function automatic void s2_step();
    int opener;
    int since;
    logic [15:0] tag;
    while (recent_cycle.size() > 0 && recent_cycle[0] < cycle - ORDER_WINDOW) begin
      settled_valid = 1'b1;
      settled_tag = recent_tag.pop_front();
      void'(recent_cycle.pop_front());
    end

    // Items that need no new slot
    for (int lane = 0; lane < 4; lane++) begin
      if (s2_waiting[lane] || s2_queue[lane].size() == 0 || s2_queue[lane][0].ready > cycle
          || s2_free_cycle[lane] > cycle) begin
        continue;
      end
      lane_s2_valid[lane] = 1'b1;
      lane_s2_tag[lane] = s2_queue[lane][0].tag;
      if (s2_walk(lane)) begin
        continue;
      end
      if (needs_slot(s2_queue[lane][0])) begin
        s2_waiting[lane] = 1'b1;
        s2_waiting_since[lane] = cycle;
        s2_unsure[lane] = 1'b0;
        for (int other = 0; other < 4; other++) begin
          if (other != lane && s2_waiting[other] && hidden_pop_cycle >= s2_waiting_since[other] - 1) begin
            s2_unsure[lane] = 1'b1;
          end
        end
        continue;
      end
      s2_leave(lane);
    end

    // A pop hidden behind the stalled output may free a slot that the model still counts
    for (int lane = 0; lane < 4; lane++) begin
      if (s2_waiting[lane] && hidden_pop_cycle == cycle && cycle <= s2_waiting_since[lane] + ORDER_WINDOW) begin
        s2_unsure[lane] = 1'b1;
      end
    end

    // New tags, the oldest first
    forever begin
      opener = -1;
      for (int lane = 0; lane < 4; lane++) begin
        if (s2_waiting[lane] && (opener < 0 || tag_later(s2_queue[opener][0].tag, s2_queue[lane][0].tag))) begin
          opener = lane;
        end
      end
      if (opener < 0 || slots_held() >= SLOTS || !tag_in_span(s2_queue[opener][0].tag)) begin
        break;
      end
      tag = s2_queue[opener][0].tag;
      since = s2_waiting_since[opener];
      foreach (s2_waiting[lane]) begin
        if (s2_waiting[lane] && s2_queue[lane][0].tag == tag && s2_waiting_since[lane] < since) begin
          since = s2_waiting_since[lane];
        end
      end
      open_event(tag, order_unsure(tag, since, opener));
      for (int lane = 0; lane < 4; lane++) begin
        if (s2_waiting[lane] && s2_queue[lane][0].tag == tag) begin
          s2_waiting[lane] = 1'b0;
          s2_leave(lane);
        end
      end
    end
  endfunction

  // A word after a token that could not be placed closes the lane's older events itself, one a cycle,
  // after a cycle for the compare when its tag is new
  function automatic bit s2_walk(int lane);
    s2_item_t item;
    cpe_tb_event record;
    item = s2_queue[lane][0];
    if (item.kind == KIND_TOKEN || !tag_placed(item.tag)) begin
      return 1'b0;
    end
    record = older_open(lane, item.tag);
    if (record == null) begin
      return 1'b0;
    end
    s2_free_cycle[lane] = cycle + 1;
    if (find_event(item.tag) == null && !s2_judged[lane]) begin
      s2_judged[lane] = 1'b1;
      return 1'b1;
    end
    record.closed[lane] = 1'b1;
    record.implied[lane] = 1'b1;
    latency_start(record, item.taken_cycle);
    return 1'b1;
  endfunction

  // An older new tag opens ahead of a later one that waited first only if it reached S2 before the
  // slot freed, which the port shows only when the slot freed well after it and no pop was hidden.
  function automatic bit order_unsure(logic [15:0] tag, int since, int opener);
    for (int lane = 0; lane < 4; lane++) begin
      if (s2_waiting[lane] && tag_later(s2_queue[lane][0].tag, tag) && s2_waiting_since[lane] <= since
          && (cycle - since <= ORDER_WINDOW || s2_unsure[opener] || loose_held())) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void open_event(logic [15:0] tag, bit loose);
    cpe_tb_event record;
    record = new(tag);
    record.loose = loose;
    unsure_events += int'(loose);
    events.push_back(record);
    newest_valid = 1'b1;
    newest_tag = tag;
    if (!reference_valid) begin
      reference_valid = 1'b1;
      reference_tag = tag;
    end
    recent_tag.push_back(tag);
    recent_cycle.push_back(cycle);
    for (int other = 0; other < 4; other++) begin
      if (lane_s2_valid[other] && tag_later(lane_s2_tag[other], tag)) begin
        record.closed[other] = 1'b1;
        record.flag_free[other] = 1'b1;
      end
    end
  endfunction

  // The item at the head of a lane leaves S2
  function automatic void s2_leave(int lane);
    s2_item_t item;
    int closed;
    bit unplaced;
    item = s2_queue[lane].pop_front();
    s2_free_cycle[lane] = cycle + 1;
    s2_judged[lane] = 1'b0;
    if (item.kind == KIND_TOKEN) begin
      unplaced = find_event(item.tag) == null && lane_open(lane);
      closed = slot_implied(lane, item.tag, item.taken_cycle);

      // A token walks one slot a cycle, after a cycle for the compare when its tag is new, and one
      // that cannot be placed leaves after that cycle
      if (closed > 0) begin
        s2_free_cycle[lane] = cycle + closed + (find_event(item.tag) == null ? 2 : 1);
      end else if (unplaced) begin
        s2_free_cycle[lane] = cycle + 2;
      end
    end else begin
      slot_word(lane, item);
    end
  endfunction

  // A cluster or a marker against the open events
  function automatic void slot_word(int lane, s2_item_t item);
    cpe_tb_event record;
    record = find_event(item.tag);
    if (record == null) begin
      // A word that is stale only because of an event opened a few cycles ago may have come first
      if (tag_is_loose(item.tag) || !settled_valid || tag_later(item.tag, settled_tag)) begin
        unsure_events += int'(!tag_is_loose(item.tag));
        record = insert_loose_event(item.tag);
      end else begin
        count_drop(lane, COUNTER_STALE);
        return;
      end
    end
    if (record.loose) begin
      stale_slack[lane]++;
    end
    if (item.kind == KIND_CLUSTER) begin
      if (record.count[lane] < 255) begin
        record.count[lane]++;
        record.hits[lane].push_back(item.hit);
      end else begin
        count_drop(lane, COUNTER_TRUNC);
        record.truncated[lane] = 1'b1;
      end
    end else begin
      record.closed[lane] = 1'b1;
      latency_start(record, item.taken_cycle);
    end
  endfunction

  // The latency of an event runs from the transfer of the word that closes its last open share,
  // which is either that lane's marker or the word whose implied marker closes the share.
  function automatic void latency_start(cpe_tb_event record, int taken_cycle);
    if (record.loose || record.closing_seen || !record.complete()) begin
      return;
    end
    record.closing_seen = 1'b1;
    record.last_marker_cycle = taken_cycle;
    if (record.first_out) begin
      latency_events++;
      latency_tags_measured.push_back(record.tag);
    end else begin
      record.latency_armed = 1'b1;
    end
  endfunction

  // An implied marker token closes the lane's share of every older event, unless its tag lies between
  // open events. The RTL cannot place such a token, so it leaves S2 and closes nothing.
  function automatic int slot_implied(int lane, logic [15:0] tag, int taken_cycle);
    int closed;
    cpe_tb_event older;
    closed = 0;
    lane_s2_valid[lane] = 1'b1;
    lane_s2_tag[lane] = tag;
    if (!tag_placed(tag)) begin
      return 0;
    end
    older = older_open(lane, tag);
    while (older != null) begin
      older.closed[lane] = 1'b1;
      older.implied[lane] = 1'b1;
      latency_start(older, taken_cycle);
      closed++;
      older = older_open(lane, tag);
    end
    return closed;
  endfunction

  // Word taken as the lane's current event, with an implied marker token ahead of it when asked
  function automatic void take_word(int lane, logic [95:0] word, bit implied);
    if (implied) begin
      count_drop(lane, COUNTER_IMPLIED);
      s2_push(lane, KIND_TOKEN, word);
    end
    lane_pending[lane] = 1'b0;
    lane_tag[lane] = word[93:78];
    lane_marker[lane] = word[95:94] == KIND_MARKER;
    s2_push(lane, word[95:94], word);
  endfunction

  // S1 tag rules for one transferred word
  function automatic void model_accept(int lane, logic [95:0] word);
    logic [1:0] kind;
    logic [15:0] tag;
    logic [15:0] step;
    logic [15:0] reach;
    logic [15:0] beyond_pending;
    kind = word[95:94];
    tag = word[93:78];
    words_in_flight = 1'b1;

    // Format error, pending jump kept
    if (kind == 2'b00 || kind == 2'b11 || (kind == KIND_CLUSTER && word[77:72] != 6'd0)) begin
      count_drop(lane, COUNTER_FORMAT);
      return;
    end

    // First word after a core reset
    if (!lane_started[lane]) begin
      lane_started[lane] = 1'b1;
      take_word(lane, word, 1'b1);
      return;
    end

    reach = tag_step_value > 16'h7FFF ? 16'h7FFF : tag_step_value;
    step = tag - lane_tag[lane];
    beyond_pending = tag - lane_pending_tag[lane];

    // Current tag
    if (step == 16'd0) begin
      lane_pending[lane] = 1'b0;
      if (lane_marker[lane]) begin
        count_drop(lane, COUNTER_STALE);
        return;
      end
      lane_marker[lane] = kind == KIND_MARKER;
      s2_push(lane, kind, word);

    // Later within TAG_STEP
    end else if (step <= reach) begin
      take_word(lane, word, !lane_marker[lane] || step > 16'd1);

    // Pending jump confirmed by its own tag or one up to TAG_STEP later
    end else if (lane_pending[lane] && beyond_pending <= reach) begin
      take_word(lane, word, 1'b1);

    // Far word, kept as the pending jump in place of any earlier one
    end else if (step < 16'h8000) begin
      count_drop(lane, COUNTER_STALE);
      lane_pending[lane] = 1'b1;
      lane_pending_tag[lane] = tag;

    // Older tag
    end else begin
      lane_pending[lane] = 1'b0;
      count_drop(lane, COUNTER_STALE);
    end
  endfunction

  // Core reset seen by the scoreboard: lanes, slots and merger start afresh
  function automatic void model_core_reset();
    loose_active = words_in_flight;
    loose_limit_valid = 1'b0;
    words_in_flight = 1'b0;
    events.delete();
    newest_valid = 1'b0;
    reference_valid = 1'b0;
    model_lanes_clear();
    output_in_event = 1'b0;
  endfunction

  // First words after a core reset fix the border of the timing-dependent events
  function automatic void loose_first_words(logic [3:0] taken);
    bit all_seen;
    logic [1:0] kind;
    if (!loose_active || loose_limit_valid) begin
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      kind = clu_data[lane][95:94];
      if (taken[lane] && !loose_seen[lane] && (kind == KIND_CLUSTER || kind == KIND_MARKER)) begin
        loose_seen[lane] = 1'b1;
        loose_first[lane] = clu_data[lane][93:78];
      end
    end
    all_seen = loose_seen[0] && loose_seen[1] && loose_seen[2] && loose_seen[3];
    if (all_seen) begin
      loose_limit = loose_first[0];
      for (int lane = 1; lane < 4; lane++) begin
        if (tag_later(loose_first[lane], loose_limit)) begin
          loose_limit = loose_first[lane];
        end
      end
      loose_limit_valid = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Stream sources

  logic [95:0] stream_word [4][$];
  int stream_gap [4][$];
  bit offering [4];
  int gap_left [4];
  logic [95:0] offer_word [4];
  bit stream_taken [4];
  int stream_words [4];
  int accept_cycle [4][$];

  function automatic bit streams_idle();
    for (int lane = 0; lane < 4; lane++) begin
      if (offering[lane] || stream_word[lane].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void push_word(int lane, logic [95:0] word, int gap);
    stream_word[lane].push_back(word);
    stream_gap[lane].push_back(gap);
  endfunction

  // Output port policy: 0 always ready, 1 random, 2 held low
  int ready_mode = 0;
  int ready_percent = 100;
  int ready_burst = 0;

  function automatic void drive_hit_ready();
    if (ready_mode == 0) begin
      hit_ready = 1'b1;
    end else if (ready_mode == 2) begin
      hit_ready = 1'b0;
    end else begin
      if (ready_burst > 0) begin
        ready_burst--;
        hit_ready = 1'b0;
      end else if (chance(2)) begin
        ready_burst = random_range(5, 40);
        hit_ready = 1'b0;
      end else begin
        hit_ready = chance(ready_percent);
      end
    end
  endfunction

  task automatic core_drive();
    for (int lane = 0; lane < 4; lane++) begin
      if (stream_taken[lane]) begin
        offering[lane] = 1'b0;
        stream_taken[lane] = 1'b0;
      end
      if (!offering[lane] && stream_word[lane].size() > 0) begin
        offer_word[lane] = stream_word[lane].pop_front();
        gap_left[lane] = stream_gap[lane].pop_front();
        offering[lane] = 1'b1;
      end
      if (offering[lane] && gap_left[lane] == 0) begin
        clu_valid[lane] = 1'b1;
        clu_data[lane] = offer_word[lane];
      end else begin
        if (offering[lane]) begin
          gap_left[lane]--;
        end
        clu_valid[lane] = 1'b0;
        clu_data[lane] = {random32(), random32(), random32()};
      end
    end
    drive_hit_ready();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Core-side monitor

  bit core_checks = 1'b0;
  int core_reset_samples = 0;
  int core_release_samples = 0;
  bit core_release_pending = 1'b0;
  int ready_rise_worst = 0;
  bit both_reset_seen = 1'b0;
  cpe_tb_event output_event;
  bit previous_stall = 1'b0;
  logic [127:0] previous_data = 128'd0;
  logic [3:0] previous_mask = 4'd0;
  logic previous_first = 1'b0;
  logic previous_last = 1'b0;
  logic [15:0] previous_tag = 16'd0;
  logic [3:0] previous_flags = 4'd0;
  int words_this_cycle [$];
  int stall_cycles [4] = '{0, 0, 0, 0};
  bit trace_on = 1'b0;

  int idle_output_cycles = 0;
  int last_progress_cycle = 0;
  int last_beat_cycle = 0;

  // Directed runs record what leaves
  bit record_output = 1'b0;
  logic [15:0] recorded_tag [$];
  logic [3:0] recorded_flags [$];
  int recorded_start [$];
  logic [31:0] recorded_hits [$];

  task automatic core_sample();
    logic [3:0] taken;
    int words;
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", cycle_limit));
      finish_run();
    end

    if (!core_rst_n && !ring_rst_n && !both_reset_seen) begin
      both_reset_seen = 1'b1;
      registers_to_reset_values();
    end
    if (core_rst_n || ring_rst_n) begin
      both_reset_seen = 1'b0;
    end

    // Reset of the core domain
    if (!core_rst_n) begin
      core_checks = 1'b1;
      core_reset_samples++;
      if (core_reset_samples == 1) begin
        model_core_reset();
      end
      if (core_reset_samples >= 3 && (clu_ready !== 4'd0 || hit_valid !== 1'b0)) begin
        fail($sformatf("ready %b, hit_valid %b while the core reset is in effect", clu_ready, hit_valid));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (clu_valid[lane] && clu_ready[lane] === 1'b1) begin
          stream_taken[lane] = 1'b1;
        end
      end
      previous_stall = 1'b0;
      core_release_pending = 1'b1;
      core_release_samples = 0;
      words_this_cycle.push_back(0);
      return;
    end
    core_reset_samples = 0;
    if (!core_checks) begin
      words_this_cycle.push_back(0);
      return;
    end

    // Ready after the reset ends
    if (core_release_pending) begin
      core_release_samples++;
      if (clu_ready === 4'hF) begin
        core_release_pending = 1'b0;
        if (core_release_samples > ready_rise_worst) begin
          ready_rise_worst = core_release_samples;
        end
        if (core_release_samples > 4) begin
          fail($sformatf("cluN_ready rose %0d cycles after core_rst_n, more than four", core_release_samples));
        end
      end else if (core_release_samples > 4 && clu_ready !== 4'hF && (clu_valid == 4'hF)) begin
        fail($sformatf("cluN_ready %b more than four cycles after core_rst_n rose", clu_ready));
        core_release_pending = 1'b0;
      end
    end

    // Unknowns on control outputs
    if ($isunknown(clu_ready) || $isunknown(hit_valid)) begin
      fail("unknown value on cluN_ready or hit_valid after reset");
    end
    if (hit_valid === 1'b1 && ($isunknown(hit_mask) || $isunknown(hit_first) || $isunknown(hit_last)
        || $isunknown(hit_tag) || $isunknown(hit_flags))) begin
      fail("unknown value on hit_mask, hit_first, hit_last, hit_tag or hit_flags while hit_valid");
    end

    // Latency is judged only on events that saw hit_ready high from their closing word to their first beat
    if (!hit_ready) begin
      foreach (events[i]) begin
        if (events[i].latency_armed) begin
          events[i].ready_dropped = 1'b1;
        end
      end
    end

    // Streams
    words = 0;
    for (int lane = 0; lane < 4; lane++) begin
      taken[lane] = clu_valid[lane] && clu_ready[lane] === 1'b1;
      if (clu_valid[lane] && clu_ready[lane] !== 1'b1) begin
        stall_cycles[lane]++;
      end
    end
    if (trace_on) begin
      $display("TRACE %0d v%b r%b hv%b hr%b m%b f%b l%b t%h", cycle, clu_valid, clu_ready, hit_valid, hit_ready, hit_mask,
               hit_first, hit_last, hit_tag);
    end
    loose_first_words(taken);
    for (int lane = 0; lane < 4; lane++) begin
      if (taken[lane]) begin
        stream_taken[lane] = 1'b1;
        stream_words[lane]++;
        accept_cycle[lane].push_back(cycle);
        words++;
        last_progress_cycle = cycle;
        model_accept(lane, clu_data[lane]);
      end
    end
    words_this_cycle.push_back(words);
    s2_step();

    // Hit port
    if (previous_stall && (hit_valid !== 1'b1 || hit_mask !== previous_mask || hit_first !== previous_first
        || hit_last !== previous_last || hit_tag !== previous_tag || hit_flags !== previous_flags
        || !masked_equal(hit_data, previous_data, previous_mask))) begin
      fail("hit_* changed while hit_valid was high and hit_ready low");
    end
    previous_stall = hit_valid === 1'b1 && !hit_ready;
    previous_data = hit_data;
    previous_mask = hit_mask;
    previous_first = hit_first;
    previous_last = hit_last;
    previous_tag = hit_tag;
    previous_flags = hit_flags;
    if (hit_valid === 1'b1 && hit_ready) begin
      check_beat();
      last_beat_cycle = cycle;
      idle_output_cycles = 0;
      last_progress_cycle = cycle;
    end else begin
      idle_output_cycles++;
    end
    pop_shown = hit_valid === 1'b1 && hit_last === 1'b1 && !hit_ready;
    pop_shown_tag = hit_tag;
    if (hit_valid === 1'b1 && !hit_ready) begin
      hidden_pop_cycle = cycle;
    end
  endtask

  function automatic bit masked_equal(logic [127:0] a, logic [127:0] b, logic [3:0] mask);
    for (int word = 0; word < 4; word++) begin
      if (mask[word] && a[32 * word +: 32] !== b[32 * word +: 32]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // One beat against the scoreboard
  function automatic void check_beat();
    int hits;
    logic [31:0] hit;
    int lane;
    bit found;
    int latency;
    beats_seen++;
    case (hit_mask)
      4'b0000: hits = 0;
      4'b0001: hits = 1;
      4'b0011: hits = 2;
      4'b0111: hits = 3;
      4'b1111: hits = 4;
      default: begin
        fail($sformatf("hit_mask %b is not filled from word 0 up", hit_mask));
        hits = 0;
      end
    endcase
    if (hits == 0 && !(hit_first && hit_last)) begin
      fail("beat with an empty mask that is not a whole empty event");
    end

    if (hit_first) begin
      if (output_in_event) begin
        fail($sformatf("hit_first for tag %h while event %h has not ended", hit_tag, output_event.tag));
      end
      output_event = null;
      while (events.size() > 0) begin
        if (events[0].tag == hit_tag) begin
          output_event = events[0];
          break;
        end
        if (!events[0].loose) begin
          fail($sformatf("event %h left while event %h was expected next", hit_tag, events[0].tag));
          break;
        end
        void'(events.pop_front());
      end
      if (output_event == null) begin
        if (events.size() == 0) begin
          fail($sformatf("event %h left, but no event is expected", hit_tag));
        end
        output_in_event = 1'b0;
        return;
      end
      output_in_event = 1'b1;
      output_event.first_out = 1'b1;
      output_event.first_flags = hit_flags;
      if (output_event.latency_armed && !output_event.ready_dropped) begin
        latency = cycle - output_event.last_marker_cycle;
        latency_events++;
        latency_tags_measured.push_back(hit_tag);
        latency_max = latency > latency_max ? latency : latency_max;
        case_latency_worst = latency > case_latency_worst ? latency : case_latency_worst;

        // The bound is a figure of the run and not a guarantee, so a miss is listed and counted only
        if (latency > LATENCY_LIMIT) begin
          latency_misses++;
          $display("LATENCY MISS cycle %0d: event %h: first beat %0d cycles after its last end marker, limit %0d",
                   cycle, hit_tag, latency, LATENCY_LIMIT);
        end
      end
      output_event.latency_armed = 1'b0;
      if (record_output) begin
        recorded_tag.push_back(hit_tag);
        recorded_flags.push_back(hit_flags);
        recorded_start.push_back(recorded_hits.size());
      end
    end else if (!output_in_event) begin
      fail($sformatf("beat of tag %h without hit_first", hit_tag));
      return;
    end
    if (record_output && hit_last && recorded_flags.size() > 0) begin
      recorded_flags[recorded_flags.size() - 1] = hit_flags;
    end

    if (hit_tag !== output_event.tag) begin
      fail($sformatf("beat carries tag %h inside event %h", hit_tag, output_event.tag));
    end
    // Flags only gather bits as an event goes on, and a beat never shows a bit the scoreboard has not set
    if ((hit_flags & output_event.first_flags) !== output_event.first_flags) begin
      fail($sformatf("event %h: hit_flags %b dropped a bit of %b", output_event.tag, hit_flags,
                     output_event.first_flags));
    end
    output_event.first_flags = hit_flags;
    if (!output_event.loose && (hit_flags & ~(output_event.flags() | output_event.free_bits())) !== 4'd0) begin
      fail($sformatf("event %h: hit_flags %b, expected at most %b", output_event.tag, hit_flags, output_event.flags()));
    end

    for (int word = 0; word < hits; word++) begin
      hit = hit_data[32 * word +: 32];
      hits_seen++;
      if (record_output) begin
        recorded_hits.push_back(hit);
      end
      if ($isunknown(hit)) begin
        fail($sformatf("event %h: unknown bits in hit word %0d", output_event.tag, word));
        continue;
      end
      lane = int'(hit[31:30]);
      found = 1'b0;
      for (int h = output_event.taken[lane]; h < output_event.hits[lane].size(); h++) begin
        if (output_event.hits[lane][h].value == hit || output_event.hits[lane][h].alternative == hit) begin
          found = 1'b1;
          output_event.taken[lane] = h + 1;
          break;
        end
        if (!output_event.loose) begin
          break;
        end
      end
      if (!found) begin
        if (output_event.taken[lane] < output_event.hits[lane].size() && !output_event.loose) begin
          fail($sformatf("event %h lane %0d hit %0d: %h, expected %h", output_event.tag, lane,
                         output_event.taken[lane], hit, output_event.hits[lane][output_event.taken[lane]].value));
          output_event.taken[lane]++;
        end else begin
          fail($sformatf("event %h lane %0d: unexpected hit %h", output_event.tag, lane, hit));
        end
      end
    end

    if (hit_last) begin
      events_seen++;
      if (output_event.loose) begin
        loose_events_seen++;
      end
      output_in_event = 1'b0;
      if (!output_event.loose) begin
        if (!output_event.complete()) begin
          fail($sformatf("event %h left before every lane closed it", output_event.tag));
        end
        for (int l = 0; l < 4; l++) begin
          if (output_event.taken[l] != output_event.hits[l].size()) begin
            fail($sformatf("event %h lane %0d: %0d hits left, %0d expected", output_event.tag, l,
                           output_event.taken[l], output_event.hits[l].size()));
          end
        end
        if ((hit_flags & ~output_event.free_bits()) !== (output_event.flags() & ~output_event.free_bits())) begin
          fail($sformatf("event %h: hit_flags %b, expected %b", output_event.tag, hit_flags, output_event.flags()));
        end
      end
      if (events.size() > 0 && events[0] == output_event) begin
        void'(events.pop_front());
      end
      reference_valid = 1'b1;
      reference_tag = output_event.tag;
      if (events.size() == 0 && streams_idle() && s2_idle()) begin
        words_in_flight = 1'b0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Ring master

  logic [10:0] ring_transmit [$];
  logic [63:0] ring_frames [$];
  int ring_frame_lengths [$];
  logic [63:0] ring_receive = 64'd0;
  int ring_receive_length = 0;
  bit ring_checks = 1'b0;
  bit ring_driving_byte1 = 1'b0;
  bit ring_driving_last = 1'b0;
  int byte1_cycle = 0;
  int last_byte_cycle = 0;
  int access_end_cycle = -1000;
  bit read_data_known = 1'b0;
  logic [31:0] read_data_value = 32'd0;

  task automatic ring_drive();
    logic [10:0] entry;
    if (ring_transmit.size() > 0) begin
      entry = ring_transmit.pop_front();
      ring_in_valid = entry[8];
      ring_in_data = entry[8] ? entry[7:0] : 8'(random32());
      ring_driving_byte1 = entry[9];
      ring_driving_last = entry[10];
      if (entry[10]) begin
        -> ring_last_byte;
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random32());
      ring_driving_byte1 = 1'b0;
      ring_driving_last = 1'b0;
    end
  endtask

  task automatic ring_sample();
    ring_cycle++;
    if (ring_driving_byte1) begin
      byte1_cycle = ring_cycle;
    end
    if (ring_driving_last) begin
      last_byte_cycle = ring_cycle;
    end
    if (!ring_rst_n) begin
      ring_checks = 1'b1;
      read_data_known = 1'b0;
      access_end_cycle = -1000;
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high while the ring reset is asserted");
      end
    end
    if (ring_checks && ring_rst_n && $isunknown(ring_out_valid)) begin
      fail("unknown value on ring_out_valid after reset");
    end
    if (ring_rst_n && ring_out_valid === 1'b1) begin
      if ($isunknown(ring_out_data)) begin
        fail("unknown value on ring_out_data while ring_out_valid");
      end
      if (ring_receive_length < 8) begin
        ring_receive[63 - 8 * ring_receive_length -: 8] = ring_out_data;
      end
      ring_receive_length++;
    end else if (ring_receive_length > 0) begin
      ring_frames.push_back(ring_receive);
      ring_frame_lengths.push_back(ring_receive_length);
      ring_receive = 64'd0;
      ring_receive_length = 0;
    end
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      ring_transmit.push_back(11'd0);
    end
    while (ring_transmit.size() > 0) begin
      @(posedge ring_clk);
    end
  endtask

  // One frame of up to eight bytes, then one idle cycle, and what came back
  task automatic ring_transfer(input logic [63:0] frame, input int length, output logic [63:0] returned,
                               output int returned_length);
    ring_frames.delete();
    ring_frame_lengths.delete();
    for (int i = 0; i < length; i++) begin
      ring_transmit.push_back({i == length - 1, i == 1, 1'b1, frame[63 - 8 * i -: 8]});
    end
    ring_transmit.push_back(11'd0);
    while (ring_transmit.size() > 0) begin
      @(posedge ring_clk);
    end
    for (int wait_cycles = 0; wait_cycles < 3 && ring_frames.size() == 0; wait_cycles++) begin
      @(posedge ring_clk);
    end
    returned = 64'd0;
    returned_length = 0;
    if (ring_frames.size() > 0) begin
      returned = ring_frames[0];
      returned_length = ring_frame_lengths[0];
    end
    if (ring_frames.size() > 1) begin
      fail($sformatf("one frame sent, %0d came back", ring_frames.size()));
    end
  endtask

  // Read-data register as the ring side must hold it, and what the last read fetched
  int read_data_slack = 0;
  logic [15:0] read_data_address = 16'd0;
  int ring_gap = 12;
  int refused_frames = 0;
  int accepted_frames = 0;
  bit core_reset_nearby = 1'b0;

  // A frame to the node as it came back; the model follows what the status bits say
  function automatic logic [1:0] judge_access(logic [1:0] op, logic [15:0] address, logic [31:0] data,
                                              logic [63:0] returned, int length);
    logic [1:0] status;
    logic [31:0] value;
    bit known;
    if (length != 8) begin
      fail($sformatf("frame to the node came back with %0d bytes", length));
      return 2'b11;
    end
    status = returned[55:54];
    if (returned[63:56] !== NODE || returned[53:48] !== {4'd0, op} || returned[47:32] !== address) begin
      fail($sformatf("frame with operation %b to %h came back as %h", op, address, returned));
    end
    if (status == STATUS_REFUSED) begin
      refused_frames++;
      if (returned[31:0] !== data) begin
        fail($sformatf("refused frame came back with data %h instead of %h", returned[31:0], data));
      end
      if (op != OP_UNKNOWN && byte1_cycle - access_end_cycle > 13 && !core_reset_nearby) begin
        fail($sformatf("frame refused %0d ring cycles after the last byte of the last access",
                       byte1_cycle - access_end_cycle - 1));
      end
    end else if (status == STATUS_ACCEPTED) begin
      accepted_frames++;
      if (op == OP_UNKNOWN) begin
        fail("frame with operation 11 was accepted");
      end
      if (read_data_known && returned[31:0] !== read_data_value) begin
        fail($sformatf("read of %h returned %h, expected %h", read_data_address, returned[31:0], read_data_value));
      end
      if (!read_data_known && read_data_slack > 0
          && (returned[31:0] < read_data_value || returned[31:0] > read_data_value + 32'(read_data_slack))) begin
        fail($sformatf("read of %h returned %0d, expected %0d to %0d", read_data_address, returned[31:0],
                       read_data_value, read_data_value + 32'(read_data_slack)));
      end
      table_changes_settled();
      if (op == OP_WRITE) begin
        register_write(address, data);
        access_end_cycle = last_byte_cycle;
      end else if (op == OP_READ) begin
        value = register_expected(address, known);
        read_data_known = known;
        read_data_value = value;
        read_data_address = address;
        read_data_slack = 0;
        if (!known && address >= 16'h0010 && address <= 16'h001F && address[1:0] == 2'(COUNTER_STALE)) begin
          read_data_slack = stale_slack[address[3:2]];
        end
        access_end_cycle = last_byte_cycle;
      end
    end else begin
      fail($sformatf("frame to the node came back with status %b", status));
    end
    return status;
  endfunction

  // Ring master: one process sends every frame, and the tests queue requests to it
  localparam int RING_ACCESS = 0;
  localparam int RING_ONCE = 1;
  localparam int RING_RAW = 2;
  localparam int RING_PAUSE = 3;

  ring_request_t ring_requests [$];
  int ring_issued = 0;
  int ring_done = 0;
  logic [1:0] ring_status = 2'd0;
  logic [31:0] ring_data = 32'd0;
  logic [63:0] ring_back = 64'd0;
  int ring_back_length = 0;

  task automatic ring_serve(ring_request_t request);
    logic [63:0] frame;
    int length;
    logic [63:0] returned;
    int returned_length;
    int tries;
    if (request.kind == 2'(RING_PAUSE)) begin
      ring_idle(int'(request.idle));
      return;
    end
    tries = 0;
    frame = request.kind == 2'(RING_RAW) ? request.frame : {NODE, 6'd0, request.op, request.address, request.data};
    length = request.kind == 2'(RING_RAW) ? int'(request.length) : 8;
    forever begin
      ring_transfer(frame, length, returned, returned_length);
      ring_back = returned;
      ring_back_length = returned_length;
      ring_data = returned[31:0];
      if (request.kind == 2'(RING_RAW)) begin
        break;
      end
      ring_status = judge_access(request.op, request.address, request.data, returned, returned_length);
      if (request.kind == 2'(RING_ONCE) || ring_status == STATUS_ACCEPTED) begin
        break;
      end
      tries++;
      if (tries > 60) begin
        fail($sformatf("access %b to %h refused %0d times", request.op, request.address, tries));
        break;
      end
      ring_idle(1);
    end
    if (request.kind == 2'(RING_ACCESS) && (request.op == OP_WRITE || request.op == OP_READ)) begin
      ring_idle(ring_gap);
    end
  endtask

  initial begin : ring_master
    ring_request_t request;
    wait (clocks_running);
    forever begin
      while (ring_requests.size() == 0) begin
        @(posedge ring_clk);
      end
      request = ring_requests.pop_front();
      ring_serve(request);
      ring_done++;
    end
  end

  task automatic ring_call(ring_request_t request);
    int ticket;
    ring_requests.push_back(request);
    ring_issued++;
    ticket = ring_issued;
    while (ring_done < ticket) begin
      @(posedge ring_clk);
    end
  endtask

  // Access retried until accepted, then the ring left idle for the handshake
  task automatic ring_do(logic [1:0] op, logic [15:0] address, logic [31:0] data);
    ring_call('{kind: 2'(RING_ACCESS), op: op, address: address, data: data, frame: 64'd0, length: 4'd0, idle: 8'd0});
  endtask

  task automatic ring_once(logic [1:0] op, logic [15:0] address, logic [31:0] data);
    ring_call('{kind: 2'(RING_ONCE), op: op, address: address, data: data, frame: 64'd0, length: 4'd0, idle: 8'd0});
  endtask

  task automatic ring_raw(logic [63:0] frame, int length);
    ring_call('{kind: 2'(RING_RAW), op: 2'd0, address: 16'd0, data: 32'd0, frame: frame, length: 4'(length), idle: 8'd0});
  endtask

  task automatic ring_pause(int cycles);
    ring_call('{kind: 2'(RING_PAUSE), op: 2'd0, address: 16'd0, data: 32'd0, frame: 64'd0, length: 4'd0, idle: 8'(cycles)});
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    ring_do(OP_WRITE, address, data);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    ring_do(OP_READ, address, 32'd0);
    ring_do(OP_FETCH, 16'd0, random32());
    value = ring_data;
  endtask

  // Reads of several addresses, each accepted frame carrying the value of the read before it
  task automatic ring_check_list(logic [15:0] addresses [$]);
    foreach (addresses[i]) begin
      ring_do(OP_READ, addresses[i], 32'd0);
    end
    ring_do(OP_FETCH, 16'd0, random32());
  endtask

  task automatic ring_check(logic [15:0] address);
    ring_do(OP_READ, address, 32'd0);
    ring_do(OP_FETCH, 16'd0, random32());
  endtask

  task automatic check_counters();
    logic [15:0] addresses [$];
    for (int lane = 0; lane < 4; lane++) begin
      for (int counter = 0; counter < 4; counter++) begin
        addresses.push_back(counter_address(lane, counter));
      end
    end
    status_known = 1'b1;
    status_value = 32'd0;
    addresses.push_back(ADDRESS_STATUS);
    ring_check_list(addresses);
    status_known = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stimulus

  logic [8:0] allowed [4][$];
  int gap_percent [4];
  int gap_limit [4];

  function automatic int next_gap(int lane);
    if (gap_percent[lane] > 0 && chance(gap_percent[lane])) begin
      return random_range(1, gap_limit[lane]);
    end
    return 0;
  endfunction

  function automatic logic [95:0] make_cluster(int lane, logic [15:0] tag);
    logic [8:0] entry;
    if (control_value) begin
      if (allowed[lane].size() == 0) begin
        fail($sformatf("lane %0d has no loaded table entry to use", lane));
        entry = 9'd0;
      end else begin
        entry = allowed[lane][random_range(0, allowed[lane].size() - 1)];
      end
    end else begin
      entry = stimulus.entry();
    end
    return stimulus.cluster_at(tag, entry, threshold_value);
  endfunction

  task automatic queue_cluster(int lane, logic [15:0] tag);
    push_word(lane, make_cluster(lane, tag), next_gap(lane));
  endtask

  task automatic queue_marker(int lane, logic [15:0] tag);
    push_word(lane, stimulus.marker(tag), next_gap(lane));
  endtask

  task automatic queue_event(logic [15:0] tag, int counts [4]);
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < counts[lane]; i++) begin
        queue_cluster(lane, tag);
      end
      queue_marker(lane, tag);
    end
  endtask

  // New table entries, each on a valid shape class, loaded over the ring
  task automatic load_entries(int lane, int number);
    logic [8:0] entry;
    for (int i = 0; i < number; i++) begin
      do begin
        entry = stimulus.entry();
      end while (entry_allowed(lane, entry));
      ring_write(table_register(lane, entry), stimulus.table_entry());
      allowed[lane].push_back(entry);
    end
  endtask

  function automatic bit entry_allowed(int lane, logic [8:0] entry);
    foreach (allowed[lane][i]) begin
      if (allowed[lane][i] == entry) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
  endtask

  // Everything sent has left, or the run is stuck
  function automatic int exact_events();
    int number;
    number = 0;
    foreach (events[i]) begin
      if (!events[i].loose) begin
        number++;
      end
    end
    return number;
  endfunction

  // Everything sent has left, or the run is stuck
  task automatic wait_drained(int limit);
    last_progress_cycle = cycle;
    forever begin
      @(posedge core_clk);
      if (streams_idle() && s2_idle() && !output_in_event && hit_valid !== 1'b1 && exact_events() == 0
          && (events.size() == 0 || cycle - last_progress_cycle > 60)) begin
        break;
      end
      if (cycle - last_progress_cycle > limit) begin
        fail($sformatf("no progress for %0d cycles: %0d events expected, the first %h, streams idle %b", limit,
                       events.size(), events.size() > 0 ? events[0].tag : 16'd0, streams_idle()));
        finish_run();
      end
    end
    events.delete();
    words_in_flight = 1'b0;
    wait_cycles(4);
  endtask

  task automatic wait_streams_idle(int limit);
    last_progress_cycle = cycle;
    forever begin
      @(posedge core_clk);
      if (streams_idle()) begin
        break;
      end
      if (cycle - last_progress_cycle > limit) begin
        fail($sformatf("streams took no word for %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // Rate over the middle of a run: words accepted by all streams per cycle
  function automatic real stream_rate(int first_cycle, int last_cycle);
    int words;
    words = 0;
    for (int c = first_cycle; c <= last_cycle; c++) begin
      if (c - 1 >= 0 && c - 1 < words_this_cycle.size()) begin
        words += words_this_cycle[c - 1];
      end
    end
    return real'(words) / real'(last_cycle - first_cycle + 1);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Resets

  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(310.0);
    ring_rst_n = 1'b1;
    #(23.0);
    core_rst_n = 1'b1;
    wait_ready(20);
    repeat (4) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_ready(int limit);
    for (int i = 0; i < limit; i++) begin
      @(posedge core_clk);
      if (clu_ready === 4'hF) begin
        return;
      end
    end
    fail("cluN_ready did not rise after reset");
  endtask

  // Core reset of the minimum length, asserted just after a rising edge
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(core_drive_delay + 1.0);
    core_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #(core_drive_delay + 1.0);
    core_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // End of run

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE marker_to_hit_cycles %0d", latency_max);
    $display("FIGURE latency_misses %0d", latency_misses);
    $display("NOTE stream stall cycles %0d %0d %0d %0d", stall_cycles[0], stall_cycles[1], stall_cycles[2],
             stall_cycles[3]);
    $display("NOTE events %0d (%0d checked loosely), beats %0d, hits %0d", events_seen, loose_events_seen, beats_seen,
             hits_seen);
    $display("NOTE events whose slot order rested on unseen cycles: %0d", unsure_events);
    $display("NOTE latency measured on %0d events, ring frames %0d accepted %0d refused", latency_events,
             accepted_frames, refused_frames);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

`include "tb/cpe_tb_tests.svh"

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_on = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.333;
    end
    stimulus = new(seed);
    for (int lane = 0; lane < 4; lane++) begin
      clu_data[lane] = 96'd0;
      offering[lane] = 1'b0;
      gap_left[lane] = 0;
      offer_word[lane] = 96'd0;
      stream_taken[lane] = 1'b0;
      stream_words[lane] = 0;
      gap_percent[lane] = 0;
      gap_limit[lane] = 1;
      for (int entry = 0; entry < 512; entry++) begin
        table_value[lane][entry] = 32'd0;
        table_known[lane][entry] = 1'b0;
        table_old_value[lane][entry] = 32'd0;
        table_changing[lane][entry] = 1'b0;
      end
    end
    registers_to_reset_values();
    model_lanes_clear();
    $display("NOTE test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
    clocks_running = 1'b1;
    power_on();
    case (test_name)
      "workload": test_workload();
      "independent": begin
        test_loads();
        test_independent();
      end
      "backpressure": begin
        test_disturb();
        test_backpressure();
      end
      "slots": begin
        test_slots();
        test_lag();
      end
      "errors": test_errors();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_reset": test_both_reset();
      "directed": test_directed();
      "random": test_random();
      "lag": test_lag();
      "disturb": test_disturb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
