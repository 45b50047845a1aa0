module fsc_snapshot_rx (
  input  wire         clk,
  input  wire         rst,
  input  wire [398:0] shadow,
  input  wire         shadow_req,
  input  wire         hclk_rst,
  output wire         shadow_ack,
  output wire         pending,
  output wire         arriving,
  input  wire         applying,
  output wire [398:0] snapshot,
  input  wire         apply);

  wire request_sync;
  wire hclk_rst_sync;

  reg         acknowledge;
  reg         pending_q;
  reg [398:0] snapshot_q;

  // crossing from hclk
  fsc_sync2 #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (shadow_req),
    .q   (request_sync));

  fsc_sync2 #(.WIDTH(1)) u_hclk_rst_sync (
    .clk (clk),
    .d   (hclk_rst),
    .q   (hclk_rst_sync));

  // a commit that arrives while a snapshot is applied waits for the apply to end, so that its own scroll runs
  wire waiting = ~hclk_rst_sync & (request_sync != acknowledge);
  wire capture = ~rst & waiting & ~applying;

  // acknowledge
  always @(posedge clk) begin
    if (rst)
      acknowledge <= 1'b0;
    else if (capture)
      acknowledge <= request_sync;
  end

  // pending snapshot
  always @(posedge clk) begin
    if (rst)
      pending_q <= 1'b0;
    else if (capture)
      pending_q <= 1'b1;
    else if (apply)
      pending_q <= 1'b0;
  end

  always @(posedge clk) begin
    if (capture)
      snapshot_q <= shadow;
  end

  assign shadow_ack = acknowledge;
  assign pending = pending_q;
  assign arriving = waiting;
  assign snapshot = snapshot_q;

endmodule
