module fsc_frame_setup (
  input  wire         clk,
  input  wire         rst,
  input  wire         start,
  input  wire         abort,
  input  wire [143:0] rotation,
  input  wire [71:0]  translation,
  input  wire [15:0]  focal_x,
  input  wire [15:0]  focal_y,
  input  wire [15:0]  center_x,
  input  wire [15:0]  center_y,
  input  wire [7:0]   voxel_size,
  input  wire [15:0]  margin,
  input  wire [10:0]  threshold,
  input  wire [5:0]   origin_x,
  input  wire [5:0]   origin_y,
  output wire         cmd_valid,
  output wire [1:0]   cmd_word,
  output reg  [127:0] cmd_data,
  input  wire         cmd_grant,
  output reg          done);

  // Products are kept to 38 bits. M needs bits 37:6 of a sum of two products,
  // and those depend only on the low 38 bits of each operand.
  localparam WIDTH       = 38;
  localparam OPERAND     = 33;
  localparam TREE_LEVELS = 5;

  function integer tree_rows;
    input integer level;
    integer rows;
    integer l;
    begin
      rows = 16;
      for (l = 0; l < level; l = l + 1)
        rows = 2 * (rows / 3) + rows % 3;
      tree_rows = rows;
    end
  endfunction

  function integer tree_base;
    input integer level;
    integer rows;
    integer base;
    integer l;
    begin
      rows = 16;
      base = 0;
      for (l = 0; l < level; l = l + 1) begin
        base = base + rows;
        rows = 2 * (rows / 3) + rows % 3;
      end
      tree_base = base;
    end
  endfunction

  // lowest bit that can be nonzero in a tree row
  function integer tree_floor;
    input integer level;
    input integer row;
    integer floor_in [0:15];
    integer floor_out [0:15];
    integer rows;
    integer groups;
    integer l;
    integer n;
    integer low;
    integer middle;
    integer high;
    begin
      rows = 16;
      for (n = 0; n < 16; n = n + 1)
        floor_in[n] = n;
      for (l = 0; l < level; l = l + 1) begin
        groups = rows / 3;
        for (n = 0; n < groups; n = n + 1) begin
          low    = floor_in[3*n] < floor_in[3*n+1] ? floor_in[3*n] : floor_in[3*n+1];
          high   = floor_in[3*n] < floor_in[3*n+1] ? floor_in[3*n+1] : floor_in[3*n];
          middle = high < floor_in[3*n+2] ? high : floor_in[3*n+2];
          middle = middle < low ? low : middle;
          low    = low < floor_in[3*n+2] ? low : floor_in[3*n+2];
          floor_out[2*n]     = low;
          floor_out[2*n + 1] = middle + 1;
        end
        for (n = 0; n < rows % 3; n = n + 1)
          floor_out[2*groups + n] = floor_in[3*groups + n];
        rows = 2 * groups + rows % 3;
        for (n = 0; n < rows; n = n + 1)
          floor_in[n] = floor_out[n];
      end
      tree_floor = floor_in[row];
    end
  endfunction

  localparam TREE_SIZE = tree_base(TREE_LEVELS) + 3;

  genvar i;
  genvar level;
  genvar k;

  wire restart = rst | start | abort;

  // c, then the U and V rows of M
  reg [17:0] c_low [0:8];
  reg [32:0] c_high [0:2];
  reg [31:0] matrix_u [0:3];
  reg [31:0] matrix_v [0:3];
  reg        pairing;
  reg        columns_ready;

  wire [15:0]        r_element [0:15];
  wire [23:0]        t_element [0:3];
  wire [OPERAND-1:0] c_operand [0:11];

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_r
      if (i < 9) begin : g_used
        assign r_element[i] = rotation[16*i +: 16];
      end else begin : g_unused
        assign r_element[i] = 16'd0;
      end
    end
    assign t_element[3] = 24'd0;
    for (i = 0; i < 3; i = i + 1) begin : g_c
      assign t_element[i]       = translation[24*i +: 24];
      assign c_operand[4*i]     = {{15{c_low[3*i][17]}}, c_low[3*i]};
      assign c_operand[4*i + 1] = {{15{c_low[3*i+1][17]}}, c_low[3*i+1]};
      assign c_operand[4*i + 2] = {{15{c_low[3*i+2][17]}}, c_low[3*i+2]};
      assign c_operand[4*i + 3] = c_high[i];
    end
  endgenerate

  // Nine products R*S come first, row by row. Then each column j takes FX*c0j,
  // CX*c2j, FY*c1j and CY*c2j.
  reg       running;
  reg       phase_b;
  reg [1:0] major;
  reg [1:0] minor;

  wire issue      = running & (~phase_b | columns_ready);
  wire last_minor = phase_b ? minor == 2'd3 : minor == 2'd2;
  wire last_major = phase_b ? major == 2'd3 : major == 2'd2;

  always @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      phase_b <= 1'b0;
      major   <= 2'd0;
      minor   <= 2'd0;
    end else if (start | abort) begin
      running <= start;
      phase_b <= 1'b0;
      major   <= 2'd0;
      minor   <= 2'd0;
    end else if (issue) begin
      if (!last_minor) begin
        minor <= minor + 2'd1;
      end else begin
        minor <= 2'd0;
        if (!last_major) begin
          major <= major + 2'd1;
        end else if (!phase_b) begin
          phase_b <= 1'b1;
          major   <= 2'd0;
        end else begin
          running <= 1'b0;
        end
      end
    end
  end

  // operand select
  reg [15:0]        select_a;
  reg [OPERAND-1:0] select_b;

  wire [3:0] r_index = {major, 1'b0} + {2'd0, major} + {2'd0, minor};

  always @(*) begin
    if (!phase_b) begin
      select_a = {8'd0, voxel_size};
      select_b = {{17{r_element[r_index][15]}}, r_element[r_index]};
    end else begin
      case (minor)
        2'd0: begin
          select_a = focal_x;
          select_b = c_operand[{2'd0, major}];
        end
        2'd1: begin
          select_a = center_x;
          select_b = c_operand[{2'd2, major}];
        end
        2'd2: begin
          select_a = focal_y;
          select_b = c_operand[{2'd1, major}];
        end
        default: begin
          select_a = center_y;
          select_b = c_operand[{2'd2, major}];
        end
      endcase
    end
  end

  // multiplier, carry-save tree then final add
  reg               op_valid;
  reg [4:0]         op_tag;
  reg [15:0]        op_a;
  reg [OPERAND-1:0] op_b;
  reg               csa_valid;
  reg [4:0]         csa_tag;
  reg               product_valid;
  reg [4:0]         product_tag;
  reg [WIDTH-1:0]   product;

  wire [WIDTH-1:0] csa_row [0:2];

  always @(posedge clk) begin
    if (restart) begin
      op_valid      <= 1'b0;
      csa_valid     <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      op_valid      <= issue;
      csa_valid     <= op_valid;
      product_valid <= csa_valid;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      op_tag <= {phase_b, major, minor};
      op_a   <= select_a;
      op_b   <= select_b;
    end
  end

  wire [WIDTH-1:0] tree [0:TREE_SIZE-1];

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_partial
      assign tree[i] = op_a[i] ? {{WIDTH-OPERAND{op_b[OPERAND-1]}}, op_b} << i : {WIDTH{1'b0}};
    end
    for (level = 0; level < TREE_LEVELS; level = level + 1) begin : g_level
      localparam IN_BASE  = tree_base(level);
      localparam IN_ROWS  = tree_rows(level);
      localparam OUT_BASE = tree_base(level + 1);
      localparam GROUPS   = IN_ROWS / 3;
      for (k = 0; k < GROUPS; k = k + 1) begin : g_compress
        wire [WIDTH-1:0] x = tree[IN_BASE + 3*k];
        wire [WIDTH-1:0] y = tree[IN_BASE + 3*k + 1];
        wire [WIDTH-1:0] z = tree[IN_BASE + 3*k + 2];
        wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);
        assign tree[OUT_BASE + 2*k]     = x ^ y ^ z;
        assign tree[OUT_BASE + 2*k + 1] = {majority[WIDTH-2:0], 1'b0};
      end
      for (k = 0; k < IN_ROWS % 3; k = k + 1) begin : g_pass
        assign tree[OUT_BASE + 2*GROUPS + k] = tree[IN_BASE + 3*GROUPS + k];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (op_valid)
      csa_tag <= op_tag;
  end

  // Bits below a row's floor are always zero, and are not stored.
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_row
      localparam FLOOR = tree_floor(TREE_LEVELS, k);
      reg [WIDTH-1:FLOOR] stored;
      always @(posedge clk) begin
        if (op_valid)
          stored <= tree[TREE_SIZE - 3 + k][WIDTH-1:FLOOR];
      end
      if (FLOOR > 0) begin : g_zero
        assign csa_row[k] = {stored, {FLOOR{1'b0}}};
      end else begin : g_full
        assign csa_row[k] = stored;
      end
    end
  endgenerate

  wire [WIDTH-1:0] last_carry = (csa_row[0] & csa_row[1]) | (csa_row[0] & csa_row[2]) | (csa_row[1] & csa_row[2]);
  wire [WIDTH-1:0] last_sum   = csa_row[0] ^ csa_row[1] ^ csa_row[2];

  always @(posedge clk) begin
    if (csa_valid) begin
      product_tag <= csa_tag;
      product     <= last_sum + {last_carry[WIDTH-2:0], 1'b0};
    end
  end

  // c from the first nine products
  wire       product_phase_b = product_tag[4];
  wire [1:0] product_major   = product_tag[3:2];
  wire [1:0] product_minor   = product_tag[1:0];
  wire [3:0] c_index         = {product_major, 1'b0} + {2'd0, product_major} + {2'd0, product_minor};

  reg [23:0] row_first;
  reg [23:0] row_second;
  reg [23:0] row_third;
  reg        row_complete;
  reg        row_summed;
  reg [1:0]  row_index;
  reg [1:0]  summed_index;
  reg [18:0] row_shifted;

  always @(posedge clk) begin
    if (product_valid & ~product_phase_b) begin
      c_low[c_index] <= product[23:6];
      if (product_minor == 2'd0)
        row_first <= product[23:0];
      if (product_minor == 2'd1)
        row_second <= product[23:0];
      if (product_minor == 2'd2)
        row_third <= product[23:0];
    end
  end

  // row sum, then c3 of the row
  wire [25:0] row_total = {{2{row_first[23]}}, row_first} + {{2{row_second[23]}}, row_second}
                        + {{2{row_third[23]}}, row_third};

  always @(posedge clk) begin
    if (restart) begin
      row_complete <= 1'b0;
      row_summed   <= 1'b0;
    end else begin
      row_complete <= product_valid & ~product_phase_b & product_minor == 2'd2;
      row_summed   <= row_complete;
    end
    row_index    <= product_major;
    summed_index <= row_index;
    if (row_complete)
      row_shifted <= row_total[25:7];
  end

  wire [23:0] row_translation = t_element[summed_index];
  wire [17:0] c10             = c_low[3];
  wire [17:0] c11             = c_low[4];
  wire [17:0] c10_magnitude   = c10[17] ? -c10 : c10;
  wire [17:0] c11_magnitude   = c11[17] ? -c11 : c11;

  always @(posedge clk) begin
    if (row_summed) begin
      c_high[summed_index] <= {{14{row_shifted[18]}}, row_shifted} + {row_translation[23], row_translation, 8'd0};
      pairing              <= c11_magnitude > c10_magnitude;
    end
  end

  always @(posedge clk) begin
    if (restart)
      columns_ready <= 1'b0;
    else if (row_summed & summed_index == 2'd2)
      columns_ready <= 1'b1;
  end

  // U and V rows from product pairs
  reg [WIDTH-1:0] pair_first;

  wire [WIDTH-1:0] pair_sum = pair_first + product;

  always @(posedge clk) begin
    if (product_valid & product_phase_b) begin
      if (!product_minor[0])
        pair_first <= product;
      else if (!product_minor[1])
        matrix_u[product_major] <= pair_sum[37:6];
      else
        matrix_v[product_major] <= pair_sum[37:6];
    end
  end

  // configuration words
  reg       sending;
  reg [1:0] word;

  wire last_product = product_valid & product_phase_b & product_major == 2'd3 & product_minor == 2'd3;

  always @(posedge clk) begin
    if (restart) begin
      sending <= 1'b0;
      word    <= 2'd0;
      done    <= 1'b0;
    end else if (last_product) begin
      sending <= 1'b1;
    end else if (sending & cmd_grant) begin
      word <= word + 2'd1;
      if (word == 2'd3) begin
        sending <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  assign cmd_valid = sending;
  assign cmd_word  = word;

  always @(*) begin
    case (word)
      2'd0: cmd_data = {matrix_u[3], matrix_u[2], matrix_u[1], matrix_u[0]};
      2'd1: cmd_data = {matrix_v[3], matrix_v[2], matrix_v[1], matrix_v[0]};
      2'd2: cmd_data = {c_high[2][31:0], {14{c_low[8][17]}}, c_low[8], {14{c_low[7][17]}}, c_low[7],
                        {14{c_low[6][17]}}, c_low[6]};
      default: cmd_data = {74'd0, origin_y, 2'd0, origin_x, 7'd0, pairing, 5'd0, threshold[10:8], 1'b0,
                           threshold[6:4], 1'b0, threshold[2:0], margin};
    endcase
  end

endmodule
