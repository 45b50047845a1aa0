module fsc_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst);

  wire rst_n_sync;

  fsc_sync2 #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync));

  // test mode takes the pin straight through, so the tester controls reset
  assign rst = test_mode ? ~rst_n_in : ~rst_n_sync;

endmodule
