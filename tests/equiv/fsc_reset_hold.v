module fsc_reset_hold (
  input  wire clk,
  input  wire reset_request,
  output wire rst);

  // a request of one cycle or more gives a reset of at least 24 cycles
  reg [4:0] remaining;

  always @(posedge clk) begin
    if (reset_request)
      remaining <= 5'd23;
    else if (remaining != 5'd0)
      remaining <= remaining - 5'd1;
  end

  assign rst = reset_request | remaining != 5'd0;

endmodule
