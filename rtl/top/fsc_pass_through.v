module fsc_pass_through (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [511:0] in_data,
  input  wire [15:0]  in_sb,
  input  wire [3:0]   in_credit,
  output reg          out_valid,
  output reg  [511:0] out_data,
  output reg  [15:0]  out_sb,
  output reg  [3:0]   out_credit);

  wire data_clk;

  fsc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk));

  always @(posedge clk) begin
    out_valid  <= in_valid;
    out_credit <= in_credit;
  end

  always @(posedge data_clk) begin
    out_data <= in_data;
    out_sb   <= in_sb;
  end

endmodule
