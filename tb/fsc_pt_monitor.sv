`timescale 1ns/1ps

module fsc_pt_monitor (
  input  logic         clk,
  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  input  logic [15:0]  pt_in_sb,
  input  logic [3:0]   pt_in_credit,
  input  logic [511:0] pt_out_data,
  input  logic         pt_out_valid,
  input  logic [15:0]  pt_out_sb,
  input  logic [3:0]   pt_out_credit
);

  typedef struct {
    bit [511:0] data;
    bit [15:0]  sb;
    longint     cycle;
  } flit_t;

  bit     enable = 0;
  longint cycle = 0;
  flit_t  flits [$];
  longint credits [4][$];
  longint flits_seen = 0;
  longint credits_seen = 0;
  int     max_latency = 0;
  int     min_latency = 1000;
  int     errors = 0;

  // entries at the rising edge that takes them, exits while they are on the port
  always @(posedge clk) begin
    if (enable) begin
      if (pt_in_valid === 1'b1) flits.push_back('{pt_in_data, pt_in_sb, cycle});
      for (int k = 0; k < 4; k++) if (pt_out_credit[k] === 1'b1) credits[k].push_back(cycle);
    end
    cycle++;
  end

  function automatic void note_latency(int latency);
    if (latency > max_latency) max_latency = latency;
    if (latency < min_latency) min_latency = latency;
  endfunction

  function automatic bit empty();
    if (flits.size() != 0) return 0;
    foreach (credits[k]) if (credits[k].size() != 0) return 0;
    return 1;
  endfunction

  always @(negedge clk) begin
    if (enable) begin
      if (pt_out_valid === 1'b1) begin
        if (flits.size() == 0) begin
          $display("ERROR: pass-through flit at the exit with none sent at %0.3f ns", $realtime);
          errors++;
        end else begin
          flits_seen++;
          note_latency(int'(cycle - flits[0].cycle));
          if (cycle - flits[0].cycle != 2) begin
            $display("ERROR: pass-through flit took %0d cycles at %0.3f ns", cycle - flits[0].cycle, $realtime);
            errors++;
          end
          if (pt_out_data !== flits[0].data || pt_out_sb !== flits[0].sb) begin
            $display("ERROR: pass-through flit changed: sb %h expected %h at %0.3f ns",
                     pt_out_sb, flits[0].sb, $realtime);
            errors++;
          end
          void'(flits.pop_front());
        end
      end else if (pt_out_valid !== 1'b0) begin
        $display("ERROR: pt_out_valid unknown at %0.3f ns", $realtime);
        errors++;
      end
      if (flits.size() > 0 && cycle - flits[0].cycle > 2) begin
        $display("ERROR: pass-through flit sent in cycle %0d lost", flits[0].cycle);
        errors++;
        void'(flits.pop_front());
      end
      for (int k = 0; k < 4; k++) begin
        if (pt_in_credit[k] === 1'b1) begin
          if (credits[k].size() == 0) begin
            $display("ERROR: credit %0d at the entry with none returned at %0.3f ns", k, $realtime);
            errors++;
          end else begin
            credits_seen++;
            if (cycle - credits[k][0] != 2) begin
              $display("ERROR: credit %0d took %0d cycles at %0.3f ns", k, cycle - credits[k][0], $realtime);
              errors++;
            end
            void'(credits[k].pop_front());
          end
        end else if (pt_in_credit[k] !== 1'b0) begin
          $display("ERROR: pt_in_credit[%0d] unknown at %0.3f ns", k, $realtime);
          errors++;
        end
        if (credits[k].size() > 0 && cycle - credits[k][0] > 2) begin
          $display("ERROR: credit %0d returned in cycle %0d lost", k, credits[k][0]);
          errors++;
          void'(credits[k].pop_front());
        end
      end
    end
  end

endmodule
