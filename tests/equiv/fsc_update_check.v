module fsc_update_check (
  input  wire         clk,
  input  wire         reset_request,
  input  wire         scan_en,
  input  wire [2:0]   slice_id,
  input  wire         dn_cmd_valid,
  input  wire [2:0]   dn_cmd_op,
  input  wire [2:0]   dn_cmd_slice,
  input  wire         dn_cmd_all,
  input  wire [8:0]   dn_cmd_addr,
  input  wire [127:0] dn_cmd_data,
  input  wire         end_queued,
  input  wire [1:0]   request_valid,
  input  wire [1:0]   request_inside,
  input  wire [11:0]  request_u,
  input  wire [11:0]  request_v,
  input  wire [43:0]  request_w,
  input  wire         reserve_ok,
  input  wire         frame_write_valid,
  input  wire [1:0]   frame_write_bank,
  input  wire [7:0]   frame_write_address,
  input  wire [63:0]  frame_write_data,
  input  wire [1:0]   record_taken,
  output wire [1:0]   request_taken,
  output wire [1:0]   column_start,
  output wire         carve_start,
  output wire         end_request,
  output wire         st_ready,
  output wire         st_done,
  output wire [1:0]   column_release,
  output wire [1:0]   record_valid,
  output wire [23:0]  record_tag,
  output wire [31:0]  record_mask,
  output wire [1:0]   result_valid,
  output wire [23:0]  result_tag,
  output wire [255:0] result_data,
  output wire [1:0]   done);

  // every reset lasts at least 24 cycles
  wire rst;

  fsc_reset_hold u_reset_hold (
    .clk           (clk),
    .reset_request (reset_request),
    .rst           (rst));

  // slice control, the gather with its frame banks, and both voxel updates with their banks
  wire reset_q = rst;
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
  wire [1:0]   column_ready;
  wire [1:0]   event_valid;
  wire [1:0]   event_hit;
  wire [1:0]   event_miss;

  wire         clear_active;
  wire [7:0]   clear_address;
  wire         cmd_read;
  wire         cmd_write;
  wire         cmd_lane;
  wire [7:0]   cmd_address;
  wire [11:0]  cmd_tag;
  wire [127:0] cmd_data;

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
    .lanes_done        (&done),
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

  wire [3:0]   frame_enable;
  wire [3:0]   frame_write;
  wire [31:0]  frame_address;
  wire [255:0] frame_read_data;

  fsc_gather #(
    .POINTER_WIDTH (4)) u_gather (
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

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_lane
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
        .bank_read_data    (result_data[128*b +: 128]),
        .done              (done[b]));

      fsc_sram_256x128 u_voxel_bank (
        .clk        (clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_write_data),
        .read_data  (result_data[128*b +: 128]));
    end
  endgenerate

endmodule
