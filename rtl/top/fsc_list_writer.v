module fsc_list_writer (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         carve_start,
  input  wire [5:0]   origin_x,
  input  wire [5:0]   origin_y,
  input  wire [27:0]  list_base,
  input  wire         chain_valid,
  input  wire [1:0]   chain_kind,
  input  wire [11:0]  chain_tag,
  input  wire [127:0] chain_data,
  input  wire         scroll_hold,
  output reg          up_hold,
  output wire         up_hold_next,
  output wire         word_valid,
  output wire         write_valid,
  output reg  [27:0]  write_addr,
  output wire [127:0] write_data,
  input  wire         write_ready,
  input  wire         writes_idle,
  output reg          frame_done,
  output reg  [10:0]  list_count,
  output reg          list_overflow);

  localparam ENTRIES     = 128;
  localparam KIND_COLUMN = 2'd0;
  localparam KIND_RECORD = 2'd1;
  localparam KIND_END    = 2'd2;

  genvar e;
  genvar slot;
  integer z;

  // words leaving stage 0
  wire take        = chain_valid & ~up_hold;
  wire take_record = take & chain_kind == KIND_RECORD;
  wire take_end    = take & chain_kind == KIND_END;
  wire list_full   = list_count[10];
  wire record_push = take_record & ~list_full;

  assign word_valid = take & chain_kind == KIND_COLUMN;

  // record buffer
  reg [6:0] write_pointer;
  reg [6:0] read_pointer;
  reg [7:0] fill;

  wire [27:0] entry [0:ENTRIES-1];

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      wire       entry_clk;
      reg [27:0] record;

      fsc_clock_gate u_gate (
        .clk       (clk),
        .enable    (record_push & write_pointer == e),
        .scan_en   (scan_en),
        .gated_clk (entry_clk));

      always @(posedge entry_clk)
        record <= {chain_tag, chain_data[15:0]};

      assign entry[e] = record;
    end
  endgenerate

  wire [27:0] head = entry[read_pointer];

  // ranks of the head's set bits, lowest z first, by a prefix count in four levels
  reg [4:0] count_two   [0:15];
  reg [4:0] count_four  [0:15];
  reg [4:0] count_eight [0:15];
  reg [4:0] count_all   [0:15];
  reg [4:0] head_rank   [0:16];

  always @(*) begin
    for (z = 0; z < 16; z = z + 1) begin
      count_two[z] = {4'd0, head[z]};
      if (z >= 1)
        count_two[z] = count_two[z] + {4'd0, head[z-1]};
    end
    for (z = 0; z < 16; z = z + 1) begin
      count_four[z] = count_two[z];
      if (z >= 2)
        count_four[z] = count_four[z] + count_two[z-2];
    end
    for (z = 0; z < 16; z = z + 1) begin
      count_eight[z] = count_four[z];
      if (z >= 4)
        count_eight[z] = count_eight[z] + count_four[z-4];
    end
    for (z = 0; z < 16; z = z + 1) begin
      count_all[z] = count_eight[z];
      if (z >= 8)
        count_all[z] = count_all[z] + count_eight[z-8];
    end
    head_rank[0] = 5'd0;
    for (z = 0; z < 16; z = z + 1)
      head_rank[z+1] = count_all[z];
  end

  // current record
  reg        current_valid;
  reg [11:0] current_tag;
  reg [15:0] current_mask;
  reg [3:0]  current_rank [0:15];
  reg [4:0]  current_size;

  // pack of sixteen index slots, a beat of eight leaving from slots 0 to 7
  reg [4:0]  pack_count;
  reg [15:0] pack [0:15];
  reg [1:0]  beat_count;

  // a full beat leaves whenever one of the two beat registers is free, and the last part beat once the
  // frame's records are all in. no record is current then, so the append below sees the full beats alone
  wire        armed_end;
  wire        beat_room   = beat_count != 2'd2;
  wire        pack_beat   = pack_count[4] | pack_count[3];
  wire        transfer_full = beat_room & pack_beat;
  wire        transfer    = transfer_full | (beat_room & armed_end & pack_count != 5'd0);
  wire [4:0]  pack_base   = transfer_full ? pack_count - 5'd8 : pack_count;
  wire [11:0] list_room   = 12'd1024 - {1'b0, list_count};
  wire        size_capped = {7'd0, current_size} > list_room;
  wire [4:0]  append_size = size_capped ? list_room[4:0] : current_size;
  wire [4:0]  slots_free  = 5'd16 - pack_base;
  wire [5:0]  fill_after  = {1'b0, pack_count} + {1'b0, append_size};
  wire        fits        = transfer_full ? fill_after <= 6'd24 : fill_after <= 6'd16;
  wire [4:0]  take_count  = fits ? append_size : slots_free;
  wire        append      = current_valid & ~list_full;
  wire        finish      = current_valid & (list_full | fits);
  wire        buffer_empty = fill == 8'd0;
  wire        pop         = ~buffer_empty & (~current_valid | finish);
  wire [5:0]  xw          = current_tag[11:6] - origin_x;
  wire [5:0]  yw          = current_tag[5:0] - origin_y;

  wire [7:0]  fill_up     = fill + 8'd1;
  wire [7:0]  fill_down   = fill - 8'd1;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      fill          <= 8'd0;
      current_valid <= 1'b0;
    end else begin
      if (record_push)
        write_pointer <= write_pointer + 7'd1;
      if (pop)
        read_pointer <= read_pointer + 7'd1;
      if (record_push & ~pop)
        fill <= fill_up;
      else if (pop & ~record_push)
        fill <= fill_down;
      if (pop)
        current_valid <= 1'b1;
      else if (finish)
        current_valid <= 1'b0;
    end
  end

  // slot of each index of the current record, and whether it joins the list
  reg [4:0] position [0:15];
  reg       joins    [0:15];

  always @(*) begin
    for (z = 0; z < 16; z = z + 1) begin
      position[z] = pack_base + {1'b0, current_rank[z]};
      joins[z]    = current_mask[z] & {1'b0, current_rank[z]} < append_size & ~position[z][4];
    end
  end

  // a record that doesn't fit the free slots leaves its lowest indices and keeps the rest
  wire [15:0] joined_mask;

  always @(posedge clk) begin
    if (pop) begin
      current_tag  <= head[27:16];
      current_mask <= head[15:0];
      current_size <= head_rank[16];
    end else if (append) begin
      current_mask <= current_mask & ~joined_mask;
      current_size <= current_size - take_count;
    end
  end

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_rank
      always @(posedge clk) begin
        if (pop)
          current_rank[slot] <= head_rank[slot][3:0];
        else if (append)
          current_rank[slot] <= current_rank[slot] - take_count[3:0];
      end

      assign joined_mask[slot] = joins[slot];
    end
  endgenerate

  // each slot keeps its index, takes the one eight above it after a transfer, or takes the index of the
  // current record that lands on it
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
      reg        landed;
      reg [3:0]  landed_z;
      reg [15:0] kept;

      always @(*) begin
        landed   = 1'b0;
        landed_z = 4'd0;
        for (z = 0; z < 16; z = z + 1) begin
          if (joins[z] & position[z] == slot) begin
            landed   = 1'b1;
            landed_z = z[3:0];
          end
        end
      end

      if (slot < 8) begin : g_low
        always @(*)
          kept = transfer ? pack[slot+8] : pack[slot];
      end else begin : g_high
        always @(*)
          kept = transfer ? 16'hffff : pack[slot];
      end

      always @(posedge clk) begin
        if (rst | carve_start)
          pack[slot] <= 16'hffff;
        else if (append & landed)
          pack[slot] <= {xw, yw, landed_z};
        else
          pack[slot] <= kept;
      end
    end
  endgenerate

  // The hold ignores this cycle's pop and the list filling up in this cycle,
  // which keeps the expansion logic off its run across the row to the stages
  // and costs at most a cycle of hold.
  wire        buffer_closing = fill[7] | (fill == 8'd127 & record_push);
  wire [10:0] count_next     = list_count + (append ? {6'd0, take_count} : 11'd0);

  // the up-chain stages keep copies of this register beside them
  assign up_hold_next = (buffer_closing & ~list_full) | scroll_hold;

  always @(posedge clk) begin
    if (rst)
      up_hold <= 1'b0;
    else
      up_hold <= up_hold_next;
  end

  // two beats waiting for the write channel
  reg         armed;
  reg [3:0]   end_count;
  reg [127:0] beat_first;
  reg [127:0] beat_second;

  wire write_accept = write_valid & write_ready;

  assign armed_end   = armed & end_count == 4'd8 & buffer_empty & ~current_valid;
  assign write_valid = beat_count != 2'd0;
  assign write_data  = beat_first;

  wire [127:0] beat_out = {pack[7], pack[6], pack[5], pack[4], pack[3], pack[2], pack[1], pack[0]};

  always @(posedge clk) begin
    if (carve_start)
      write_addr <= list_base;
    else if (write_accept)
      write_addr <= write_addr + 28'd1;
  end

  always @(posedge clk) begin
    if (transfer & (beat_count == 2'd0 | (beat_count == 2'd1 & write_accept)))
      beat_first <= beat_out;
    else if (write_accept)
      beat_first <= beat_second;
  end

  always @(posedge clk) begin
    if (transfer)
      beat_second <= beat_out;
  end

  always @(posedge clk) begin
    if (rst | carve_start) begin
      pack_count <= 5'd0;
      beat_count <= 2'd0;
    end else begin
      if (transfer & ~transfer_full)
        pack_count <= 5'd0;
      else
        pack_count <= pack_base + (append ? take_count : 5'd0);
      beat_count <= beat_count + {1'b0, transfer} - {1'b0, write_accept};
    end
  end

  // frame-done
  wire drained = armed_end & pack_count == 5'd0 & beat_count == 2'd0 & writes_idle;

  always @(posedge clk) begin
    if (rst) begin
      armed         <= 1'b0;
      end_count     <= 4'd0;
      list_count    <= 11'd0;
      list_overflow <= 1'b0;
      frame_done    <= 1'b0;
    end else if (carve_start) begin
      armed         <= 1'b1;
      end_count     <= 4'd0;
      list_count    <= 11'd0;
      list_overflow <= 1'b0;
      frame_done    <= 1'b0;
    end else begin
      if (take_end)
        end_count <= end_count + 4'd1;
      list_count <= count_next;
      if ((current_valid & list_full & current_mask != 16'd0) | (append & size_capped & fits) |
          (take_record & list_full & chain_data[15:0] != 16'd0))
        list_overflow <= 1'b1;
      frame_done <= drained;
      if (drained)
        armed <= 1'b0;
    end
  end

endmodule
