module fsc_clear_check (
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
  input  wire [1:0]   event_valid,
  input  wire [1:0]   event_hit,
  input  wire [1:0]   event_miss,
  input  wire [1:0]   column_start,
  input  wire [1:0]   record_taken,
  input  wire [7:0]   other_clear_address,
  output wire [127:0] matrix_u,
  output wire [127:0] matrix_v,
  output wire [127:0] matrix_w,
  output wire [15:0]  margin,
  output wire         carve_start,
  output wire         end_request,
  output wire         st_ready,
  output wire         st_done,
  output wire         clear_active,
  output wire [1:0]   column_ready,
  output wire [1:0]   column_release,
  output wire [1:0]   record_valid,
  output wire [23:0]  record_tag,
  output wire [31:0]  record_mask,
  output wire [1:0]   result_valid,
  output wire [23:0]  result_tag,
  output wire [255:0] result_data,
  output wire [1:0]   done,
  output wire         clear_stray);

  // every reset lasts at least 24 cycles
  wire rst;

  fsc_reset_hold u_reset_hold (
    .clk           (clk),
    .reset_request (reset_request),
    .rst           (rst));

  // slice control and both voxel updates with their banks
  wire [2:0]   set_threshold;
  wire [2:0]   clear_threshold;
  wire [2:0]   dynamic_threshold;
  wire         pairing;
  wire [7:0]   control_clear_address;
  wire [7:0]   clear_address;
  wire         cmd_read;
  wire         cmd_write;
  wire         cmd_lane;
  wire [7:0]   cmd_address;
  wire [11:0]  cmd_tag;
  wire [127:0] cmd_data;

  // the second copy clears in a free order
`ifdef FSC_FREE_CLEAR
  assign clear_address = other_clear_address;
`else
  assign clear_address = control_clear_address;
`endif

  fsc_slice_control u_control (
    .clk               (clk),
    .rst               (rst),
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
    .origin_x          (),
    .origin_y          (),
    .carve_start       (carve_start),
    .end_request       (end_request),
    .clear_active      (clear_active),
    .clear_address     (control_clear_address),
    .cmd_read          (cmd_read),
    .cmd_write         (cmd_write),
    .cmd_lane          (cmd_lane),
    .cmd_address       (cmd_address),
    .cmd_tag           (cmd_tag),
    .cmd_data          (cmd_data),
    .st_ready          (st_ready),
    .st_done           (st_done));

  wire [1:0]  bank_enable;
  wire [1:0]  bank_write;
  wire [15:0] bank_address;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_lane
      wire [127:0] bank_write_data;

      fsc_voxel_update u_voxel_update (
        .clk               (clk),
        .rst               (rst),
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
        .bank_enable       (bank_enable[b]),
        .bank_write        (bank_write[b]),
        .bank_address      (bank_address[8*b +: 8]),
        .bank_write_data   (bank_write_data),
        .bank_read_data    (result_data[128*b +: 128]),
        .done              (done[b]));

      fsc_sram_256x128 u_voxel_bank (
        .clk        (clk),
        .enable     (bank_enable[b]),
        .write      (bank_write[b]),
        .address    (bank_address[8*b +: 8]),
        .write_data (bank_write_data),
        .read_data  (result_data[128*b +: 128]));
    end
  endgenerate

  // every clear cycle writes both banks at the clear address
  assign clear_stray = clear_active & ~(&bank_enable & &bank_write &
                                        bank_address[7:0] == clear_address & bank_address[15:8] == clear_address);

endmodule
