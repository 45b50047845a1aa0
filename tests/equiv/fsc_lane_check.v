module fsc_lane_check (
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
  input  wire         carve_start,
  input  wire         credit_return,
  output wire         issue_valid,
  output wire [31:0]  u_sum,
  output wire [31:0]  v_sum,
  output wire [31:0]  w_sum,
  output wire         out_valid,
  output wire         out_inside,
  output wire [5:0]   out_u,
  output wire [5:0]   out_v,
  output wire [21:0]  out_w,
  output wire         rst);

  // every reset lasts at least 24 cycles

  fsc_reset_hold u_reset_hold (
    .clk           (clk),
    .reset_request (reset_request),
    .rst           (rst));

  fsc_lane_step #(
    .CREDITS (5'd16)) u_step (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lane          (1'b1),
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

  fsc_project #(
    .TAG_WIDTH (1)) u_project (
    .clk        (clk),
`ifdef FSC_MUTATE_PORT
    .mutate     (1'b1),
`endif
    .rst        (rst),
    .in_valid   (issue_valid),
    .in_u_sum   (u_sum),
    .in_v_sum   (v_sum),
    .in_w_sum   (w_sum),
    .in_tag     (1'b0),
    .out_valid  (out_valid),
    .out_inside (out_inside),
    .out_u      (out_u),
    .out_v      (out_v),
    .out_w      (out_w),
    .out_tag    ());

endmodule
