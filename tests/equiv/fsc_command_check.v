module fsc_command_check (
  input  wire         clk,
  input  wire         reset_request,
  input  wire         scan_en,
  input  wire [2:0]   slice_id,
  input  wire         scroll_valid,
  input  wire [2:0]   scroll_op,
  input  wire [2:0]   scroll_slice,
  input  wire [8:0]   scroll_addr,
  input  wire [127:0] scroll_data,
  input  wire         setup_valid,
  input  wire [1:0]   setup_word,
  input  wire [127:0] setup_data,
  input  wire         carve_valid,
  input  wire [1:0]   lanes_done,
  input  wire         end_queued,
  input  wire [1:0]   event_valid,
  input  wire [1:0]   event_hit,
  input  wire [1:0]   event_miss,
  input  wire [1:0]   column_start,
  input  wire [1:0]   record_taken,
  output wire         scroll_grant,
  output wire         setup_grant,
  output wire         carve_grant,
  output wire [127:0] matrix_u,
  output wire [127:0] matrix_v,
  output wire [127:0] matrix_w,
  output wire [15:0]  margin,
  output wire [2:0]   set_threshold,
  output wire [2:0]   clear_threshold,
  output wire [2:0]   dynamic_threshold,
  output wire         pairing,
  output wire [5:0]   origin_x,
  output wire [5:0]   origin_y,
  output wire         carve_start,
  output wire         end_request,
  output wire         st_ready,
  output wire         st_done,
  output wire [1:0]   column_ready,
  output wire [1:0]   column_release,
  output wire [1:0]   record_valid,
  output wire [23:0]  record_tag,
  output wire [31:0]  record_mask,
  output wire [1:0]   result_valid,
  output wire [23:0]  result_tag,
  output wire [255:0] result_data,
  output wire [1:0]   done);

  // every reset lasts at least 24 cycles, and the slice takes it one cycle after the top
  wire rst;
  reg  slice_rst;

  fsc_reset_hold u_reset_hold (
    .clk           (clk),
    .reset_request (reset_request),
    .rst           (rst));

  always @(posedge clk)
    slice_rst <= rst;

  // command launch in the top
  wire         dn_cmd_valid;
  wire [2:0]   dn_cmd_op;
  wire [2:0]   dn_cmd_slice;
  wire         dn_cmd_all;
  wire [8:0]   dn_cmd_addr;
  wire [127:0] dn_cmd_data;

  fsc_command_launch u_command_launch (
    .clk          (clk),
    .rst          (rst),
    .scroll_valid (scroll_valid),
    .scroll_op    (scroll_op),
    .scroll_slice (scroll_slice),
    .scroll_addr  (scroll_addr),
    .scroll_data  (scroll_data),
    .scroll_grant (scroll_grant),
    .setup_valid  (setup_valid),
    .setup_word   (setup_word),
    .setup_data   (setup_data),
    .setup_grant  (setup_grant),
    .carve_valid  (carve_valid),
    .carve_grant  (carve_grant),
    .dn_cmd_valid (dn_cmd_valid),
    .dn_cmd_op    (dn_cmd_op),
    .dn_cmd_slice (dn_cmd_slice),
    .dn_cmd_all   (dn_cmd_all),
    .dn_cmd_addr  (dn_cmd_addr),
    .dn_cmd_data  (dn_cmd_data));

  // the slice's reset register, its control and both voxel updates with their banks
  reg reset_q;

  always @(posedge clk)
    reset_q <= slice_rst;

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
    .lanes_done        (&lanes_done),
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
