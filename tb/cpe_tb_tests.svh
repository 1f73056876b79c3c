// Test sequences of colyton_cpe_tb, included inside the module

  logic [63:0] other_frames [$] = '{
    {8'h02, 8'h01, 16'h0002, 32'h0000_0011},
    {8'h00, 8'h02, 16'h0001, 32'h0000_0000},
    {8'hFF, 8'h01, 16'h0003, 32'h0000_0007},
    {NODE, 8'h41, 16'h0002, 32'h0000_0012},
    {NODE, 8'h81, 16'h0003, 32'h0000_0005},
    {NODE, 8'hC2, 16'h0000, 32'h0000_0000}
  };
  logic [15:0] latency_tags_watched [$];
  bit background_traffic = 1'b0;
  logic [15:0] background_tag = 16'd0;
  string case_names [$] = '{"worked_example", "r1_table_reads", "r3_trace_a", "r3_trace_b", "r4_prefetch",
                             "r5_saturation", "r6_markers", "case4_slots_full", "case5_late_cluster", "case6_far_tag",
                             "jump_markers", "latency_backlog", "latency_lag_marker", "latency_format_errors",
                             "hold_open_idle_lane", "hold_open_one_cluster", "token_between_open_tags",
                             "pair_new_tags", "tag_span"};
  logic [55:0] case_table [0:4095];
  logic [111:0] case_input [0:32767];
  logic [63:0] case_output [0:32767];
  logic [47:0] case_registers [0:1023];

  task automatic configure_lanes(int entries);
    for (int lane = 0; lane < 4; lane++) begin
      load_entries(lane, entries);
    end
  endtask

  function automatic void set_gaps(int percent, int limit);
    for (int lane = 0; lane < 4; lane++) begin
      gap_percent[lane] = percent;
      gap_limit[lane] = limit;
    end
  endfunction

  function automatic void random_counts(output int counts [4], input int low, input int high);
    for (int lane = 0; lane < 4; lane++) begin
      counts[lane] = random_range(low, high);
    end
  endfunction

  function automatic void clear_accepts();
    for (int lane = 0; lane < 4; lane++) begin
      accept_cycle[lane].delete();
    end
  endfunction

  // Rate over the middle two thirds of the traffic
  function automatic real middle_rate();
    int first;
    int last;
    int span;
    first = accept_cycle[0][0];
    last = accept_cycle[0][accept_cycle[0].size() - 1];
    for (int lane = 1; lane < 4; lane++) begin
      if (accept_cycle[lane][0] < first) begin
        first = accept_cycle[lane][0];
      end
      if (accept_cycle[lane][accept_cycle[lane].size() - 1] > last) begin
        last = accept_cycle[lane][accept_cycle[lane].size() - 1];
      end
    end
    span = last - first;
    return stream_rate(first + span / 6, last - span / 6);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Sustained workload: per group of four events the lanes carry 20, 4, 4, 4 clusters, rotated

  task automatic test_workload();
    logic [15:0] tag;
    int groups;
    int first;
    int last;
    real rate;
    groups = 12;
    configure_lanes(2);
    ring_pause(4);
    tag = 16'(random32());
    clear_accepts();
    rotated_workload(tag, groups);
    wait_drained(2000);
    first = accept_cycle[0][36 * 2];
    last = accept_cycle[0][36 * (groups - 2) - 1];
    rate = stream_rate(first, last);
    $display("FIGURE stream_words_per_cycle %0.3f", rate);
    if (rate < 4.0) begin
      fail($sformatf("workload rate %0.3f words a cycle over cycles %0d to %0d, below 4.0", rate, first, last));
    end
    check_counters();
  endtask

  // Independent random counts per lane and event
  task automatic test_independent();
    int counts [4];
    logic [15:0] tag;
    real rate;
    ring_write(ADDRESS_THRESHOLD, 32'(random_range(2, 30)));
    configure_lanes(2);
    ring_pause(4);
    tag = 16'(random32());
    clear_accepts();
    for (int event_number = 0; event_number < 48; event_number++) begin
      random_counts(counts, 0, 16);
      queue_event(tag, counts);
      tag++;
    end
    wait_drained(2000);
    rate = middle_rate();
    $display("FIGURE independent_words_per_cycle %0.3f", rate);
    check_counters();
  endtask

  // Rate against the lanes' loads: 1,200 events of 0 to 16 clusters per lane, hit_ready high

  localparam int LOADS_EVENTS = 1200;
  localparam int LATENCY_CYCLES = 11;

  int load_counts [$];

  task automatic test_loads();
    int counts [4];
    logic [15:0] tag;
    int first;
    int last;
    int total;
    int busiest;
    real rate;
    real allowance;
    configure_lanes(2);
    ring_pause(4);
    tag = 16'(random32());
    load_counts.delete();
    clear_accepts();
    for (int event_number = 0; event_number < LOADS_EVENTS; event_number++) begin
      random_counts(counts, 0, 16);
      queue_event(tag, counts);
      for (int lane = 0; lane < 4; lane++) begin
        load_counts.push_back(counts[lane]);
      end
      tag++;
    end
    wait_drained(2000);

    first = workload_first();
    last = last_beat_cycle;
    total = 0;
    busiest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      total += accept_cycle[lane].size();
      if (accept_cycle[lane].size() > busiest) begin
        busiest = accept_cycle[lane].size();
      end
    end
    if (total != load_words()) begin
      fail($sformatf("loads: %0d words taken, %0d queued", total, load_words()));
    end
    rate = real'(total) / real'(last - first + 1);
    allowance = real'(total) / real'(loads_cycles());
    $display("FIGURE loads_words_per_cycle %0.3f", rate);
    note($sformatf("loads: %0d words, first word in cycle %0d, last beat in cycle %0d, %0.3f words a cycle, allowed %0.3f (ratio %0.3f)",
                   total, first, last, rate, allowance, rate / allowance));
    note($sformatf("loads: busiest lane %0d words, bound %0.3f words a cycle", busiest, real'(total) / real'(busiest)));
    if (rate < 0.98 * allowance) begin
      fail($sformatf("loads: %0.3f words a cycle, below 98%% of the %0.3f that the loads and %0d slots allow", rate,
                     allowance, SLOTS));
    end
  endtask

  function automatic int load_words();
    int words;
    words = load_counts.size();
    foreach (load_counts[i]) begin
      words += load_counts[i];
    end
    return words;
  endfunction

  // Cycles from the first word to the last beat for the queued loads with SLOTS slots. The model
  // takes the output port and the prefetch readers as never limiting, but it does not credit the
  // few words that a skid buffer takes while its lane waits in S2 for a slot, so a run can come
  // out slightly above it.
  function automatic int loads_cycles();
    int events;
    int lane_next [4];
    int complete;
    int marker;
    int beats;
    int hits;
    int last_beat [$];
    int opens;
    events = load_counts.size() / 4;
    lane_next = '{0, 0, 0, 0};
    for (int number = 0; number < events; number++) begin
      opens = number < SLOTS ? 0 : last_beat[number - SLOTS] + 1;
      complete = 0;
      hits = 0;
      for (int lane = 0; lane < 4; lane++) begin
        marker = (lane_next[lane] > opens ? lane_next[lane] : opens) + load_counts[4 * number + lane];
        lane_next[lane] = marker + 1;
        hits += load_counts[4 * number + lane];
        if (marker > complete) begin
          complete = marker;
        end
      end

      beats = hits == 0 ? 1 : (hits + 3) / 4;
      if (number == 0 || complete + LATENCY_CYCLES > last_beat[number - 1] + beats) begin
        last_beat.push_back(complete + LATENCY_CYCLES);
      end else begin
        last_beat.push_back(last_beat[number - 1] + beats);
      end
    end
    return last_beat[events - 1] + 1;
  endfunction

  // Random hit_ready and source gaps
  task automatic test_backpressure();
    int counts [4];
    logic [15:0] tag;
    configure_lanes(2);
    tag = 16'hFFF0 + 16'(random_range(0, 8));
    set_gaps(30, 4);
    ready_mode = 1;
    ready_percent = 60;
    for (int event_number = 0; event_number < 24; event_number++) begin
      random_counts(counts, 0, 12);
      queue_event(tag, counts);
      tag++;
    end
    wait_streams_idle(2000);
    ready_percent = 25;
    set_gaps(60, 8);
    for (int event_number = 0; event_number < 24; event_number++) begin
      random_counts(counts, 0, 10);
      if (chance(20)) begin
        counts[random_range(0, 3)] = 40;
      end
      queue_event(tag, counts);
      tag++;
    end
    wait_streams_idle(4000);
    ready_mode = 0;
    set_gaps(0, 1);
    wait_drained(2000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Slots: every slot held by a lagging lane, and its return with a later tag

  task automatic test_slots();
    int counts [4];
    logic [15:0] base;
    logic [15:0] tag;
    logic [31:0] status;
    int open_slots;
    int stall_start;
    logic [15:0] late_tag;
    logic [15:0] ahead;
    configure_lanes(1);
    base = 16'(random32());

    // All lanes take the event before the lag
    random_counts(counts, 1, 3);
    queue_event(base - 16'd1, counts);
    wait_drained(500);

    // Lanes 0 to 2 run 40 events ahead of lane 3
    for (int step = 0; step < 40; step++) begin
      for (int lane = 0; lane < 3; lane++) begin
        for (int i = random_range(0, 2); i > 0; i--) begin
          queue_cluster(lane, base + 16'(step));
        end
        queue_marker(lane, base + 16'(step));
      end
    end
    stall_start = cycle;
    last_progress_cycle = cycle;
    forever begin
      @(posedge core_clk);
      if (cycle - last_progress_cycle > 60) begin
        break;
      end
      if (cycle - stall_start > 2000) begin
        fail("lanes 0 to 2 never stalled with lane 3 behind");
        break;
      end
    end
    if (hit_valid !== 1'b0) begin
      fail("hit_valid high while every held event waits on lane 3");
    end
    ring_read(ADDRESS_STATUS, status);
    open_slots = int'(status[5:0]);
    note($sformatf("STATUS with every slot held: %h", status));
    if (status[31:6] != 26'd0 || open_slots != SLOTS) begin
      fail($sformatf("STATUS %h while every slot is held, %0d slots expected", status, SLOTS));
    end

    // Lane 3 comes back with the first tag that found no slot
    late_tag = base + 16'(open_slots);
    for (int step = open_slots; step < 40; step++) begin
      tag = base + 16'(step);
      for (int i = random_range(0, 2); i > 0; i--) begin
        queue_cluster(3, tag);
      end
      queue_marker(3, tag);
    end
    wait_drained(1000);
    note($sformatf("lane 3 returned with tag %h over %0d held slots", late_tag, open_slots));

    // Latency: lanes 0 to 2 finish events 5, 6 and 7, event 6 large, then lane 3 sends three markers
    ahead = base + 16'd40;
    for (int lane = 0; lane < 3; lane++) begin
      for (int i = 0; i < 2; i++) begin
        queue_cluster(lane, ahead);
      end
      queue_marker(lane, ahead);
      for (int i = 0; i < 40; i++) begin
        queue_cluster(lane, ahead + 16'd1);
      end
      queue_marker(lane, ahead + 16'd1);
      for (int i = 0; i < 2; i++) begin
        queue_cluster(lane, ahead + 16'd2);
      end
      queue_marker(lane, ahead + 16'd2);
    end
    wait_streams_idle(1000);
    wait_cycles(40);
    latency_tags_watched.push_back(ahead + 16'd2);
    for (int step = 0; step < 3; step++) begin
      push_word(3, stimulus.marker(ahead + 16'(step)), 0);
    end
    wait_drained(1000);
    check_latency_measured();

    // A second round with the large event on lane 3 alone
    ahead = ahead + 16'd3;
    counts = '{2, 2, 2, 2};
    queue_event(ahead, counts);
    wait_drained(500);

    // Latency with lane 0 behind, twice
    for (int round = 0; round < 2; round++) begin
      ahead = ahead + 16'd3;
      lagging_lane_latency(0, ahead - 16'd2);
    end
    check_counters_after_slots();
  endtask

  // The other lanes finish three events, the middle one large, then the lagging lane sends three markers
  task automatic lagging_lane_latency(int lagging, logic [15:0] first);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != lagging) begin
        for (int step = 0; step < 3; step++) begin
          for (int i = 0; i < (step == 1 ? 40 : 2); i++) begin
            queue_cluster(lane, first + 16'(step));
          end
          queue_marker(lane, first + 16'(step));
        end
      end
    end
    wait_streams_idle(1000);
    wait_cycles(40);
    latency_tags_watched.push_back(first + 16'd2);
    for (int step = 0; step < 3; step++) begin
      push_word(lagging, stimulus.marker(first + 16'(step)), 0);
    end
    wait_drained(1000);
    check_latency_measured();
  endtask


  function automatic void check_latency_measured();
    bit found;
    foreach (latency_tags_watched[i]) begin
      found = 1'b0;
      foreach (latency_tags_measured[j]) begin
        if (latency_tags_measured[j] == latency_tags_watched[i]) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("latency of event %h was not measured", latency_tags_watched[i]));
      end
    end
  endfunction

  task automatic check_counters_after_slots();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tag and format errors, each with its counter


  task automatic test_errors();
    int counts [4];
    logic [15:0] tag;
    logic [15:0] jump;
    configure_lanes(1);
    tag = 16'(random32());

    // Event 0: clean
    counts = '{2, 2, 2, 2};
    queue_event(tag, counts);

    // Event 1: malformed words, and a marker of kind 11 on lane 1
    tag++;
    queue_cluster(0, tag);
    push_word(0, stimulus.bad_word(0, tag), 0);
    queue_cluster(0, tag);
    queue_marker(0, tag);
    queue_cluster(1, tag);
    push_word(1, stimulus.bad_word(1, tag), 0);
    push_word(2, stimulus.bad_word(2, tag), 0);
    queue_cluster(2, tag);
    queue_marker(2, tag);
    push_word(3, stimulus.bad_word(2, tag), 0);
    push_word(3, stimulus.bad_word(0, tag + 16'd1), 0);
    queue_cluster(3, tag);
    queue_marker(3, tag);

    // Event 2: a cluster with the previous tag after its marker on lane 2
    tag++;
    queue_cluster(2, tag - 16'd1);
    counts = '{1, 2, 1, 3};
    queue_event(tag, counts);

    // Event 3: lane 0 skips its marker
    tag++;
    queue_cluster(0, tag);
    queue_cluster(0, tag);
    for (int lane = 1; lane < 4; lane++) begin
      queue_cluster(lane, tag);
      queue_marker(lane, tag);
    end

    // Event 4: a far-forward tag and an older tag
    tag++;
    queue_cluster(3, tag);
    queue_cluster(3, tag + 16'd1000);
    queue_cluster(3, tag);
    queue_marker(3, tag);
    queue_cluster(1, tag);
    queue_cluster(1, tag - 16'd3);
    queue_cluster(1, tag);
    queue_marker(1, tag);
    queue_cluster(0, tag);
    queue_marker(0, tag);
    queue_cluster(2, tag);
    queue_marker(2, tag);
    wait_drained(1000);

    // Event 5: lane 2 repeats its marker after the event has left
    tag++;
    counts = '{1, 1, 1, 1};
    queue_event(tag, counts);
    wait_drained(1000);
    queue_marker(2, tag);
    wait_streams_idle(200);

    // Event J: a confirmed jump beyond TAG_STEP on every lane
    jump = tag + 16'd200;
    queue_cluster(0, jump);
    queue_cluster(0, jump);
    queue_marker(0, jump);
    queue_cluster(1, jump);
    queue_cluster(1, jump);
    queue_cluster(1, jump);
    queue_marker(1, jump);
    queue_marker(2, jump);
    queue_marker(2, jump);
    queue_cluster(3, jump);
    queue_marker(3, jump);
    queue_marker(3, jump);
    tag = jump;

    // Event J+1: truncation at 255 clusters on lanes 0 and 2
    tag++;
    counts = '{257, 0, 260, 1};
    queue_event(tag, counts);

    // Event J+3: a step of two within TAG_STEP on every lane
    tag = tag + 16'd2;
    counts = '{1, 1, 0, 2};
    queue_event(tag, counts);
    wait_drained(2000);

    // A smaller TAG_STEP, and a pending jump cleared by another word
    ring_write(ADDRESS_TAG_STEP, 32'd4);
    jump = tag + 16'd6;
    queue_cluster(0, jump);
    queue_cluster(0, tag);
    queue_cluster(0, jump);
    queue_cluster(0, jump);
    queue_marker(0, jump);
    for (int lane = 1; lane < 4; lane++) begin
      queue_marker(lane, jump);
      queue_marker(lane, jump);
    end
    tag = jump + 16'd4;
    counts = '{1, 2, 0, 1};
    queue_event(tag, counts);
    wait_drained(1000);

    // Jumps confirmed by later tags within TAG_STEP, and far words that replace a pending jump
    // Lanes 0 and 3 send no marker for the first event, so the implied markers of their confirmations close it.
    tag++;

    // Lane 0: confirmed two tags later
    queue_cluster(0, tag);
    queue_cluster(0, tag + 16'd9);
    queue_cluster(0, tag + 16'd11);
    queue_cluster(0, tag + 16'd11);
    queue_marker(0, tag + 16'd11);

    // Lane 1: replaced by an older far tag, then confirmed three tags later
    queue_cluster(1, tag);
    queue_marker(1, tag);
    queue_cluster(1, tag + 16'd19);
    queue_cluster(1, tag + 16'd8);
    queue_cluster(1, tag + 16'd11);
    queue_marker(1, tag + 16'd11);

    // Lane 2: confirmed exactly TAG_STEP later, across a format error
    queue_cluster(2, tag);
    queue_marker(2, tag);
    queue_marker(2, tag + 16'd7);
    push_word(2, stimulus.bad_word(1, tag + 16'd20), 0);
    queue_cluster(2, tag + 16'd11);
    queue_marker(2, tag + 16'd11);

    // Lane 3: replaced by a tag TAG_STEP + 1 past the pending one, replaced back, then confirmed by its own tag
    queue_cluster(3, tag);
    queue_cluster(3, tag + 16'd11);
    queue_cluster(3, tag + 16'd16);
    queue_cluster(3, tag + 16'd11);
    queue_marker(3, tag + 16'd11);
    wait_drained(1000);

    // A pending jump cleared by a near word, so the same far tag is a new jump
    tag = tag + 16'd12;
    jump = tag + 16'd7;
    queue_cluster(0, jump);
    queue_cluster(0, tag);
    queue_cluster(0, jump);
    queue_cluster(0, tag);
    queue_marker(0, tag);
    for (int lane = 1; lane < 4; lane++) begin
      queue_cluster(lane, tag);
      queue_marker(lane, tag);
    end
    wait_drained(1000);
    ring_write(ADDRESS_TAG_STEP, 32'd64);

    // Lost marker of kind 11 on lane 3, closed by the next event
    tag++;
    counts = '{1, 1, 1, 1};
    for (int lane = 0; lane < 3; lane++) begin
      queue_cluster(lane, tag);
      queue_marker(lane, tag);
    end
    queue_cluster(3, tag);
    push_word(3, {2'b11, tag, 78'(random32())}, 0);
    tag++;
    queue_event(tag, counts);
    wait_drained(1000);
    check_counters();

    // Counters clear on any write
    ring_write(counter_address(2, COUNTER_STALE), random32());
    ring_write(counter_address(2, COUNTER_TRUNC), 32'd0);
    ring_write(counter_address(0, COUNTER_IMPLIED), 32'hFFFF_FFFF);
    check_counters();
  endtask

  function automatic bit same_bytes_but_command(logic [63:0] a, logic [63:0] b, int bytes);
    for (int i = 0; i < bytes; i++) begin
      if (i != 1 && a[63 - 8 * i -: 8] !== b[63 - 8 * i -: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Ring: registers, split reads, tables, refusals, passing frames, and an access behind a full bank

  task automatic test_ring();
    logic [15:0] addresses [$];
    logic [1:0] status;
    logic [31:0] value;
    logic [63:0] frame;
    logic [63:0] returned;
    int length;
    int handshake;
    logic [8:0] entry;
    logic [8:0] spare_entry;
    int counts [4];
    logic [15:0] tag;

    // Reset values and unmapped addresses
    addresses = '{ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_THRESHOLD, ADDRESS_TAG_STEP, 16'h0005, 16'h000F, 16'h0020,
                   16'h0FFF, 16'h1800, 16'hFFFF, 16'h8001, counter_address(0, COUNTER_FORMAT),
                   counter_address(3, COUNTER_IMPLIED)};
    ring_check_list(addresses);

    // Writes, with bits beyond each field set
    ring_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    ring_write(ADDRESS_THRESHOLD, 32'hFFFF_FF2A);
    ring_write(ADDRESS_TAG_STEP, 32'hABCD_1234);
    ring_write(ADDRESS_ID, 32'h1234_5678);
    ring_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    ring_write(16'h0020, 32'hDEAD_BEEF);
    ring_write(16'h1800, 32'hDEAD_BEEF);
    addresses = '{ADDRESS_CONTROL, ADDRESS_THRESHOLD, ADDRESS_TAG_STEP, ADDRESS_ID, 16'h0020, 16'h1800};
    ring_check_list(addresses);
    ring_write(ADDRESS_CONTROL, 32'h0000_0003);
    ring_write(ADDRESS_THRESHOLD, 32'd4);
    ring_write(ADDRESS_TAG_STEP, 32'd64);
    ring_check(ADDRESS_CONTROL);

    // A read split by a write frame, which carries the read value out
    ring_do(OP_READ, ADDRESS_ID, 32'd0);
    value = ring_data;
    ring_do(OP_WRITE, ADDRESS_THRESHOLD, 32'd5);
    value = ring_data;
    if (value !== ID_VALUE) begin
      fail($sformatf("write frame after a read of ID carried %h", value));
    end
    ring_do(OP_FETCH, 16'd0, 32'd0);
    value = ring_data;
    if (value !== ID_VALUE) begin
      fail($sformatf("fetch after a write carried %h, the last read was of ID", value));
    end
    ring_write(ADDRESS_THRESHOLD, 32'd4);

    // Table entries on every lane, the same entries with other values
    addresses.delete();
    for (int lane = 0; lane < 4; lane++) begin
      ring_write(table_register(lane, 9'd0), random32());
      ring_write(table_register(lane, 9'd511), random32());
      ring_write(table_register(lane, 9'h0A5), random32());
      addresses.push_back(table_register(lane, 9'd0));
      addresses.push_back(table_register(lane, 9'd511));
      addresses.push_back(table_register(lane, 9'h0A5));
    end
    ring_check_list(addresses);

    // A frame right behind an accepted write is refused and does nothing
    ring_once(OP_WRITE, ADDRESS_TAG_STEP, 32'd99);
    status = ring_status;
    value = ring_data;
    if (status != STATUS_ACCEPTED) begin
      fail("write frame after a quiet ring was refused");
    end
    ring_once(OP_WRITE, ADDRESS_THRESHOLD, 32'd33);
    status = ring_status;
    value = ring_data;
    if (status != STATUS_REFUSED) begin
      fail("write frame one cycle behind an accepted write was not refused");
    end
    handshake = 0;
    forever begin
      ring_once(OP_FETCH, 16'd0, 32'd0);
      status = ring_status;
      value = ring_data;
      handshake += 9;
      if (status == STATUS_ACCEPTED || handshake > 60) begin
        break;
      end
    end
    note($sformatf("handshake busy for up to %0d ring cycles after the frame", handshake + 9));
    addresses = '{ADDRESS_TAG_STEP, ADDRESS_THRESHOLD};
    ring_pause(ring_gap);
    ring_check_list(addresses);
    ring_write(ADDRESS_TAG_STEP, 32'd64);

    // Frames for other nodes and frames already marked pass unchanged
    foreach (other_frames[i]) begin
      frame = other_frames[i];
      ring_raw(frame, 8);
      returned = ring_back;
      length = ring_back_length;
      ring_pause(1);
      if (length != 8 || returned !== frame) begin
        fail($sformatf("frame %h passed as %h (%0d bytes)", frame, returned, length));
      end
    end

    // Operation 11 is refused, a frame cut short does nothing
    ring_once(OP_UNKNOWN, ADDRESS_THRESHOLD, 32'd21);
    status = ring_status;
    value = ring_data;
    if (status != STATUS_REFUSED) begin
      fail("frame with operation 11 not refused");
    end
    for (int cut = 2; cut < 8; cut += 3) begin
      frame = {NODE, 6'd0, OP_WRITE, ADDRESS_THRESHOLD, 32'd17};
      ring_raw(frame, cut);
      returned = ring_back;
      length = ring_back_length;
      ring_pause(1);
      if (length != cut || !same_bytes_but_command(returned, frame, cut)) begin
        fail($sformatf("frame cut after %0d bytes came back as %h (%0d bytes)", cut, returned, length));
      end
      ring_once(OP_READ, ADDRESS_THRESHOLD, 32'd0);
      status = ring_status;
      value = ring_data;
      if (status != STATUS_ACCEPTED) begin
        fail($sformatf("read after a frame cut after %0d bytes was refused", cut));
      end
      ring_pause(ring_gap);
      ring_do(OP_FETCH, 16'd0, 32'd0);
      value = ring_data;
    end

    // Table access on lane 1 while its bank is full and hit_ready is low
    configure_lanes(1);
    do begin
      spare_entry = stimulus.entry();
    end while (entry_allowed(1, spare_entry));
    ready_mode = 2;
    tag = 16'(random32());
    for (int step = 0; step < 3; step++) begin
      for (int i = 0; i < 200; i++) begin
        queue_cluster(1, tag + 16'(step));
      end
      queue_marker(1, tag + 16'(step));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != 1) begin
        queue_marker(lane, tag);
      end
    end
    last_progress_cycle = cycle;
    forever begin
      @(posedge core_clk);
      if (cycle - last_progress_cycle > 100) begin
        break;
      end
    end
    note($sformatf("lane 1 stalled after %0d words with hit_ready low", stream_words[1]));
    if (stream_word[1].size() == 0) begin
      fail("lane 1 took every word although its bank is full and hit_ready is low");
    end
    ring_write(table_register(1, spare_entry), random32());
    ring_write(table_register(2, spare_entry), random32());
    addresses = '{table_register(1, spare_entry), table_register(2, spare_entry)};
    ring_check_list(addresses);
    ready_mode = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != 1) begin
        queue_marker(lane, tag + 16'd1);
        queue_marker(lane, tag + 16'd2);
      end
    end
    wait_drained(2000);
    check_counters();

    // Table write and read on every lane while that lane streams
    tag = tag + 16'd3;
    for (int lane = 0; lane < 4; lane++) begin
      do begin
        entry = spare_entry + 9'(random_range(1, 40));
      end while (entry_allowed(lane, entry));
      streaming_access(lane, tag, OP_WRITE, entry, random32());
      tag++;
      streaming_access(lane, tag, OP_READ, entry, 32'd0);
      ring_do(OP_FETCH, 16'd0, 32'd0);
      tag++;
    end
    check_counters();
  endtask

  // One table access while the lane streams alone, which may cost the lane one cycle of cluN_ready
  bit feeding = 1'b0;

  task automatic feed_lane(int lane, logic [15:0] tag, int limit);
    int queued;
    queued = 0;
    while (feeding) begin
      if (stream_word[lane].size() < 4) begin
        if (queued == limit) begin
          fail($sformatf("table access on lane %0d outlasted %0d streamed clusters", lane, limit));
          break;
        end
        queue_cluster(lane, tag);
        queued++;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic streaming_access(int lane, logic [15:0] tag, logic [1:0] op, logic [8:0] entry, logic [31:0] data);
    int stalls;
    int target;
    for (int i = 0; i < 8; i++) begin
      queue_cluster(lane, tag);
    end
    target = stream_words[lane] + 6;
    while (stream_words[lane] < target) begin
      @(posedge core_clk);
    end
    stalls = stall_cycles[lane];
    feeding = 1'b1;
    fork
      feed_lane(lane, tag, 240);
    join_none
    ring_do(op, table_register(lane, entry), data);
    stalls = stall_cycles[lane] - stalls;
    feeding = 1'b0;
    note($sformatf("lane %0d stalled %0d cycles for a table access", lane, stalls));
    if (stalls > 1) begin
      fail($sformatf("table access with operation %b on lane %0d held the streaming lane for %0d cycles", op, lane,
                     stalls));
    end
    wait_streams_idle(500);
    for (int other = 0; other < 4; other++) begin
      queue_marker(other, tag);
    end
    wait_drained(1000);
  endtask


  // ---------------------------------------------------------------------------------------------
  // Core reset alone in mid-traffic, with the sources still sending


  task automatic test_core_reset();
    int counts [4];
    logic [15:0] tag;
    logic [15:0] addresses [$];
    int offset_ns [6] = '{0, 40, 90, 150, 230, 330};
    logic [31:0] fetched;
    configure_lanes(2);
    ring_write(ADDRESS_TAG_STEP, 32'd100);
    ring_write(ADDRESS_THRESHOLD, 32'(threshold_value));
    tag = 16'(random32());

    // Drops counted before the resets must stay counted
    for (int lane = 0; lane < 4; lane++) begin
      push_word(lane, stimulus.bad_word(lane % 3, tag), 0);
    end
    queue_event(tag, '{1, 0, 2, 1});
    queue_cluster(3, tag);
    tag++;
    wait_drained(500);

    for (int trial = 0; trial < 6; trial++) begin
      // Lane 0 runs ahead of the others
      gap_percent[0] = 0;
      for (int lane = 1; lane < 4; lane++) begin
        gap_percent[lane] = 40;
        gap_limit[lane] = 3;
      end
      for (int step = 0; step < 10; step++) begin
        random_counts(counts, 0, 6);
        queue_event(tag, counts);
        tag++;
      end
      wait_cycles(random_range(60, 160));

      // A write or a read handed over around the reset
      core_reset_nearby = 1'b1;
      fork
        begin
          logic [1:0] status;
          logic [31:0] value;
          if (trial % 2 == 0) begin
            ring_once(OP_WRITE, table_register(trial % 4, 9'h1F0 + 9'(trial)), random32());
            status = ring_status;
            value = ring_data;
          end else begin
            ring_once(OP_READ, table_register(trial % 4, allowed[trial % 4][0]), 32'd0);
            status = ring_status;
            value = ring_data;
          end
        end
        begin
          @(ring_last_byte);
          #(real'(offset_ns[trial]));
          core_reset_pulse(8);
        end
      join
      ring_pause(ring_gap);
      ring_do(OP_FETCH, 16'd0, 32'd0);
      fetched = ring_data;
      core_reset_nearby = 1'b0;
      wait_drained(1500);
    end

    // A lane ahead of the others comes back after them
    hazard_trial(tag);
    tag = tag + 16'd12;

    // A long reset: a frame in its middle is refused
    long_reset_trial();

    addresses = '{ADDRESS_CONTROL, ADDRESS_THRESHOLD, ADDRESS_TAG_STEP};
    for (int trial = 0; trial < 6; trial++) begin
      addresses.push_back(table_register(trial % 4, 9'h1F0 + 9'(trial)));
    end
    for (int lane = 0; lane < 4; lane++) begin
      foreach (allowed[lane][i]) begin
        addresses.push_back(table_register(lane, allowed[lane][i]));
      end
    end
    ring_check_list(addresses);
    counts = '{3, 1, 0, 2};
    queue_event(tag, counts);
    wait_drained(500);
    check_counters();
    note($sformatf("cluN_ready rose at most %0d cycles after core_rst_n", ready_rise_worst));
  endtask

  // Lane 0 is one event ahead and pauses over the reset, so the other lanes reach S2 first
  task automatic hazard_trial(logic [15:0] tag);
    int lead_words;
    set_gaps(0, 1);
    for (int lane = 1; lane < 4; lane++) begin
      queue_cluster(lane, tag);
      queue_cluster(lane, tag);
    end
    queue_cluster(0, tag);
    queue_marker(0, tag);
    queue_cluster(0, tag + 16'd1);
    lead_words = stream_words[0] + 3;
    push_word(0, make_cluster(0, tag + 16'd1), 24);
    queue_marker(0, tag + 16'd1);
    for (int lane = 1; lane < 4; lane++) begin
      push_word(lane, make_cluster(lane, tag), 6);
      queue_marker(lane, tag);
      queue_cluster(lane, tag + 16'd1);
      queue_marker(lane, tag + 16'd1);
    end
    for (int step = 2; step < 6; step++) begin
      queue_event(tag + 16'(step), '{1, 1, 1, 1});
    end
    while (stream_words[0] < lead_words) begin
      @(posedge core_clk);
    end
    core_reset_pulse(8);
    wait_drained(1500);
  endtask

  task automatic long_reset_trial();
    logic [1:0] status;
    logic [31:0] value;
    @(posedge ring_clk);
    core_reset_nearby = 1'b1;
    #(ring_drive_delay + 1.0);
    core_rst_n = 1'b0;
    ring_pause(4);
    ring_once(OP_WRITE, ADDRESS_THRESHOLD, 32'd12);
    status = ring_status;
    value = ring_data;
    if (status != STATUS_REFUSED) begin
      fail("write frame in the middle of a core reset was not refused");
    end
    ring_once(OP_READ, ADDRESS_TAG_STEP, 32'd0);
    status = ring_status;
    value = ring_data;
    if (status != STATUS_REFUSED) begin
      fail("read frame in the middle of a core reset was not refused");
    end
    @(posedge core_clk);
    #(core_drive_delay + 1.0);
    core_rst_n = 1'b1;
    ring_pause(4);
    core_reset_nearby = 1'b0;
    ring_pause(ring_gap);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Ring reset alone across a write handshake, at each ring-clock phase, with core traffic running


  task automatic run_background();
    int counts [4];
    while (background_traffic) begin
      if (stream_word[0].size() < 20) begin
        random_counts(counts, 0, 5);
        queue_event(background_tag, counts);
        background_tag++;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic test_ring_reset();
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [1:0] status;
    bit known;
    int kept;
    int written;
    logic [15:0] targets [$];
    configure_lanes(1);
    background_tag = 16'(random32());
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i <= lane; i++) begin
        push_word(lane, stimulus.bad_word(i % 3, background_tag), 0);
      end
    end
    set_gaps(40, 3);
    background_traffic = 1'b1;
    kept = 0;
    written = 0;
    fork
      run_background();
    join_none

    for (int trial = 0; trial < 12; trial++) begin
      if (trial % 3 == 0) begin
        target = ADDRESS_TAG_STEP;
        new_value = 32'(random_range(2, 2000));
      end else begin
        target = table_register(trial % 4, 9'h1E0 + 9'(trial));
        new_value = random32();
      end
      old_value = register_expected(target, known);
      if (!known) begin
        ring_write(target, random32());
        old_value = register_expected(target, known);
      end
      targets.push_back(target);

      fork
        ring_access_in_reset(target, new_value, status);
        begin
          @(ring_last_byte);
          #(ring_sample_lead + real'(trial) * 50.0 * 0.83);
          ring_rst_n = 1'b0;
          #(200.0);
          ring_rst_n = 1'b1;
        end
      join
      repeat (3) begin
        @(posedge ring_clk);
      end

      // The first frame after the reset is handled normally
      uncertain_valid = 1'b1;
      uncertain_address = target;
      ring_once(OP_READ, target, 32'd0);
      status = ring_status;
      value = ring_data;
      if (status != STATUS_ACCEPTED) begin
        fail($sformatf("first read after a ring reset refused, trial %0d", trial));
      end
      ring_pause(ring_gap);
      ring_do(OP_FETCH, 16'd0, 32'd0);
      value = ring_data;
      if (value === new_value && new_value !== old_value) begin
        written++;
      end else if (value === old_value) begin
        kept++;
      end else begin
        fail($sformatf("trial %0d: register %h reads %h after a ring reset, neither %h nor %h", trial, target,
                       value, old_value, new_value));
      end
      uncertain_valid = 1'b0;
      register_write(target, value);
      table_changes_settled();
    end
    note($sformatf("ring resets across a write: %0d writes done, %0d not done", written, kept));
    if (written == 0 || kept == 0) begin
      fail("the ring resets never fell both before and after the write reached the core");
    end

    background_traffic = 1'b0;
    ring_check_list(targets);
    wait_drained(1500);
    check_counters();
  endtask

  // A write frame whose handshake a ring reset may cut; the caller reads back what happened
  task automatic ring_access_in_reset(input logic [15:0] target, input logic [31:0] data, output logic [1:0] status);
    logic [63:0] frame;
    logic [63:0] returned;
    int length;
    frame = {NODE, 6'd0, OP_WRITE, target, data};
    ring_raw(frame, 8);
    returned = ring_back;
    length = ring_back_length;
    status = length >= 2 ? returned[55:54] : 2'b00;
    if (length >= 2 && status == STATUS_REFUSED) begin
      fail("write frame on a quiet ring refused");
    end
    read_data_known = 1'b0;
    access_end_cycle = last_byte_cycle;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Both resets together from a busy state

  task automatic test_both_reset();
    int counts [4];
    logic [15:0] tag;
    logic [15:0] addresses [$];
    logic [1:0] status;
    logic [31:0] value;
    stimulus.charge_low = 4;
    stimulus.charge_high = 12;
    configure_lanes(2);
    ring_write(ADDRESS_CONTROL, 32'd0);
    ring_write(ADDRESS_THRESHOLD, 32'd11);
    ring_write(ADDRESS_TAG_STEP, 32'd77);
    tag = 16'(random32());
    set_gaps(20, 3);
    for (int lane = 0; lane < 4; lane++) begin
      push_word(lane, stimulus.bad_word(lane % 3, tag), 0);
    end
    for (int step = 0; step < 30; step++) begin
      random_counts(counts, 0, 6);
      queue_event(tag, counts);
      tag++;
    end
    wait_cycles(random_range(150, 250));

    fork
      ring_access_in_reset(table_register(2, allowed[2][0]), table_value[2][allowed[2][0]], status);
      begin
        @(ring_last_byte);
        #(130.0);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(200.0);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
      end
    join
    repeat (3) begin
      @(posedge ring_clk);
    end
    ring_once(OP_READ, ADDRESS_CONTROL, 32'd0);
    status = ring_status;
    value = ring_data;
    if (status != STATUS_ACCEPTED) begin
      fail("first frame after both resets refused");
    end
    ring_pause(ring_gap);
    addresses = '{ADDRESS_CONTROL, ADDRESS_THRESHOLD, ADDRESS_TAG_STEP};
    for (int lane = 0; lane < 4; lane++) begin
      foreach (allowed[lane][i]) begin
        addresses.push_back(table_register(lane, allowed[lane][i]));
      end
    end
    ring_check_list(addresses);
    wait_drained(1500);
    counts = '{2, 2, 2, 2};
    queue_event(tag + 16'd5, counts);
    wait_drained(500);
    check_counters();

    // Both resets with test_mode high, which bypasses the reset synchronizers
    tag = tag + 16'd6;
    ring_write(ADDRESS_CONTROL, 32'd0);
    ring_write(ADDRESS_THRESHOLD, 32'd23);
    ring_write(ADDRESS_TAG_STEP, 32'd300);
    for (int lane = 0; lane < 4; lane++) begin
      push_word(lane, stimulus.bad_word(lane % 3, tag), 0);
    end
    queue_event(tag, counts);
    wait_drained(500);
    addresses = '{ADDRESS_CONTROL, ADDRESS_THRESHOLD, ADDRESS_TAG_STEP};
    ring_check_list(addresses);
    check_counters();
    test_mode_resets();
    ring_check_list(addresses);
    check_counters();
    queue_event(tag + 16'd1, counts);
    wait_drained(500);
    check_counters();
  endtask

  task automatic test_mode_resets();
    @(posedge core_clk);
    #(core_drive_delay + 1.0);
    test_mode = 1'b1;
    wait_cycles(4);
    #(core_drive_delay + 1.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(200.0);
    @(posedge core_clk);
    #(core_drive_delay + 1.0);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) begin
      @(posedge ring_clk);
    end
    @(posedge core_clk);
    #(core_drive_delay + 1.0);
    test_mode = 1'b0;
    wait_ready(20);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Mixed random traffic with errors, jumps, table writes and back-pressure

  task automatic random_event(logic [15:0] tag, int percent);
    int number;
    bit skip_marker;
    int position;
    for (int lane = 0; lane < 4; lane++) begin
      number = chance(10) ? random_range(12, 30) : random_range(0, 6);
      if (chance(percent)) begin
        case (random_range(0, 2))
          0: queue_marker(lane, tag - 16'd1);
          1: push_word(lane, make_cluster(lane, tag - 16'(random_range(2, 300))), next_gap(lane));
          default: push_word(lane, make_cluster(lane, tag - 16'd1), next_gap(lane));
        endcase
      end
      position = chance(percent) ? random_range(0, number) : -1;
      skip_marker = number > 0 && chance(percent);
      for (int i = 0; i <= number; i++) begin
        if (i == position) begin
          case (random_range(0, 3))
            0: push_word(lane, stimulus.bad_word(random_range(0, 2), tag), next_gap(lane));
            1: push_word(lane, make_cluster(lane, tag + tag_step_value + 16'(random_range(1, 900))), next_gap(lane));
            2: push_word(lane, stimulus.bad_word(1, tag), next_gap(lane));
            default: push_word(lane, make_cluster(lane, tag - 16'(random_range(1, 40))), next_gap(lane));
          endcase
        end
        if (i < number) begin
          queue_cluster(lane, tag);
        end
      end
      if (!skip_marker) begin
        queue_marker(lane, tag);
      end
    end
  endtask

  task automatic test_random();
    logic [15:0] tag;
    logic [8:0] entry;
    int lane;
    int pending_lane [$];
    logic [8:0] pending_entry [$];
    logic [31:0] fetched;
    int percent;
    int jump_size;
    int reach;
    int early;
    ring_write(ADDRESS_THRESHOLD, 32'(random_range(1, 40)));
    ring_write(ADDRESS_TAG_STEP, 32'(random_range(8, 300)));
    configure_lanes(2);
    tag = 16'(random32());
    for (int half = 0; half < 2; half++) begin
      ready_mode = 1;
      ready_percent = random_range(30, 95);
      for (int l = 0; l < 4; l++) begin
        gap_percent[l] = random_range(0, 50);
        gap_limit[l] = random_range(1, 6);
      end
      for (int step = 0; step < 40; step++) begin
        percent = step == 0 ? 0 : 6;
        if (step > 0 && chance(6)) begin
          tag = tag + 16'(random_range(2, 5));
        end else if (step > 0 && chance(4)) begin
          jump_size = random_range(1, 500);
          tag = tag + tag_step_value + 16'(jump_size);
          reach = int'(tag_step_value) < jump_size ? int'(tag_step_value) : jump_size;

          // Each lane jumps to the event's tag or up to TAG_STEP short of it, which the event's first word confirms,
          // and on some lanes that jump replaces an earlier far word
          for (int l = 0; l < 4; l++) begin
            early = chance(40) ? 0 : random_range(0, reach);
            if (chance(30)) begin
              push_word(l, make_cluster(l, tag + tag_step_value + 16'(random_range(1, 300))), next_gap(l));
            end
            push_word(l, make_cluster(l, tag - 16'(early)), next_gap(l));
          end
          percent = 0;
        end
        random_event(tag, percent);
        tag++;

        // Table writes while the lanes stream, to entries no queued cluster uses
        if (chance(8) && pending_lane.size() == 0) begin
          lane = random_range(0, 3);
          do begin
            entry = stimulus.entry();
          end while (entry_allowed(lane, entry));
          pending_lane.push_back(lane);
          pending_entry.push_back(entry);
          fork
            begin
              ring_write(table_register(pending_lane[0], pending_entry[0]), stimulus.table_entry());
              ring_do(OP_FETCH, 16'd0, 32'd0);
              fetched = ring_data;
            end
          join
          allowed[pending_lane[0]].push_back(pending_entry[0]);
          void'(pending_lane.pop_front());
          void'(pending_entry.pop_front());
        end
        while (stream_word[0].size() > 40) begin
          @(posedge core_clk);
        end
      end
      // Close the last event on every lane
      for (int l = 0; l < 4; l++) begin
        queue_marker(l, tag);
      end
      wait_streams_idle(3000);
      ready_mode = 0;
      wait_drained(2000);
      if (half == 0) begin
        ring_write(ADDRESS_THRESHOLD, 32'(random_range(0, 50)));
        for (int l = 0; l < 4; l++) begin
          allowed[l].delete();
        end
        configure_lanes(2);
      end
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Directed cases from the reference model


  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic test_directed();
    cycle_limit = 60000;
    foreach (case_names[i]) begin
      run_case(case_names[i]);
    end
  endtask

  function automatic bit same_hits(logic [31:0] a [$], logic [31:0] b [$]);
    if (a.size() != b.size()) begin
      return 1'b0;
    end
    foreach (a[i]) begin
      if (a[i] !== b[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_case(string name);
    string prefix;
    int line;
    int lane;
    int events_expected;
    int hits_expected;
    int event_index;
    logic [63:0] header;
    logic [15:0] addresses [$];
    logic [31:0] expected_value [$];
    logic [31:0] value;
    int hit_lane;
    logic [31:0] expected_hits [4][$];
    logic [31:0] seen_hits [4][$];
    logic [15:0] target;
    bit known;
    int latency_before;
    prefix = {"tests/cases/", name};
    foreach (case_table[i]) case_table[i] = '1;
    foreach (case_input[i]) case_input[i] = '1;
    foreach (case_output[i]) case_output[i] = '1;
    foreach (case_registers[i]) case_registers[i] = '1;
    if (!file_exists({prefix, "_table.hex"}) || !file_exists({prefix, "_in.hex"}) || !file_exists({prefix, "_out.hex"})) begin
      fail($sformatf("case %s: a file is missing", name));
      return;
    end
    $readmemh({prefix, "_table.hex"}, case_table);
    $readmemh({prefix, "_in.hex"}, case_input);
    $readmemh({prefix, "_out.hex"}, case_output);
    if (file_exists({prefix, "_registers.hex"})) begin
      $readmemh({prefix, "_registers.hex"}, case_registers);
    end else if (file_exists({prefix, "_regs.hex"})) begin
      $readmemh({prefix, "_regs.hex"}, case_registers);
    end
    note($sformatf("case %s", name));
    case_latency_worst = 0;
    latency_before = latency_events;

    // Fresh registers and counters; tables keep what earlier cases loaded
    @(posedge ring_clk);
    #(ring_drive_delay + 2.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(200.0);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (3) begin
      @(posedge ring_clk);
    end
    wait_ready(20);

    // Configuration and table entries
    // Writes that would not change a known value are left out to keep the run short
    for (line = 0; line < 4096 && case_table[line] !== '1; line++) begin
      if (case_table[line][55:48] == 8'hC0) begin
        target = case_table[line][47:32];
      end else begin
        target = table_register(int'(case_table[line][49:48]), case_table[line][40:32]);
      end
      value = register_expected(target, known);
      if (!known || value !== case_table[line][31:0]) begin
        ring_write(target, case_table[line][31:0]);
      end
    end

    // Stream words and the output record
    recorded_tag.delete();
    recorded_flags.delete();
    recorded_start.delete();
    recorded_hits.delete();
    record_output = 1'b1;
    for (line = 0; line < 32768 && case_input[line] !== '1; line++) begin
      lane = int'(case_input[line][97:96]);
      push_word(lane, case_input[line][95:0], int'(case_input[line][111:104]));
    end
    wait_drained(3000);
    record_output = 1'b0;

    // Events in order, each lane's hits in order
    event_index = 0;
    line = 0;
    while (line < 32768 && case_output[line] !== '1) begin
      header = case_output[line];
      hits_expected = int'(header[15:0]);
      for (int l = 0; l < 4; l++) begin
        expected_hits[l].delete();
        seen_hits[l].delete();
      end
      for (int h = 0; h < hits_expected; h++) begin
        hit_lane = int'(case_output[line + 1 + h][31:30]);
        expected_hits[hit_lane].push_back(case_output[line + 1 + h][31:0]);
      end
      line += 1 + hits_expected;
      if (event_index >= recorded_tag.size()) begin
        fail($sformatf("case %s: event %h expected, but only %0d events left", name, header[47:32], recorded_tag.size()));
        event_index++;
        continue;
      end
      if (recorded_tag[event_index] !== header[47:32] || recorded_flags[event_index] !== header[27:24]) begin
        fail($sformatf("case %s: event %0d left as tag %h flags %b, expected tag %h flags %b", name, event_index,
                       recorded_tag[event_index], recorded_flags[event_index], header[47:32], header[27:24]));
      end
      for (int h = recorded_start[event_index];
           h < (event_index + 1 < recorded_start.size() ? recorded_start[event_index + 1] : recorded_hits.size()); h++) begin
        seen_hits[recorded_hits[h][31:30]].push_back(recorded_hits[h]);
      end
      for (int l = 0; l < 4; l++) begin
        if (!same_hits(seen_hits[l], expected_hits[l])) begin
          fail($sformatf("case %s: event %h lane %0d hits differ from the expected file (%0d left, %0d expected)", name,
                         header[47:32], l, seen_hits[l].size(), expected_hits[l].size()));
        end
      end
      event_index++;
    end
    if (event_index != recorded_tag.size()) begin
      fail($sformatf("case %s: %0d events left, %0d expected", name, recorded_tag.size(), event_index));
    end
    note($sformatf("case %s: latency measured on %0d events, worst %0d cycles", name, latency_events - latency_before,
                   case_latency_worst));

    // Registers after the case, each value carried out by the frame after its read
    for (line = 0; line < 1024 && case_registers[line] !== '1; line++) begin
      ring_do(OP_READ, case_registers[line][47:32], 32'd0);
      if (line > 0 && ring_data !== case_registers[line - 1][31:0]) begin
        fail($sformatf("case %s: register %h reads %h, expected %h", name, case_registers[line - 1][47:32], ring_data,
                       case_registers[line - 1][31:0]));
      end
    end
    if (line > 0) begin
      ring_do(OP_FETCH, 16'd0, 32'd0);
      if (ring_data !== case_registers[line - 1][31:0]) begin
        fail($sformatf("case %s: register %h reads %h, expected %h", name, case_registers[line - 1][47:32], ring_data,
                       case_registers[line - 1][31:0]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Lagging lane: one lane carries four times the clusters of the others for 30 events, then every
  // lane streams balanced events and the lane must keep pace while it stays behind

  task automatic test_lag();
    logic [15:0] tag;
    real rate;
    real worst;
    configure_lanes(2);
    worst = 0.0;
    for (int lagging = 0; lagging < 4; lagging++) begin
      both_resets();
      tag = 16'(random32());
      lag_round(lagging, tag, rate);
      if (lagging == 0 || rate < worst) begin
        worst = rate;
      end
    end
    $display("FIGURE lag_words_per_cycle %0.3f", worst);
    check_counters();
  endtask

  task automatic both_resets();
    @(posedge ring_clk);
    #(ring_drive_delay + 2.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(200.0);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (3) begin
      @(posedge ring_clk);
    end
    wait_ready(20);
  endtask

  task automatic lag_round(int lagging, logic [15:0] tag, output real rate);
    int counts [4];
    int first;
    int last;
    clear_accepts();
    for (int step = 0; step < 330; step++) begin
      for (int lane = 0; lane < 4; lane++) begin
        counts[lane] = step >= 30 ? 8 : (lane == lagging ? 16 : 4);
      end
      queue_event(tag + 16'(step), counts);
    end
    wait_drained(2000);

    // The lagging lane's last 250 balanced events, up to the first lane to run out of words. Over the
    // first few balanced events the other lanes still wait for slots, until the lagging lane's
    // backlog has left the merger.
    first = accept_cycle[lagging][30 * 17 + 50 * 9];
    last = accept_cycle[0][$];
    for (int lane = 1; lane < 4; lane++) begin
      if (accept_cycle[lane][$] < last) begin
        last = accept_cycle[lane][$];
      end
    end
    rate = stream_rate(first, last);
    note($sformatf("lane %0d lagging: %0.3f words a cycle over cycles %0d to %0d, ending %0d cycles after the others",
                   lagging, rate, first, last, accept_cycle[lagging][$] - last));
    if (rate < 4.0) begin
      fail($sformatf("lane %0d lagging: %0.3f words a cycle over cycles %0d to %0d, below 4.0", lagging, rate, first,
                     last));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Rotated workload with one disturbance in its steady state: a table write on lane 0, hit_ready
  // low for a cycle, or one source idle for a cycle, at each of 40 moments

  localparam int DISTURB_TABLE = 0;
  localparam int DISTURB_READY = 1;
  localparam int DISTURB_SOURCE = 2;
  localparam int DISTURB_GROUPS = 60;
  localparam int DISTURB_FIRST = 300;
  localparam int DISTURB_LAST = 339;

  string disturb_names [3] = '{"table write", "hit_ready low", "source idle"};
  logic [31:0] disturb_entry_value = 32'd0;

  // Core clock edges, to place a ring frame against the core cycles
  int core_edges = 0;
  realtime core_edge_time = 0.0;
  realtime core_edge_period = 0.0;

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // The core takes a ring request on the first core edge after the ring edge that raises it, and the
  // two clocks drift against each other by about 4 ps a ring cycle. A frame is therefore placed by
  // the time of that ring edge, taken as eight ring cycles after the frame starts, and not by a count
  // of core cycles. table_lead is the number of core edges from that edge to lane 0's stall, less
  // those from the traffic start to its first word. It is learnt from the first run.
  localparam int REQUEST_RING_CYCLES = 8;

  int table_lead = 0;
  bit table_lead_known = 1'b0;

  task automatic rotated_workload(logic [15:0] tag, int groups);
    int counts [4];
    for (int step = 0; step < 4 * groups; step++) begin
      for (int lane = 0; lane < 4; lane++) begin
        counts[lane] = lane == step % 4 ? 20 : 4;
      end
      queue_event(tag + 16'(step), counts);
    end
  endtask

  function automatic int first_stall(int lane);
    for (int i = 1; i < accept_cycle[lane].size(); i++) begin
      if (accept_cycle[lane][i] != accept_cycle[lane][i - 1] + 1) begin
        return accept_cycle[lane][i - 1] + 1;
      end
    end
    return -1;
  endfunction

  function automatic int workload_first();
    int first;
    first = accept_cycle[0][0];
    for (int lane = 1; lane < 4; lane++) begin
      if (accept_cycle[lane][0] < first) begin
        first = accept_cycle[lane][0];
      end
    end
    return first;
  endfunction

  function automatic int workload_cycles();
    int last;
    last = accept_cycle[0][$];
    for (int lane = 1; lane < 4; lane++) begin
      if (accept_cycle[lane][$] > last) begin
        last = accept_cycle[lane][$];
      end
    end
    return last - workload_first() + 1;
  endfunction

  // Lane 0's last word two groups before the end, as in the workload test
  function automatic int workload_end();
    return accept_cycle[0][36 * (DISTURB_GROUPS - 2) - 1];
  endfunction

  // Write frame to lane 0's table, placed so that lane 0 stalls the given number of cycles after the
  // first word. The traffic start is moved in core cycles, since a frame can start only on a ring edge.
  task automatic table_disturbance(int moment, logic [15:0] tag, output int landed);
    realtime ring_edge;
    realtime request_time;
    int ring_wait;
    int request_edge;
    int push_edge;
    @(posedge ring_clk);
    ring_edge = $realtime;
    #(1.0);
    ring_wait = 0;
    do begin
      ring_wait++;
      request_time = ring_edge + ring_period * real'(ring_wait + 1 + REQUEST_RING_CYCLES);
      request_edge = core_edges + int'($floor((request_time - core_edge_time) / core_edge_period)) + 1;
      push_edge = request_edge + table_lead - moment;
    end while (push_edge < core_edges + 2);
    fork
      begin
        repeat (ring_wait) begin
          @(posedge ring_clk);
        end
        #(1.0);
        ring_write(table_register(0, 9'd7), disturb_entry_value);
      end
      begin
        while (core_edges < push_edge) begin
          @(posedge core_clk);
        end
        rotated_workload(tag, DISTURB_GROUPS);
      end
    join
    wait_drained(4000);
    landed = first_stall(0);
    if (landed >= 0) begin
      landed -= workload_first();
      table_lead += landed - moment;
      table_lead_known = 1'b1;
    end
  endtask

  // One run with its disturbance placed at the given cycle after the first word. landed returns
  // where the ports showed it, or -1 for a table write that met a marker in lane 0's S2.
  task automatic disturbed_run(int kind, int moment, logic [15:0] tag, output int landed, output real rate);
    int first;
    int lane;
    clear_accepts();
    landed = -1;
    lane = kind == DISTURB_SOURCE ? moment % 4 : 0;
    if (kind == DISTURB_TABLE) begin
      table_disturbance(moment, tag, landed);
    end else begin
      @(posedge core_clk);
      rotated_workload(tag, DISTURB_GROUPS);
      while (accept_cycle[0].size() == 0) begin
        @(posedge core_clk);
      end
      first = workload_first();
      while (cycle < first + moment - 1) begin
        @(posedge core_clk);
      end

      if (kind == DISTURB_READY) begin
        ready_mode = 2;
        @(posedge core_clk);
        ready_mode = 0;
        if (hit_ready === 1'b0) begin
          landed = cycle - first;
        end
      end else begin
        // The gap goes on the next word, so a word already shown is never taken back
        while (!stream_taken[lane] || stream_word[lane].size() == 0) begin
          @(posedge core_clk);
        end
        stream_gap[lane][0] = 1;
      end
      wait_drained(4000);
      if (kind == DISTURB_SOURCE) begin
        landed = first_stall(lane) - first;
      end
    end
    first = workload_first();
    rate = stream_rate(first + (landed < 0 ? moment : landed) + 1, workload_end());
  endtask

  task automatic test_disturb();
    logic [15:0] tag;
    int landed;
    int tries;
    int below [3];
    int runs [3];
    int unseen;
    int reference;
    int longest;
    real rate;
    real worst;
    real kind_worst [3];
    cycle_limit = 800000;
    configure_lanes(2);
    ring_pause(4);
    disturb_entry_value = stimulus.table_entry();
    tag = 16'(random32());

    // Undisturbed reference, run twice because the first word after a reset brings an implied
    // marker token that costs a cycle
    for (int run = 0; run < 2; run++) begin
      clear_accepts();
      @(posedge core_clk);
      rotated_workload(tag, DISTURB_GROUPS);
      wait_drained(2000);
      tag = tag + 16'(4 * DISTURB_GROUPS);
    end
    reference = workload_cycles();
    rate = stream_rate(workload_first() + DISTURB_FIRST, workload_end());
    note($sformatf("undisturbed workload: %0d cycles, %0.3f words a cycle from cycle %0d after its first word",
                   reference, rate, DISTURB_FIRST));
    if (rate < 4.0) begin
      fail($sformatf("undisturbed workload: %0.3f words a cycle, below 4.0", rate));
    end

    worst = 4.0;
    longest = 0;
    unseen = 0;
    for (int kind = 0; kind < 3; kind++) begin
      below[kind] = 0;
      runs[kind] = 0;
      kind_worst[kind] = 4.0;
      for (int moment = DISTURB_FIRST; moment <= DISTURB_LAST; moment++) begin
        tries = 0;
        do begin
          disturbed_run(kind, moment, tag, landed, rate);
          tag = tag + 16'(4 * DISTURB_GROUPS);
          tries++;
          runs[kind]++;
          if (rate < kind_worst[kind]) begin
            kind_worst[kind] = rate;
          end
          if (workload_cycles() > longest) begin
            longest = workload_cycles();
          end
          if (rate < 4.0) begin
            below[kind]++;
            fail($sformatf("%s at cycle %0d: %0.3f words a cycle afterwards, workload %0d cycles against %0d",
                           disturb_names[kind], landed < 0 ? moment : landed, rate, workload_cycles(), reference));
          end
        end while (kind == DISTURB_TABLE && landed >= 0 && landed != moment && tries < 3);

        if (kind == DISTURB_TABLE && landed < 0 && table_lead_known) begin
          unseen++;
        end else if (landed != moment) begin
          fail($sformatf("%s meant for cycle %0d after the first word was seen at %0d", disturb_names[kind], moment,
                         landed));
        end
      end
      note($sformatf("%s: worst %0.3f words a cycle after the disturbance, %0d of %0d runs below 4.0",
                     disturb_names[kind], kind_worst[kind], below[kind], runs[kind]));
      if (kind_worst[kind] < worst) begin
        worst = kind_worst[kind];
      end
    end

    // Markers are 4 of every 36 words on lane 0, so only a few writes should meet one
    note($sformatf("table writes that met a marker in lane 0's S2 and left the stream alone: %0d", unseen));
    if (unseen > 10) begin
      fail($sformatf("%0d of %0d table writes showed no stall on lane 0", unseen, DISTURB_LAST - DISTURB_FIRST + 1));
    end
    note($sformatf("longest disturbed workload %0d cycles, undisturbed %0d", longest, reference));
    $display("FIGURE disturb_words_per_cycle %0.3f", worst);
    check_counters();
  endtask
