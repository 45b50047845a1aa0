module fsc_slice_control (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [2:0]   slice_id,
  input  wire         dn_cmd_valid,
  input  wire [2:0]   dn_cmd_op,
  input  wire [2:0]   dn_cmd_slice,
  input  wire         dn_cmd_all,
  input  wire [8:0]   dn_cmd_addr,
  input  wire [127:0] dn_cmd_data,
  input  wire         lanes_done,
  input  wire         end_queued,
  output reg  [127:0] matrix_u,
  output reg  [127:0] matrix_v,
  output reg  [127:0] matrix_w,
  output wire [15:0]  margin,
  output wire [2:0]   set_threshold,
  output wire [2:0]   clear_threshold,
  output wire [2:0]   dynamic_threshold,
  output wire         pairing,
  output wire [5:0]   origin_x,
  output wire [5:0]   origin_y,
  output reg          carve_start,
  output wire         end_request,
  output reg          clear_active,
  output reg  [7:0]   clear_address,
  output wire         cmd_read,
  output wire         cmd_write,
  output wire         cmd_lane,
  output wire [7:0]   cmd_address,
  output wire [11:0]  cmd_tag,
  output reg  [127:0] cmd_data,
  output reg          st_ready,
  output reg          st_done);

  localparam OP_CFG   = 3'd1;
  localparam OP_CARVE = 3'd2;
  localparam OP_READ  = 3'd3;
  localparam OP_WRITE = 3'd4;

  // command input register
  wire       cmd_clk;
  reg        cmd_valid;
  reg  [2:0] cmd_op;
  reg  [2:0] cmd_slice;
  reg        cmd_all;
  reg  [8:0] cmd_addr;

  fsc_clock_gate u_cmd_gate (
    .clk       (clk),
    .enable    (dn_cmd_valid),
    .scan_en   (scan_en),
    .gated_clk (cmd_clk));

  always @(posedge cmd_clk) begin
    cmd_op    <= dn_cmd_op;
    cmd_slice <= dn_cmd_slice;
    cmd_all   <= dn_cmd_all;
    cmd_addr  <= dn_cmd_addr;
    cmd_data  <= dn_cmd_data;
  end

  always @(posedge clk) begin
    if (rst)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= dn_cmd_valid;
  end

  wire taken = cmd_valid & (cmd_all | cmd_slice == slice_id);

  // configuration words
  wire [3:0] config_load;
  wire [3:0] config_clk;
  reg [37:0] settings;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_config
      assign config_load[i] = taken & cmd_op == OP_CFG & cmd_addr[1:0] == i;

      fsc_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (config_load[i]),
        .scan_en   (scan_en),
        .gated_clk (config_clk[i]));
    end
  endgenerate

  always @(posedge config_clk[0])
    matrix_u <= cmd_data;

  always @(posedge config_clk[1])
    matrix_v <= cmd_data;

  always @(posedge config_clk[2])
    matrix_w <= cmd_data;

  always @(posedge config_clk[3])
    settings <= {cmd_data[53:48], cmd_data[45:40], cmd_data[32], cmd_data[26:24], cmd_data[22:20],
                 cmd_data[18:16], cmd_data[15:0]};

  assign margin            = settings[15:0];
  assign set_threshold     = settings[18:16];
  assign clear_threshold   = settings[21:19];
  assign dynamic_threshold = settings[24:22];
  assign pairing           = settings[25];
  assign origin_x          = settings[31:26];
  assign origin_y          = settings[37:32];

  // voxel column commands
  assign cmd_read    = taken & cmd_op == OP_READ;
  assign cmd_write   = taken & cmd_op == OP_WRITE;
  assign cmd_lane    = cmd_addr[6] ^ cmd_addr[0];
  assign cmd_address = {cmd_addr[8:6], cmd_addr[5:1]};
  assign cmd_tag     = {slice_id, cmd_addr};

  // carve
  reg carving;

  always @(posedge clk) begin
    if (rst) begin
      carve_start <= 1'b0;
      carving     <= 1'b0;
      st_done     <= 1'b0;
    end else begin
      carve_start <= taken & cmd_op == OP_CARVE & ~carving & ~carve_start;
      if (carve_start)
        carving <= 1'b1;
      else if (end_queued)
        carving <= 1'b0;
      st_done <= end_queued;
    end
  end

  assign end_request = carving & lanes_done;

  // clear after reset
  always @(posedge clk) begin
    if (rst) begin
      clear_active  <= 1'b1;
      clear_address <= 8'd0;
      st_ready      <= 1'b0;
    end else if (clear_active) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_active <= 1'b0;
        st_ready     <= 1'b1;
      end
    end
  end

endmodule
