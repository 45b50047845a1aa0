module fsc_step_check (
  input  wire         clk,
  input  wire         reset_request,
  input  wire         scan_en,
  input  wire [2:0]   slice_id,
  input  wire         pairing,
  input  wire [5:0]   origin_x,
  input  wire [5:0]   origin_y,
  input  wire [127:0] matrix_u,
  input  wire [127:0] matrix_v,
  input  wire [127:0] matrix_w,
  input  wire         carve_request,
  input  wire         credit_return,
  output wire         issue_valid,
  output wire [31:0]  u_sum,
  output wire [31:0]  v_sum,
  output wire [31:0]  w_sum,
  output wire         carve_start,
  output wire         lane_idle);

  // every reset lasts at least 24 cycles
  wire rst;

  fsc_reset_hold u_reset_hold (
    .clk           (clk),
    .reset_request (reset_request),
    .rst           (rst));

  // out of reset, a carve starts only while the lane is idle, with all 256 columns loaded and no base ready
  wire [8:0] tap_next_column;
  wire       tap_base_ready;

  assign lane_idle   = tap_next_column[8] & ~tap_base_ready;
  assign carve_start = carve_request & (lane_idle | rst);

  fsc_lane_step #(
    .CREDITS (5'd16)) u_step (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
`ifdef FSC_LANE
    .lane          (`FSC_LANE),
`else
    .lane          (1'b0),
`endif
    .slice_id      (slice_id),
    .pairing       (pairing),
    .origin_x      (origin_x),
    .origin_y      (origin_y),
    .matrix_u      (matrix_u),
    .matrix_v      (matrix_v),
    .matrix_w      (matrix_w),
    .carve_start   (carve_start),
    .credit_return (credit_return),
    .issue_valid   (issue_valid),
    .u_sum         (u_sum),
    .v_sum         (v_sum),
    .w_sum         (w_sum));

endmodule
