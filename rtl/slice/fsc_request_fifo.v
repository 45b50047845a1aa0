module fsc_request_fifo #(
  parameter WIDTH         = 32,
  parameter POINTER_WIDTH = 4) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             head_valid,
  output wire [WIDTH-1:0] head_data);

  localparam DEPTH = 1 << POINTER_WIDTH;

  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [POINTER_WIDTH-1:0] read_pointer;
  reg [POINTER_WIDTH:0]   count;

  wire [WIDTH*DEPTH-1:0] entries;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] data;

      fsc_clock_gate u_gate (
        .clk       (clk),
        .enable    (push & write_pointer == i),
        .scan_en   (scan_en),
        .gated_clk (entry_clk));

      always @(posedge entry_clk)
        data <= push_data;

      assign entries[WIDTH*i +: WIDTH] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer  <= {POINTER_WIDTH{1'b0}};
      count         <= {(POINTER_WIDTH + 1){1'b0}};
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, pop};
    end
  end

  assign head_valid = count != {(POINTER_WIDTH + 1){1'b0}};
  assign head_data  = entries[WIDTH*read_pointer +: WIDTH];

endmodule
