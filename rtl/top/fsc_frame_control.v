module fsc_frame_control (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         frame_open,
  input  wire         frame_start,
  input  wire         frame_end,
  input  wire [1:0]   frame_drops,
  output wire         allow,
  input  wire [7:0]   st_ready,
  input  wire [7:0]   st_done,
  input  wire         snapshot_pending,
  input  wire         snapshot_arriving,
  output wire         applying,
  input  wire [398:0] snapshot,
  output wire         apply,
  output wire         setup_start,
  output wire         setup_abort,
  input  wire         setup_done,
  output wire         carve_valid,
  input  wire         carve_grant,
  output wire         carve_start,
  output wire         scroll_start,
  input  wire         scroll_done,
  input  wire         scroll_axis,
  input  wire         scroll_minus,
  input  wire         frame_done,
  input  wire [10:0]  list_count,
  input  wire         list_overflow,
  input  wire [15:0]  axi_errors,
  output wire [342:0] applied,
  output reg  [5:0]   origin_x,
  output reg  [5:0]   origin_y,
  output wire [105:0] status);

  localparam IDLE    = 3'd0;
  localparam OPEN    = 3'd1;
  localparam SETTLE  = 3'd2;
  localparam CARVE   = 3'd3;
  localparam CARVING = 3'd4;
  localparam QUIESCE = 3'd5;
  localparam SCROLL  = 3'd6;
  localparam APPLY   = 3'd7;

  reg [2:0]  state;
  reg [7:0]  ready_flags;
  reg [7:0]  done_seen;
  reg [7:0]  done_flags;
  reg        applied_once;
  reg        carve_measured;
  reg [15:0] timer;
  reg [15:0] carve_cycles;
  reg        frame_in_progress;
  reg [10:0] last_list_count;
  reg        last_list_overflow;
  reg [15:0] frame_count;
  reg [15:0] drop_count;
  reg [15:0] perf_carve;
  reg [15:0] perf_done;

  always @(posedge clk) begin
    if (rst) begin
      ready_flags <= 8'd0;
      done_flags  <= 8'd0;
    end else begin
      ready_flags <= st_ready;
      done_flags  <= st_done;
    end
  end

  wire slices_ready = &ready_flags;
  wire idle_ready   = (state == IDLE | state == OPEN) & slices_ready & applied_once & ~snapshot_pending &
                      ~snapshot_arriving;
  wire scroll_asked = snapshot[343];

  assign allow        = frame_open | idle_ready;
  assign apply        = state == APPLY;
  assign applying     = state == QUIESCE | state == SCROLL | state == APPLY;
  assign setup_start  = frame_start;
  assign setup_abort  = frame_drops != 2'd0 & ~frame_start;
  assign carve_valid  = state == CARVE & setup_done;
  assign carve_start  = carve_valid & carve_grant;
  assign scroll_start = state == QUIESCE & ~frame_open & scroll_asked;

  // frame sequence and snapshot apply
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (frame_open)
            state <= OPEN;
          else if (snapshot_pending & slices_ready)
            state <= QUIESCE;
        end
        OPEN: begin
          if (frame_end)
            state <= SETTLE;
          else if (!frame_open)
            state <= IDLE;
        end
        SETTLE: begin
          state <= CARVE;
        end
        CARVE: begin
          if (carve_start)
            state <= CARVING;
        end
        CARVING: begin
          if (frame_done)
            state <= IDLE;
        end
        QUIESCE: begin
          if (frame_open)
            state <= OPEN;
          else if (scroll_asked)
            state <= SCROLL;
          else
            state <= APPLY;
        end
        SCROLL: begin
          if (scroll_done)
            state <= APPLY;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst)
      applied_once <= 1'b0;
    else if (apply)
      applied_once <= 1'b1;
  end

  // applied configuration
  wire config_clk;

  fsc_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (apply),
    .scan_en   (scan_en),
    .gated_clk (config_clk));

  // The unused threshold bits 307 and 311 are not stored.
  reg [306:0] applied_low;
  reg [2:0]   applied_middle;
  reg [30:0]  applied_high;

  always @(posedge config_clk) begin
    applied_low    <= snapshot[306:0];
    applied_middle <= snapshot[310:308];
    applied_high   <= snapshot[342:312];
  end

  assign applied = {applied_high, 1'b0, applied_middle, 1'b0, applied_low};

  // origin
  always @(posedge clk) begin
    if (rst) begin
      origin_x <= 6'd0;
      origin_y <= 6'd0;
    end else if (scroll_done & ~scroll_axis) begin
      origin_x <= scroll_minus ? origin_x - 6'd1 : origin_x + 6'd1;
    end else if (scroll_done & scroll_axis) begin
      origin_y <= scroll_minus ? origin_y - 6'd1 : origin_y + 6'd1;
    end
  end

  // performance timer, counted from the cycle that accepted the last beat
  always @(posedge clk) begin
    if (rst)
      timer <= 16'd0;
    else if (state == OPEN & frame_end)
      timer <= 16'd2;
    else if (timer != 16'hffff)
      timer <= timer + 16'd1;
  end

  wire all_done = &(done_seen | done_flags);

  always @(posedge clk) begin
    if (rst | carve_start) begin
      done_seen      <= 8'd0;
      carve_measured <= 1'b0;
    end else if (state == CARVING) begin
      done_seen <= done_seen | done_flags;
      if (all_done & ~carve_measured) begin
        carve_measured <= 1'b1;
        carve_cycles   <= timer;
      end
    end
  end

  // counters and last-frame figures
  always @(posedge clk) begin
    if (rst) begin
      frame_count        <= 16'd0;
      drop_count         <= 16'd0;
      perf_carve         <= 16'd0;
      perf_done          <= 16'd0;
      last_list_count    <= 11'd0;
      last_list_overflow <= 1'b0;
      frame_in_progress  <= 1'b0;
    end else begin
      drop_count        <= drop_count + {14'd0, frame_drops};
      frame_in_progress <= state == OPEN | state == SETTLE | state == CARVE | state == CARVING;
      if (state == CARVING & frame_done) begin
        frame_count        <= frame_count + 16'd1;
        perf_carve         <= carve_measured ? carve_cycles : timer;
        perf_done          <= timer;
        last_list_count    <= list_count;
        last_list_overflow <= list_overflow;
      end
    end
  end

  assign status = {frame_in_progress, snapshot_pending, axi_errors, perf_done, perf_carve, drop_count,
                   frame_count, last_list_overflow, last_list_count, origin_y, origin_x};

endmodule
