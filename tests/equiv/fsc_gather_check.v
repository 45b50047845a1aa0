module fsc_gather_check (
  input  wire         clk,
  input  wire         reset_request,
  input  wire         scan_en,
  input  wire [15:0]  margin,
  input  wire         carve_start,
  input  wire [1:0]   request_valid,
  input  wire [1:0]   request_inside,
  input  wire [11:0]  request_u,
  input  wire [11:0]  request_v,
  input  wire [43:0]  request_w,
  input  wire [1:0]   reset_valid,
  input  wire [1:0]   reset_inside,
  input  wire [11:0]  reset_u,
  input  wire [11:0]  reset_v,
  input  wire [43:0]  reset_w,
  input  wire [1:0]   column_ready,
  input  wire         reserve_ok,
  input  wire         frame_write_valid,
  input  wire [1:0]   frame_write_bank,
  input  wire [7:0]   frame_write_address,
  input  wire [63:0]  frame_write_data,
  output wire [1:0]   request_taken,
  output wire [1:0]   column_start,
  output wire [1:0]   event_valid,
  output wire [1:0]   event_hit,
  output wire [1:0]   event_miss
`ifdef FSC_LIVE_VIEWS
  ,
  output wire [1119:0] entry_live,
  output wire [119:0]  read_live
`endif
  );

  // every reset lasts at least 24 cycles
  wire rst;

  fsc_reset_hold u_reset_hold (
    .clk           (clk),
    .reset_request (reset_request),
    .rst           (rst));

  // the second copy takes other requests in reset
`ifdef FSC_RESET_REQUESTS
  wire in_reset = rst;
`else
  wire in_reset = 1'b0;
`endif

  wire [3:0]   frame_enable;
  wire [3:0]   frame_write;
  wire [31:0]  frame_address;
  wire [255:0] frame_read_data;

  fsc_gather #(
    .POINTER_WIDTH (4)) u_gather (
    .clk                 (clk),
`ifdef FSC_SLICE_ID
    .slice_id            (`FSC_SLICE_ID),
`endif
    .rst                 (rst),
    .scan_en             (scan_en),
    .carve_start         (carve_start),
    .margin              (margin),
    .request_valid       (in_reset ? reset_valid : request_valid),
    .request_inside      (in_reset ? reset_inside : request_inside),
    .request_u           (in_reset ? reset_u : request_u),
    .request_v           (in_reset ? reset_v : request_v),
    .request_w           (in_reset ? reset_w : request_w),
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

`ifdef FSC_LIVE_VIEWS
  // Queue entries and the read stages' registers, shown only while they hold a live request, so
  // that the proof holds them equal then. A request written in reset lands in an entry that is
  // written again before it is read.
  genvar b, e;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_live
      wire [3:0]  tap_read_pointer;
      wire [4:0]  tap_count;
      wire        tap_s1_valid;
      wire        tap_s1_read;
      wire [1:0]  tap_s1_bank;
      wire [1:0]  tap_s1_slot;
      wire [13:0] tap_s1_wq;
      wire        tap_s1_wz;
      wire        tap_s2_valid;
      wire        tap_s2_read;
      wire [1:0]  tap_s2_bank;
      wire [1:0]  tap_s2_slot;
      wire [16:0] tap_s2_miss_bound;
      wire [17:0] tap_s2_hit_bound;

      for (e = 0; e < 16; e = e + 1) begin : g_entry
        wire [34:0] tap;
        wire [3:0]  depth = e[3:0] - tap_read_pointer;

        assign entry_live[560*b + 35*e +: 35] = tap & {35{{1'b0, depth} < tap_count}};
      end

      assign read_live[60*b +: 60] = {
        {tap_s1_read, tap_s1_bank, tap_s1_slot, tap_s1_wq, tap_s1_wz} & {20{tap_s1_valid}},
        {tap_s2_read, tap_s2_bank, tap_s2_slot, tap_s2_miss_bound, tap_s2_hit_bound} & {40{tap_s2_valid}}};
    end
  endgenerate
`endif

endmodule
