`timescale 1ns/1ps

module fsc_pt_isp (
  input  logic         clk,
  output logic [511:0] pt_in_data,
  output logic         pt_in_valid,
  output logic [15:0]  pt_in_sb,
  input  logic [3:0]   pt_in_credit
);

  bit     active = 0;
  int     send_pct = 60;
  int     credit_init = 4;
  int     credits [4] = '{4, 4, 4, 4};
  longint sent = 0;
  longint returned = 0;
  int     errors = 0;

  initial begin
    pt_in_data = '0;
    pt_in_valid = 1'b0;
    pt_in_sb = '0;
  end

  function automatic bit idle();
    foreach (credits[k]) if (credits[k] != credit_init) return 0;
    return 1;
  endfunction

  initial begin
    logic [3:0] credit;
    int vc, start;
    forever begin
      @(negedge clk);
      credit = pt_in_credit;
      if (active) begin
        for (int k = 0; k < 4; k++) begin
          if (credit[k] === 1'b1) begin
            credits[k]++;
            returned++;
            if (credits[k] > credit_init) begin
              $display("ERROR: isp credit %0d returned more often than taken at %0.3f ns", k, $realtime);
              errors++;
            end
          end else if (credit[k] !== 1'b0) begin
            $display("ERROR: pt_in_credit[%0d] unknown at %0.3f ns", k, $realtime);
            errors++;
          end
        end
      end
      vc = -1;
      if (active && $urandom_range(99) < send_pct) begin
        start = $urandom_range(3);
        for (int i = 0; i < 4; i++)
          if (vc < 0 && credits[(start + i) % 4] > 0) vc = (start + i) % 4;
      end
      if (vc >= 0) begin
        credits[vc]--;
        sent++;
        pt_in_valid = 1'b1;
        pt_in_sb = {14'($urandom), 2'(vc)};
        pt_in_data = {16{$urandom}};
      end else begin
        pt_in_valid = 1'b0;
        pt_in_sb = 16'($urandom);
        pt_in_data = {16{$urandom}};
      end
    end
  end

endmodule
