module fsc_project #(
  parameter TAG_WIDTH = 16) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 in_valid,
  input  wire [31:0]          in_u_sum,
  input  wire [31:0]          in_v_sum,
  input  wire [31:0]          in_w_sum,
  input  wire [TAG_WIDTH-1:0] in_tag,
  output wire                 out_valid,
  output wire                 out_inside,
  output wire [5:0]           out_u,
  output wire [5:0]           out_v,
  output wire [21:0]          out_w,
  output wire [TAG_WIDTH-1:0] out_tag);

  localparam LATENCY = 6;

  integer i;

  // valid pipeline
  reg [LATENCY-1:0] valid;

  always @(posedge clk) begin
    if (rst)
      valid <= {LATENCY{1'b0}};
    else
      valid <= {valid[LATENCY-2:0], in_valid};
  end

  // stage 1 range tests and normalization
  wire [27:0] w_times_64 = {in_w_sum[21:0], 6'd0};
  wire        w_in_range = ~in_w_sum[31] & ~|in_w_sum[30:22] & |in_w_sum[21:14];
  wire        u_in_range = ~|in_u_sum[31:28] & (in_u_sum[27:0] < w_times_64);
  wire        v_in_range = ~|in_v_sum[31:28] & (in_v_sum[27:0] < w_times_64);

  reg  [2:0]  shift;
  wire [22:0] w_doubled = {in_w_sum[21:0], 1'b0};
  wire [22:0] normalized = w_doubled >> shift;

  always @* begin
    shift = 3'd0;
    for (i = 1; i < 8; i = i + 1)
      if (in_w_sum[14 + i])
        shift = i[2:0];
  end

  reg                 s1_inside;
  reg [2:0]           s1_shift;
  reg [14:0]          s1_normalized;
  reg [27:0]          s1_u;
  reg [27:0]          s1_v;
  reg [21:0]          s1_w;
  reg [TAG_WIDTH-1:0] s1_tag;

  always @(posedge clk) begin
    s1_inside     <= w_in_range & u_in_range & v_in_range;
    s1_shift      <= shift;
    s1_normalized <= normalized[14:0];
    s1_u          <= in_u_sum[27:0];
    s1_v          <= in_v_sum[27:0];
    s1_w          <= in_w_sum[21:0];
    s1_tag        <= in_tag;
  end

  // stage 2 table lookup
  wire [15:0] table_recip;
  wire [15:0] table_residual;

  fsc_recip_table u_recip_table (
    .index    (s1_normalized[14:8]),
    .recip    (table_recip),
    .residual (table_residual));

  reg                 s2_inside;
  reg [2:0]           s2_shift;
  reg [14:0]          s2_recip;
  reg [15:0]          s2_residual;
  reg [7:0]           s2_fraction;
  reg [27:0]          s2_u;
  reg [27:0]          s2_v;
  reg [21:0]          s2_w;
  reg [TAG_WIDTH-1:0] s2_tag;

  always @(posedge clk) begin
    s2_inside   <= s1_inside;
    s2_shift    <= s1_shift;
    s2_recip    <= table_recip[14:0];
    s2_residual <= table_residual;
    s2_fraction <= s1_normalized[7:0];
    s2_u        <= s1_u;
    s2_v        <= s1_v;
    s2_w        <= s1_w;
    s2_tag      <= s1_tag;
  end

  // stage 3 Newton remainder
  // the table already holds 2^31 - (wn - wn[7:0]) t in units of 256, so only wn[7:0] t is
  // subtracted here, and the result is q - 2^16 (-253 to 256). t[15] is set in every entry.
  wire [25:0] remainder = {2'b00, s2_residual, 8'd0} - s2_fraction * {1'b1, s2_recip};

  reg                 s3_inside;
  reg [2:0]           s3_shift;
  reg [14:0]          s3_recip;
  reg [9:0]           s3_correction;
  reg [27:0]          s3_u;
  reg [27:0]          s3_v;
  reg [21:0]          s3_w;
  reg [TAG_WIDTH-1:0] s3_tag;

  always @(posedge clk) begin
    s3_inside     <= s2_inside;
    s3_shift      <= s2_shift;
    s3_recip      <= s2_recip;
    s3_correction <= remainder[24:15];
    s3_u          <= s2_u;
    s3_v          <= s2_v;
    s3_w          <= s2_w;
    s3_tag        <= s2_tag;
  end

  // stage 4 reciprocal, (t q) >> 16 written as t + ((t (q - 2^16)) >>> 16)
  wire signed [16:0] recip_signed = {2'b01, s3_recip};
  wire signed [9:0]  correction   = s3_correction;
  wire signed [32:0] newton       = $signed({2'b01, s3_recip, 16'd0}) + recip_signed * correction;

  reg                 s4_inside;
  reg [2:0]           s4_shift;
  reg [15:0]          s4_y;
  reg [27:0]          s4_u;
  reg [27:0]          s4_v;
  reg [21:0]          s4_w;
  reg [TAG_WIDTH-1:0] s4_tag;

  always @(posedge clk) begin
    s4_inside <= s3_inside;
    s4_shift  <= s3_shift;
    s4_y      <= newton[31:16];
    s4_u      <= s3_u;
    s4_v      <= s3_v;
    s4_w      <= s3_w;
    s4_tag    <= s3_tag;
  end

  // stage 5 partial products of U y and V y
  reg                 s5_inside;
  reg [2:0]           s5_shift;
  reg [35:0]          s5_u_high;
  reg [35:0]          s5_u_low;
  reg [35:0]          s5_v_high;
  reg [35:0]          s5_v_low;
  reg [21:0]          s5_w;
  reg [TAG_WIDTH-1:0] s5_tag;

  always @(posedge clk) begin
    s5_inside <= s4_inside;
    s5_shift  <= s4_shift;
    s5_u_high <= s4_u * s4_y[15:8];
    s5_u_low  <= s4_u * s4_y[7:0];
    s5_v_high <= s4_v * s4_y[15:8];
    s5_v_low  <= s4_v * s4_y[7:0];
    s5_w      <= s4_w;
    s5_tag    <= s4_tag;
  end

  // stage 6 final add, scaling and the u, v > 63 test
  wire [43:0] u_product  = {s5_u_high, 8'd0} + {8'd0, s5_u_low};
  wire [43:0] v_product  = {s5_v_high, 8'd0} + {8'd0, s5_v_low};
  wire [13:0] u_quotient = u_product[43:30] >> s5_shift;
  wire [13:0] v_quotient = v_product[43:30] >> s5_shift;

  reg                 s6_inside;
  reg [5:0]           s6_u;
  reg [5:0]           s6_v;
  reg [21:0]          s6_w;
  reg [TAG_WIDTH-1:0] s6_tag;

  always @(posedge clk) begin
    s6_inside <= s5_inside & ~|u_quotient[13:6] & ~|v_quotient[13:6];
    s6_u      <= u_quotient[5:0];
    s6_v      <= v_quotient[5:0];
    s6_w      <= s5_w;
    s6_tag    <= s5_tag;
  end

  assign out_valid  = valid[LATENCY-1];
  assign out_inside = s6_inside;
  assign out_u      = s6_u;
  assign out_v      = s6_v;
  assign out_w      = s6_w;
  assign out_tag    = s6_tag;

endmodule
