module fsc_up_port (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [2:0]   slice_id,
  input  wire [1:0]   result_valid,
  input  wire [23:0]  result_tag,
  input  wire [255:0] result_data,
  input  wire [1:0]   record_valid,
  input  wire [23:0]  record_tag,
  input  wire [31:0]  record_mask,
  output wire [1:0]   record_taken,
  input  wire         end_request,
  output wire         end_queued,
  input  wire [1:0]   column_start,
  input  wire [1:0]   column_release,
  output wire         reserve_ok,
  input  wire         up_taken,
  input  wire         up_hold,
  output wire         up_valid,
  output reg  [1:0]   up_kind,
  output reg  [11:0]  up_tag,
  output reg  [127:0] up_data);

  localparam WORD = 142;

  reg        hold;
  reg        head_valid;
  reg [3:0]  write_pointer;
  reg [3:0]  read_pointer;
  reg [3:0]  buffer_count;
  reg [4:0]  total;
  reg [2:0]  reserved;

  // one word enters per cycle, a column read ahead of a record and a record ahead of the end word
  wire any_result = |result_valid;
  wire any_record = |record_valid;

  assign record_taken[0] = ~any_result & record_valid[0];
  assign record_taken[1] = ~any_result & ~record_valid[0] & record_valid[1];
  assign end_queued      = ~any_result & ~any_record & end_request & total != 5'd16;

  wire            push = any_result | any_record | end_queued;
  reg  [WORD-1:0] push_word;

  always @(*) begin
    if (result_valid[0])
      push_word = {2'd0, result_tag[11:0], result_data[127:0]};
    else if (result_valid[1])
      push_word = {2'd0, result_tag[23:12], result_data[255:128]};
    else if (record_valid[0])
      push_word = {2'd1, record_tag[11:0], 112'd0, record_mask[15:0]};
    else if (record_valid[1])
      push_word = {2'd1, record_tag[23:12], 112'd0, record_mask[31:16]};
    else
      push_word = {2'd2, slice_id, 9'd0, 128'd0};
  end

  // head register and the fifteen words behind it
  wire pop          = up_taken & up_valid;
  wire head_free    = ~head_valid | pop;
  wire buffer_empty = buffer_count == 4'd0;
  wire from_buffer  = head_free & ~buffer_empty;
  wire direct       = head_free & buffer_empty & push;
  wire buffer_push  = push & ~direct;

  // slot 15 is never read, it only rounds the read mux up to 16
  wire [WORD*16-1:0] buffer;

  assign buffer[WORD*15 +: WORD] = {WORD{1'b0}};

  genvar i;
  generate
    for (i = 0; i < 15; i = i + 1) begin : g_entry
      wire            entry_clk;
      reg [WORD-1:0]  data;

      // the slot at the write pointer also takes a word that goes straight to the head. it is free then,
      // because the buffer is empty, and up_taken stays off the gate enables
      fsc_clock_gate u_gate (
        .clk       (clk),
        .enable    (push & write_pointer == i),
        .scan_en   (scan_en),
        .gated_clk (entry_clk));

      always @(posedge entry_clk)
        data <= push_word;

      assign buffer[WORD*i +: WORD] = data;
    end
  endgenerate

  wire head_clk;

  fsc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (from_buffer | direct),
    .scan_en   (scan_en),
    .gated_clk (head_clk));

  always @(posedge head_clk)
    {up_kind, up_tag, up_data} <= buffer_empty ? push_word : buffer[WORD*read_pointer +: WORD];

  always @(posedge clk) begin
    if (rst) begin
      head_valid    <= 1'b0;
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      buffer_count  <= 4'd0;
      total         <= 5'd0;
    end else begin
      if (from_buffer | direct)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;
      if (buffer_push)
        write_pointer <= write_pointer == 4'd14 ? 4'd0 : write_pointer + 4'd1;
      if (from_buffer)
        read_pointer <= read_pointer == 4'd14 ? 4'd0 : read_pointer + 4'd1;
      buffer_count <= buffer_count + {3'd0, buffer_push} - {3'd0, from_buffer};
      total        <= total + {4'd0, push} - {4'd0, pop};
    end
  end

  // a lane takes a slot at the first voxel of each column and gives it back with the record or without one
  always @(posedge clk) begin
    if (rst)
      reserved <= 3'd0;
    else
      reserved <= reserved + {2'd0, column_start[0]} + {2'd0, column_start[1]}
                           - {2'd0, column_release[0]} - {2'd0, column_release[1]}
                           - {2'd0, record_taken[0]} - {2'd0, record_taken[1]};
  end

  assign reserve_ok = {1'b0, total} + {3'd0, reserved} <= 6'd14;

  always @(posedge clk)
    hold <= up_hold;

  assign up_valid = head_valid & ~hold;

endmodule
