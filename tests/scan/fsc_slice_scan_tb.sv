`timescale 1ns/1ps

module fsc_slice_scan_tb;

  `include "chains.svh"

  // bits checked at each scan_out after its chain has filled
  localparam int PATTERN = 256;

  int longest;
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
  end

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs stay unconnected, since scan_en selects SI in every flop
  fsc_slice dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one pattern a chain, from a shift register of its own seed
  bit [PATTERN-1:0] pattern [CHAINS];
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [15:0] state = 16'hace1 ^ (16'h1f35 * (chain + 1));
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  int mismatches [CHAINS];
  int first_miss [CHAINS];
  int checked [CHAINS];

  // bit k enters at edge k and shows at scan_out just before edge k + length
  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_miss[chain] = -1;
      checked[chain] = 0;
    end
    @(negedge clk);
    for (int edge_index = 0; edge_index < longest + PATTERN; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        scan_in[chain] = edge_index < PATTERN ? pattern[chain][edge_index] : 1'b0;
        entered = edge_index - CHAIN_LENGTH[chain];
        if (entered >= 0 && entered < PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][entered] ^ CHAIN_INVERT[chain])) begin
            if (first_miss[chain] < 0) first_miss[chain] = entered;
            mismatches[chain]++;
          end
        end
      end
      @(negedge clk);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] || checked[chain] != PATTERN) begin
        failed++;
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first at bit %0d (%0d flops, scan_out %s)",
                 chain, mismatches[chain], checked[chain], first_miss[chain], CHAIN_LENGTH[chain],
                 CHAIN_INVERT[chain] ? "inverted" : "true");
      end else begin
        $display("SCAN PASS chain %0d: %0d bits through %0d flops, scan_out %s", chain, checked[chain],
                 CHAIN_LENGTH[chain], CHAIN_INVERT[chain] ? "inverted" : "true");
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) $fatal(1, "scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
