module fsc_carve_check (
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
  input  wire [15:0]  margin,
  input  wire         carve_start,
  input  wire [1:0]   column_ready,
  input  wire         reserve_ok,
  input  wire         frame_write_valid,
  input  wire [1:0]   frame_write_bank,
  input  wire [7:0]   frame_write_address,
  input  wire [63:0]  frame_write_data,
  output wire [1:0]   column_start,
  output wire [1:0]   event_valid,
  output wire [1:0]   event_hit,
  output wire [1:0]   event_miss);

  // every reset lasts at least 24 cycles
  wire rst;

  fsc_reset_hold u_reset_hold (
    .clk           (clk),
    .reset_request (reset_request),
    .rst           (rst));

  // lanes, as in the slice
  wire [1:0]  request_valid;
  wire [1:0]  request_inside;
  wire [11:0] request_u;
  wire [11:0] request_v;
  wire [43:0] request_w;
  wire [1:0]  request_taken;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_lane
      wire        issue_valid;
      wire [31:0] u_sum;
      wire [31:0] v_sum;
      wire [31:0] w_sum;

      fsc_lane_step #(
        .CREDITS (5'd16)) u_step (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .lane          (b[0]),
        .slice_id      (slice_id),
        .pairing       (pairing),
        .origin_x      (origin_x),
        .origin_y      (origin_y),
        .matrix_u      (matrix_u),
        .matrix_v      (matrix_v),
        .matrix_w      (matrix_w),
        .carve_start   (carve_start),
        .credit_return (request_taken[b]),
        .issue_valid   (issue_valid),
        .u_sum         (u_sum),
        .v_sum         (v_sum),
        .w_sum         (w_sum));

      fsc_project #(
        .TAG_WIDTH (1)) u_project (
        .clk        (clk),
`ifdef FSC_MUTATE_PORT
        .mutate     (b == 1),
`endif
        .rst        (rst),
        .in_valid   (issue_valid),
        .in_u_sum   (u_sum),
        .in_v_sum   (v_sum),
        .in_w_sum   (w_sum),
        .in_tag     (1'b0),
        .out_valid  (request_valid[b]),
        .out_inside (request_inside[b]),
        .out_u      (request_u[6*b +: 6]),
        .out_v      (request_v[6*b +: 6]),
        .out_w      (request_w[22*b +: 22]),
        .out_tag    ());
    end
  endgenerate

  // gather and frame banks
  wire [3:0]   frame_enable;
  wire [3:0]   frame_write;
  wire [31:0]  frame_address;
  wire [255:0] frame_read_data;

  fsc_gather #(
    .POINTER_WIDTH (4)) u_gather (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .carve_start         (carve_start),
    .margin              (margin),
    .request_valid       (request_valid),
    .request_inside      (request_inside),
    .request_u           (request_u),
    .request_v           (request_v),
    .request_w           (request_w),
    .column_ready        (column_ready),
    .reserve_ok          (reserve_ok),
    .request_taken       (request_taken),
    .column_start        (column_start),
    .frame_write_valid   (frame_write_valid),
    .frame_write_bank    (frame_write_bank),
    .frame_write_address (frame_write_address),
    .bank_enable         (frame_enable),
    .bank_write          (frame_write),
    .bank_address        (frame_address),
    .bank_read_data      (frame_read_data),
    .event_valid         (event_valid),
    .event_hit           (event_hit),
    .event_miss          (event_miss));

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_frame
      fsc_sram_256x64 u_frame_bank (
        .clk        (clk),
        .enable     (frame_enable[k]),
        .write      (frame_write[k]),
        .address    (frame_address[8*k +: 8]),
        .write_data (frame_write_data),
        .read_data  (frame_read_data[64*k +: 64]));
    end
  endgenerate

endmodule
