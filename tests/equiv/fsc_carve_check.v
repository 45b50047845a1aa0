module fsc_carve_check (
  input  wire         clk,
  input  wire         reset_request,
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
  output wire [3:0]   scan_out,
  output wire         carve_busy);

  // every reset lasts at least 24 cycles
  wire rst;

  fsc_reset_hold u_reset_hold (
    .clk           (clk),
    .reset_request (reset_request),
    .rst           (rst));

  fsc_slice u_slice (
    .clk           (clk),
    .rst           (rst),
    .slice_id      (slice_id),
    .dn_beat_valid (dn_beat_valid),
    .dn_beat_index (dn_beat_index),
    .dn_beat_data  (dn_beat_data),
    .dn_cmd_valid  (dn_cmd_valid),
    .dn_cmd_op     (dn_cmd_op),
    .dn_cmd_slice  (dn_cmd_slice),
    .dn_cmd_all    (dn_cmd_all),
    .dn_cmd_addr   (dn_cmd_addr),
    .dn_cmd_data   (dn_cmd_data),
    .up_valid      (up_valid),
    .up_kind       (up_kind),
    .up_tag        (up_tag),
    .up_data       (up_data),
    .up_taken      (up_taken),
    .up_hold       (up_hold),
    .st_ready      (st_ready),
    .st_done       (st_done),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out));

  // out of the slice's reset, lane 0 must be idle, with all 256 columns loaded and no base ready, whenever a carve starts
  wire       tap_reset;
  wire       tap_carve_start;
  wire [8:0] tap_next_column;
  wire       tap_base_ready;

  assign carve_busy = tap_carve_start & ~tap_reset & ~(tap_next_column[8] & ~tap_base_ready);

endmodule
