module fsc_update_check (
  input  wire         clk,
  input  wire         reset_request,
  input  wire         scan_en,
  input  wire [2:0]   slice_id,
  input  wire [15:0]  margin,
  input  wire [2:0]   set_threshold,
  input  wire [2:0]   clear_threshold,
  input  wire [2:0]   dynamic_threshold,
  input  wire         pairing,
  input  wire         carve_start,
  input  wire         clear_end,
  input  wire [7:0]   clear_address,
  input  wire         cmd_read,
  input  wire         cmd_write,
  input  wire         cmd_lane,
  input  wire [7:0]   cmd_address,
  input  wire [11:0]  cmd_tag,
  input  wire [127:0] cmd_data,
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
  output wire         clear_active,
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

  // The banks are cleared from every reset on until a free clear end, which covers slice control's
  // end after 256 cycles and lets a trace reach a carve sooner.
  reg clearing;

  always @(posedge clk) begin
    if (rst)
      clearing <= 1'b1;
    else if (clear_end)
      clearing <= 1'b0;
  end

  assign clear_active = clearing;

  wire         reset_q = rst;
  wire [1:0]   column_ready;
  wire [1:0]   event_valid;
  wire [1:0]   event_hit;
  wire [1:0]   event_miss;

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
