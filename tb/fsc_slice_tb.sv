`timescale 1ns/1ps

module fsc_slice_tb;

  localparam bit [2:0] OP_CFG   = 3'd1;
  localparam bit [2:0] OP_CARVE = 3'd2;
  localparam bit [2:0] OP_READ  = 3'd3;
  localparam int       TIMEOUT  = 20000;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // ports
  logic         dn_beat_valid;
  logic [9:0]   dn_beat_index;
  logic [63:0]  dn_beat_data;
  logic         dn_cmd_valid;
  logic [2:0]   dn_cmd_op;
  logic [2:0]   dn_cmd_slice;
  logic         dn_cmd_all;
  logic [8:0]   dn_cmd_addr;
  logic [127:0] dn_cmd_data;
  logic         up_valid;
  logic [1:0]   up_kind;
  logic [11:0]  up_tag;
  logic [127:0] up_data;
  logic         st_ready;
  logic         st_done;
  logic [3:0]   scan_out;

  fsc_slice dut (
    .clk           (clk),
    .rst           (rst),
    .slice_id      (3'd5),
    .dn_beat_valid (dn_beat_valid),
    .dn_beat_index (dn_beat_index),
    .dn_beat_data  (dn_beat_data),
    .dn_cmd_valid  (dn_cmd_valid),
    .dn_cmd_op     (dn_cmd_op),
    .dn_cmd_slice  (dn_cmd_slice),
    .dn_cmd_all    (dn_cmd_all),
    .dn_cmd_addr   (dn_cmd_addr),
    .dn_cmd_data   (dn_cmd_data),
    .up_valid      (up_valid),
    .up_kind       (up_kind),
    .up_tag        (up_tag),
    .up_data       (up_data),
    .up_taken      (up_valid),
    .up_hold       (1'b0),
    .st_ready      (st_ready),
    .st_done       (st_done),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out));

  // up words as they leave the slice
  typedef struct packed {
    logic [1:0]   kind;
    logic [11:0]  tag;
    logic [127:0] data;
  } up_word_t;

  up_word_t up_words [$];

  always @(posedge clk)
    if (up_valid)
      up_words.push_back({up_kind, up_tag, up_data});

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  task automatic command(bit [2:0] op, bit [8:0] addr, bit [127:0] data);
    @(negedge clk);
    dn_cmd_valid = 1'b1;
    dn_cmd_op    = op;
    dn_cmd_slice = 3'd0;
    dn_cmd_all   = 1'b1;
    dn_cmd_addr  = addr;
    dn_cmd_data  = data;
    @(negedge clk);
    dn_cmd_valid = 1'b0;
    dn_cmd_op    = 3'd0;
  endtask

  task automatic wait_for(ref logic signal, input string what);
    int cycles = 0;
    while (signal !== 1'b1) begin
      @(posedge clk);
      if (++cycles == TIMEOUT) begin
        fail($sformatf("no %s after %0d cycles", what, TIMEOUT));
        return;
      end
    end
  endtask

  // every voxel sees the depth of pixel (0, 0) at W = 1,010 mm, inside a margin of 20 mm
  // around 1,000 mm, so one hit with a set threshold of 1 makes it occupied
  localparam bit [15:0]  DEPTH    = 16'd1000;
  localparam bit [31:0]  W_FIXED  = 32'd1010 * 256;
  localparam bit [127:0] SETTINGS = 128'd20 | 128'd1 << 16 | 128'd7 << 20 | 128'd7 << 24;
  localparam bit [7:0]   HIT_ONCE = 8'h41;

  bit [8:0] columns [4] = '{9'd0, 9'd1, 9'd256, 9'd511};

  task automatic test_config_order();
    // settings first, then the three matrix rows
    command(OP_CFG, 9'd3, SETTINGS);
    command(OP_CFG, 9'd0, '0);
    command(OP_CFG, 9'd1, '0);
    command(OP_CFG, 9'd2, {W_FIXED, 96'd0});

    command(OP_CARVE, 9'd0, '0);
    wait_for(st_done, "st_done");
    repeat (4) @(posedge clk);
    if (up_words.size() != 1 || up_words[0].kind != 2'd2)
      fail($sformatf("carve gave %0d up words, expected the end word alone", up_words.size()));
    up_words.delete();

    // one column of each lane and both ends of the slice
    foreach (columns[i]) begin
      command(OP_READ, columns[i], '0);
      repeat (8) @(posedge clk);
      if (up_words.size() != 1) begin
        fail($sformatf("READ of column %0d gave %0d up words", columns[i], up_words.size()));
      end else if (up_words[0].kind != 2'd0 || up_words[0].tag != {3'd5, columns[i]}) begin
        fail($sformatf("READ of column %0d gave kind %0d tag %h", columns[i], up_words[0].kind,
                       up_words[0].tag));
      end else if (up_words[0].data != {16{HIT_ONCE}}) begin
        fail($sformatf("column %0d reads %h, expected every voxel %h", columns[i], up_words[0].data,
                       HIT_ONCE));
      end
      up_words.delete();
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "config_order";

    dn_beat_valid = 1'b0;
    dn_beat_index = '0;
    dn_beat_data  = '0;
    dn_cmd_valid  = 1'b0;
    dn_cmd_op     = '0;
    dn_cmd_slice  = '0;
    dn_cmd_all    = 1'b0;
    dn_cmd_addr   = '0;
    dn_cmd_data   = '0;

    rst = 1'b1;
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    wait_for(st_ready, "st_ready");

    // beat 0 holds pixels 0 to 3 of row 0
    @(negedge clk);
    dn_beat_valid = 1'b1;
    dn_beat_data  = {48'd0, DEPTH};
    @(negedge clk);
    dn_beat_valid = 1'b0;
    repeat (4) @(posedge clk);

    case (test)
      "config_order": test_config_order();
      default: fail({"unknown test ", test});
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
