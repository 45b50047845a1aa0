module fsc_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hclk,
  input  wire         hresetn,
  input  wire [63:0]  depth_tdata,
  input  wire         depth_tvalid,
  output wire         depth_tready,
  input  wire         depth_tuser,
  input  wire         depth_tlast,
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,
  input  wire [3:0]   ahb_hprot,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire         irq,
  output wire [3:0]   m_axi_awid,
  output wire [31:0]  m_axi_awaddr,
  output wire [7:0]   m_axi_awlen,
  output wire         m_axi_awvalid,
  input  wire         m_axi_awready,
  output wire [127:0] m_axi_wdata,
  output wire         m_axi_wlast,
  output wire         m_axi_wvalid,
  input  wire         m_axi_wready,
  input  wire [3:0]   m_axi_bid,
  input  wire [1:0]   m_axi_bresp,
  input  wire         m_axi_bvalid,
  output wire         m_axi_bready,
  output wire [3:0]   m_axi_arid,
  output wire [31:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arlen,
  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  input  wire [3:0]   m_axi_rid,
  input  wire [127:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,
  input  wire [511:0] pt_in_data,
  input  wire         pt_in_valid,
  input  wire [15:0]  pt_in_sb,
  output wire [3:0]   pt_in_credit,
  output wire [511:0] pt_out_data,
  output wire         pt_out_valid,
  output wire [15:0]  pt_out_sb,
  input  wire [3:0]   pt_out_credit,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [35:0]  scan_in,
  output wire [35:0]  scan_out);

  localparam LANES = 2;

  // resets
  wire rst;
  wire hrst;
  wire hclk_rst;
  reg  slice_rst;

  fsc_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst));

  fsc_reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst       (hrst));

  always @(posedge clk)
    slice_rst <= rst;

  // registers and clock crossing
  wire [398:0] shadow;
  wire         shadow_req;
  wire         shadow_ack;
  wire         snapshot_pending;
  wire         snapshot_arriving;
  wire         applying;
  wire [398:0] snapshot;
  wire         apply;
  wire [105:0] status_live;
  wire [106:0] status;
  wire         status_req;

  fsc_register_file #(.LANES(LANES)) u_register_file (
    .hclk          (hclk),
    .hrst          (hrst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .shadow        (shadow),
    .shadow_req    (shadow_req),
    .shadow_ack    (shadow_ack),
    .status        (status),
    .status_req    (status_req),
    .clk_rst       (slice_rst),
    .hclk_rst_out  (hclk_rst));

  fsc_snapshot_rx u_snapshot_rx (
    .clk        (clk),
    .rst        (rst),
    .shadow     (shadow),
    .shadow_req (shadow_req),
    .hclk_rst   (hclk_rst),
    .shadow_ack (shadow_ack),
    .pending    (snapshot_pending),
    .arriving   (snapshot_arriving),
    .applying   (applying),
    .snapshot   (snapshot),
    .apply      (apply));

  fsc_status_tx u_status_tx (
    .clk        (clk),
    .rst        (rst),
    .status_in  ({shadow_ack, status_live}),
    .hclk_rst   (hclk_rst),
    .status     (status),
    .status_req (status_req));

  // ingress
  wire        allow;
  wire        frame_open;
  wire        frame_start;
  wire        frame_end;
  wire [1:0]  frame_drops;
  wire        dn_beat_valid;
  wire [9:0]  dn_beat_index;
  wire [63:0] dn_beat_data;

  fsc_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .depth_tdata   (depth_tdata),
    .depth_tvalid  (depth_tvalid),
    .depth_tuser   (depth_tuser),
    .depth_tlast   (depth_tlast),
    .depth_tready  (depth_tready),
    .allow         (allow),
    .frame_open    (frame_open),
    .frame_start   (frame_start),
    .frame_end     (frame_end),
    .frame_drops   (frame_drops),
    .dn_beat_valid (dn_beat_valid),
    .dn_beat_index (dn_beat_index),
    .dn_beat_data  (dn_beat_data));

  // frame control
  wire [7:0]   st_ready;
  wire [7:0]   st_done;
  wire         setup_start;
  wire         setup_abort;
  wire         setup_done;
  wire         carve_valid;
  wire         carve_grant;
  wire         carve_start;
  wire         scroll_start;
  wire         scroll_done;
  wire         scroll_axis;
  wire         scroll_minus;
  wire         frame_done;
  wire [10:0]  list_count;
  wire         list_overflow;
  wire [15:0]  axi_errors;
  wire [342:0] applied;
  wire [5:0]   origin_x;
  wire [5:0]   origin_y;

  fsc_frame_control u_frame_control (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .frame_open       (frame_open),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .frame_drops      (frame_drops),
    .allow            (allow),
    .st_ready         (st_ready),
    .st_done          (st_done),
    .snapshot_pending (snapshot_pending),
    .snapshot_arriving (snapshot_arriving),
    .applying         (applying),
    .snapshot         (snapshot),
    .apply            (apply),
    .setup_start      (setup_start),
    .setup_abort      (setup_abort),
    .setup_done       (setup_done),
    .carve_valid      (carve_valid),
    .carve_grant      (carve_grant),
    .carve_start      (carve_start),
    .scroll_start     (scroll_start),
    .scroll_done      (scroll_done),
    .scroll_axis      (scroll_axis),
    .scroll_minus     (scroll_minus),
    .frame_done       (frame_done),
    .list_count       (list_count),
    .list_overflow    (list_overflow),
    .axi_errors       (axi_errors),
    .applied          (applied),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .status           (status_live));

  // frame setup
  wire         setup_valid;
  wire [1:0]   setup_word;
  wire [127:0] setup_data;
  wire         setup_grant;

  fsc_frame_setup u_frame_setup (
    .clk         (clk),
    .rst         (rst),
    .start       (setup_start),
    .abort       (setup_abort),
    .rotation    (applied[143:0]),
    .translation (applied[215:144]),
    .focal_x     (applied[231:216]),
    .focal_y     (applied[247:232]),
    .center_x    (applied[263:248]),
    .center_y    (applied[279:264]),
    .voxel_size  (applied[287:280]),
    .margin      (applied[303:288]),
    .threshold   (applied[314:304]),
    .origin_x    (origin_x),
    .origin_y    (origin_y),
    .cmd_valid   (setup_valid),
    .cmd_word    (setup_word),
    .cmd_data    (setup_data),
    .cmd_grant   (setup_grant),
    .done        (setup_done));

  // command broadcast
  wire         scroll_cmd_valid;
  wire [2:0]   scroll_cmd_op;
  wire [2:0]   scroll_cmd_slice;
  wire [8:0]   scroll_cmd_addr;
  wire [127:0] scroll_cmd_data;
  wire         scroll_cmd_grant;
  wire         dn_cmd_valid;
  wire [2:0]   dn_cmd_op;
  wire [2:0]   dn_cmd_slice;
  wire         dn_cmd_all;
  wire [8:0]   dn_cmd_addr;
  wire [127:0] dn_cmd_data;

  fsc_command_launch u_command_launch (
    .clk          (clk),
    .rst          (rst),
    .scroll_valid (scroll_cmd_valid),
    .scroll_op    (scroll_cmd_op),
    .scroll_slice (scroll_cmd_slice),
    .scroll_addr  (scroll_cmd_addr),
    .scroll_data  (scroll_cmd_data),
    .scroll_grant (scroll_cmd_grant),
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

  // slices
  wire [7:0]    slice_up_valid;
  wire [15:0]   slice_up_kind;
  wire [95:0]   slice_up_tag;
  wire [1023:0] slice_up_data;
  wire [7:0]    up_taken;
  wire          up_hold;
  wire          up_hold_next;
  wire [7:0]    stage_hold;

  fsc_slice u_slice0 (
    .clk           (clk),
    .rst           (slice_rst),
    .slice_id      (3'd0),
    .dn_beat_valid (dn_beat_valid),
    .dn_beat_index (dn_beat_index),
    .dn_beat_data  (dn_beat_data),
    .dn_cmd_valid  (dn_cmd_valid),
    .dn_cmd_op     (dn_cmd_op),
    .dn_cmd_slice  (dn_cmd_slice),
    .dn_cmd_all    (dn_cmd_all),
    .dn_cmd_addr   (dn_cmd_addr),
    .dn_cmd_data   (dn_cmd_data),
    .up_valid      (slice_up_valid[0]),
    .up_kind       (slice_up_kind[1:0]),
    .up_tag        (slice_up_tag[11:0]),
    .up_data       (slice_up_data[127:0]),
    .up_taken      (up_taken[0]),
    .up_hold       (stage_hold[0]),
    .st_ready      (st_ready[0]),
    .st_done       (st_done[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]));

  fsc_slice u_slice1 (
    .clk           (clk),
    .rst           (slice_rst),
    .slice_id      (3'd1),
    .dn_beat_valid (dn_beat_valid),
    .dn_beat_index (dn_beat_index),
    .dn_beat_data  (dn_beat_data),
    .dn_cmd_valid  (dn_cmd_valid),
    .dn_cmd_op     (dn_cmd_op),
    .dn_cmd_slice  (dn_cmd_slice),
    .dn_cmd_all    (dn_cmd_all),
    .dn_cmd_addr   (dn_cmd_addr),
    .dn_cmd_data   (dn_cmd_data),
    .up_valid      (slice_up_valid[1]),
    .up_kind       (slice_up_kind[3:2]),
    .up_tag        (slice_up_tag[23:12]),
    .up_data       (slice_up_data[255:128]),
    .up_taken      (up_taken[1]),
    .up_hold       (stage_hold[1]),
    .st_ready      (st_ready[1]),
    .st_done       (st_done[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]));

  fsc_slice u_slice2 (
    .clk           (clk),
    .rst           (slice_rst),
    .slice_id      (3'd2),
    .dn_beat_valid (dn_beat_valid),
    .dn_beat_index (dn_beat_index),
    .dn_beat_data  (dn_beat_data),
    .dn_cmd_valid  (dn_cmd_valid),
    .dn_cmd_op     (dn_cmd_op),
    .dn_cmd_slice  (dn_cmd_slice),
    .dn_cmd_all    (dn_cmd_all),
    .dn_cmd_addr   (dn_cmd_addr),
    .dn_cmd_data   (dn_cmd_data),
    .up_valid      (slice_up_valid[2]),
    .up_kind       (slice_up_kind[5:4]),
    .up_tag        (slice_up_tag[35:24]),
    .up_data       (slice_up_data[383:256]),
    .up_taken      (up_taken[2]),
    .up_hold       (stage_hold[2]),
    .st_ready      (st_ready[2]),
    .st_done       (st_done[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]));

  fsc_slice u_slice3 (
    .clk           (clk),
    .rst           (slice_rst),
    .slice_id      (3'd3),
    .dn_beat_valid (dn_beat_valid),
    .dn_beat_index (dn_beat_index),
    .dn_beat_data  (dn_beat_data),
    .dn_cmd_valid  (dn_cmd_valid),
    .dn_cmd_op     (dn_cmd_op),
    .dn_cmd_slice  (dn_cmd_slice),
    .dn_cmd_all    (dn_cmd_all),
    .dn_cmd_addr   (dn_cmd_addr),
    .dn_cmd_data   (dn_cmd_data),
    .up_valid      (slice_up_valid[3]),
    .up_kind       (slice_up_kind[7:6]),
    .up_tag        (slice_up_tag[47:36]),
    .up_data       (slice_up_data[511:384]),
    .up_taken      (up_taken[3]),
    .up_hold       (stage_hold[3]),
    .st_ready      (st_ready[3]),
    .st_done       (st_done[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]));

  fsc_slice u_slice4 (
    .clk           (clk),
    .rst           (slice_rst),
    .slice_id      (3'd4),
    .dn_beat_valid (dn_beat_valid),
    .dn_beat_index (dn_beat_index),
    .dn_beat_data  (dn_beat_data),
    .dn_cmd_valid  (dn_cmd_valid),
    .dn_cmd_op     (dn_cmd_op),
    .dn_cmd_slice  (dn_cmd_slice),
    .dn_cmd_all    (dn_cmd_all),
    .dn_cmd_addr   (dn_cmd_addr),
    .dn_cmd_data   (dn_cmd_data),
    .up_valid      (slice_up_valid[4]),
    .up_kind       (slice_up_kind[9:8]),
    .up_tag        (slice_up_tag[59:48]),
    .up_data       (slice_up_data[639:512]),
    .up_taken      (up_taken[4]),
    .up_hold       (stage_hold[4]),
    .st_ready      (st_ready[4]),
    .st_done       (st_done[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]));

  fsc_slice u_slice5 (
    .clk           (clk),
    .rst           (slice_rst),
    .slice_id      (3'd5),
    .dn_beat_valid (dn_beat_valid),
    .dn_beat_index (dn_beat_index),
    .dn_beat_data  (dn_beat_data),
    .dn_cmd_valid  (dn_cmd_valid),
    .dn_cmd_op     (dn_cmd_op),
    .dn_cmd_slice  (dn_cmd_slice),
    .dn_cmd_all    (dn_cmd_all),
    .dn_cmd_addr   (dn_cmd_addr),
    .dn_cmd_data   (dn_cmd_data),
    .up_valid      (slice_up_valid[5]),
    .up_kind       (slice_up_kind[11:10]),
    .up_tag        (slice_up_tag[71:60]),
    .up_data       (slice_up_data[767:640]),
    .up_taken      (up_taken[5]),
    .up_hold       (stage_hold[5]),
    .st_ready      (st_ready[5]),
    .st_done       (st_done[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]));

  fsc_slice u_slice6 (
    .clk           (clk),
    .rst           (slice_rst),
    .slice_id      (3'd6),
    .dn_beat_valid (dn_beat_valid),
    .dn_beat_index (dn_beat_index),
    .dn_beat_data  (dn_beat_data),
    .dn_cmd_valid  (dn_cmd_valid),
    .dn_cmd_op     (dn_cmd_op),
    .dn_cmd_slice  (dn_cmd_slice),
    .dn_cmd_all    (dn_cmd_all),
    .dn_cmd_addr   (dn_cmd_addr),
    .dn_cmd_data   (dn_cmd_data),
    .up_valid      (slice_up_valid[6]),
    .up_kind       (slice_up_kind[13:12]),
    .up_tag        (slice_up_tag[83:72]),
    .up_data       (slice_up_data[895:768]),
    .up_taken      (up_taken[6]),
    .up_hold       (stage_hold[6]),
    .st_ready      (st_ready[6]),
    .st_done       (st_done[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]));

  fsc_slice u_slice7 (
    .clk           (clk),
    .rst           (slice_rst),
    .slice_id      (3'd7),
    .dn_beat_valid (dn_beat_valid),
    .dn_beat_index (dn_beat_index),
    .dn_beat_data  (dn_beat_data),
    .dn_cmd_valid  (dn_cmd_valid),
    .dn_cmd_op     (dn_cmd_op),
    .dn_cmd_slice  (dn_cmd_slice),
    .dn_cmd_all    (dn_cmd_all),
    .dn_cmd_addr   (dn_cmd_addr),
    .dn_cmd_data   (dn_cmd_data),
    .up_valid      (slice_up_valid[7]),
    .up_kind       (slice_up_kind[15:14]),
    .up_tag        (slice_up_tag[95:84]),
    .up_data       (slice_up_data[1023:896]),
    .up_taken      (up_taken[7]),
    .up_hold       (stage_hold[7]),
    .st_ready      (st_ready[7]),
    .st_done       (st_done[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]));

  // the top's own chains are stitched in layout
  assign scan_out[35:32] = 4'b0000;

  // up chain
  wire [8:0]    stage_valid;
  wire [17:0]   stage_kind;
  wire [107:0]  stage_tag;
  wire [1151:0] stage_data;

  assign stage_valid[8]         = 1'b0;
  assign stage_kind[17:16]     = 2'd0;
  assign stage_tag[107:96]     = 12'd0;
  assign stage_data[1151:1024] = 128'd0;

  fsc_up_stage u_up_stage0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hold_next   (up_hold_next),
    .next_valid  (stage_valid[1]),
    .next_kind   (stage_kind[3:2]),
    .next_tag    (stage_tag[23:12]),
    .next_data   (stage_data[255:128]),
    .slice_valid (slice_up_valid[0]),
    .slice_kind  (slice_up_kind[1:0]),
    .slice_tag   (slice_up_tag[11:0]),
    .slice_data  (slice_up_data[127:0]),
    .slice_taken (up_taken[0]),
    .hold        (stage_hold[0]),
    .valid       (stage_valid[0]),
    .kind        (stage_kind[1:0]),
    .tag         (stage_tag[11:0]),
    .data        (stage_data[127:0]));

  fsc_up_stage u_up_stage1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hold_next   (up_hold_next),
    .next_valid  (stage_valid[2]),
    .next_kind   (stage_kind[5:4]),
    .next_tag    (stage_tag[35:24]),
    .next_data   (stage_data[383:256]),
    .slice_valid (slice_up_valid[1]),
    .slice_kind  (slice_up_kind[3:2]),
    .slice_tag   (slice_up_tag[23:12]),
    .slice_data  (slice_up_data[255:128]),
    .slice_taken (up_taken[1]),
    .hold        (stage_hold[1]),
    .valid       (stage_valid[1]),
    .kind        (stage_kind[3:2]),
    .tag         (stage_tag[23:12]),
    .data        (stage_data[255:128]));

  fsc_up_stage u_up_stage2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hold_next   (up_hold_next),
    .next_valid  (stage_valid[3]),
    .next_kind   (stage_kind[7:6]),
    .next_tag    (stage_tag[47:36]),
    .next_data   (stage_data[511:384]),
    .slice_valid (slice_up_valid[2]),
    .slice_kind  (slice_up_kind[5:4]),
    .slice_tag   (slice_up_tag[35:24]),
    .slice_data  (slice_up_data[383:256]),
    .slice_taken (up_taken[2]),
    .hold        (stage_hold[2]),
    .valid       (stage_valid[2]),
    .kind        (stage_kind[5:4]),
    .tag         (stage_tag[35:24]),
    .data        (stage_data[383:256]));

  fsc_up_stage u_up_stage3 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hold_next   (up_hold_next),
    .next_valid  (stage_valid[4]),
    .next_kind   (stage_kind[9:8]),
    .next_tag    (stage_tag[59:48]),
    .next_data   (stage_data[639:512]),
    .slice_valid (slice_up_valid[3]),
    .slice_kind  (slice_up_kind[7:6]),
    .slice_tag   (slice_up_tag[47:36]),
    .slice_data  (slice_up_data[511:384]),
    .slice_taken (up_taken[3]),
    .hold        (stage_hold[3]),
    .valid       (stage_valid[3]),
    .kind        (stage_kind[7:6]),
    .tag         (stage_tag[47:36]),
    .data        (stage_data[511:384]));

  fsc_up_stage u_up_stage4 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hold_next   (up_hold_next),
    .next_valid  (stage_valid[5]),
    .next_kind   (stage_kind[11:10]),
    .next_tag    (stage_tag[71:60]),
    .next_data   (stage_data[767:640]),
    .slice_valid (slice_up_valid[4]),
    .slice_kind  (slice_up_kind[9:8]),
    .slice_tag   (slice_up_tag[59:48]),
    .slice_data  (slice_up_data[639:512]),
    .slice_taken (up_taken[4]),
    .hold        (stage_hold[4]),
    .valid       (stage_valid[4]),
    .kind        (stage_kind[9:8]),
    .tag         (stage_tag[59:48]),
    .data        (stage_data[639:512]));

  fsc_up_stage u_up_stage5 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hold_next   (up_hold_next),
    .next_valid  (stage_valid[6]),
    .next_kind   (stage_kind[13:12]),
    .next_tag    (stage_tag[83:72]),
    .next_data   (stage_data[895:768]),
    .slice_valid (slice_up_valid[5]),
    .slice_kind  (slice_up_kind[11:10]),
    .slice_tag   (slice_up_tag[71:60]),
    .slice_data  (slice_up_data[767:640]),
    .slice_taken (up_taken[5]),
    .hold        (stage_hold[5]),
    .valid       (stage_valid[5]),
    .kind        (stage_kind[11:10]),
    .tag         (stage_tag[71:60]),
    .data        (stage_data[767:640]));

  fsc_up_stage u_up_stage6 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hold_next   (up_hold_next),
    .next_valid  (stage_valid[7]),
    .next_kind   (stage_kind[15:14]),
    .next_tag    (stage_tag[95:84]),
    .next_data   (stage_data[1023:896]),
    .slice_valid (slice_up_valid[6]),
    .slice_kind  (slice_up_kind[13:12]),
    .slice_tag   (slice_up_tag[83:72]),
    .slice_data  (slice_up_data[895:768]),
    .slice_taken (up_taken[6]),
    .hold        (stage_hold[6]),
    .valid       (stage_valid[6]),
    .kind        (stage_kind[13:12]),
    .tag         (stage_tag[83:72]),
    .data        (stage_data[895:768]));

  fsc_up_stage u_up_stage7 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hold_next   (up_hold_next),
    .next_valid  (stage_valid[8]),
    .next_kind   (stage_kind[17:16]),
    .next_tag    (stage_tag[107:96]),
    .next_data   (stage_data[1151:1024]),
    .slice_valid (slice_up_valid[7]),
    .slice_kind  (slice_up_kind[15:14]),
    .slice_tag   (slice_up_tag[95:84]),
    .slice_data  (slice_up_data[1023:896]),
    .slice_taken (up_taken[7]),
    .hold        (stage_hold[7]),
    .valid       (stage_valid[7]),
    .kind        (stage_kind[15:14]),
    .tag         (stage_tag[95:84]),
    .data        (stage_data[1023:896]));

  // record buffer and list writer
  wire         scroll_word_valid;
  wire         scroll_word_hold;
  wire         list_valid;
  wire [27:0]  list_addr;
  wire [127:0] list_data;
  wire         list_ready;
  wire         list_idle;

  fsc_list_writer u_list_writer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .carve_start   (carve_start),
    .origin_x      (origin_x),
    .origin_y      (origin_y),
    .list_base     (applied[342:315]),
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

  // scroll engine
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
    .scroll_mode     (snapshot[346:344]),
    .evict_base      (snapshot[374:347]),
    .fill_base       (snapshot[398:375]),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .done            (scroll_done),
    .done_axis       (scroll_axis),
    .done_minus      (scroll_minus),
    .cmd_valid       (scroll_cmd_valid),
    .cmd_op          (scroll_cmd_op),
    .cmd_slice       (scroll_cmd_slice),
    .cmd_addr        (scroll_cmd_addr),
    .cmd_data        (scroll_cmd_data),
    .cmd_grant       (scroll_cmd_grant),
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

  // memory master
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
    .error_count     (axi_errors),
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

  // pass-through, data west to east and credits back
  wire         pt_mid_valid;
  wire [511:0] pt_mid_data;
  wire [15:0]  pt_mid_sb;
  wire [3:0]   pt_mid_credit;

  fsc_pass_through u_pt_west (
    .clk        (clk),
    .scan_en    (scan_en),
    .in_valid   (pt_in_valid),
    .in_data    (pt_in_data),
    .in_sb      (pt_in_sb),
    .in_credit  (pt_mid_credit),
    .out_valid  (pt_mid_valid),
    .out_data   (pt_mid_data),
    .out_sb     (pt_mid_sb),
    .out_credit (pt_in_credit));

  fsc_pass_through u_pt_east (
    .clk        (clk),
    .scan_en    (scan_en),
    .in_valid   (pt_mid_valid),
    .in_data    (pt_mid_data),
    .in_sb      (pt_mid_sb),
    .in_credit  (pt_out_credit),
    .out_valid  (pt_out_valid),
    .out_data   (pt_out_data),
    .out_sb     (pt_out_sb),
    .out_credit (pt_mid_credit));

endmodule
