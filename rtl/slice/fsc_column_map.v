module fsc_column_map (
  input  wire       lane,
  input  wire       pairing,
  input  wire [7:0] column,
  output wire [2:0] x_local,
  output wire [5:0] y,
  output wire [7:0] address);

  // pairing 0 steps y by two inside each x plane, pairing 1 steps x_local by two inside each row
  assign x_local = pairing ? {column[1:0], lane ^ column[2]} : column[7:5];
  assign y       = pairing ? column[7:2] : {column[4:0], lane ^ column[5]};
  assign address = {x_local, y[5:1]};

endmodule
