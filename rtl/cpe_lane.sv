// Lane of one cluster stream: front end S0 to S2 at the stream pins, back end S3 to S6 at the SRAM pins
module cpe_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,
  input  logic        scan_en,
  input  logic        clu_valid,
  output logic        clu_ready,
  input  logic [95:0] clu_data,
  input  logic [5:0]  threshold,
  input  logic [15:0] tag_step,
  input  logic        correction_enable,
  output logic        s2_valid,
  output logic [1:0]  s2_kind,
  output logic [15:0] s2_tag,
  output logic        s2_empty,
  output logic        s1_valid,
  output logic [15:0] s1_tag,
  input  logic        s2_advance,
  input  logic        s2_keep,
  output logic        s6_close,
  output logic        format_error,
  output logic        stale_drop,
  output logic        implied_marker,
  input  logic        bank_free,
  output logic        table_enable,
  output logic        table_write,
  output logic [8:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic [31:0] table_read_data,
  output logic        bank_write,
  output logic [8:0]  bank_address,
  output logic [31:0] bank_data,
  output logic [9:0]  commit_pointer,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [8:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data
);

  logic        table_hold;
  logic        s2_forward;
  logic        s2_forward_cluster;
  logic [8:0]  s2_address;
  logic [8:0]  s2_row;
  logic [8:0]  s2_col;
  logic [9:0]  s2_charge_sum;
  logic [10:0] s2_x_remainder;
  logic [1:0]  s2_x_quotient;
  logic        s2_x_negative;
  logic [10:0] s2_y_remainder;
  logic [1:0]  s2_y_quotient;
  logic        s2_y_negative;

  cpe_lane_front u_front (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clu_valid          (clu_valid),
    .clu_ready          (clu_ready),
    .clu_data           (clu_data),
    .threshold          (threshold),
    .tag_step           (tag_step),
    .s2_valid           (s2_valid),
    .s2_kind            (s2_kind),
    .s2_tag             (s2_tag),
    .s2_empty           (s2_empty),
    .s1_valid           (s1_valid),
    .s1_tag             (s1_tag),
    .s2_advance         (s2_advance),
    .s2_keep            (s2_keep),
    .table_hold         (table_hold),
    .bank_free          (bank_free),
    .format_error       (format_error),
    .stale_drop         (stale_drop),
    .implied_marker     (implied_marker),
    .s2_forward         (s2_forward),
    .s2_forward_cluster (s2_forward_cluster),
    .s2_address         (s2_address),
    .s2_row             (s2_row),
    .s2_col             (s2_col),
    .s2_charge_sum      (s2_charge_sum),
    .s2_x_remainder     (s2_x_remainder),
    .s2_x_quotient      (s2_x_quotient),
    .s2_x_negative      (s2_x_negative),
    .s2_y_remainder     (s2_y_remainder),
    .s2_y_quotient      (s2_y_quotient),
    .s2_y_negative      (s2_y_negative)
  );

  cpe_lane_back #(
    .LANE (LANE)
  ) u_back (
    .clk                (clk),
    .rst_n              (rst_n),
    .sram_rst_n         (sram_rst_n),
    .scan_en            (scan_en),
    .correction_enable  (correction_enable),
    .s2_forward         (s2_forward),
    .s2_forward_cluster (s2_forward_cluster),
    .s2_address         (s2_address),
    .s2_row             (s2_row),
    .s2_col             (s2_col),
    .s2_charge_sum      (s2_charge_sum),
    .s2_x_remainder     (s2_x_remainder),
    .s2_x_quotient      (s2_x_quotient),
    .s2_x_negative      (s2_x_negative),
    .s2_y_remainder     (s2_y_remainder),
    .s2_y_quotient      (s2_y_quotient),
    .s2_y_negative      (s2_y_negative),
    .table_hold         (table_hold),
    .s6_close           (s6_close),
    .table_enable       (table_enable),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_data          (bank_data),
    .commit_pointer     (commit_pointer),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data)
  );

endmodule
