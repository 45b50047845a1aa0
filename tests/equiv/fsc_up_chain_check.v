module fsc_up_chain_check (
  input  wire          clk,
  input  wire          reset_request,
  input  wire          scan_en,
  input  wire [7:0]    slice_valid,
  input  wire [15:0]   slice_kind,
  input  wire [95:0]   slice_tag,
  input  wire [1023:0] slice_data,
  input  wire          carve_start,
  input  wire [5:0]    origin_x,
  input  wire [5:0]    origin_y,
  input  wire [27:0]   list_base,
  input  wire          scroll_start,
  input  wire [2:0]    scroll_mode,
  input  wire [27:0]   evict_base,
  input  wire [23:0]   fill_base,
  input  wire          cmd_grant,
  input  wire          m_axi_awready,
  input  wire          m_axi_wready,
  input  wire [3:0]    m_axi_bid,
  input  wire [1:0]    m_axi_bresp,
  input  wire          m_axi_bvalid,
  input  wire          m_axi_arready,
  input  wire [3:0]    m_axi_rid,
  input  wire [127:0]  m_axi_rdata,
  input  wire [1:0]    m_axi_rresp,
  input  wire          m_axi_rlast,
  input  wire          m_axi_rvalid,
  output wire [7:0]    up_taken,
  output wire [7:0]    stage_hold,
  output wire          frame_done,
  output wire [10:0]   list_count,
  output wire          list_overflow,
  output wire          scroll_done,
  output wire          scroll_axis,
  output wire          scroll_minus,
  output wire          cmd_valid,
  output wire [2:0]    cmd_op,
  output wire [2:0]    cmd_slice,
  output wire [8:0]    cmd_addr,
  output wire [127:0]  cmd_data,
  output wire [15:0]   error_count,
  output wire [3:0]    m_axi_awid,
  output wire [31:0]   m_axi_awaddr,
  output wire [7:0]    m_axi_awlen,
  output wire          m_axi_awvalid,
  output wire [127:0]  m_axi_wdata,
  output wire          m_axi_wlast,
  output wire          m_axi_wvalid,
  output wire          m_axi_bready,
  output wire [3:0]    m_axi_arid,
  output wire [31:0]   m_axi_araddr,
  output wire [7:0]    m_axi_arlen,
  output wire          m_axi_arvalid,
  output wire          m_axi_rready,
  output wire          stage_valid_run,
  output wire [27:0]   record_live,
  output wire [155:0]  evict_live);

  // every reset lasts at least 24 cycles
  wire rst;

  fsc_reset_hold u_reset_hold (
    .clk           (clk),
    .reset_request (reset_request),
    .rst           (rst));

  // A slice takes the reset two cycles after the top, and its up valid comes from a register
  // that the slice's reset clears. Everything else about the slices' words is free.
  reg       slice_rst;
  reg       reset_q;
  reg [7:0] up_valid;

  always @(posedge clk) begin
    slice_rst <= rst;
    reset_q   <= slice_rst;
    if (reset_q)
      up_valid <= 8'd0;
    else
      up_valid <= slice_valid;
  end

  wire [15:0]   up_kind = slice_kind;
  wire [95:0]   up_tag  = slice_tag;
  wire [1023:0] up_data = slice_data;

  // up chain
  wire [8:0]    stage_valid;
  wire [17:0]   stage_kind;
  wire [107:0]  stage_tag;
  wire [1151:0] stage_data;
  wire          up_hold_next;

  assign stage_valid[8]         = 1'b0;
  assign stage_kind[17:16]      = 2'd0;
  assign stage_tag[107:96]      = 12'd0;
  assign stage_data[1151:1024]  = 128'd0;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_stage
      fsc_up_stage u_up_stage (
        .clk         (clk),
`ifdef FSC_MUTATE_PORT
        .mutate      (s == 0),
`endif
        .rst         (rst),
        .scan_en     (scan_en),
        .hold_next   (up_hold_next),
        .next_valid  (stage_valid[s + 1]),
        .next_kind   (stage_kind[2*s + 2 +: 2]),
        .next_tag    (stage_tag[12*s + 12 +: 12]),
        .next_data   (stage_data[128*s + 128 +: 128]),
        .slice_valid (up_valid[s]),
        .slice_kind  (up_kind[2*s +: 2]),
        .slice_tag   (up_tag[12*s +: 12]),
        .slice_data  (up_data[128*s +: 128]),
        .slice_taken (up_taken[s]),
        .hold        (stage_hold[s]),
        .valid       (stage_valid[s]),
        .kind        (stage_kind[2*s +: 2]),
        .tag         (stage_tag[12*s +: 12]),
        .data        (stage_data[128*s +: 128]));
    end
  endgenerate

  // list writer, scroll engine and memory master
  wire         scroll_word_valid;
  wire         scroll_word_hold;
  wire         list_valid;
  wire [27:0]  list_addr;
  wire [127:0] list_data;
  wire         list_ready;
  wire         list_idle;
  wire         up_hold;

  fsc_list_writer u_list_writer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .carve_start   (carve_start),
    .origin_x      (origin_x),
    .origin_y      (origin_y),
    .list_base     (list_base),
    .chain_valid   (stage_valid[0]),
    .chain_kind    (stage_kind[1:0]),
    .chain_tag     (stage_tag[11:0]),
    .chain_data    (stage_data[127:0]),
    .scroll_hold   (scroll_word_hold),
    .up_hold       (up_hold),
    .up_hold_next  (up_hold_next),
    .word_valid    (scroll_word_valid),
    .write_valid   (list_valid),
    .write_addr    (list_addr),
    .write_data    (list_data),
    .write_ready   (list_ready),
    .writes_idle   (list_idle),
    .frame_done    (frame_done),
    .list_count    (list_count),
    .list_overflow (list_overflow));

  wire         evict_valid;
  wire [27:0]  evict_addr;
  wire [127:0] evict_data;
  wire         evict_ready;
  wire         evict_response;
  wire         fill_valid;
  wire [27:0]  fill_addr;
  wire         fill_ready;
  wire         fill_beat_valid;
  wire [127:0] fill_beat_data;

  fsc_scroll_engine u_scroll_engine (
    .clk             (clk),
    .rst             (rst),
    .start           (scroll_start),
    .scroll_mode     (scroll_mode),
    .evict_base      (evict_base),
    .fill_base       (fill_base),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .done            (scroll_done),
    .done_axis       (scroll_axis),
    .done_minus      (scroll_minus),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_slice       (cmd_slice),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cmd_grant       (cmd_grant),
    .word_valid      (scroll_word_valid),
    .word_tag        (stage_tag[11:0]),
    .word_data       (stage_data[127:0]),
    .word_hold       (scroll_word_hold),
    .evict_valid     (evict_valid),
    .evict_addr      (evict_addr),
    .evict_data      (evict_data),
    .evict_ready     (evict_ready),
    .evict_response  (evict_response),
    .fill_valid      (fill_valid),
    .fill_addr       (fill_addr),
    .fill_ready      (fill_ready),
    .fill_beat_valid (fill_beat_valid),
    .fill_beat_data  (fill_beat_data));

  fsc_axi_master u_axi_master (
    .clk             (clk),
    .rst             (rst),
    .list_valid      (list_valid),
    .list_addr       (list_addr),
    .list_data       (list_data),
    .list_ready      (list_ready),
    .list_idle       (list_idle),
    .evict_valid     (evict_valid),
    .evict_addr      (evict_addr),
    .evict_data      (evict_data),
    .evict_ready     (evict_ready),
    .evict_response  (evict_response),
    .fill_valid      (fill_valid),
    .fill_addr       (fill_addr),
    .fill_ready      (fill_ready),
    .fill_beat_valid (fill_beat_valid),
    .fill_beat_data  (fill_beat_data),
    .error_count     (error_count),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready));

  // Registers that a stray word in reset may load, shown only while they can still be read, so
  // that the proof holds them equal then. Stage 0's valid counts out of reset, the first record
  // entry once a record was pushed after reset, and the eviction word while it waits.
  wire [27:0] tap_record;
  wire [6:0]  tap_record_pointer;
  wire [7:0]  tap_record_fill;
  wire        tap_evict_waiting;

  assign stage_valid_run = stage_valid[0] & ~rst;
  assign record_live     = tap_record & {28{tap_record_pointer != 7'd0 || tap_record_fill != 8'd0}};
  assign evict_live      = {evict_addr, evict_data} & {156{tap_evict_waiting}};

endmodule
