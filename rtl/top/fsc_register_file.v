module fsc_register_file #(
  parameter LANES = 2) (
  input  wire         hclk,
  input  wire         hrst,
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
  output wire [398:0] shadow,
  output wire         shadow_req,
  input  wire         shadow_ack,
  input  wire [106:0] status,
  input  wire         status_req,
  input  wire         clk_rst,
  output wire         hclk_rst_out);

  localparam [3:0] LANE_FIELD = LANES[3:0];

  // word addresses
  localparam [9:0] ADDR_COMMIT      = 10'h000;
  localparam [9:0] ADDR_STATUS      = 10'h001;
  localparam [9:0] ADDR_IRQ_STATUS  = 10'h002;
  localparam [9:0] ADDR_IRQ_ENABLE  = 10'h003;
  localparam [9:0] ADDR_CONFIG      = 10'h004;
  localparam [9:0] ADDR_ROTATION    = 10'h008;
  localparam [9:0] ADDR_TRANSLATION = 10'h011;
  localparam [9:0] ADDR_FX          = 10'h014;
  localparam [9:0] ADDR_FY          = 10'h015;
  localparam [9:0] ADDR_CX          = 10'h016;
  localparam [9:0] ADDR_CY          = 10'h017;
  localparam [9:0] ADDR_VOXEL_SIZE  = 10'h018;
  localparam [9:0] ADDR_MARGIN      = 10'h019;
  localparam [9:0] ADDR_THRESHOLD   = 10'h01a;
  localparam [9:0] ADDR_LIST_ADDR   = 10'h01b;
  localparam [9:0] ADDR_SCROLL      = 10'h01c;
  localparam [9:0] ADDR_EVICT_ADDR  = 10'h01d;
  localparam [9:0] ADDR_FILL_ADDR   = 10'h01e;
  localparam [9:0] ADDR_ORIGIN      = 10'h020;
  localparam [9:0] ADDR_LIST_COUNT  = 10'h021;
  localparam [9:0] ADDR_FRAME_COUNT = 10'h022;
  localparam [9:0] ADDR_DROP_COUNT  = 10'h023;
  localparam [9:0] ADDR_PERF_CARVE  = 10'h024;
  localparam [9:0] ADDR_PERF_DONE   = 10'h025;
  localparam [9:0] ADDR_AXI_ERRORS  = 10'h026;

  wire clk_rst_sync;
  wire acknowledge_sync;
  wire status_req_sync;

  // crossing from clk
  fsc_sync2 #(.WIDTH(1)) u_clk_rst_sync (
    .clk (hclk),
    .d   (clk_rst),
    .q   (clk_rst_sync));

  fsc_sync2 #(.WIDTH(1)) u_acknowledge_sync (
    .clk (hclk),
    .d   (shadow_ack),
    .q   (acknowledge_sync));

  fsc_sync2 #(.WIDTH(1)) u_status_req_sync (
    .clk (hclk),
    .d   (status_req),
    .q   (status_req_sync));

  reg hclk_rst_q;

  always @(posedge hclk) begin
    hclk_rst_q <= hrst;
  end

  assign hclk_rst_out = hclk_rst_q;

  // address phase, no reset
  reg       phase_valid;
  reg       phase_write;
  reg [9:0] phase_word;
  reg       phase_full_word;
  reg [3:0] reset_age;

  // a transfer held in reset is dropped after four cycles. A real one is held
  // for at most two, and an undefined phase register from power-up must not
  // stall the bus through the whole reset.
  wire reset_settled = hrst & reset_age[3];
  wire phase_take = ahb_hready | reset_settled;
  wire phase_start = phase_take & ahb_hsel & ahb_htrans[1];

  always @(posedge hclk) begin
    if (phase_take) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
      phase_write <= ahb_hwrite;
      phase_word <= ahb_haddr[11:2];
      phase_full_word <= ahb_hsize == 3'd2;
    end
  end

  always @(posedge hclk) begin
    if (hrst & ~phase_start)
      reset_age <= {reset_age[2:0], 1'b1};
    else
      reset_age <= 4'd0;
  end

  // commit handshake state
  reg request;
  reg committed;
  reg clk_rst_q;

  wire busy = ~clk_rst_sync & (request != acknowledge_sync);
  wire resend = clk_rst_q & ~clk_rst_sync & committed;

  // data phase
  reg error_second;

  wire active = phase_valid & ~hrst;
  wire size_error = active & ~phase_full_word & ~error_second;
  wire access = active & phase_full_word;
  wire write_enable = access & phase_write;
  wire read_enable = access & ~phase_write;
  wire commit_access = write_enable & (phase_word == ADDR_COMMIT);
  wire commit_wait = commit_access & busy;
  wire commit = commit_access & ~busy;
  wire reset_hold = hrst & phase_valid & ~reset_settled;

  assign ahb_hreadyout = ~(reset_hold | size_error | commit_wait);
  assign ahb_hresp = size_error | error_second;

  always @(posedge hclk) begin
    if (hrst)
      error_second <= 1'b0;
    else
      error_second <= size_error;
  end

  // write strobes
  wire write_irq_status = write_enable & (phase_word == ADDR_IRQ_STATUS);
  wire write_irq_enable = write_enable & (phase_word == ADDR_IRQ_ENABLE);
  wire write_fx         = write_enable & (phase_word == ADDR_FX);
  wire write_fy         = write_enable & (phase_word == ADDR_FY);
  wire write_cx         = write_enable & (phase_word == ADDR_CX);
  wire write_cy         = write_enable & (phase_word == ADDR_CY);
  wire write_voxel_size = write_enable & (phase_word == ADDR_VOXEL_SIZE);
  wire write_margin     = write_enable & (phase_word == ADDR_MARGIN);
  wire write_threshold  = write_enable & (phase_word == ADDR_THRESHOLD);
  wire write_list_addr  = write_enable & (phase_word == ADDR_LIST_ADDR);
  wire write_scroll     = write_enable & (phase_word == ADDR_SCROLL);
  wire write_evict_addr = write_enable & (phase_word == ADDR_EVICT_ADDR);
  wire write_fill_addr  = write_enable & (phase_word == ADDR_FILL_ADDR);

  // a commit moves the scroll request into the shadow, so a scroll written
  // during the handshake waits for the next commit
  wire clear_scroll = commit;

  // working snapshot registers
  reg [143:0] rotation;
  reg [71:0]  translation;
  reg [15:0]  focal_x;
  reg [15:0]  focal_y;
  reg [15:0]  center_x;
  reg [15:0]  center_y;
  reg [7:0]   voxel_size;
  reg [15:0]  margin;
  reg [2:0]   threshold_set;
  reg [2:0]   threshold_clear;
  reg [2:0]   threshold_dynamic;
  reg [27:0]  list_base;
  reg [3:0]   scroll;
  reg [27:0]  evict_base;
  reg [23:0]  fill_base;

  integer write_index;

  always @(posedge hclk) begin
    if (hrst) begin
      rotation <= 144'd0;
      translation <= 72'd0;
    end else begin
      for (write_index = 0; write_index < 9; write_index = write_index + 1) begin
        if (write_enable && phase_word == ADDR_ROTATION + write_index[9:0])
          rotation[16*write_index +: 16] <= ahb_hwdata[15:0];
      end
      for (write_index = 0; write_index < 3; write_index = write_index + 1) begin
        if (write_enable && phase_word == ADDR_TRANSLATION + write_index[9:0])
          translation[24*write_index +: 24] <= ahb_hwdata[23:0];
      end
    end
  end

  always @(posedge hclk) begin
    if (hrst) begin
      focal_x <= 16'd0;
      focal_y <= 16'd0;
      center_x <= 16'd0;
      center_y <= 16'd0;
      voxel_size <= 8'd0;
      margin <= 16'd0;
      threshold_set <= 3'd2;
      threshold_clear <= 3'd3;
      threshold_dynamic <= 3'd4;
      list_base <= 28'd0;
      evict_base <= 28'd0;
      fill_base <= 24'd0;
    end else begin
      if (write_fx)
        focal_x <= ahb_hwdata[15:0];
      if (write_fy)
        focal_y <= ahb_hwdata[15:0];
      if (write_cx)
        center_x <= ahb_hwdata[15:0];
      if (write_cy)
        center_y <= ahb_hwdata[15:0];
      if (write_voxel_size)
        voxel_size <= ahb_hwdata[7:0];
      if (write_margin)
        margin <= ahb_hwdata[15:0];
      if (write_threshold) begin
        threshold_set <= ahb_hwdata[2:0];
        threshold_clear <= ahb_hwdata[6:4];
        threshold_dynamic <= ahb_hwdata[10:8];
      end
      if (write_list_addr)
        list_base <= ahb_hwdata[31:4];
      if (write_evict_addr)
        evict_base <= ahb_hwdata[31:4];
      if (write_fill_addr)
        fill_base <= ahb_hwdata[31:8];
    end
  end

  always @(posedge hclk) begin
    if (hrst)
      scroll <= 4'd0;
    else if (write_scroll)
      scroll <= ahb_hwdata[3:0];
    else if (clear_scroll)
      scroll[0] <= 1'b0;
  end

  wire [10:0] threshold_word = {threshold_dynamic, 1'b0, threshold_clear, 1'b0, threshold_set};

  wire [398:0] commit_word = {fill_base, evict_base, scroll, list_base,
                              threshold_word, margin, voxel_size, center_y, center_x,
                              focal_y, focal_x, translation, rotation};

  // shadow and request toggle
  localparam SCROLL_IN_HIGH = 343 - 312;

  // the shadow is kept in three parts around the unused threshold bits 307
  // and 311, so that no register holds a constant
  reg [86:0]  shadow_high;
  reg [2:0]   shadow_middle;
  reg [306:0] shadow_low;

  always @(posedge hclk) begin
    if (commit) begin
      shadow_high <= commit_word[398:312];
      shadow_middle <= commit_word[310:308];
      shadow_low <= commit_word[306:0];
    end else if (resend) begin
      shadow_high[SCROLL_IN_HIGH] <= 1'b0;
    end
  end

  // while either side is in reset the request is parked on the acknowledge,
  // so no stale toggle reaches the clk side when it comes out of reset.
  always @(posedge hclk) begin
    if (hrst | clk_rst_sync)
      request <= acknowledge_sync;
    else if (commit | resend)
      request <= ~request;
  end

  always @(posedge hclk) begin
    clk_rst_q <= clk_rst_sync;
  end

  always @(posedge hclk) begin
    if (hrst)
      committed <= 1'b0;
    else if (commit)
      committed <= 1'b1;
  end

  assign shadow = {shadow_high, 1'b0, shadow_middle, 1'b0, shadow_low};
  assign shadow_req = request;

  // status return
  reg         status_req_q;
  reg         status_seen;
  reg         status_check;
  reg [106:0] status_copy;
  reg [15:0]  frame_before;
  reg [15:0]  drop_before;
  reg [15:0]  errors_before;

  wire status_take = (status_req_sync != status_req_q) & ~hrst & ~clk_rst_sync;

  always @(posedge hclk) begin
    status_req_q <= status_req_sync;
  end

  always @(posedge hclk) begin
    if (clk_rst_sync)
      status_copy <= 107'd0;
    else if (status_take)
      status_copy <= status;
  end

  always @(posedge hclk) begin
    if (status_take) begin
      frame_before <= status_copy[39:24];
      drop_before <= status_copy[55:40];
      errors_before <= status_copy[103:88];
    end
  end

  // the first word after hrst only brings the copy up to date. Counts that
  // moved while hclk was in reset raise no interrupt.
  always @(posedge hclk) begin
    if (hrst) begin
      status_seen <= 1'b0;
      status_check <= 1'b0;
    end else begin
      status_check <= status_take & status_seen;
      if (status_take)
        status_seen <= 1'b1;
    end
  end

  // interrupts
  reg [3:0] irq_status;
  reg [3:0] irq_enable;
  reg       irq_q;

  wire frame_event = status_check & (status_copy[39:24] != frame_before);
  wire drop_event = status_check & (status_copy[55:40] != drop_before);
  wire error_event = status_check & (status_copy[103:88] != errors_before);
  wire overflow_event = frame_event & status_copy[23];

  wire [3:0] irq_set = {error_event, overflow_event, drop_event, frame_event};
  wire [3:0] irq_clear = write_irq_status ? ahb_hwdata[3:0] : 4'd0;
  wire [3:0] irq_status_next = (irq_status & ~irq_clear) | irq_set;
  wire [3:0] irq_enable_next = write_irq_enable ? ahb_hwdata[3:0] : irq_enable;

  always @(posedge hclk) begin
    if (hrst) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq_q <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_q <= |(irq_status_next & irq_enable_next);
    end
  end

  assign irq = irq_q;

  // read data
  // the returned acknowledge shows whether the returned pending bit already covers the last request
  wire snapshot_open = ~clk_rst_sync & (status_copy[104] | (status_copy[106] != request));
  wire [4:0] status_bits = {status_copy[23], status_copy[105], snapshot_open, clk_rst_sync, busy};

  reg [31:0] read_value;

  integer read_index;

  always @(*) begin
    read_value = 32'd0;
    case (phase_word)
      ADDR_STATUS:      read_value[4:0] = status_bits;
      ADDR_IRQ_STATUS:  read_value[3:0] = irq_status;
      ADDR_IRQ_ENABLE:  read_value[3:0] = irq_enable;
      ADDR_CONFIG:      read_value[7:0] = {4'd8, LANE_FIELD};
      ADDR_FX:          read_value[15:0] = focal_x;
      ADDR_FY:          read_value[15:0] = focal_y;
      ADDR_CX:          read_value[15:0] = center_x;
      ADDR_CY:          read_value[15:0] = center_y;
      ADDR_VOXEL_SIZE:  read_value[7:0] = voxel_size;
      ADDR_MARGIN:      read_value[15:0] = margin;
      ADDR_THRESHOLD:   read_value[10:0] = threshold_word;
      ADDR_LIST_ADDR:   read_value[31:4] = list_base;
      ADDR_SCROLL:      read_value[3:0] = scroll;
      ADDR_EVICT_ADDR:  read_value[31:4] = evict_base;
      ADDR_FILL_ADDR:   read_value[31:8] = fill_base;
      ADDR_ORIGIN:      read_value[13:0] = {status_copy[11:6], 2'b00, status_copy[5:0]};
      ADDR_LIST_COUNT:  read_value[10:0] = status_copy[22:12];
      ADDR_FRAME_COUNT: read_value[15:0] = status_copy[39:24];
      ADDR_DROP_COUNT:  read_value[15:0] = status_copy[55:40];
      ADDR_PERF_CARVE:  read_value[15:0] = status_copy[71:56];
      ADDR_PERF_DONE:   read_value[15:0] = status_copy[87:72];
      ADDR_AXI_ERRORS:  read_value[15:0] = status_copy[103:88];
      default:          read_value = 32'd0;
    endcase
    for (read_index = 0; read_index < 9; read_index = read_index + 1) begin
      if (phase_word == ADDR_ROTATION + read_index[9:0])
        read_value[15:0] = rotation[16*read_index +: 16];
    end
    for (read_index = 0; read_index < 3; read_index = read_index + 1) begin
      if (phase_word == ADDR_TRANSLATION + read_index[9:0])
        read_value[23:0] = translation[24*read_index +: 24];
    end
  end

  assign ahb_hrdata = read_enable ? read_value : 32'd0;

endmodule
