module fsc_ingress (
  input  wire        clk,
  input  wire        rst,
  input  wire [63:0] depth_tdata,
  input  wire        depth_tvalid,
  input  wire        depth_tuser,
  input  wire        depth_tlast,
  output reg         depth_tready,
  input  wire        allow,
  output reg         frame_open,
  output reg         frame_start,
  output reg         frame_end,
  output reg  [1:0]  frame_drops,
  output reg         dn_beat_valid,
  output reg  [9:0]  dn_beat_index,
  output reg  [63:0] dn_beat_data);

  reg [9:0]  next_index;
  reg        beat_valid;
  reg [9:0]  beat_index;
  reg [63:0] beat_data;

  // framing at the pins
  wire accept        = depth_tvalid & depth_tready;
  wire first_beat    = accept & depth_tuser;
  wire frame_beat    = accept & ~depth_tuser & frame_open;
  wire at_last_index = next_index == 10'd1023;
  wire carved_end    = frame_beat & at_last_index & depth_tlast;
  wire cut_short     = frame_beat & ~at_last_index & depth_tlast;
  wire missing_last  = frame_beat & at_last_index & ~depth_tlast;
  wire open_dropped  = first_beat & frame_open;
  wire new_dropped   = first_beat & depth_tlast;
  wire frame_dropped = cut_short | missing_last;

  // ingress register
  always @(posedge clk) begin
    if (rst) begin
      depth_tready <= 1'b0;
      frame_open   <= 1'b0;
      next_index   <= 10'd0;
      frame_start  <= 1'b0;
      frame_end    <= 1'b0;
      frame_drops  <= 2'd0;
      beat_valid   <= 1'b0;
    end else begin
      // the beat that opens a frame keeps the stream ready, whatever the snapshot does in that cycle
      depth_tready <= (allow | (first_beat & ~depth_tlast)) & ~carved_end & ~frame_end;
      frame_start  <= first_beat & ~depth_tlast;
      frame_end    <= carved_end;
      frame_drops  <= {1'b0, open_dropped} + {1'b0, new_dropped | frame_dropped};
      beat_valid   <= first_beat | frame_beat;
      if (first_beat) begin
        frame_open <= ~depth_tlast;
        next_index <= 10'd1;
      end else if (frame_beat) begin
        frame_open <= ~at_last_index & ~depth_tlast;
        next_index <= next_index + 10'd1;
      end
    end
  end

  always @(posedge clk) begin
    beat_index <= first_beat ? 10'd0 : next_index;
    beat_data  <= depth_tdata;
  end

  // broadcast launch register
  always @(posedge clk) begin
    if (rst)
      dn_beat_valid <= 1'b0;
    else
      dn_beat_valid <= beat_valid;
  end

  always @(posedge clk) begin
    if (beat_valid) begin
      dn_beat_index <= beat_index;
      dn_beat_data  <= beat_data;
    end
  end

endmodule
