module fsc_gather #(
  parameter POINTER_WIDTH = 4) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         carve_start,
  input  wire [15:0]  margin,
  input  wire [1:0]   request_valid,
  input  wire [1:0]   request_inside,
  input  wire [11:0]  request_u,
  input  wire [11:0]  request_v,
  input  wire [43:0]  request_w,
  input  wire [1:0]   column_ready,
  input  wire         reserve_ok,
  output wire [1:0]   request_taken,
  output wire [1:0]   column_start,
  input  wire         frame_write_valid,
  input  wire [1:0]   frame_write_bank,
  input  wire [7:0]   frame_write_address,
  output wire [3:0]   bank_enable,
  output wire [3:0]   bank_write,
  output wire [31:0]  bank_address,
  input  wire [255:0] bank_read_data,
  output reg  [1:0]   event_valid,
  output reg  [1:0]   event_hit,
  output reg  [1:0]   event_miss);

  localparam ENTRY = 35;

  // issue order, for the age of the two heads
  reg [6:0] stamp;

  always @(posedge clk) begin
    if (rst)
      stamp <= 7'd0;
    else
      stamp <= stamp + 7'd1;
  end

  wire [1:0]  head_valid;
  wire [1:0]  head_read;
  wire [3:0]  head_bank;
  wire [15:0] head_address;
  wire [13:0] head_stamp;
  wire [1:0]  candidate;
  wire [1:0]  pop;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_lane
      wire [5:0]       u = request_u[6*b +: 6];
      wire [5:0]       v = request_v[6*b +: 6];
      wire [21:0]      w = request_w[22*b +: 22];
      wire [ENTRY-1:0] head;

      fsc_request_fifo #(
        .WIDTH         (ENTRY),
        .POINTER_WIDTH (POINTER_WIDTH)) u_fifo (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .push       (request_valid[b]),
        .push_data  ({stamp, request_inside[b], v[0], u[2], v[5:1], u[5:3], u[1:0], w[21:8], w[7:0] == 8'd0}),
        .pop        (pop[b]),
        .head_valid (head_valid[b]),
        .head_data  (head));

      assign head_stamp[7*b +: 7]   = head[34:28];
      assign head_read[b]           = head[27];
      assign head_bank[2*b +: 2]    = head[26:25];
      assign head_address[8*b +: 8] = head[24:17];

      // the first voxel of a column needs its column word fetched and a queue slot for its record
      reg [3:0] z;

      always @(posedge clk) begin
        if (rst | carve_start)
          z <= 4'd0;
        else if (pop[b])
          z <= z + 4'd1;
      end

      wire first      = z == 4'd0;
      wire bank_taken = head_read[b] & frame_write_valid & frame_write_bank == head[26:25];

      assign candidate[b]    = head_valid[b] & ~bank_taken & (~first | column_ready[b] & reserve_ok);
      assign column_start[b] = pop[b] & first;

      // depth bounds during the read
      reg        s1_valid;
      reg        s1_read;
      reg [1:0]  s1_bank;
      reg [1:0]  s1_slot;
      reg [13:0] s1_wq;
      reg        s1_wz;

      always @(posedge clk) begin
        if (rst)
          s1_valid <= 1'b0;
        else
          s1_valid <= pop[b];
      end

      always @(posedge clk) begin
        s1_read <= head[27];
        s1_bank <= head[26:25];
        s1_slot <= head[16:15];
        s1_wq   <= head[14:1];
        s1_wz   <= head[0];
      end

      // with wq = W >> 8, W < D - G exactly when wq + margin < d, and W <= D + G exactly when wq - margin + (W[7:0] != 0) <= d
      reg        s2_valid;
      reg        s2_read;
      reg [1:0]  s2_bank;
      reg [1:0]  s2_slot;
      reg [16:0] s2_miss_bound;
      reg [17:0] s2_hit_bound;

      always @(posedge clk) begin
        if (rst)
          s2_valid <= 1'b0;
        else
          s2_valid <= s1_valid;
      end

      always @(posedge clk) begin
        s2_read       <= s1_read;
        s2_bank       <= s1_bank;
        s2_slot       <= s1_slot;
        s2_miss_bound <= {3'd0, s1_wq} + {1'b0, margin};
        s2_hit_bound  <= {4'd0, s1_wq} - {2'd0, margin} + {17'd0, ~s1_wz};
      end

      // event from the depth
      wire [63:0] word  = bank_read_data[64*s2_bank +: 64];
      wire [15:0] depth = word[16*s2_slot +: 16];
      wire        measured = s2_read & depth != 16'd0;
      wire        miss  = s2_miss_bound < {1'b0, depth};
      wire        below = $signed(s2_hit_bound) <= $signed({2'b00, depth});

      always @(posedge clk) begin
        if (rst) begin
          event_valid[b] <= 1'b0;
          event_hit[b]   <= 1'b0;
          event_miss[b]  <= 1'b0;
        end else begin
          event_valid[b] <= s2_valid;
          event_hit[b]   <= s2_valid & measured & ~miss & below;
          event_miss[b]  <= s2_valid & measured & miss;
        end
      end
    end
  endgenerate

  // a word wanted by both lanes is read once, and of two words in one bank the older request goes first
  wire [6:0] age_difference = head_stamp[13:7] - head_stamp[6:0];
  wire       lane0_first    = ~age_difference[6];
  wire       bank_conflict  = candidate[0] & candidate[1] & head_read[0] & head_read[1] &
                              head_bank[1:0] == head_bank[3:2] & head_address[7:0] != head_address[15:8];

  assign pop[0] = candidate[0] & ~(bank_conflict & ~lane0_first);
  assign pop[1] = candidate[1] & ~(bank_conflict & lane0_first);

  assign request_taken = pop;

  // frame banks, with the beat write ahead of the reads
  wire [1:0] read = pop & head_read;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      wire read0 = read[0] & head_bank[1:0] == k;
      wire read1 = read[1] & head_bank[3:2] == k;
      wire write = frame_write_valid & frame_write_bank == k;

      assign bank_enable[k]         = write | read0 | read1;
      assign bank_write[k]          = write;
      assign bank_address[8*k +: 8] = write ? frame_write_address : read0 ? head_address[7:0] : head_address[15:8];
    end
  endgenerate

endmodule
