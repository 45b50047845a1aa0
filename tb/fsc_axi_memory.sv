`timescale 1ns/1ps

module fsc_axi_memory
  import fsc_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct {
    int        id;
    bit [31:0] addr;
    int        len;
  } burst_t;

  typedef struct {
    int        id;
    bit [1:0]  resp;
    longint    due;
  } response_t;

  typedef struct {
    int        id;
    bit [31:0] addr;
    int        len;
    int        beat;
    longint    due;
  } read_t;

  typedef struct {
    bit [127:0] data;
    bit         last;
  } wbeat_t;

  bit [127:0]  mem [bit [27:0]];
  axi_write_t  wlog [$];
  axi_read_t   rlog [$];

  // knobs, set by the test
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int ar_ready_pct = 100;
  int r_valid_pct = 100;
  int b_latency_min = 1;
  int b_latency_max = 3;
  int r_latency_min = 2;
  int r_latency_max = 6;
  int stall_w_len = 0;
  int stall_aw_len = 0;
  int error_list_at = -1;
  int error_fill_at = -1;
  int stray_b_id = -1;
  int stray_r_id = -1;
  bit [7:0] fill_offset = 8'h00;

  // counters and figures
  longint cycle = 0;
  int     errors = 0;
  int     list_writes = 0;
  int     fill_beats = 0;
  int     error_responses = 0;
  int     stray_responses = 0;
  int     outstanding = 0;
  int     max_outstanding = 0;
  int     w_stall_run = 0;
  int     max_w_stall = 0;
  int     aw_stall_run = 0;
  int     max_aw_stall = 0;
  int     reset_cycles = 0;
  bit     reset_seen = 0;

  burst_t    aw_queue [$];
  wbeat_t    w_queue [$];
  response_t b_queue [$];
  read_t     r_queue [$];
  int        w_beat = 0;
  int        stall_w_left = 0;
  int        stall_aw_left = 0;
  bit        b_on_bus = 0;
  bit        r_on_bus = 0;
  bit        stray_b_on_bus = 0;
  bit        stray_r_on_bus = 0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  // unwritten words read as a pattern of their address
  function automatic bit [127:0] peek(bit [31:0] addr);
    bit [31:0] a = {addr[31:4], 4'h0};
    if (mem.exists(addr[31:4])) return mem[addr[31:4]];
    return {a ^ 32'h5A5A_0F0F, ~a, a * 32'd2654435761, 32'h0BAD_F111 ^ a};
  endfunction

  function automatic void poke(bit [31:0] addr, bit [127:0] data);
    mem[addr[31:4]] = data;
  endfunction

  function automatic bit ready_draw(int pct);
    if (pct >= 100) return 1'b1;
    return $urandom_range(99) < pct;
  endfunction

  function automatic longint latency_draw(int low, int high);
    return longint'($urandom_range(high, low));
  endfunction

  task automatic fail(string msg);
    $display("ERROR: axi %s at %0.3f ns (cycle %0d)", msg, $realtime, cycle);
    errors++;
  endtask

  // awready and wready low for the next cycles
  function automatic void stall(int cycles);
    stall_aw_left = cycles + 1;
    stall_w_left = cycles + 1;
  endfunction

  function automatic bit crosses_4k(bit [31:0] addr, int len);
    return 32'(addr[11:0]) + 32'(16 * (len + 1)) > 32'h1000;
  endfunction

  // inputs change on the falling edge, and a handshake found there takes place
  // at the next rising edge and is applied one falling edge later
  initial begin
    bit aw_hs, w_hs, b_hs, ar_hs, r_hs, live;
    bit aw_wait, w_wait, ar_wait, split;
    logic [3:0] p_awid, p_arid;
    logic [31:0] p_awaddr, p_araddr;
    logic [7:0] p_awlen, p_arlen;
    logic [127:0] p_wdata;
    logic p_wlast, p_bready, p_rready;
    burst_t head;
    bit [1:0] resp;
    aw_hs = 0;
    w_hs = 0;
    b_hs = 0;
    ar_hs = 0;
    r_hs = 0;
    aw_wait = 0;
    w_wait = 0;
    ar_wait = 0;
    forever begin
      @(negedge clk);
      cycle++;

      if (rst_n !== 1'b1) begin
        reset_cycles++;
        if (reset_cycles >= 4) begin
          reset_seen = 1;
          if (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0)
            fail($sformatf("valid not low in reset (aw %b w %b ar %b)", awvalid, wvalid, arvalid));
        end
        aw_queue.delete();
        w_queue.delete();
        b_queue.delete();
        r_queue.delete();
        w_beat = 0;
        outstanding = 0;
        stall_w_left = 0;
        stall_aw_left = 0;
        b_on_bus = 0;
        r_on_bus = 0;
        stray_b_on_bus = 0;
        stray_r_on_bus = 0;
        bvalid = 1'b0;
        rvalid = 1'b0;
        awready = ready_draw(aw_ready_pct);
        wready = ready_draw(w_ready_pct);
        arready = ready_draw(ar_ready_pct);
        aw_hs = 0;
        w_hs = 0;
        b_hs = 0;
        ar_hs = 0;
        r_hs = 0;
        aw_wait = 0;
        w_wait = 0;
        ar_wait = 0;
        continue;
      end
      reset_cycles = 0;
      live = reset_seen;

      // handshakes of the last rising edge
      if (aw_hs) begin
        if (crosses_4k(p_awaddr, int'(p_awlen)))
          fail($sformatf("write burst at 0x%08h of %0d beats crosses a 4 KB boundary", p_awaddr, p_awlen + 1));
        aw_queue.push_back('{int'(p_awid), p_awaddr, int'(p_awlen)});
        outstanding++;
        if (outstanding > max_outstanding) max_outstanding = outstanding;
        if (outstanding > 8) fail($sformatf("%0d writes outstanding", outstanding));
        if (p_awid > 1) fail($sformatf("write with id %0d", p_awid));
        if (p_awlen != 0) fail($sformatf("write burst of %0d beats", p_awlen + 1));
        if (p_awaddr[3:0] != 0) fail($sformatf("write address 0x%08h not aligned", p_awaddr));
        if (p_awid == 0 && stall_w_len > 0) begin
          stall_w_left = stall_w_len;
          stall_w_len = 0;
        end
        if (p_awid == 0 && stall_aw_len > 0) begin
          stall_aw_left = stall_aw_len;
          stall_aw_len = 0;
        end
      end
      if (w_hs) w_queue.push_back('{p_wdata, p_wlast});
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        head = aw_queue[0];
        if (w_queue[0].last !== (w_beat == head.len))
          fail($sformatf("wlast %b on beat %0d of a %0d-beat burst", w_queue[0].last, w_beat, head.len + 1));
        poke(head.addr + 32'(16 * w_beat), w_queue[0].data);
        resp = 2'b00;
        if (head.id == 0) begin
          if (list_writes == error_list_at) resp = 2'b10;
          list_writes++;
        end
        wlog.push_back('{head.id, head.addr + 32'(16 * w_beat), w_queue[0].data, resp, cycle});
        void'(w_queue.pop_front());
        w_beat++;
        if (w_beat > head.len) begin
          if (resp != 2'b00) error_responses++;
          b_queue.push_back('{head.id, resp, cycle + latency_draw(b_latency_min, b_latency_max)});
          void'(aw_queue.pop_front());
          w_beat = 0;
        end
      end
      if (b_hs) begin
        if (stray_b_on_bus) begin
          stray_b_on_bus = 0;
        end else begin
          void'(b_queue.pop_front());
          outstanding--;
        end
        b_on_bus = 0;
      end
      if (ar_hs) begin
        if (crosses_4k(p_araddr, int'(p_arlen)))
          fail($sformatf("read burst at 0x%08h of %0d beats crosses a 4 KB boundary", p_araddr, p_arlen + 1));
        if (p_arid != 2) fail($sformatf("read with id %0d", p_arid));
        // a tile burst off the 256-byte grid may be split where it meets a 4 KB line
        split = fill_offset != 0 &&
                (p_araddr[11:0] == 0 || 32'(p_araddr[11:0]) + 32'(16 * (p_arlen + 1)) == 32'h1000);
        if (p_arlen != 15 && !split) fail($sformatf("read burst of %0d beats", p_arlen + 1));
        if (p_araddr[3:0] != 0) fail($sformatf("read address 0x%08h not aligned", p_araddr));
        if (p_araddr[7:0] != fill_offset && p_araddr[11:0] != 0)
          fail($sformatf("read address 0x%08h not on a tile burst", p_araddr));
        r_queue.push_back('{int'(p_arid), p_araddr, int'(p_arlen), 0,
                            cycle + latency_draw(r_latency_min, r_latency_max)});
        rlog.push_back('{int'(p_arid), p_araddr, int'(p_arlen), cycle});
        if (r_queue.size() > 8) fail($sformatf("%0d reads outstanding", r_queue.size()));
      end
      if (r_hs) begin
        r_on_bus = 0;
        if (stray_r_on_bus) begin
          stray_r_on_bus = 0;
        end else begin
          r_queue[0].beat++;
          if (r_queue[0].beat > r_queue[0].len) void'(r_queue.pop_front());
        end
      end

      // the unit's side in this cycle
      if (live) begin
        if ($isunknown({awvalid, wvalid, arvalid, bready, rready}))
          fail("valid or ready unknown");
        if (aw_wait && (awvalid !== 1'b1 || awid !== p_awid || awaddr !== p_awaddr || awlen !== p_awlen))
          fail("write address dropped or changed before awready");
        if (w_wait && (wvalid !== 1'b1 || wdata !== p_wdata || wlast !== p_wlast))
          fail("write data dropped or changed before wready");
        if (ar_wait && (arvalid !== 1'b1 || arid !== p_arid || araddr !== p_araddr || arlen !== p_arlen))
          fail("read address dropped or changed before arready");
      end
      p_awid = awid;
      p_awaddr = awaddr;
      p_awlen = awlen;
      p_wdata = wdata;
      p_wlast = wlast;
      p_arid = arid;
      p_araddr = araddr;
      p_arlen = arlen;
      p_bready = bready;
      p_rready = rready;

      // this side for the coming edge
      if (stall_w_left > 0) stall_w_left--;
      if (stall_aw_left > 0) stall_aw_left--;
      awready = (stall_aw_left > 0) ? 1'b0 : ready_draw(aw_ready_pct);
      wready = (stall_w_left > 0) ? 1'b0 : ready_draw(w_ready_pct);
      arready = ready_draw(ar_ready_pct);

      if (!b_on_bus && b_queue.size() > 0 && b_queue[0].due <= cycle) begin
        bvalid = 1'b1;
        bid = 4'(b_queue[0].id);
        bresp = b_queue[0].resp;
        b_on_bus = 1;
      end else if (!b_on_bus && stray_b_id >= 0 && outstanding == 0) begin
        // a response that no write asked for
        bvalid = 1'b1;
        bid = 4'(stray_b_id);
        bresp = 2'b00;
        b_on_bus = 1;
        stray_b_on_bus = 1;
        stray_b_id = -1;
        stray_responses++;
      end else if (!b_on_bus) begin
        bvalid = 1'b0;
        bid = 4'($urandom);
        bresp = 2'($urandom);
      end

      if (!r_on_bus && r_queue.size() > 0 && r_queue[0].due <= cycle && ready_draw(r_valid_pct)) begin
        rvalid = 1'b1;
        rid = 4'(r_queue[0].id);
        rdata = peek(r_queue[0].addr + 32'(16 * r_queue[0].beat));
        rlast = (r_queue[0].beat == r_queue[0].len);
        if (fill_beats == error_fill_at) begin
          rresp = 2'b10;
          error_responses++;
        end else begin
          rresp = 2'b00;
        end
        fill_beats++;
        r_on_bus = 1;
      end else if (!r_on_bus && stray_r_id >= 0 && r_queue.size() == 0) begin
        rvalid = 1'b1;
        rid = 4'(stray_r_id);
        rdata = {4{$urandom}};
        rlast = 1'b1;
        rresp = 2'b00;
        r_on_bus = 1;
        stray_r_on_bus = 1;
        stray_r_id = -1;
        stray_responses++;
      end else if (!r_on_bus) begin
        rvalid = 1'b0;
        rdata = {4{$urandom}};
        rlast = 1'($urandom);
        rresp = 2'($urandom);
      end

      aw_hs = live && awvalid === 1'b1 && awready;
      w_hs  = live && wvalid === 1'b1 && wready;
      ar_hs = live && arvalid === 1'b1 && arready;
      b_hs  = live && bvalid && p_bready === 1'b1;
      r_hs  = live && rvalid && p_rready === 1'b1;
      if (live) begin
        if (bvalid && p_bready !== 1'b1) fail("bready low while a response is offered");
        if (rvalid && p_rready !== 1'b1) fail("rready low while read data is offered");
        w_stall_run = (wvalid === 1'b1 && !wready) ? w_stall_run + 1 : 0;
        aw_stall_run = (awvalid === 1'b1 && !awready) ? aw_stall_run + 1 : 0;
        if (w_stall_run > max_w_stall) max_w_stall = w_stall_run;
        if (aw_stall_run > max_aw_stall) max_aw_stall = aw_stall_run;
      end
      aw_wait = live && awvalid === 1'b1 && !awready;
      w_wait = live && wvalid === 1'b1 && !wready;
      ar_wait = live && arvalid === 1'b1 && !arready;
    end
  end

endmodule
