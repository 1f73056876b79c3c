// Lane back end, stages S3 to S6, which never stall.
// S3 reads the correction table while the divider finishes in S3 and S4, and S5 adds the
// entry, saturates the position and forms the error code. S6 writes the hit at the write
// pointer, which serves as the committed pointer from the next cycle on, while marker and
// implied tokens pass with no table read or bank write and close in S6.
module cpe_lane_back #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,
  input  logic        scan_en,
  input  logic        correction_enable,
  input  logic        s2_forward,
  input  logic        s2_forward_cluster,
  input  logic [8:0]  s2_address,
  input  logic [8:0]  s2_row,
  input  logic [8:0]  s2_col,
  input  logic [9:0]  s2_charge_sum,
  input  logic [10:0] s2_x_remainder,
  input  logic [1:0]  s2_x_quotient,
  input  logic        s2_x_negative,
  input  logic [10:0] s2_y_remainder,
  input  logic [1:0]  s2_y_quotient,
  input  logic        s2_y_negative,
  output logic        table_hold,
  output logic        s6_close,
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

  logic        access_pending;
  logic        access_grant;
  logic        access_busy;
  logic        access_read_issued;
  logic        access_read_returning;

  logic        s3_cluster;
  logic        s3_token;
  logic        s3_clock;
  logic [8:0]  s3_row;
  logic [8:0]  s3_col;
  logic [10:0] s3_x_remainder;
  logic [1:0]  s3_x_quotient;
  logic        s3_x_negative;
  logic [10:0] s3_y_remainder;
  logic [1:0]  s3_y_quotient;
  logic        s3_y_negative;
  logic [9:0]  s3_divisor;
  logic [1:0]  s3_x_step;
  logic [10:0] s3_x_step_remainder;
  logic [1:0]  s3_y_step;
  logic [10:0] s3_y_step_remainder;

  logic        s4_cluster;
  logic        s4_token;
  logic        s4_clock;
  logic [8:0]  s4_row;
  logic [8:0]  s4_col;
  logic [9:0]  s4_divisor;
  logic [10:0] s4_x_remainder;
  logic [3:0]  s4_x_quotient;
  logic        s4_x_negative;
  logic [10:0] s4_y_remainder;
  logic [3:0]  s4_y_quotient;
  logic        s4_y_negative;
  logic [1:0]  s4_x_step;
  logic [1:0]  s4_y_step;

  logic        s5_cluster;
  logic        s5_token;
  logic        s5_clock;
  logic [8:0]  s5_row;
  logic [8:0]  s5_col;
  logic        s5_charge_zero;
  logic [5:0]  s5_x_quotient;
  logic        s5_x_negative;
  logic [5:0]  s5_y_quotient;
  logic        s5_y_negative;

  logic [1:0]  entry_error;
  logic [14:0] x_offset;
  logic [14:0] y_offset;
  logic [6:0]  x_fraction;
  logic [6:0]  y_fraction;
  logic [16:0] x_sum;
  logic [16:0] y_sum;
  logic        x_below;
  logic        x_above;
  logic        y_below;
  logic        y_above;
  logic [13:0] x_position;
  logic [13:0] y_position;
  logic [1:0]  hit_error;

  logic        s6_clock;
  logic [9:0]  write_pointer;

  // Table access
  // The grant comes from lane registers only, so the front end can hold its cluster in
  // S2 in the same cycle. The port registers take sram_rst_n, so a reset never moves an
  // SRAM input between clock edges and an access cut by reset is simply granted again.
  assign access_grant = access_pending & ~access_busy;
  assign table_hold = access_grant;
  assign access_read_data = table_read_data;

  // access_pending is our copy of the request from u_config, which is placed far from the
  // lanes. u_config drops its request in the cycle after access_done and the copy drops a
  // cycle later, so busy is held by the copy and not by done, to avoid a second grant in
  // that cycle. The copy clears with busy on sram_rst_n and reloads the held request when
  // the reset ends, so an access cut by a core reset is granted again and never lost.
  // A ring reset reaches the copy a cycle late, so a request not yet granted can still be
  // granted in that cycle. The entry then takes its new value, as a ring reset allows.
  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      access_pending <= 1'b0;
      table_enable <= 1'b0;
      table_write <= 1'b0;
      access_busy <= 1'b0;
      access_read_issued <= 1'b0;
      access_read_returning <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_pending <= access_request;
      table_enable <= access_grant | s2_forward_cluster;
      table_write <= access_grant & access_write;
      access_busy <= access_grant | (access_busy & access_pending);
      access_read_issued <= access_grant & ~access_write;
      access_read_returning <= access_read_issued;
      access_done <= (access_grant & access_write) | access_read_returning;
    end
  end

  always_ff @(posedge clk) begin
    table_address <= access_grant ? access_address : s2_address;
    table_write_data <= access_write_data;
  end

  // Stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_cluster <= 1'b0;
      s3_token <= 1'b0;
      s4_cluster <= 1'b0;
      s4_token <= 1'b0;
      s5_cluster <= 1'b0;
      s5_token <= 1'b0;
      bank_write <= 1'b0;
      s6_close <= 1'b0;
    end else begin
      s3_cluster <= s2_forward_cluster;
      s3_token <= s2_forward & ~s2_forward_cluster;
      s4_cluster <= s3_cluster;
      s4_token <= s3_token;
      s5_cluster <= s4_cluster;
      s5_token <= s4_token;
      bank_write <= s5_cluster;
      s6_close <= s5_token;
    end
  end

  // S3 data and divider step 2
  cpe_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_forward_cluster),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_row <= s2_row;
    s3_col <= s2_col;
    s3_divisor <= s2_charge_sum;
    s3_x_remainder <= s2_x_remainder;
    s3_x_quotient <= s2_x_quotient;
    s3_x_negative <= s2_x_negative;
    s3_y_remainder <= s2_y_remainder;
    s3_y_quotient <= s2_y_quotient;
    s3_y_negative <= s2_y_negative;
  end

  cpe_divider_step u_divider_x2 (
    .remainder_in  (s3_x_remainder),
    .divisor       (s3_divisor),
    .quotient      (s3_x_step),
    .remainder_out (s3_x_step_remainder)
  );

  cpe_divider_step u_divider_y2 (
    .remainder_in  (s3_y_remainder),
    .divisor       (s3_divisor),
    .quotient      (s3_y_step),
    .remainder_out (s3_y_step_remainder)
  );

  // S4 data and divider step 3
  cpe_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_cluster),
    .test_enable (scan_en),
    .gated_clk   (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_row <= s3_row;
    s4_col <= s3_col;
    s4_divisor <= s3_divisor;
    s4_x_remainder <= s3_x_step_remainder;
    s4_x_quotient <= {s3_x_quotient, s3_x_step};
    s4_x_negative <= s3_x_negative;
    s4_y_remainder <= s3_y_step_remainder;
    s4_y_quotient <= {s3_y_quotient, s3_y_step};
    s4_y_negative <= s3_y_negative;
  end

  cpe_divider_step u_divider_x3 (
    .remainder_in  (s4_x_remainder),
    .divisor       (s4_divisor),
    .quotient      (s4_x_step),
    .remainder_out ()
  );

  cpe_divider_step u_divider_y3 (
    .remainder_in  (s4_y_remainder),
    .divisor       (s4_divisor),
    .quotient      (s4_y_step),
    .remainder_out ()
  );

  // S5 data
  cpe_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_cluster),
    .test_enable (scan_en),
    .gated_clk   (s5_clock)
  );

  always_ff @(posedge s5_clock) begin
    s5_row <= s4_row;
    s5_col <= s4_col;
    s5_charge_zero <= s4_divisor == 10'd0;
    s5_x_quotient <= {s4_x_quotient, s4_x_step};
    s5_x_negative <= s4_x_negative;
    s5_y_quotient <= {s4_y_quotient, s4_y_step};
    s5_y_negative <= s4_y_negative;
  end

  // Correction entry
  assign entry_error = correction_enable ? table_read_data[31:30] : 2'b00;
  assign x_offset = correction_enable ? table_read_data[29:15] : 15'd0;
  assign y_offset = correction_enable ? table_read_data[14:0] : 15'd0;

  // Position sums
  // The fraction is negated inside the sum, with its sign as the carry in.
  assign x_fraction = {7{s5_x_negative}} ^ {1'b0, s5_charge_zero ? 6'd0 : s5_x_quotient};
  assign y_fraction = {7{s5_y_negative}} ^ {1'b0, s5_charge_zero ? 6'd0 : s5_y_quotient};

  assign x_sum = {3'b000, s5_col, 5'b00000} + {{10{x_fraction[6]}}, x_fraction} + {{2{x_offset[14]}}, x_offset} + 17'(s5_x_negative);
  assign y_sum = {3'b000, s5_row, 5'b00000} + {{10{y_fraction[6]}}, y_fraction} + {{2{y_offset[14]}}, y_offset} + 17'(s5_y_negative);

  // Saturation to the module
  assign x_below = x_sum[16];
  assign x_above = ~x_sum[16] & (x_sum[15:14] != 2'b00);
  assign y_below = y_sum[16];
  assign y_above = ~y_sum[16] & (y_sum[15:14] != 2'b00);

  assign x_position = x_below ? 14'd0 : (x_above ? 14'h3fff : x_sum[13:0]);
  assign y_position = y_below ? 14'd0 : (y_above ? 14'h3fff : y_sum[13:0]);

  assign hit_error = (x_below | x_above | y_below | y_above | s5_charge_zero) ? 2'd3 : entry_error;

  // S6 bank write
  cpe_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_cluster),
    .test_enable (scan_en),
    .gated_clk   (s6_clock)
  );

  always_ff @(posedge s6_clock) begin
    bank_data <= {2'(LANE), hit_error, x_position, y_position};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
    end else if (bank_write) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  assign bank_address = write_pointer[8:0];
  assign commit_pointer = write_pointer;

`ifndef SYNTHESIS
  // One grant for each request
  // A core reset starts the count again, since an access cut by it is granted again.
  logic access_granted;

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      access_granted <= 1'b0;
    end else begin
      access_granted <= access_request & (access_granted | access_grant);
    end
  end

  single_grant: assert property (
    @(posedge clk) disable iff (!sram_rst_n)
    access_grant |-> !access_granted)
    else $error("lane %0d granted a table access twice for one request", LANE);
`endif

endmodule
