`timescale 1ns/1ps

module fsc_ahb_master
  import fsc_bench_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic        hwrite,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  // queued transfers run back to back, in order
  ahb_op_t     ops [$];
  longint      op_tickets [$];
  ahb_result_t result_of [longint];
  longint      next_ticket = 0;
  longint      done_count = 0;
  int          errors = 0;
  bit          wait_check = 1;

  initial begin
    hsel = 1'b0;
    hwrite = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  // the bus changes on the falling edge, and the state moves one falling edge
  // after the rising edge that it describes
  initial begin
    ahb_op_t a_op, d_op;
    longint a_ticket, d_ticket;
    bit a_busy, d_busy, ready, resp, resp_seen, in_reset, sampled;
    logic [31:0] data;
    int waits;
    a_busy = 0;
    d_busy = 0;
    sampled = 0;
    waits = 0;
    resp_seen = 0;
    forever begin
      @(negedge hclk);
      if (sampled && in_reset) begin
        if (d_busy) result_of[d_ticket] = '{rdata: 0, error: 0, error_first: 0, waits: waits, aborted: 1};
        if (a_busy) result_of[a_ticket] = '{rdata: 0, error: 0, error_first: 0, waits: 0, aborted: 1};
        done_count += longint'(a_busy) + longint'(d_busy);
        a_busy = 0;
        d_busy = 0;
      end else if (sampled && ready) begin
        if (d_busy) begin
          result_of[d_ticket] = '{rdata: d_op.write ? 32'h0 : data, error: resp, error_first: resp_seen,
                                  waits: waits, aborted: 0};
          if (!d_op.write && !resp && $isunknown(data)) begin
            $display("ERROR: ahb read of 0x%03h returned unknown bits %h", d_op.addr, data);
            errors++;
          end
          done_count++;
          d_busy = 0;
        end
        waits = 0;
        resp_seen = 0;
        if (a_busy) begin
          d_op = a_op;
          d_ticket = a_ticket;
          d_busy = 1;
          a_busy = 0;
        end
      end else if (sampled && (a_busy || d_busy)) begin
        waits++;
        if (resp) resp_seen = 1;
      end

      ready = (hreadyout === 1'b1);
      resp = (hresp === 1'b1);
      data = hrdata;
      in_reset = (hresetn !== 1'b1);
      sampled = a_busy || d_busy || ops.size() > 0;
      if (!in_reset && sampled && ($isunknown(hreadyout) || $isunknown(hresp))) begin
        $display("ERROR: ahb hreadyout or hresp unknown at %0.3f ns", $realtime);
        errors++;
      end

      if (d_busy && d_op.write) hwdata = d_op.wdata;
      if (!a_busy && ops.size() > 0) begin
        a_op = ops.pop_front();
        a_ticket = op_tickets.pop_front();
        a_busy = 1;
      end
      if (a_busy) begin
        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = a_op.write;
        haddr  = a_op.addr;
        hsize  = a_op.size;
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
    end
  end

  task automatic submit(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size, output longint ticket);
    next_ticket++;
    ticket = next_ticket;
    ops.push_back('{write, addr, wdata, size});
    op_tickets.push_back(ticket);
  endtask

  task automatic collect(longint ticket, output ahb_result_t result);
    wait (done_count >= ticket);
    result = result_of[ticket];
    result_of.delete(ticket);
  endtask

  task automatic write(bit [11:0] addr, bit [31:0] data, output ahb_result_t result);
    longint ticket;
    submit(1, addr, data, 3'd2, ticket);
    collect(ticket, result);
    if (result.error) begin
      $display("ERROR: ahb write 0x%03h got an ERROR response at %0.3f ns", addr, $realtime);
      errors++;
    end
    if (wait_check && addr != 12'h000 && result.waits != 0) begin
      $display("ERROR: ahb write 0x%03h took %0d wait states at %0.3f ns", addr, result.waits, $realtime);
      errors++;
    end
  endtask

  task automatic read(bit [11:0] addr, output bit [31:0] data);
    longint ticket;
    ahb_result_t result;
    submit(0, addr, 32'h0, 3'd2, ticket);
    collect(ticket, result);
    data = result.rdata;
    if (result.error) begin
      $display("ERROR: ahb read 0x%03h got an ERROR response at %0.3f ns", addr, $realtime);
      errors++;
    end
    if (wait_check && result.waits != 0) begin
      $display("ERROR: ahb read 0x%03h took %0d wait states at %0.3f ns", addr, result.waits, $realtime);
      errors++;
    end
  endtask

endmodule
