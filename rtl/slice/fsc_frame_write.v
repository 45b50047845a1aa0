module fsc_frame_write (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        beat_valid,
  input  wire [9:0]  beat_index,
  input  wire [63:0] beat_data,
  output reg         write_valid,
  output wire [1:0]  write_bank,
  output wire [7:0]  write_address,
  output reg  [63:0] write_data);

  wire      beat_clk;
  reg [9:0] index;

  fsc_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk));

  always @(posedge beat_clk) begin
    index      <= beat_index;
    write_data <= beat_data;
  end

  always @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= beat_valid;
  end

  // row v = index[9:4], pixels u = 4 index[3:0] to 4 index[3:0] + 3
  assign write_bank    = {index[4], index[0]};
  assign write_address = {index[9:5], index[3:1]};

endmodule
