module fsc_recip_table (
  input  wire [6:0]  index,
  output wire [15:0] recip,
  output wire [15:0] residual);

  // RECIP[k] = floor(2^31 / (32768 + 256 k + 128))
  function [15:0] recip_entry;
    input [39:0] k;
    reg [39:0] divisor;
    reg [39:0] quotient;
    begin
      divisor     = 32768 + 256 * k + 128;
      quotient    = (40'd1 << 31) / divisor;
      recip_entry = quotient[15:0];
    end
  endfunction

  // (2^31 - (32768 + 256 k) RECIP[k]) / 256, the Newton remainder for wn[7:0] = 0
  function [15:0] residual_entry;
    input [39:0] k;
    reg [39:0] base;
    reg [39:0] difference;
    begin
      base           = 128 + k;
      difference     = (40'd1 << 23) - base * recip_entry(k);
      residual_entry = difference[15:0];
    end
  endfunction

  wire [31:0] rows [0:127];

  genvar k;
  generate
    for (k = 0; k < 128; k = k + 1) begin : g_row
      localparam [15:0] RECIP    = recip_entry(k);
      localparam [15:0] RESIDUAL = residual_entry(k);
      assign rows[k] = {RESIDUAL, RECIP};
    end
  endgenerate

  assign residual = rows[index][31:16];
  assign recip    = rows[index][15:0];

endmodule
