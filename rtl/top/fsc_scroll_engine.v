module fsc_scroll_engine (
  input  wire         clk,
  input  wire         rst,
  input  wire         start,
  input  wire [2:0]   scroll_mode,
  input  wire [27:0]  evict_base,
  input  wire [23:0]  fill_base,
  input  wire [5:0]   origin_x,
  input  wire [5:0]   origin_y,
  output reg          done,
  output reg          done_axis,
  output reg          done_minus,
  output wire         cmd_valid,
  output wire [2:0]   cmd_op,
  output wire [2:0]   cmd_slice,
  output wire [8:0]   cmd_addr,
  output wire [127:0] cmd_data,
  input  wire         cmd_grant,
  input  wire         word_valid,
  input  wire [11:0]  word_tag,
  input  wire [127:0] word_data,
  output wire         word_hold,
  output wire         evict_valid,
  output reg  [27:0]  evict_addr,
  output reg  [127:0] evict_data,
  input  wire         evict_ready,
  input  wire         evict_response,
  output wire         fill_valid,
  output wire [27:0]  fill_addr,
  input  wire         fill_ready,
  input  wire         fill_beat_valid,
  input  wire [127:0] fill_beat_data);

  localparam OP_READ  = 3'd3;
  localparam OP_WRITE = 3'd4;

  localparam IDLE      = 3'd0;
  localparam EVICT     = 3'd1;
  localparam FILL_READ = 3'd2;
  localparam FILL_ZERO = 3'd3;
  localparam FINISH    = 3'd4;

  reg [2:0]  state;
  reg        axis;
  reg        minus;
  reg        zero_fill;
  reg [27:0] evict_start;
  reg [23:0] fill_next;
  reg [6:0]  issued;
  reg [3:0]  outstanding;
  reg [6:0]  responses;
  reg [2:0]  bursts;
  reg [6:0]  filled;
  reg        buffer_valid;

  always @(posedge clk) begin
    if (start) begin
      axis        <= scroll_mode[0];
      minus       <= scroll_mode[1];
      zero_fill   <= scroll_mode[2];
      evict_start <= evict_base;
    end
  end

  // fill bursts of sixteen beats, each 256 bytes above the last
  always @(posedge clk) begin
    if (start)
      fill_next <= fill_base;
    else if (fill_valid & fill_ready)
      fill_next <= fill_next + 24'd1;
  end

  // leaving plane or row
  wire [5:0] origin_along = axis ? origin_y : origin_x;
  wire [5:0] origin_other = axis ? origin_x : origin_y;
  wire [5:0] leaving      = minus ? origin_along - 6'd1 : origin_along;

  // addressed column
  wire [5:0]  read_other   = issued[5:0];
  wire [5:0]  write_other  = filled[5:0] + origin_other;
  wire [5:0]  other        = state == EVICT ? read_other : write_other;
  wire [11:0] column       = axis ? {other, leaving} : {leaving, other};

  wire read_request  = state == EVICT & ~issued[6] & outstanding != 4'd8;
  wire write_request = (state == FILL_READ & fill_beat_valid) | (state == FILL_ZERO & ~filled[6]);

  assign cmd_valid = read_request | write_request;
  assign cmd_op    = state == EVICT ? OP_READ : OP_WRITE;
  assign cmd_slice = column[11:9];
  assign cmd_addr  = column[8:0];
  assign cmd_data  = state == FILL_READ ? fill_beat_data : 128'd0;

  wire read_sent  = read_request & cmd_grant;
  wire write_sent = write_request & cmd_grant;

  // The eviction buffer holds one word, and up_hold stops the chain while it is full.
  wire [5:0] word_other = axis ? word_tag[11:6] : word_tag[5:0];
  wire       evict_sent = evict_valid & evict_ready;

  assign evict_valid = buffer_valid;
  assign word_hold   = (buffer_valid & ~evict_sent) | word_valid;

  always @(posedge clk) begin
    if (rst)
      buffer_valid <= 1'b0;
    else
      buffer_valid <= word_hold;
  end

  always @(posedge clk) begin
    if (word_valid) begin
      evict_addr <= evict_start + {22'd0, word_other - origin_other};
      evict_data <= word_data;
    end
  end

  assign fill_valid = state == FILL_READ & bursts != 3'd4;
  assign fill_addr  = {fill_next, 4'd0};

  always @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      issued      <= 7'd0;
      outstanding <= 4'd0;
      responses   <= 7'd0;
      bursts      <= 3'd0;
      filled      <= 7'd0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          issued      <= 7'd0;
          outstanding <= 4'd0;
          responses   <= 7'd0;
          bursts      <= 3'd0;
          filled      <= 7'd0;
          if (start)
            state <= EVICT;
        end
        EVICT: begin
          if (read_sent)
            issued <= issued + 7'd1;
          outstanding <= outstanding + {3'd0, read_sent} - {3'd0, word_valid};
          if (evict_response)
            responses <= responses + 7'd1;
          if (responses == 7'd64)
            state <= zero_fill ? FILL_ZERO : FILL_READ;
        end
        FILL_READ: begin
          if (fill_valid & fill_ready)
            bursts <= bursts + 3'd1;
          if (write_sent)
            filled <= filled + 7'd1;
          if (filled == 7'd64)
            state <= FINISH;
        end
        FILL_ZERO: begin
          if (write_sent)
            filled <= filled + 7'd1;
          if (filled == 7'd64)
            state <= FINISH;
        end
        default: begin
          done       <= 1'b1;
          done_axis  <= axis;
          done_minus <= minus;
          state      <= IDLE;
        end
      endcase
    end
  end

endmodule
