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
  output reg  [127:0] write_data,
  input  wire         write_ready,
  input  wire         writes_idle,
  output reg          frame_done,
  output reg  [10:0]  list_count,
  output reg          list_overflow);

  localparam ENTRIES = 32;
  localparam KIND_COLUMN = 2'd0;
  localparam KIND_RECORD = 2'd1;
  localparam KIND_END    = 2'd2;

  genvar e;

  function at_most_one;
    input [15:0] bits;
    reg [15:0] any;
    reg [15:0] many;
    integer width;
    integer i;
    begin
      any  = bits;
      many = 16'd0;
      for (width = 8; width >= 1; width = width / 2) begin
        for (i = 0; i < width; i = i + 1) begin
          many[i] = many[2*i] | many[2*i+1] | (any[2*i] & any[2*i+1]);
          any[i]  = any[2*i] | any[2*i+1];
        end
      end
      at_most_one = ~many[0];
    end
  endfunction

  function at_most_two;
    input [15:0] bits;
    reg [15:0] rest;
    begin
      rest        = bits & (bits - 16'd1);
      at_most_two = at_most_one(rest);
    end
  endfunction

  // words leaving stage 0
  wire take        = chain_valid & ~up_hold;
  wire take_record = take & chain_kind == KIND_RECORD;
  wire take_end    = take & chain_kind == KIND_END;
  wire list_full   = list_count[10];
  wire record_push = take_record & ~list_full;

  assign word_valid = take & chain_kind == KIND_COLUMN;

  // record buffer
  reg [4:0] write_pointer;
  reg [4:0] read_pointer;
  reg [5:0] fill;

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

  // expansion, lowest z first, up to two indices a cycle
  reg        current_valid;
  reg        current_single;
  reg        current_double;
  reg [11:0] current_tag;
  reg [15:0] current_mask;
  reg [3:0]  lowest_z;
  reg [3:0]  second_z;
  reg [3:0]  pack_count;
  reg [127:0] pack_data;
  reg        beat_full;

  integer z;

  wire [15:0] remaining_mask = current_mask & (current_mask - 16'd1);
  wire [15:0] after_two      = remaining_mask & (remaining_mask - 16'd1);

  always @(*) begin
    lowest_z = 4'd0;
    second_z = 4'd0;
    for (z = 15; z >= 0; z = z - 1) begin
      if (current_mask[z])
        lowest_z = z[3:0];
      if (remaining_mask[z])
        second_z = z[3:0];
    end
  end

  wire        mask_empty     = current_mask == 16'd0;
  wire        pack_full      = pack_count[3];
  wire        emit           = current_valid & ~mask_empty & ~list_full & ~pack_full;
  wire        emit_two       = emit & ~current_single & (pack_count != 4'd7) & (list_count != 11'd1023);
  wire        current_finish = current_valid & (mask_empty | list_full | (emit & (emit_two ? current_double : current_single)));
  wire        buffer_empty   = fill == 6'd0;
  wire        pop            = ~buffer_empty & (~current_valid | current_finish);
  wire [5:0]  xw             = current_tag[11:6] - origin_x;
  wire [5:0]  yw             = current_tag[5:0] - origin_y;
  wire [15:0] first_index    = {xw, yw, lowest_z};
  wire [15:0] second_index   = {xw, yw, second_z};
  wire [15:0] next_mask      = emit_two ? after_two : remaining_mask;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      fill          <= 6'd0;
      current_valid <= 1'b0;
    end else begin
      if (record_push)
        write_pointer <= write_pointer + 5'd1;
      if (pop)
        read_pointer <= read_pointer + 5'd1;
      fill <= fill + {5'd0, record_push} - {5'd0, pop};
      if (pop)
        current_valid <= 1'b1;
      else if (current_finish)
        current_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      current_tag    <= head[27:16];
      current_mask   <= head[15:0];
      current_single <= at_most_one(head[15:0]);
      current_double <= at_most_two(head[15:0]);
    end else if (emit) begin
      current_mask   <= next_mask;
      current_single <= at_most_one(next_mask);
      current_double <= at_most_two(next_mask);
    end
  end

  // The hold ignores this cycle's pop and the list filling up in this cycle,
  // which keeps the expansion logic off its run across the row to the stages
  // and costs at most a cycle of hold.
  wire        buffer_closing = fill[5] | (fill == 6'd31 & record_push);
  wire [10:0] count_next     = list_count + {9'd0, emit_two, emit & ~emit_two};

  // the up-chain stages keep copies of this register beside them
  assign up_hold_next = (buffer_closing & ~list_full) | scroll_hold;

  always @(posedge clk) begin
    if (rst)
      up_hold <= 1'b0;
    else
      up_hold <= up_hold_next;
  end

  // beat packing, eight indices to a beat, and one beat waiting for the write channel
  reg       armed;
  reg [3:0] end_count;

  wire write_accept = write_valid & write_ready;
  wire drained      = armed & end_count == 4'd8 & buffer_empty & ~current_valid;
  wire transfer     = ~beat_full & (pack_full | (drained & pack_count != 4'd0));

  assign write_valid = beat_full;

  always @(posedge clk) begin
    if (carve_start)
      write_addr <= list_base;
    else if (write_accept)
      write_addr <= write_addr + 28'd1;
  end

  always @(posedge clk) begin
    if (transfer)
      write_data <= pack_data;
  end

  // one register a slot, so that no slot is addressed by a computed part-select
  genvar slot;

  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
      wire first_here  = emit & pack_count[2:0] == slot;
      wire second_here = emit_two & pack_count[2:0] == slot - 1;

      always @(posedge clk) begin
        if (rst | carve_start | transfer)
          pack_data[16*slot +: 16] <= 16'hffff;
        else if (first_here)
          pack_data[16*slot +: 16] <= first_index;
        else if (second_here)
          pack_data[16*slot +: 16] <= second_index;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst | carve_start) begin
      pack_count <= 4'd0;
      beat_full  <= 1'b0;
    end else begin
      if (transfer)
        pack_count <= 4'd0;
      else if (emit)
        pack_count <= pack_count + {2'd0, emit_two, ~emit_two};
      if (transfer)
        beat_full <= 1'b1;
      else if (write_accept)
        beat_full <= 1'b0;
    end
  end

  // frame-done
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
      if ((current_valid & list_full & ~mask_empty) | (take_record & list_full & chain_data[15:0] != 16'd0))
        list_overflow <= 1'b1;
      frame_done <= drained & pack_count == 4'd0 & ~beat_full & writes_idle;
      if (drained & pack_count == 4'd0 & ~beat_full & writes_idle)
        armed <= 1'b0;
    end
  end

endmodule
