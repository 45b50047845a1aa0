module fsc_up_stage (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         hold_next,
  input  wire         next_valid,
  input  wire [1:0]   next_kind,
  input  wire [11:0]  next_tag,
  input  wire [127:0] next_data,
  input  wire         slice_valid,
  input  wire [1:0]   slice_kind,
  input  wire [11:0]  slice_tag,
  input  wire [127:0] slice_data,
  output wire         slice_taken,
  output reg          hold,
  output reg          valid,
  output reg  [1:0]   kind,
  output reg  [11:0]  tag,
  output reg  [127:0] data);

  wire word_clk;
  wire load = ~hold & (next_valid | slice_valid);

  // local copy of the list writer's hold register, loaded from the same input, so that
  // slice_taken and the slice's own hold need no run across the row
  always @(posedge clk) begin
    if (rst)
      hold <= 1'b0;
    else
      hold <= hold_next;
  end

  // the word from upstream always goes first
  assign slice_taken = slice_valid & ~next_valid & ~hold;

  fsc_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (word_clk));

  always @(posedge clk) begin
    if (rst)
      valid <= 1'b0;
    else if (!hold)
      valid <= next_valid | slice_valid;
  end

  always @(posedge word_clk) begin
    if (next_valid) begin
      kind <= next_kind;
      tag  <= next_tag;
      data <= next_data;
    end else begin
      kind <= slice_kind;
      tag  <= slice_tag;
      data <= slice_data;
    end
  end

endmodule
