module fsc_slice #(
  parameter LANES = 2) (
  input  wire         clk,
  input  wire         rst,
  input  wire [2:0]   slice_id,
  input  wire         dn_beat_valid,
  input  wire [9:0]   dn_beat_index,
  input  wire [63:0]  dn_beat_data,
  input  wire         dn_cmd_valid,
  input  wire [2:0]   dn_cmd_op,
  input  wire [2:0]   dn_cmd_slice,
  input  wire         dn_cmd_all,
  input  wire [8:0]   dn_cmd_addr,
  input  wire [127:0] dn_cmd_data,
  output wire         up_valid,
  output wire [1:0]   up_kind,
  output wire [11:0]  up_tag,
  output wire [127:0] up_data,
  input  wire         up_taken,
  input  wire         up_hold,
  output wire         st_ready,
  output wire         st_done,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out);

  localparam POINTER_WIDTH = 4;

  // reset input register, so that the port's long run from the top reaches one flop
  reg reset_q;

  always @(posedge clk) begin
    reset_q <= rst;
  end

  // chains are stitched in layout
  assign scan_out = 4'b0000;

  // frame write
  wire        frame_write_valid;
  wire [1:0]  frame_write_bank;
  wire [7:0]  frame_write_address;
  wire [63:0] frame_write_data;

  fsc_frame_write u_frame_write (
    .clk           (clk),
    .rst           (reset_q),
    .scan_en       (scan_en),
    .beat_valid    (dn_beat_valid),
    .beat_index    (dn_beat_index),
    .beat_data     (dn_beat_data),
    .write_valid   (frame_write_valid),
    .write_bank    (frame_write_bank),
    .write_address (frame_write_address),
    .write_data    (frame_write_data));

  // slice control
  wire [127:0] matrix_u;
  wire [127:0] matrix_v;
  wire [127:0] matrix_w;
  wire [15:0]  margin;
  wire [2:0]   set_threshold;
  wire [2:0]   clear_threshold;
  wire [2:0]   dynamic_threshold;
  wire         pairing;
  wire [5:0]   origin_x;
  wire [5:0]   origin_y;
  wire         carve_start;
  wire         end_request;
  wire         end_queued;
  wire         clear_active;
  wire [7:0]   clear_address;
  wire         cmd_read;
  wire         cmd_write;
  wire         cmd_lane;
  wire [7:0]   cmd_address;
  wire [11:0]  cmd_tag;
  wire [127:0] cmd_data;
  wire [LANES-1:0] lane_done;

  fsc_slice_control u_control (
    .clk               (clk),
    .rst               (reset_q),
    .scan_en           (scan_en),
    .slice_id          (slice_id),
    .dn_cmd_valid      (dn_cmd_valid),
    .dn_cmd_op         (dn_cmd_op),
    .dn_cmd_slice      (dn_cmd_slice),
    .dn_cmd_all        (dn_cmd_all),
    .dn_cmd_addr       (dn_cmd_addr),
    .dn_cmd_data       (dn_cmd_data),
    .lanes_done        (&lane_done),
    .end_queued        (end_queued),
    .matrix_u          (matrix_u),
    .matrix_v          (matrix_v),
    .matrix_w          (matrix_w),
    .margin            (margin),
    .set_threshold     (set_threshold),
    .clear_threshold   (clear_threshold),
    .dynamic_threshold (dynamic_threshold),
    .pairing           (pairing),
    .origin_x          (origin_x),
    .origin_y          (origin_y),
    .carve_start       (carve_start),
    .end_request       (end_request),
    .clear_active      (clear_active),
    .clear_address     (clear_address),
    .cmd_read          (cmd_read),
    .cmd_write         (cmd_write),
    .cmd_lane          (cmd_lane),
    .cmd_address       (cmd_address),
    .cmd_tag           (cmd_tag),
    .cmd_data          (cmd_data),
    .st_ready          (st_ready),
    .st_done           (st_done));

  // lanes
  wire [LANES-1:0]      request_valid;
  wire [LANES-1:0]      request_inside;
  wire [6*LANES-1:0]    request_u;
  wire [6*LANES-1:0]    request_v;
  wire [22*LANES-1:0]   request_w;
  wire [LANES-1:0]      request_taken;
  wire [LANES-1:0]      column_start;
  wire [LANES-1:0]      column_ready;
  wire [LANES-1:0]      column_release;
  wire [LANES-1:0]      event_valid;
  wire [LANES-1:0]      event_hit;
  wire [LANES-1:0]      event_miss;
  wire [LANES-1:0]      record_valid;
  wire [12*LANES-1:0]   record_tag;
  wire [16*LANES-1:0]   record_mask;
  wire [LANES-1:0]      record_taken;
  wire [LANES-1:0]      result_valid;
  wire [12*LANES-1:0]   result_tag;
  wire [128*LANES-1:0]  voxel_read_data;

  genvar b;
  generate
    for (b = 0; b < LANES; b = b + 1) begin : g_lane
      wire        issue_valid;
      wire [31:0] u_sum;
      wire [31:0] v_sum;
      wire [31:0] w_sum;

      fsc_lane_step #(
        .CREDITS (5'd1 << POINTER_WIDTH)) u_step (
        .clk           (clk),
        .rst           (reset_q),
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

      // voxel identity follows from the order, so the tag carries nothing
      fsc_project #(
        .TAG_WIDTH (1)) u_project (
        .clk        (clk),
        .rst        (reset_q),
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

      wire         bank_enable;
      wire         bank_write;
      wire [7:0]   bank_address;
      wire [127:0] bank_write_data;

      fsc_voxel_update u_voxel_update (
        .clk               (clk),
        .rst               (reset_q),
        .scan_en           (scan_en),
        .lane              (b[0]),
        .slice_id          (slice_id),
        .pairing           (pairing),
        .set_threshold     (set_threshold),
        .clear_threshold   (clear_threshold),
        .dynamic_threshold (dynamic_threshold),
        .carve_start       (carve_start),
        .event_valid       (event_valid[b]),
        .event_hit         (event_hit[b]),
        .event_miss        (event_miss[b]),
        .column_start      (column_start[b]),
        .column_ready      (column_ready[b]),
        .column_release    (column_release[b]),
        .record_valid      (record_valid[b]),
        .record_tag        (record_tag[12*b +: 12]),
        .record_mask       (record_mask[16*b +: 16]),
        .record_taken      (record_taken[b]),
        .clear_active      (clear_active),
        .clear_address     (clear_address),
        .cmd_read          (cmd_read & cmd_lane == b[0]),
        .cmd_write         (cmd_write & cmd_lane == b[0]),
        .cmd_address       (cmd_address),
        .cmd_tag           (cmd_tag),
        .cmd_data          (cmd_data),
        .result_valid      (result_valid[b]),
        .result_tag        (result_tag[12*b +: 12]),
        .bank_enable       (bank_enable),
        .bank_write        (bank_write),
        .bank_address      (bank_address),
        .bank_write_data   (bank_write_data),
        .bank_read_data    (voxel_read_data[128*b +: 128]),
        .done              (lane_done[b]));

      fsc_sram_256x128 u_voxel_bank (
        .clk        (clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_write_data),
        .read_data  (voxel_read_data[128*b +: 128]));
    end
  endgenerate

  // gather and frame banks
  wire [3:0]   frame_enable;
  wire [3:0]   frame_write;
  wire [31:0]  frame_address;
  wire [255:0] frame_read_data;
  wire         reserve_ok;

  fsc_gather #(
    .POINTER_WIDTH (POINTER_WIDTH)) u_gather (
    .clk                 (clk),
    .rst                 (reset_q),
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

  // up port
  fsc_up_port u_up_port (
    .clk            (clk),
    .rst            (reset_q),
    .scan_en        (scan_en),
    .slice_id       (slice_id),
    .result_valid   (result_valid),
    .result_tag     (result_tag),
    .result_data    (voxel_read_data),
    .record_valid   (record_valid),
    .record_tag     (record_tag),
    .record_mask    (record_mask),
    .record_taken   (record_taken),
    .end_request    (end_request),
    .end_queued     (end_queued),
    .column_start   (column_start),
    .column_release (column_release),
    .reserve_ok     (reserve_ok),
    .up_taken       (up_taken),
    .up_hold        (up_hold),
    .up_valid       (up_valid),
    .up_kind        (up_kind),
    .up_tag         (up_tag),
    .up_data        (up_data));

endmodule
