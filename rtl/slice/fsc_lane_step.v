module fsc_lane_step #(
  parameter [4:0] CREDITS = 5'd16) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         lane,
  input  wire [2:0]   slice_id,
  input  wire         pairing,
  input  wire [5:0]   origin_x,
  input  wire [5:0]   origin_y,
  input  wire [127:0] matrix_u,
  input  wire [127:0] matrix_v,
  input  wire [127:0] matrix_w,
  input  wire         carve_start,
  input  wire         credit_return,
  output wire         issue_valid,
  output reg  [31:0]  u_sum,
  output reg  [31:0]  v_sum,
  output reg  [31:0]  w_sum);

  reg [8:0]  next_column;
  reg [2:0]  step;
  reg        base_ready;
  reg [31:0] u_base;
  reg [31:0] v_base;
  reg [31:0] w_base;
  reg        voxel_valid;
  reg [3:0]  z;
  reg [4:0]  credits;

  // window coordinates of the next column
  wire [2:0] x_local;
  wire [5:0] y;

  fsc_column_map u_map (
    .lane    (lane),
    .pairing (pairing),
    .column  (next_column[7:0]),
    .x_local (x_local),
    .y       (y),
    .address ());

  wire [5:0] xw = {slice_id, x_local} - origin_x;
  wire [5:0] yw = y - origin_y;

  // column base M0 xw + M1 yw + M3, by Horner over the latched bits of xw and yw with M3 added last
  wire       engine_run = ~base_ready & ~next_column[8];
  wire       last_step  = step == 3'd7;
  reg  [5:0] x_shift;
  reg  [5:0] y_shift;

  always @(posedge clk) begin
    if (engine_run) begin
      if (step == 3'd0) begin
        x_shift <= xw;
        y_shift <= yw;
      end else begin
        x_shift <= {x_shift[4:0], 1'b0};
        y_shift <= {y_shift[4:0], 1'b0};
      end
    end
  end

  function [31:0] horner;
    input [31:0]  sum;
    input [127:0] row;
    input [2:0]   position;
    input         x_set;
    input         y_set;
    reg   [31:0]  partial;
    reg   [31:0]  x_term;
    reg   [31:0]  y_term;
    begin
      if (position == 3'd1)
        partial = 32'd0;
      else if (position == 3'd7)
        partial = sum;
      else
        partial = {sum[30:0], 1'b0};
      x_term = position == 3'd7 ? row[127:96] : {32{x_set}} & row[31:0];
      y_term = {32{y_set}} & row[63:32];
      horner = partial + x_term + y_term;
    end
  endfunction

  wire base_clk;

  fsc_clock_gate u_base_gate (
    .clk       (clk),
    .enable    (engine_run & step != 3'd0),
    .scan_en   (scan_en),
    .gated_clk (base_clk));

  always @(posedge base_clk) begin
    u_base <= horner(u_base, matrix_u, step, x_shift[5], y_shift[5]);
    v_base <= horner(v_base, matrix_v, step, x_shift[5], y_shift[5]);
    w_base <= horner(w_base, matrix_w, step, x_shift[5], y_shift[5]);
  end

  // voxel sums, one voxel per credit
  assign issue_valid = voxel_valid & (credits != 5'd0);

  wire load_column = base_ready & (~voxel_valid | (issue_valid & z == 4'd15));
  wire sum_clk;

  fsc_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (load_column | issue_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk));

  always @(posedge sum_clk) begin
    if (load_column) begin
      u_sum <= u_base;
      v_sum <= v_base;
      w_sum <= w_base;
    end else begin
      u_sum <= u_sum + matrix_u[95:64];
      v_sum <= v_sum + matrix_v[95:64];
      w_sum <= w_sum + matrix_w[95:64];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      next_column <= 9'h100;
      step        <= 3'd0;
      base_ready  <= 1'b0;
      voxel_valid <= 1'b0;
      z           <= 4'd0;
    end else if (carve_start) begin
      next_column <= 9'd0;
      step        <= 3'd0;
      base_ready  <= 1'b0;
      voxel_valid <= 1'b0;
      z           <= 4'd0;
    end else begin
      if (engine_run) begin
        step <= last_step ? 3'd0 : step + 3'd1;
        if (last_step)
          base_ready <= 1'b1;
      end
      if (load_column) begin
        next_column <= next_column + 9'd1;
        base_ready  <= 1'b0;
        voxel_valid <= 1'b1;
        z           <= 4'd0;
      end else if (issue_valid) begin
        z <= z + 4'd1;
        if (z == 4'd15)
          voxel_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      credits <= CREDITS;
    else
      credits <= credits - {4'd0, issue_valid} + {4'd0, credit_return};
  end

endmodule
