`timescale 1ns/1ps

module fsc_pt_npu (
  input  logic         clk,
  input  logic [511:0] pt_out_data,
  input  logic         pt_out_valid,
  input  logic [15:0]  pt_out_sb,
  output logic [3:0]   pt_out_credit
);

  bit     active = 0;
  longint received = 0;
  longint cycle = 0;
  longint due [4][$];

  initial pt_out_credit = '0;

  function automatic bit idle();
    foreach (due[k]) if (due[k].size() != 0) return 0;
    return 1;
  endfunction

  initial begin
    int vc;
    forever begin
      @(negedge clk);
      cycle++;
      if (active && pt_out_valid === 1'b1) begin
        vc = int'(pt_out_sb[1:0]);
        received++;
        due[vc].push_back(cycle + longint'($urandom_range(4)));
      end
      for (int k = 0; k < 4; k++) begin
        if (active && due[k].size() > 0 && due[k][0] <= cycle) begin
          pt_out_credit[k] = 1'b1;
          void'(due[k].pop_front());
        end else begin
          pt_out_credit[k] = 1'b0;
        end
      end
    end
  end

endmodule
