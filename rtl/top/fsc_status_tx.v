module fsc_status_tx (
  input  wire         clk,
  input  wire         rst,
  input  wire [106:0] status_in,
  input  wire         hclk_rst,
  output wire [106:0] status,
  output wire         status_req);

  wire hclk_rst_sync;

  reg [106:0] status_q;
  reg         toggle;
  reg [3:0]   hold;
  reg         resend;
  reg         differs;

  fsc_sync2 #(.WIDTH(1)) u_hclk_rst_sync (
    .clk (clk),
    .d   (hclk_rst),
    .q   (hclk_rst_sync));

  // the comparison is registered. It is one cycle stale after a send, which
  // the hold window covers.
  always @(posedge clk) begin
    differs <= status_in != status_q;
  end

  wire quiet = hold == 4'd0;
  wire send = ~rst & ~hclk_rst_sync & quiet & (resend | differs);

  // the hclk side can capture the word as late as four hclk periods (10 ns)
  // after the toggle, so the word is held for 12 clk cycles (11.3 ns).
  always @(posedge clk) begin
    if (rst)
      hold <= 4'd11;
    else if (send)
      hold <= 4'd11;
    else if (!quiet)
      hold <= hold - 4'd1;
  end

  // resend after either reset
  always @(posedge clk) begin
    if (rst)
      resend <= 1'b1;
    else if (hclk_rst_sync)
      resend <= 1'b1;
    else if (send)
      resend <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst)
      toggle <= 1'b0;
    else if (send)
      toggle <= ~toggle;
  end

  always @(posedge clk) begin
    if (send)
      status_q <= status_in;
  end

  assign status = status_q;
  assign status_req = toggle;

endmodule
