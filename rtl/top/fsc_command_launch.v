module fsc_command_launch (
  input  wire         clk,
  input  wire         rst,
  input  wire         scroll_valid,
  input  wire [2:0]   scroll_op,
  input  wire [2:0]   scroll_slice,
  input  wire [8:0]   scroll_addr,
  input  wire [127:0] scroll_data,
  output wire         scroll_grant,
  input  wire         setup_valid,
  input  wire [1:0]   setup_word,
  input  wire [127:0] setup_data,
  output wire         setup_grant,
  input  wire         carve_valid,
  output wire         carve_grant,
  output reg          dn_cmd_valid,
  output reg  [2:0]   dn_cmd_op,
  output reg  [2:0]   dn_cmd_slice,
  output reg          dn_cmd_all,
  output reg  [8:0]   dn_cmd_addr,
  output reg  [127:0] dn_cmd_data);

  localparam OP_CFG   = 3'd1;
  localparam OP_CARVE = 3'd2;

  // The scroll engine goes first, because the fill path sends one WRITE per
  // returned beat and cannot wait.
  assign scroll_grant = scroll_valid;
  assign setup_grant  = setup_valid & ~scroll_valid;
  assign carve_grant  = carve_valid & ~scroll_valid & ~setup_valid;

  wire send = scroll_valid | setup_valid | carve_valid;

  always @(posedge clk) begin
    if (rst)
      dn_cmd_valid <= 1'b0;
    else
      dn_cmd_valid <= send;
  end

  always @(posedge clk) begin
    if (scroll_valid) begin
      dn_cmd_op    <= scroll_op;
      dn_cmd_slice <= scroll_slice;
      dn_cmd_all   <= 1'b0;
      dn_cmd_addr  <= scroll_addr;
      dn_cmd_data  <= scroll_data;
    end else if (setup_valid) begin
      dn_cmd_op    <= OP_CFG;
      dn_cmd_slice <= 3'd0;
      dn_cmd_all   <= 1'b1;
      dn_cmd_addr  <= {7'd0, setup_word};
      dn_cmd_data  <= setup_data;
    end else if (carve_valid) begin
      dn_cmd_op    <= OP_CARVE;
      dn_cmd_slice <= 3'd0;
      dn_cmd_all   <= 1'b1;
      dn_cmd_addr  <= 9'd0;
      dn_cmd_data  <= 128'd0;
    end
  end

endmodule
