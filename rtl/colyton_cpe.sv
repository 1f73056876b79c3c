// Colyton-CPE top level
module colyton_cpe #(
  parameter int SLOTS = 12
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         clu0_valid,
  output logic         clu0_ready,
  input  logic [95:0]  clu0_data,
  input  logic         clu1_valid,
  output logic         clu1_ready,
  input  logic [95:0]  clu1_data,
  input  logic         clu2_valid,
  output logic         clu2_ready,
  input  logic [95:0]  clu2_data,
  input  logic         clu3_valid,
  output logic         clu3_ready,
  input  logic [95:0]  clu3_data,
  output logic         hit_valid,
  input  logic         hit_ready,
  output logic [127:0] hit_data,
  output logic [3:0]   hit_mask,
  output logic         hit_first,
  output logic         hit_last,
  output logic [15:0]  hit_tag,
  output logic [3:0]   hit_flags,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic                   core_reset_n;
  logic                   sram_reset_n;
  logic                   sram_reset_delayed_n;
  logic                   ring_reset_n;
  logic                   ring_reset_core_n;
  logic                   ring_reset_core_delayed_n;
  logic                   register_reset_n;
  logic                   register_reset_delayed_n;

  // Lane settings
  logic [5:0]             threshold;
  logic [15:0]            tag_step;
  logic                   correction_enable;

  // Lanes to slot table
  logic [3:0]             s2_valid;
  logic [3:0][1:0]        s2_kind;
  logic [3:0][15:0]       s2_tag;
  logic [3:0]             s2_empty;
  logic [3:0]             s1_valid;
  logic [3:0][15:0]       s1_tag;
  logic [3:0]             s2_advance;
  logic [3:0]             s2_keep;
  logic [3:0]             s6_close;

  // Event pulses
  logic [3:0]             format_error;
  logic [3:0]             lane_stale_drop;
  logic [3:0]             implied_marker;
  logic [3:0]             slot_stale_drop;
  logic [3:0]             truncated_drop;

  // Table ports
  logic [3:0]             table_enable;
  logic [3:0]             table_write;
  logic [3:0][8:0]        table_address;
  logic [3:0][31:0]       table_write_data;
  logic [3:0][31:0]       table_read_data;

  // Bank ports and prefetch
  logic [3:0]             bank_write;
  logic [3:0][8:0]        bank_address;
  logic [3:0][31:0]       bank_data;
  logic [3:0][9:0]        commit_pointer;
  logic [3:0]             bank_read_enable;
  logic [3:0][8:0]        bank_read_address;
  logic [3:0][31:0]       bank_read_data;
  logic [3:0]             bank_free;
  logic [3:0][5:0]        words_available;
  logic [3:0][3:0]        words_at_least;
  logic [3:0][3:0][31:0]  words;
  logic [3:0][2:0]        take;

  // Slot table to merger
  logic                   head_valid;
  logic [15:0]            head_tag;
  logic [3:0][7:0]        head_count;
  logic [3:0]             head_done;
  logic [3:0]             head_flags;
  logic                   next_valid;
  logic [15:0]            next_tag;
  logic [3:0][7:0]        next_count;
  logic [3:0]             next_done;
  logic [3:0]             next_flags;
  logic                   pop;
  logic [5:0]             open_slots;

  // Table access
  logic [3:0]             access_request;
  logic                   access_write;
  logic [8:0]             access_address;
  logic [31:0]            access_write_data;
  logic [3:0]             access_done;
  logic [3:0][31:0]       access_read_data;

  // Ring handshake
  logic                   ring_request;
  logic                   ring_request_write;
  logic [15:0]            ring_request_address;
  logic [31:0]            ring_request_data;
  logic                   config_acknowledge;
  logic [31:0]            config_read_data;

  // Core reset
  cpe_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // Edge-aligned core reset
  // Two more flops put the assertion on a clock edge too, so the reset never changes
  // a table SRAM input or a counter in the middle of its setup and hold window.
  cpe_sync #(
    .WIDTH (1)
  ) u_sram_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (sram_reset_delayed_n)
  );

  assign sram_reset_n = test_mode ? core_rst_n : sram_reset_delayed_n;

  // Ring reset
  cpe_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // Ring reset in the core domain
  cpe_sync #(
    .WIDTH (1)
  ) u_ring_reset_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ring_reset_n),
    .q     (ring_reset_core_delayed_n)
  );

  assign ring_reset_core_n = test_mode ? ring_rst_n : ring_reset_core_delayed_n;

  // Both resets together
  // The OR is registered because one reset can release in the same cycle as the other
  // asserts, and a glitch there would clear the kept registers.
  always_ff @(posedge core_clk) begin
    register_reset_delayed_n <= sram_reset_n | ring_reset_core_n;
  end

  assign register_reset_n = test_mode ? core_rst_n | ring_rst_n : register_reset_delayed_n;

  // Lane 0
  cpe_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .sram_rst_n        (sram_reset_n),
    .scan_en           (scan_en),
    .clu_valid         (clu0_valid),
    .clu_ready         (clu0_ready),
    .clu_data          (clu0_data),
    .threshold         (threshold),
    .tag_step          (tag_step),
    .correction_enable (correction_enable),
    .s2_valid          (s2_valid[0]),
    .s2_kind           (s2_kind[0]),
    .s2_tag            (s2_tag[0]),
    .s2_empty          (s2_empty[0]),
    .s1_valid          (s1_valid[0]),
    .s1_tag            (s1_tag[0]),
    .s2_advance        (s2_advance[0]),
    .s2_keep           (s2_keep[0]),
    .s6_close          (s6_close[0]),
    .format_error      (format_error[0]),
    .stale_drop        (lane_stale_drop[0]),
    .implied_marker    (implied_marker[0]),
    .bank_free         (bank_free[0]),
    .table_enable      (table_enable[0]),
    .table_write       (table_write[0]),
    .table_address     (table_address[0]),
    .table_write_data  (table_write_data[0]),
    .table_read_data   (table_read_data[0]),
    .bank_write        (bank_write[0]),
    .bank_address      (bank_address[0]),
    .bank_data         (bank_data[0]),
    .commit_pointer    (commit_pointer[0]),
    .access_request    (access_request[0]),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done[0]),
    .access_read_data  (access_read_data[0])
  );

  cpe_table_sram u_table0 (
    .clk        (core_clk),
    .enable     (table_enable[0]),
    .write      (table_write[0]),
    .address    (table_address[0]),
    .write_data (table_write_data[0]),
    .read_data  (table_read_data[0])
  );

  cpe_bank_sram u_bank0 (
    .clk           (core_clk),
    .write_enable  (bank_write[0]),
    .write_address (bank_address[0]),
    .write_data    (bank_data[0]),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0])
  );

  cpe_prefetch u_prefetch0 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .commit_pointer  (commit_pointer[0]),
    .read_enable     (bank_read_enable[0]),
    .read_address    (bank_read_address[0]),
    .read_data       (bank_read_data[0]),
    .bank_free       (bank_free[0]),
    .words_available (words_available[0]),
    .words_at_least  (words_at_least[0]),
    .words           (words[0]),
    .take            (take[0])
  );

  // Lane 1
  cpe_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .sram_rst_n        (sram_reset_n),
    .scan_en           (scan_en),
    .clu_valid         (clu1_valid),
    .clu_ready         (clu1_ready),
    .clu_data          (clu1_data),
    .threshold         (threshold),
    .tag_step          (tag_step),
    .correction_enable (correction_enable),
    .s2_valid          (s2_valid[1]),
    .s2_kind           (s2_kind[1]),
    .s2_tag            (s2_tag[1]),
    .s2_empty          (s2_empty[1]),
    .s1_valid          (s1_valid[1]),
    .s1_tag            (s1_tag[1]),
    .s2_advance        (s2_advance[1]),
    .s2_keep           (s2_keep[1]),
    .s6_close          (s6_close[1]),
    .format_error      (format_error[1]),
    .stale_drop        (lane_stale_drop[1]),
    .implied_marker    (implied_marker[1]),
    .bank_free         (bank_free[1]),
    .table_enable      (table_enable[1]),
    .table_write       (table_write[1]),
    .table_address     (table_address[1]),
    .table_write_data  (table_write_data[1]),
    .table_read_data   (table_read_data[1]),
    .bank_write        (bank_write[1]),
    .bank_address      (bank_address[1]),
    .bank_data         (bank_data[1]),
    .commit_pointer    (commit_pointer[1]),
    .access_request    (access_request[1]),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done[1]),
    .access_read_data  (access_read_data[1])
  );

  cpe_table_sram u_table1 (
    .clk        (core_clk),
    .enable     (table_enable[1]),
    .write      (table_write[1]),
    .address    (table_address[1]),
    .write_data (table_write_data[1]),
    .read_data  (table_read_data[1])
  );

  cpe_bank_sram u_bank1 (
    .clk           (core_clk),
    .write_enable  (bank_write[1]),
    .write_address (bank_address[1]),
    .write_data    (bank_data[1]),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1])
  );

  cpe_prefetch u_prefetch1 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .commit_pointer  (commit_pointer[1]),
    .read_enable     (bank_read_enable[1]),
    .read_address    (bank_read_address[1]),
    .read_data       (bank_read_data[1]),
    .bank_free       (bank_free[1]),
    .words_available (words_available[1]),
    .words_at_least  (words_at_least[1]),
    .words           (words[1]),
    .take            (take[1])
  );

  // Lane 2
  cpe_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .sram_rst_n        (sram_reset_n),
    .scan_en           (scan_en),
    .clu_valid         (clu2_valid),
    .clu_ready         (clu2_ready),
    .clu_data          (clu2_data),
    .threshold         (threshold),
    .tag_step          (tag_step),
    .correction_enable (correction_enable),
    .s2_valid          (s2_valid[2]),
    .s2_kind           (s2_kind[2]),
    .s2_tag            (s2_tag[2]),
    .s2_empty          (s2_empty[2]),
    .s1_valid          (s1_valid[2]),
    .s1_tag            (s1_tag[2]),
    .s2_advance        (s2_advance[2]),
    .s2_keep           (s2_keep[2]),
    .s6_close          (s6_close[2]),
    .format_error      (format_error[2]),
    .stale_drop        (lane_stale_drop[2]),
    .implied_marker    (implied_marker[2]),
    .bank_free         (bank_free[2]),
    .table_enable      (table_enable[2]),
    .table_write       (table_write[2]),
    .table_address     (table_address[2]),
    .table_write_data  (table_write_data[2]),
    .table_read_data   (table_read_data[2]),
    .bank_write        (bank_write[2]),
    .bank_address      (bank_address[2]),
    .bank_data         (bank_data[2]),
    .commit_pointer    (commit_pointer[2]),
    .access_request    (access_request[2]),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done[2]),
    .access_read_data  (access_read_data[2])
  );

  cpe_table_sram u_table2 (
    .clk        (core_clk),
    .enable     (table_enable[2]),
    .write      (table_write[2]),
    .address    (table_address[2]),
    .write_data (table_write_data[2]),
    .read_data  (table_read_data[2])
  );

  cpe_bank_sram u_bank2 (
    .clk           (core_clk),
    .write_enable  (bank_write[2]),
    .write_address (bank_address[2]),
    .write_data    (bank_data[2]),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2])
  );

  cpe_prefetch u_prefetch2 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .commit_pointer  (commit_pointer[2]),
    .read_enable     (bank_read_enable[2]),
    .read_address    (bank_read_address[2]),
    .read_data       (bank_read_data[2]),
    .bank_free       (bank_free[2]),
    .words_available (words_available[2]),
    .words_at_least  (words_at_least[2]),
    .words           (words[2]),
    .take            (take[2])
  );

  // Lane 3
  cpe_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .sram_rst_n        (sram_reset_n),
    .scan_en           (scan_en),
    .clu_valid         (clu3_valid),
    .clu_ready         (clu3_ready),
    .clu_data          (clu3_data),
    .threshold         (threshold),
    .tag_step          (tag_step),
    .correction_enable (correction_enable),
    .s2_valid          (s2_valid[3]),
    .s2_kind           (s2_kind[3]),
    .s2_tag            (s2_tag[3]),
    .s2_empty          (s2_empty[3]),
    .s1_valid          (s1_valid[3]),
    .s1_tag            (s1_tag[3]),
    .s2_advance        (s2_advance[3]),
    .s2_keep           (s2_keep[3]),
    .s6_close          (s6_close[3]),
    .format_error      (format_error[3]),
    .stale_drop        (lane_stale_drop[3]),
    .implied_marker    (implied_marker[3]),
    .bank_free         (bank_free[3]),
    .table_enable      (table_enable[3]),
    .table_write       (table_write[3]),
    .table_address     (table_address[3]),
    .table_write_data  (table_write_data[3]),
    .table_read_data   (table_read_data[3]),
    .bank_write        (bank_write[3]),
    .bank_address      (bank_address[3]),
    .bank_data         (bank_data[3]),
    .commit_pointer    (commit_pointer[3]),
    .access_request    (access_request[3]),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done[3]),
    .access_read_data  (access_read_data[3])
  );

  cpe_table_sram u_table3 (
    .clk        (core_clk),
    .enable     (table_enable[3]),
    .write      (table_write[3]),
    .address    (table_address[3]),
    .write_data (table_write_data[3]),
    .read_data  (table_read_data[3])
  );

  cpe_bank_sram u_bank3 (
    .clk           (core_clk),
    .write_enable  (bank_write[3]),
    .write_address (bank_address[3]),
    .write_data    (bank_data[3]),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3])
  );

  cpe_prefetch u_prefetch3 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .commit_pointer  (commit_pointer[3]),
    .read_enable     (bank_read_enable[3]),
    .read_address    (bank_read_address[3]),
    .read_data       (bank_read_data[3]),
    .bank_free       (bank_free[3]),
    .words_available (words_available[3]),
    .words_at_least  (words_at_least[3]),
    .words           (words[3]),
    .take            (take[3])
  );

  // Reorder buffer
  cpe_slot_table #(
    .SLOTS (SLOTS)
  ) u_slots (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .s2_valid        (s2_valid),
    .s2_kind         (s2_kind),
    .s2_tag          (s2_tag),
    .s2_empty        (s2_empty),
    .s1_valid        (s1_valid),
    .s1_tag          (s1_tag),
    .s2_advance      (s2_advance),
    .s2_keep         (s2_keep),
    .s6_close        (s6_close),
    .stale_drop      (slot_stale_drop),
    .truncated_drop  (truncated_drop),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_count      (head_count),
    .head_done       (head_done),
    .head_flags      (head_flags),
    .next_valid      (next_valid),
    .next_tag        (next_tag),
    .next_count      (next_count),
    .next_done       (next_done),
    .next_flags      (next_flags),
    .pop             (pop),
    .open_slots      (open_slots)
  );

  // Merger and hit port
  cpe_merger u_merger (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_count      (head_count),
    .head_done       (head_done),
    .head_flags      (head_flags),
    .next_valid      (next_valid),
    .next_tag        (next_tag),
    .next_count      (next_count),
    .next_done       (next_done),
    .next_flags      (next_flags),
    .pop             (pop),
    .words_available (words_available),
    .words_at_least  (words_at_least),
    .words           (words),
    .take            (take),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_data        (hit_data),
    .hit_mask        (hit_mask),
    .hit_first       (hit_first),
    .hit_last        (hit_last),
    .hit_tag         (hit_tag),
    .hit_flags       (hit_flags)
  );

  // Core registers
  cpe_config u_config (
    .clk               (core_clk),
    .sram_rst_n        (sram_reset_n),
    .ring_rst_n        (ring_reset_core_n),
    .register_rst_n    (register_reset_n),
    .scan_en           (scan_en),
    .request           (ring_request),
    .request_write     (ring_request_write),
    .request_address   (ring_request_address),
    .request_data      (ring_request_data),
    .acknowledge       (config_acknowledge),
    .acknowledge_data  (config_read_data),
    .threshold         (threshold),
    .tag_step          (tag_step),
    .correction_enable (correction_enable),
    .format_error      (format_error),
    .lane_stale_drop   (lane_stale_drop),
    .slot_stale_drop   (slot_stale_drop),
    .truncated_drop    (truncated_drop),
    .implied_marker    (implied_marker),
    .open_slots        (open_slots),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  // Ring node
  cpe_ring_node u_ring (
    .clk              (ring_clk),
    .rst_n            (ring_reset_n),
    .scan_en          (scan_en),
    .core_reset_n     (core_reset_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .request          (ring_request),
    .request_write    (ring_request_write),
    .request_address  (ring_request_address),
    .request_data     (ring_request_data),
    .acknowledge      (config_acknowledge),
    .acknowledge_data (config_read_data)
  );

  // Scan chains are stitched at insertion
  assign scan_out = 16'd0;

endmodule
