`timescale 1ns/1ps

module fsc_depth_source
  import fsc_bench_pkg::*;
(
  input  logic        clk,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tuser,
  output logic        tlast,
  input  logic        tready
);

  depth_beat_t beats [$];
  longint      accepted = 0;
  int          errors = 0;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tuser = 1'b0;
    tlast = 1'b0;
  end

  function automatic void push(bit [63:0] data, bit user, bit last, int gap = 0);
    beats.push_back('{data, user, last, gap});
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

  // inputs change on the falling edge, and take_next tells the monitors that
  // the beat on the port is taken at the next rising edge
  bit take_next = 0;

  initial begin
    logic ready;
    forever begin
      @(negedge clk);
      if (take_next) begin
        void'(beats.pop_front());
        accepted++;
      end
      ready = tready;
      if (tvalid === 1'b1 && ready !== 1'b0 && ready !== 1'b1) begin
        $display("ERROR: depth_tready unknown while a beat is offered at %0.3f ns", $realtime);
        errors++;
      end
      if (tvalid === 1'b1 && !take_next) begin
        // held until accepted
      end else if (beats.size() > 0 && beats[0].gap > 0) begin
        beats[0].gap--;
        tvalid = 1'b0;
        tdata = {$urandom, $urandom};
      end else if (beats.size() > 0) begin
        tvalid = 1'b1;
        tdata = beats[0].data;
        tuser = beats[0].user;
        tlast = beats[0].last;
      end else begin
        tvalid = 1'b0;
        tuser = 1'b0;
        tlast = 1'b0;
      end
      take_next = (tvalid === 1'b1) && (ready === 1'b1);
    end
  end

endmodule
