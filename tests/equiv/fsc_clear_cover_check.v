module fsc_clear_cover_check (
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
  input  wire         lanes_done,
  input  wire         end_queued,
  input  wire [7:0]   probe_address,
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
  output wire         clear_active,
  output wire         cmd_read,
  output wire         cmd_write,
  output wire         cmd_lane,
  output wire [7:0]   cmd_address,
  output wire [11:0]  cmd_tag,
  output wire [127:0] cmd_data,
  output wire         st_ready,
  output wire         st_done,
  output wire         clear_missed);

  // every reset lasts at least 24 cycles
  wire rst;

  fsc_reset_hold u_reset_hold (
    .clk           (clk),
    .reset_request (reset_request),
    .rst           (rst));

  wire [7:0] clear_address;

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
    .lanes_done        (lanes_done),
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

  // A clear that runs to its end must have presented the probed address. The probe is taken in
  // reset and is free, so this holds for every address.
  reg [7:0] probe;
  reg       seen;
  reg       clearing;

  always @(posedge clk) begin
    clearing <= clear_active;
    if (rst) begin
      probe <= probe_address;
      seen  <= 1'b0;
    end else if (clear_active & clear_address == probe) begin
      seen <= 1'b1;
    end
  end

  assign clear_missed = clearing & ~clear_active & ~rst & ~seen;

endmodule
