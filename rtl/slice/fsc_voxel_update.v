module fsc_voxel_update (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         lane,
  input  wire [2:0]   slice_id,
  input  wire         pairing,
  input  wire [2:0]   set_threshold,
  input  wire [2:0]   clear_threshold,
  input  wire [2:0]   dynamic_threshold,
  input  wire         carve_start,
  input  wire         event_valid,
  input  wire         event_hit,
  input  wire         event_miss,
  input  wire         column_start,
  output reg          column_ready,
  output reg          column_release,
  output reg          record_valid,
  output reg  [11:0]  record_tag,
  output reg  [15:0]  record_mask,
  input  wire         record_taken,
  input  wire         clear_active,
  input  wire [7:0]   clear_address,
  input  wire         cmd_read,
  input  wire         cmd_write,
  input  wire [7:0]   cmd_address,
  input  wire [11:0]  cmd_tag,
  input  wire [127:0] cmd_data,
  output reg          result_valid,
  output reg  [11:0]  result_tag,
  output reg          bank_enable,
  output reg          bank_write,
  output reg  [7:0]   bank_address,
  output reg  [127:0] bank_write_data,
  input  wire [127:0] bank_read_data,
  output wire         done);

  reg [8:0]   column;
  reg [3:0]   z;
  reg [15:0]  mask;
  reg         write_pending;
  reg [7:0]   write_address;
  reg [8:0]   fetch_column;
  reg         read_free;
  wire [127:0] word;

  wire [2:0] x_local;
  wire [5:0] y;
  wire [7:0] address;
  wire [7:0] fetch_address;

  fsc_column_map u_map (
    .lane    (lane),
    .pairing (pairing),
    .column  (column[7:0]),
    .x_local (x_local),
    .y       (y),
    .address (address));

  fsc_column_map u_fetch_map (
    .lane    (lane),
    .pairing (pairing),
    .column  (fetch_column[7:0]),
    .x_local (),
    .y       (),
    .address (fetch_address));

  // voxel rule
  function [7:0] updated;
    input [7:0] voxel;
    input       hit;
    input       miss;
    input [2:0] set_level;
    input [2:0] clear_level;
    input [2:0] dynamic_level;
    reg   [2:0] h;
    reg   [2:0] m;
    reg   [2:0] h_up;
    reg   [2:0] h_down;
    reg   [2:0] m_up;
    begin
      h      = voxel[2:0];
      m      = voxel[5:3];
      h_up   = h == 3'd7 ? 3'd7 : h + 3'd1;
      h_down = h == 3'd0 ? 3'd0 : h - 3'd1;
      m_up   = m == 3'd7 ? 3'd7 : m + 3'd1;
      if (hit)
        updated = {1'b0, voxel[6] | h_up >= set_level, 3'd0, h_up};
      else if (miss & ~voxel[6])
        updated = {voxel[7], 1'b0, m_up, h_down};
      else if (miss & m_up >= clear_level)
        updated = {voxel[7] | h < dynamic_level, 7'd0};
      else if (miss)
        updated = {voxel[7:6], m_up, h};
      else
        updated = voxel;
    end
  endfunction

  wire        first      = z == 4'd0;
  wire        last       = z == 4'd15;
  wire [7:0]  old_voxel  = first ? bank_read_data[7:0] : word[8*z +: 8];
  wire [7:0]  new_voxel  = updated(old_voxel, event_hit, event_miss, set_threshold, clear_threshold, dynamic_threshold);
  wire        rose       = ~old_voxel[7] & new_voxel[7];
  wire [15:0] mask_next  = (first ? 16'd0 : mask) | {15'd0, rose} << z;

  // the first voxel loads the fetched word and every other voxel only its own byte
  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_byte
      wire      byte_clk;
      reg [7:0] data;

      fsc_clock_gate u_gate (
        .clk       (clk),
        .enable    (event_valid & (first | z == i)),
        .scan_en   (scan_en),
        .gated_clk (byte_clk));

      always @(posedge byte_clk)
        data <= z == i ? new_voxel : bank_read_data[8*i +: 8];

      assign word[8*i +: 8] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (event_valid)
      mask <= mask_next;
  end

  // column progress, write-back and record
  always @(posedge clk) begin
    if (rst) begin
      column         <= 9'h100;
      z              <= 4'd0;
      write_pending  <= 1'b0;
      record_valid   <= 1'b0;
      column_release <= 1'b0;
    end else if (carve_start) begin
      column         <= 9'd0;
      z              <= 4'd0;
      write_pending  <= 1'b0;
      record_valid   <= 1'b0;
      column_release <= 1'b0;
    end else begin
      column_release <= 1'b0;
      if (write_pending & ~clear_active)
        write_pending <= 1'b0;
      if (record_taken)
        record_valid <= 1'b0;
      if (event_valid) begin
        z <= z + 4'd1;
        if (last) begin
          column        <= column + 9'd1;
          write_pending <= 1'b1;
          if (mask_next != 16'd0)
            record_valid <= 1'b1;
          else
            column_release <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (event_valid & last) begin
      write_address <= address;
      record_tag    <= {slice_id, x_local, y};
      record_mask   <= mask_next;
    end
  end

  assign done = column[8] & ~write_pending & ~record_valid;

  // fetch the next column once the last fetched word has been taken by its first voxel
  wire fetch = ~clear_active & ~write_pending & ~cmd_write & ~cmd_read & ~fetch_column[8] & read_free;

  always @(posedge clk) begin
    if (rst) begin
      fetch_column <= 9'h100;
      read_free    <= 1'b0;
      column_ready <= 1'b0;
    end else if (carve_start) begin
      fetch_column <= 9'd0;
      read_free    <= 1'b1;
      column_ready <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_column <= fetch_column + 9'd1;
        read_free    <= 1'b0;
      end else if (event_valid & first) begin
        read_free <= 1'b1;
      end
      if (fetch)
        column_ready <= 1'b1;
      else if (column_start)
        column_ready <= 1'b0;
    end
  end

  // bank port
  wire read_command = ~clear_active & ~write_pending & cmd_read;

  always @(*) begin
    bank_enable     = 1'b1;
    bank_write      = 1'b1;
    bank_address    = clear_address;
    bank_write_data = 128'd0;
    if (clear_active) begin
      bank_address = clear_address;
    end else if (write_pending) begin
      bank_address    = write_address;
      bank_write_data = word;
    end else if (cmd_write) begin
      bank_address    = cmd_address;
      bank_write_data = cmd_data;
    end else if (cmd_read) begin
      bank_write   = 1'b0;
      bank_address = cmd_address;
    end else begin
      bank_enable  = fetch;
      bank_write   = 1'b0;
      bank_address = fetch_address;
    end
  end

  // column read for a READ command, queued when the word arrives
  reg        result_issued;
  reg [11:0] issued_tag;

  always @(posedge clk) begin
    if (rst) begin
      result_issued <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      result_issued <= read_command;
      result_valid  <= result_issued;
    end
  end

  always @(posedge clk) begin
    issued_tag <= cmd_tag;
    result_tag <= issued_tag;
  end

endmodule
