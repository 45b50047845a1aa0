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
  output wire         carve_busy,
  output wire         count_wrong,
  output wire         column_wrong,
  output wire         idle_wrong);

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
  wire       tap_carving;
  wire [8:0] tap_next_column;
  wire       tap_base_ready;

  assign carve_busy = tap_carve_start & ~tap_reset & ~(tap_next_column[8] & ~tap_base_ready);

  // Lemmas that make the check inductive. Lane 0's step has issued as many voxels since the carve
  // started as its voxel update has taken events, plus those still in the projection, the queue
  // and the gather's read stages. Out of a carve both have done all 4,096 and nothing is in flight.
  wire [3:0]  tap_step_z;
  wire        tap_voxel_valid;
  wire [5:0]  tap_project_valid;
  wire [4:0]  tap_queue_count;
  wire        tap_s1_valid;
  wire        tap_s2_valid;
  wire [1:0]  tap_event_valid;
  wire [8:0]  tap_column;
  wire [3:0]  tap_update_z;

  wire [12:0] issued   = {tap_next_column, 4'd0} - (tap_voxel_valid ? 13'd16 - {9'd0, tap_step_z} : 13'd0);
  wire [12:0] consumed = {tap_column, tap_update_z};
  wire [12:0] in_flight = tap_project_valid[0] + tap_project_valid[1] + tap_project_valid[2] +
                          tap_project_valid[3] + tap_project_valid[4] + tap_project_valid[5] +
                          tap_queue_count + tap_s1_valid + tap_s2_valid + tap_event_valid[0];

  assign count_wrong  = ~tap_reset & issued != consumed + in_flight;
  assign column_wrong = ~tap_reset & (tap_next_column[8] & (tap_next_column[7:0] != 8'd0 | tap_base_ready) |
                                      tap_column[8] & (tap_column[7:0] != 8'd0 | tap_update_z != 4'd0));
  assign idle_wrong   = ~tap_reset & (~tap_carving &
                        (in_flight != 13'd0 | ~tap_next_column[8] | ~tap_column[8] | tap_voxel_valid) |
                        tap_carving & tap_carve_start);

endmodule
