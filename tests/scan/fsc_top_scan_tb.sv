`timescale 1ns/1ps

module fsc_top_scan_tb;

  `include "chains.svh"

  localparam int HCLK_CHAIN = 35;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  // every chain takes a pattern longer than the longest chain
  localparam int PATTERN = longest_chain() + 256;

  // both clocks at the shift period. hclk is offset by a quarter period, since the two are asynchronous
  reg clk = 1'b0;
  reg hclk = 1'b0;
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 hclk = ~hclk;
  end

  // test_mode takes both resets straight from the pins, so they are held inactive for the whole shift
  reg rst_n = 1'b1;
  reg hresetn = 1'b1;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  fsc_top dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .test_mode(test_mode),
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

  // a clock that stops would leave the shift waiting for ever
  initial begin
    #((longest_chain() + PATTERN) * 20ns);
    $display("SCAN FAIL");
    $fatal(1, "the shift did not finish within twice its length");
  end

  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_miss [CHAINS];
  int checked [CHAINS];

  // bit k enters at edge k and shows at scan_out just before edge k + length
  task automatic shift(input bit on_hclk);
    for (int edge_index = 0; edge_index < longest_chain() + PATTERN; edge_index++) begin
      if (on_hclk) @(negedge hclk);
      else @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        if ((chain == HCLK_CHAIN) != on_hclk) continue;
        scan_in[chain] = edge_index < PATTERN ? pattern[chain][edge_index] : 1'b0;
        entered = edge_index - CHAIN_LENGTH[chain];
        if (entered >= 0 && entered < PATTERN) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) unknowns[chain]++;
          if (scan_out[chain] !== (pattern[chain][entered] ^ CHAIN_INVERT[chain])) begin
            if (first_miss[chain] < 0) first_miss[chain] = entered;
            mismatches[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_miss[chain] = -1;
      checked[chain] = 0;
    end

    fork
      shift(1'b0);
      shift(1'b1);
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit good = mismatches[chain] == 0 && checked[chain] == PATTERN;
      if (!good) failed++;
      $display("scan: chain %0d on %s, %0d flops, scan_out %s, %0d bits, %0d wrong (%0d X)%s",
               chain, chain == HCLK_CHAIN ? "hclk" : "clk", CHAIN_LENGTH[chain],
               CHAIN_INVERT[chain] ? "inverted" : "true", checked[chain], mismatches[chain], unknowns[chain],
               good ? ", pass" : $sformatf(", first at bit %0d, fail", first_miss[chain]));
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift failed on %0d chains", failed);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
