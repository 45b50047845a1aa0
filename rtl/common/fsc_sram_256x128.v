module fsc_sram_256x128 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data);

  wire [127:0] macro_data;
  reg          read_issued;
  reg  [127:0] read_word;

  fakeram_256x128 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable));

  // output register loads only after a read, so it holds across writes and idle cycles
  always @(posedge clk) begin
    read_issued <= enable & ~write;
    if (read_issued)
      read_word <= macro_data;
  end

  assign read_data = read_word;

endmodule
