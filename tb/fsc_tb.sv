`timescale 1ns/1ps

module fsc_tb;

  import fsc_model_pkg::*;
  import fsc_bench_pkg::*;

  localparam bit [31:0] LIST_BASE  = 32'h1000_0000;
  localparam bit [31:0] EVICT_BASE = 32'h2000_0000;
  localparam bit [31:0] FILL_BASE  = 32'h3000_0000;

  // clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real  period_ns;
  int   seed;
  string test;

  initial begin
    real period;
    int  period_ps, high_ps;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.943;
    period_ps = round_real(period * 1000.0);
    high_ps = period_ps / 2;
    clk = 1'b0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    int s;
    if (!$value$plusargs("seed=%d", s)) s = 1;
    hclk = 1'b0;
    #(real'((s * 7919) % 2500) / 1000.0);
    forever #1.25 hclk = ~hclk;
  end

  // ports
  logic [63:0]  depth_tdata;
  logic         depth_tvalid, depth_tready, depth_tuser, depth_tlast;
  logic         ahb_hsel, ahb_hwrite, ahb_hready, ahb_hreadyout, ahb_hresp;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize, ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata, ahb_hrdata;
  logic         irq;
  logic [3:0]   m_axi_awid, m_axi_bid, m_axi_arid, m_axi_rid;
  logic [31:0]  m_axi_awaddr, m_axi_araddr;
  logic [7:0]   m_axi_awlen, m_axi_arlen;
  logic         m_axi_awvalid, m_axi_awready, m_axi_wlast, m_axi_wvalid, m_axi_wready;
  logic [127:0] m_axi_wdata, m_axi_rdata;
  logic [1:0]   m_axi_bresp, m_axi_rresp;
  logic         m_axi_bvalid, m_axi_bready, m_axi_arvalid, m_axi_arready;
  logic         m_axi_rlast, m_axi_rvalid, m_axi_rready;
  logic [511:0] pt_in_data, pt_out_data;
  logic         pt_in_valid, pt_out_valid;
  logic [15:0]  pt_in_sb, pt_out_sb;
  logic [3:0]   pt_in_credit, pt_out_credit;
  logic         test_mode, scan_en;
  logic [35:0]  scan_in, scan_out;

  assign ahb_hready = ahb_hreadyout;

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  fsc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .depth_tdata    (depth_tdata),
    .depth_tvalid   (depth_tvalid),
    .depth_tready   (depth_tready),
    .depth_tuser    (depth_tuser),
    .depth_tlast    (depth_tlast),
    .ahb_hsel       (ahb_hsel),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hready),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .pt_in_data     (pt_in_data),
    .pt_in_valid    (pt_in_valid),
    .pt_in_sb       (pt_in_sb),
    .pt_in_credit   (pt_in_credit),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_sb      (pt_out_sb),
    .pt_out_credit  (pt_out_credit),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  fsc_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .hwrite    (ahb_hwrite),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  fsc_depth_source u_src (
    .clk    (clk),
    .tdata  (depth_tdata),
    .tvalid (depth_tvalid),
    .tuser  (depth_tuser),
    .tlast  (depth_tlast),
    .tready (depth_tready)
  );

  fsc_axi_memory u_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  fsc_pt_isp u_isp (
    .clk          (clk),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_in_sb     (pt_in_sb),
    .pt_in_credit (pt_in_credit)
  );

  fsc_pt_npu u_npu (
    .clk           (clk),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_sb     (pt_out_sb),
    .pt_out_credit (pt_out_credit)
  );

  fsc_pt_monitor u_mon (
    .clk           (clk),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_in_sb      (pt_in_sb),
    .pt_in_credit  (pt_in_credit),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_sb     (pt_out_sb),
    .pt_out_credit (pt_out_credit)
  );

  // bench state
  fsc_model         model;
  fsc_checker       scoreboard;
  fsc_ingress_model ingress;
  fsc_frame_rec     carved [$];
  fsc_scroll_rec    scrolls [$];
  snap_t            work;
  snap_t            shadow;
  bit               shadow_valid;
  bit               clk_in_reset;
  int               errors;
  int               error_limit;
  int               exp_frames, exp_drops, exp_axi_errors;
  longint           cyc;
  longint           accepted_beats, frames_started;
  int               rst_low, after_release, hrst_low;
  bit               rst_seen, hrst_seen;
  bit [3:0]         irq_seen;
  bit               irq_high;
  int               evict_count, fill_count;
  int               max_carve, max_done;
  int               frames_checked;
  int               irq_timed;
  int               first_waits;
  realtime          watchdog_ns;
  ahb_result_t      last_write;
  longint           batch_tickets [$];
  ahb_result_t      batch [$];


  always @(posedge clk) cyc <= cyc + 1;

  // failures
  task automatic fail(string msg);
    $display("ERROR: %s at %0.3f ns", msg, $realtime);
    errors++;
  endtask

  function automatic int total_errors();
    return errors + scoreboard.errors + u_ahb.errors + u_src.errors + u_mem.errors + u_isp.errors + u_mon.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("checked %0d frames, %0d lists with %0d entries, %0d evicted tiles, %0d interrupt times",
             frames_checked, scoreboard.lists, scoreboard.entries, scoreboard.tiles, irq_timed);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
`ifdef VERILATOR
      $display("BENCH FAIL");
      $error("%0d checks failed", total);
`else
      $error("%0d checks failed", total);
      $display("BENCH FAIL");
`endif
    end
    $finish;
  endtask

  initial begin
    forever begin
      #1000;
      if (total_errors() >= error_limit) begin
        $display("stopping after %0d errors", total_errors());
        finish_run();
      end
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running", test));
        finish_run();
      end
    end
  end

  // ingress, ready and reset monitors
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      rst_low++;
      after_release = 0;
      if (rst_low >= 4) begin
        rst_seen = 1;
        if (depth_tready !== 1'b0) fail("depth_tready not low in reset");
      end
    end else begin
      rst_low = 0;
      after_release++;
      if (rst_seen && after_release <= 256 && depth_tready !== 1'b0)
        fail($sformatf("depth_tready high %0d cycles after rst_n, while the voxel banks clear", after_release));
      if (rst_seen && depth_tready !== 1'b0 && depth_tready !== 1'b1) fail("depth_tready unknown");
    end
  end

  // an open frame takes every beat offered, and first beats that wait are counted. this is checked at
  // the rising edge, since a sample just after the falling edge adds a time step to every cycle and
  // slows each run by about a tenth
  always @(posedge clk) begin
    int drops, result;
    fsc_frame_rec rec;
    if (rst_n === 1'b1 && depth_tvalid === 1'b1 && depth_tready !== 1'b1) begin
      if (ingress.open) fail($sformatf("depth_tready low while beat %0d of an open frame is offered", ingress.count));
      else if (depth_tuser === 1'b1) first_waits++;
    end
    if (rst_n !== 1'b1) begin
      ingress.reset();
    end else if (u_src.take_next) begin
      accepted_beats++;
      if (depth_tuser) frames_started++;
      result = ingress.beat(depth_tdata, depth_tuser, depth_tlast, drops);
      exp_drops += drops;
      if (result == IN_CARVED) begin
        rec = new();
        rec.depth = ingress.frame;
        rec.last_cycle = cyc;
        rec.last_time = $realtime;
        carved.push_back(rec);
      end
    end
  end

  always @(negedge hclk) begin
    if (hresetn !== 1'b1) begin
      hrst_low++;
      if (hrst_low >= 8) begin
        hrst_seen = 1;
        if (ahb_hreadyout !== 1'b1)
          fail($sformatf("ahb_hreadyout is %b with hresetn low for %0d cycles", ahb_hreadyout, hrst_low));
        if (irq !== 1'b0) fail("irq not low while hresetn is low");
      end
    end else begin
      hrst_low = 0;
      if (hrst_seen && irq !== 1'b0 && irq !== 1'b1) fail("irq unknown");
      if (irq === 1'b1) irq_high = 1;
    end
  end

  // sequences and checks are class methods, so that each is compiled once
  // rather than copied into every caller
  class fsc_bench;

    // registers
    task reg_write(bit [11:0] addr, bit [31:0] data);
      u_ahb.write(addr, data, last_write);
      if (addr >= A_R00 && addr <= A_FILL_ADDR) work[snap_index(addr)] = data & reg_mask(addr);
    endtask

    task reg_read(bit [11:0] addr, output bit [31:0] data);
      u_ahb.read(addr, data);
    endtask

    task reg_expect(bit [11:0] addr, bit [31:0] expected, string what);
      bit [31:0] data;
      u_ahb.read(addr, data);
      if (data !== expected) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    task write_snapshot(snap_t s);
      for (int i = 0; i < SNAP_WORDS; i++)
        if (work[i] != s[i]) reg_write(snap_addr(i), s[i]);
    endtask

    // a commit copies the working registers, and the hclk side then clears SCROLL[0]
    task commit();
      u_ahb.write(A_COMMIT, 32'h1, last_write);
      note_commit();
    endtask

    // transfers issued back to back
    task batch_push(bit write, bit [11:0] addr, bit [31:0] wdata = 0, bit [2:0] size = 3'd2);
      longint ticket;
      u_ahb.submit(write, addr, wdata, size, ticket);
      batch_tickets.push_back(ticket);
    endtask

    task batch_run();
      ahb_result_t result;
      batch.delete();
      foreach (batch_tickets[i]) begin
        u_ahb.collect(batch_tickets[i], result);
        batch.push_back(result);
      end
      batch_tickets.delete();
    endtask

    function void note_commit();
      shadow = work;
      shadow_valid = 1;
      work[S_SCROLL][0] = 1'b0;
      if (!clk_in_reset) model.commit(shadow);
    endfunction

    task wait_commit_done(string what);
      bit [31:0] status;
      for (int i = 0; i < 64; i++) begin
        reg_read(A_STATUS, status);
        if (!status[0]) return;
      end
      fail($sformatf("%s: commit handshake still busy", what));
    endtask

    // an idle commit is done when the snapshot is applied and its scroll finished
    task wait_applied(string what);
      bit [31:0] status, origin;
      wait_commit_done(what);
      repeat (16) @(posedge hclk);
      for (int i = 0; i < 400; i++) begin
        reg_read(A_STATUS, status);
        reg_read(A_ORIGIN, origin);
        if (!status[2] && origin == {18'h0, 6'(model_origin_y_after()), 2'b00, 6'(model_origin_x_after())}) break;
        repeat (4) @(posedge hclk);
      end
      if (status[2]) fail($sformatf("%s: snapshot still pending", what));
      repeat (4) @(posedge clk);
      if (depth_tready !== 1'b1 && !clk_in_reset) fail($sformatf("%s: depth_tready low after the snapshot was applied", what));
    endtask

    function int model_origin_x_after();
      if (model.pending_scroll() && model.pending[S_SCROLL][1] == 1'b0)
        return model.pending[S_SCROLL][2] ? (model.origin_x - 1) & 63 : (model.origin_x + 1) & 63;
      return model.origin_x;
    endfunction

    function int model_origin_y_after();
      if (model.pending_scroll() && model.pending[S_SCROLL][1] == 1'b1)
        return model.pending[S_SCROLL][2] ? (model.origin_y - 1) & 63 : (model.origin_y + 1) & 63;
      return model.origin_y;
    endfunction

    // resets change just after the rising edge, apart from the other inputs
    task clk_reset_begin();
      #(RESET_DELAY);
      rst_n = 1'b0;
      clk_in_reset = 1;
      model.reset();
      exp_frames = 0;
      exp_drops = 0;
      exp_axi_errors = 0;
    endtask

    task clk_reset_end();
      snap_t s;
      #(RESET_DELAY);
      rst_n = 1'b1;
      clk_in_reset = 0;
      if (shadow_valid) begin
        s = shadow;
        s[S_SCROLL][0] = 1'b0;
        model.commit(s);
      end
    endtask

    task clk_reset(int cycles);
      @(posedge clk);
      clk_reset_begin();
      repeat (cycles) @(posedge clk);
      clk_reset_end();
      drop_memory_logs();
    endtask

    // rst_n falls with the unit idle, and the synchronizer must keep depth_tready
    // high until the third clk edge
    task clk_reset_timed(string what);
      @(negedge clk);
      if (depth_tready !== 1'b1 || u_src.pending() != 0 || depth_tvalid !== 1'b0)
        fail($sformatf("%s: unit not idle with depth_tready high before rst_n", what));
      @(posedge clk);
      clk_reset_begin();
      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
        @(posedge clk);
        @(negedge clk);
        if (edge_count < 3 && depth_tready !== 1'b1)
          fail($sformatf("%s: depth_tready is %b at clk edge %0d after rst_n fell, before the third", what,
                         depth_tready, edge_count));
        if (edge_count >= 3 && depth_tready !== 1'b0)
          fail($sformatf("%s: depth_tready is %b at clk edge %0d after rst_n fell", what, depth_tready,
                         edge_count));
        if ({m_axi_awvalid, m_axi_wvalid, m_axi_arvalid} !== 3'b000)
          fail($sformatf("%s: AXI valid high at clk edge %0d after rst_n fell", what, edge_count));
      end
      repeat (20) @(posedge clk);
      clk_reset_end();
      drop_memory_logs();
    endtask

    task hclk_reset_begin();
      u_ahb.wait_check = 0;
      #(RESET_DELAY);
      hresetn = 1'b0;
      snap_clear(work);
      shadow_valid = 0;
    endtask

    // release hresetn with a write and its read-back in the first cycle
    task hclk_release(bit [11:0] addr, bit [31:0] data);
      #(RESET_DELAY);
      hresetn = 1'b1;
      batch_push(1, addr, data);
      batch_push(0, addr);
      batch_run();
      if (addr >= A_R00 && addr <= A_FILL_ADDR) work[snap_index(addr)] = data & reg_mask(addr);
      if (batch[0].error || batch[1].error)
        fail("access in the first cycle after hresetn got an ERROR response");
      if (batch[1].rdata !== (data & reg_mask(addr)))
        fail($sformatf("write in the first cycle after hresetn reads back 0x%08h, expected 0x%08h",
                       batch[1].rdata, data & reg_mask(addr)));
      $display("first access after hresetn: %0d and %0d wait states", batch[0].waits,
               batch[1].waits);
      repeat (4) @(posedge hclk);
      u_ahb.wait_check = 1;
    endtask

    task hclk_reset(int cycles, bit [11:0] addr, bit [31:0] data);
      u_ahb.wait_check = 0;
      @(posedge hclk);
      hclk_reset_begin();
      repeat (cycles) @(posedge hclk);
      hclk_release(addr, data);
    endtask

    task drop_memory_logs();
      u_mem.wlog.delete();
      u_mem.rlog.delete();
      scrolls.delete();
      carved.delete();
    endtask

    task power_on();
      rst_n <= 1'b0;
      hresetn <= 1'b0;
      u_isp.send_pct = 0;
      // the pass-through has no reset: its stages hold anything until the idle
      // neighbours have flushed them, so the neighbours count nothing before that
      repeat (4) @(posedge clk);
      u_npu.active = 1;
      u_isp.active = 1;
      u_mon.enable = 1;
      if (!$value$plusargs("pt_pct=%d", u_isp.send_pct))
        u_isp.send_pct = (test == "workload" || test == "reset_clk") ? 40 : 0;
      fork
        begin
          repeat (26) @(posedge clk);
          clk_reset_end();
        end
        begin
          repeat (22) @(posedge hclk);
          #(RESET_DELAY);
          hresetn = 1'b1;
        end
      join
      repeat (4) @(posedge hclk);
    endtask

    task drain_passthrough();
      u_isp.send_pct = 0;
      repeat (20) @(posedge clk);
      if (!u_isp.idle()) fail("pass-through credits not all returned");
      if (!u_mon.empty()) fail("pass-through flits or credits still in flight");
      if (u_isp.sent != u_npu.received || u_mon.flits_seen != u_isp.sent)
        fail($sformatf("pass-through sent %0d flits, %0d received", u_isp.sent, u_npu.received));
      if (u_isp.sent > 0)
        $display("pass-through: %0d flits, %0d credits, latency %0d to %0d cycles",
                 u_isp.sent, u_isp.returned, u_mon.min_latency, u_mon.max_latency);
    endtask

    // frames
    task send_frame(fsc_frame_rec frame, int gap_pct = 0);
      for (int n = 0; n < 1024; n++)
        u_src.push(frame.beat(n), n == 0, n == 1023,
                   (gap_pct > 0 && $urandom_range(99) < gap_pct) ? int'($urandom_range(3, 1)) : 0);
    endtask

    task next_carved(output fsc_frame_rec rec, input string what);
      realtime deadline;
      deadline = $realtime + 20000.0;
      while (carved.size() == 0 && $realtime < deadline) @(negedge clk);
      if (carved.size() == 0) begin
        fail($sformatf("%s: frame not accepted", what));
        finish_run();
      end
      rec = carved.pop_front();
    endtask

    function bit [31:0] alloc_evict();
      evict_count++;
      return EVICT_BASE + 32'(evict_count * 'h400);
    endfunction

    // fill tile of random voxel states
    function bit [31:0] alloc_fill();
      bit [31:0] base;
      bit [127:0] word;
      fill_count++;
      base = FILL_BASE + 32'(fill_count * 'h400);
      for (int i = 0; i < 64; i++) begin
        for (int z = 0; z < 16; z++) word[8 * z +: 8] = random_voxel();
        u_mem.poke(base + 32'(16 * i), word);
      end
      return base;
    endfunction

    function void set_scroll(ref snap_t s, input bit axis, input bit minus, input bit zero_fill);
      s[S_SCROLL] = {28'h0, zero_fill, minus, axis, 1'b1};
      s[S_EVICT] = alloc_evict();
      s[S_FILL] = zero_fill ? FILL_BASE : alloc_fill();
    endfunction

    // the model takes the pending snapshot, reading the fill tile as the unit will
    task model_apply();
      tile_t fill, evicted, leave;
      bit scrolled;
      bit [31:0] addr, evict_base;
      fsc_scroll_rec rec;
      if (!model.has_pending) return;
      if (model.pending_scroll()) begin
        model.leaving(model.pending[S_SCROLL][1], model.pending[S_SCROLL][2], leave);
        evict_base = model.pending[S_EVICT] & 32'hFFFF_FFF0;
        for (int i = 0; i < 64; i++) begin
          addr = (model.pending[S_FILL] & 32'hFFFF_FFF0) + 32'(16 * i);
          if (addr >= evict_base && addr < evict_base + 32'd1024) fill[i] = leave[(addr - evict_base) / 16];
          else fill[i] = u_mem.peek(addr);
        end
      end
      model.apply(fill, evicted, scrolled);
      if (scrolled) begin
        rec = new();
        rec.snap = model.applied;
        rec.evicted = evicted;
        scrolls.push_back(rec);
      end
    endtask

    task model_carve(fsc_frame_rec rec, ref bit [15:0] list [$]);
      model.carve(rec.depth, list);
      exp_frames++;
    endtask

    // evictions and fill reads of the scrolls since the last check
    task check_scrolls(string what);
      axi_write_t writes [$];
      axi_read_t reads [$];
      foreach (u_mem.wlog[i]) if (u_mem.wlog[i].id == 1) writes.push_back(u_mem.wlog[i]);
      for (int i = u_mem.wlog.size() - 1; i >= 0; i--) if (u_mem.wlog[i].id == 1) u_mem.wlog.delete(i);
      reads = u_mem.rlog;
      u_mem.rlog.delete();
      scoreboard.check_scrolls(scrolls, writes, reads, what);
      scrolls.delete();
    endtask

    task check_list(bit [31:0] base, ref bit [15:0] expected [$], input string what);
      axi_write_t writes [$];
      foreach (u_mem.wlog[i]) if (u_mem.wlog[i].id == 0) writes.push_back(u_mem.wlog[i]);
      for (int i = u_mem.wlog.size() - 1; i >= 0; i--) if (u_mem.wlog[i].id == 0) u_mem.wlog.delete(i);
      scoreboard.check_list(base, expected, writes, what);
    endtask

    // frame-done of a carved frame, with the interrupt, counters, figures and list
    task frame_done(fsc_frame_rec rec, ref bit [15:0] expected [$], input bit [31:0] list_base,
                    input string what, input bit use_irq = 1);
      bit [31:0] status, perf_done, perf_carve, value;
      realtime deadline, rise;
      bit timed, stale;
      int n;
      n = expected.size() > LIST_MAX ? LIST_MAX : expected.size();
      deadline = rec.last_time + 8000.0 * period_ns;
      timed = 0;
      status = 0;
      if (use_irq) begin
        forever begin
          stale = (irq === 1'b1);
          while (irq !== 1'b1 && $realtime < deadline) @(negedge hclk);
          if (irq !== 1'b1) begin
            fail($sformatf("%s: no frame-done interrupt", what));
            return;
          end
          rise = $realtime;
          reg_read(A_IRQ_STATUS, status);
          irq_seen |= status[3:0];
          if (status[0]) begin
            reg_read(A_FRAME_COUNT, value);
            if (value == 32'(exp_frames)) break;
            $display("%s: IRQ_STATUS[0] set with FRAME_COUNT %0d before the frame was done", what, value);
          end
          reg_write(A_IRQ_STATUS, status);
          repeat (4) @(posedge hclk);
        end
        timed = !stale && rise > rec.last_time;
      end else begin
        value = 0;
        while (value != 32'(exp_frames) && $realtime < deadline) begin
          repeat (8) @(posedge hclk);
          reg_read(A_FRAME_COUNT, value);
        end
      end
      reg_read(A_PERF_DONE, perf_done);
      reg_read(A_PERF_CARVE, perf_carve);
      reg_expect(A_FRAME_COUNT, 32'(exp_frames), what);
      reg_expect(A_LIST_COUNT, 32'(n), what);
      reg_read(A_STATUS, value);
      if (value[4] !== (expected.size() > LIST_MAX)) fail($sformatf("%s: STATUS[4] is %b", what, value[4]));
      if (use_irq && status[2] !== (expected.size() > LIST_MAX)) fail($sformatf("%s: IRQ_STATUS[2] is %b", what, status[2]));
      if (perf_carve > perf_done) fail($sformatf("%s: PERF_CARVE %0d above PERF_DONE %0d", what, perf_carve, perf_done));
      if (timed) begin
        irq_timed++;
        if (rise < rec.last_time + (real'(perf_done) - 2.0) * period_ns ||
            rise > rec.last_time + (real'(perf_done) + 4.0) * period_ns + 16 * 2.5)
          fail($sformatf("%s: irq rose %0.1f ns after the last beat, PERF_DONE is %0d cycles", what,
                         rise - rec.last_time, perf_done));
      end
      if (use_irq) begin
        reg_write(A_IRQ_STATUS, status);
        repeat (4) @(posedge hclk);
        if (irq === 1'b1) begin
          reg_read(A_IRQ_STATUS, value);
          if (value == 0) fail($sformatf("%s: irq high after IRQ_STATUS was cleared", what));
        end
      end
      check_list(list_base, expected, what);
      if (int'(perf_carve) > max_carve) max_carve = int'(perf_carve);
      if (int'(perf_done) > max_done) max_done = int'(perf_done);
      frames_checked++;
      $display("%s: %0d dynamic, %0d hits, %0d misses, %0d occupied, carve %0d, done %0d cycles", what,
               expected.size(), model.stat_hit, model.stat_miss, model.stat_occupied, perf_carve, perf_done);
    endtask

    // a carved frame, start to end, with the applied snapshot
    task run_frame(fsc_frame_rec frame, string what, bit use_irq = 1, int gap_pct = 0);
      fsc_frame_rec rec;
      bit [15:0] list [$];
      clear_irq();
      send_frame(frame, gap_pct);
      next_carved(rec, what);
      model_apply();
      if (scrolls.size() > 0) check_scrolls(what);
      model_carve(rec, list);
      frame_done(rec, list, model.applied[S_LIST] & 32'hFFFF_FFF0, what, use_irq);
    endtask

    task idle_commit(snap_t s, string what);
      write_snapshot(s);
      commit();
      wait_applied(what);
      model_apply();
      check_scrolls(what);
    endtask

    function fsc_frame_rec random_frame(int near_mm, int far_mm, int zero_pct);
      fsc_frame_rec frame = new();
      frame.random_fill(near_mm, far_mm, zero_pct);
      return frame;
    endfunction

    function fsc_frame_rec flat_frame(int depth_mm);
      fsc_frame_rec frame = new();
      frame.flat_fill(depth_mm);
      return frame;
    endfunction

    // snapshot of a pose with the voxel rule settings
    function void make_snapshot(ref snap_t s, input fsc_pose pose, input int margin,
                                input bit [31:0] threshold, input bit [31:0] list_addr);
      snap_clear(s);
      pose.fill_snapshot(s);
      s[S_MARGIN] = 32'(margin);
      s[S_THRESHOLD] = threshold;
      s[S_LIST] = list_addr;
    endfunction

    function bit [31:0] thresholds(int set, int clear, int dynamic);
      return {21'h0, 3'(dynamic), 1'b0, 3'(clear), 1'b0, 3'(set)};
    endfunction

    // poses and settings shared by the tests
    function fsc_pose make_pose(real x, real y, real z, real yaw, real pitch, real roll,
                                real focal, int size);
      fsc_pose pose = new();
      pose.set(x, y, z, yaw, pitch, roll, focal, size);
      return pose;
    endfunction

    // looking along +x from the low end of the window, with thresholds that list
    // a voxel one frame after it was hit
    function void churn_snapshot(ref snap_t s, input bit [31:0] list_addr, input real yaw = 0.0);
      make_snapshot(s, make_pose(4.0, 32.0, 8.0, yaw, 0.0, 0.0, 40.0, 40), 20, thresholds(1, 1, 2), list_addr);
    endfunction

    function fsc_frame_rec churn_frame();
      return random_frame(300, 2600, 5);
    endfunction

    // looking along -x at the plane at window x 0, 2,000 mm away, so that one
    // frame and the eviction of that plane show the configuration that carved it
    function void plane_snapshot(ref snap_t s, input int margin, input bit [31:0] list_addr,
                                 input real yaw = 180.0);
      make_snapshot(s, make_pose(50.5, 32.0, 8.0, yaw, 0.0, 0.0, 40.0, 40), margin, thresholds(1, 1, 2),
                    list_addr);
    endfunction

    task check_plane(string what);
      snap_t s;
      run_frame(random_frame(1900, 2100, 5), what);
      s = model.applied;
      set_scroll(s, 1'b0, 1'b0, 1'b1);
      idle_commit(s, {what, ", plane at x 0 evicted"});
    endtask

    task wait_ready(string what);
      int count;
      count = 0;
      while (depth_tready !== 1'b1 && count < 2000) begin
        @(negedge clk);
        count++;
      end
      if (depth_tready !== 1'b1) fail($sformatf("%s: depth_tready still low", what));
    endtask

    // a run that checked less than its scenario promises fails. a test called from another run
    // counts from its own start
    string scene;
    int    scene_frames, scene_entries, scene_tiles;

    function void begin_scene(string name);
      scene = name;
      scene_frames = frames_checked;
      scene_entries = scoreboard.entries;
      scene_tiles = scoreboard.tiles;
    endfunction

    task expect_checked(int frames, int entries, int tiles);
      int done_frames, done_entries, done_tiles;
      done_frames = frames_checked - scene_frames;
      done_entries = scoreboard.entries - scene_entries;
      done_tiles = scoreboard.tiles - scene_tiles;
      if (done_frames < frames || done_entries < entries || done_tiles < tiles)
        fail($sformatf("%s checked %0d frames, %0d list entries and %0d tiles, expected at least %0d, %0d, %0d",
                       scene == "" ? test : scene, done_frames, done_entries, done_tiles, frames, entries, tiles));
    endtask

    task wait_beats(longint count);
      while (accepted_beats < count) @(negedge clk);
    endtask

    task clear_irq();
      bit [31:0] status;
      reg_read(A_IRQ_STATUS, status);
      irq_seen |= status[3:0];
      if (status != 0) reg_write(A_IRQ_STATUS, status);
    endtask

    task check_budget(string what, bit figures = 1);
      bit [31:0] config_word;
      int lanes;
      reg_read(A_CONFIG, config_word);
      lanes = int'(config_word[3:0]);
      if (figures) begin
        $display("FIGURE carve_cycles %0d", max_carve);
        $display("FIGURE lanes %0d", lanes);
        $display("FIGURE frame_done_cycles %0d", max_done);
      end
      if (lanes == 0) fail($sformatf("%s: CONFIG reports no lanes", what));
      if (max_carve * lanes / 2 > 4600)
        fail($sformatf("%s: carve took %0d cycles with %0d lanes, over the budget", what, max_carve, lanes));
      if (max_done > 5000) fail($sformatf("%s: frame-done took %0d cycles", what, max_done));
    endtask

    // workload: back-to-back frames over the envelope corners
    fsc_pose wl_pose [$];
    int      wl_scroll [$];

    function void add_pose(real x, real y, real z, real yaw, real pitch, real roll,
                           real focal, int size, int scroll);
      wl_pose.push_back(make_pose(x, y, z, yaw, pitch, roll, focal, size));
      wl_scroll.push_back(scroll);
    endfunction

    function void workload_scene(fsc_scene scene, int frame);
      scene.clear();
      scene.add_box(56.0, -8.0, 0.0, 58.0, 72.0, 14.0);
      scene.add_box(6.0, 58.0, 0.0, 56.0, 60.0, 10.0);
      scene.add_box(44.0, 18.0, 0.0, 46.0, 20.0, 16.0);
      if (frame >= 1 && frame <= 3) scene.add_box(32.0, 28.0, 0.0, 37.0, 34.0, 6.0);
      if (frame >= 4 && frame <= 5) scene.add_box(26.0, 38.0, 0.0, 29.0, 43.0, 5.0);
    endfunction

    task test_workload();
      fsc_scene scene;
      fsc_pose window_pose;
      fsc_frame_rec frame, rec;
      snap_t s;
      bit [15:0] list [$];
      int shift_x [$], shift_y [$];
      int frames, peak_occupied;
      longint first, start_cycle;
      `include "workload_poses.svh"
      frames = wl_pose.size();
      shift_x.push_back(0);
      shift_y.push_back(0);
      for (int f = 1; f < frames; f++) begin
        shift_x.push_back(shift_x[f - 1] + (wl_scroll[f] == 1 ? 1 : wl_scroll[f] == 2 ? -1 : 0));
        shift_y.push_back(shift_y[f - 1] + (wl_scroll[f] == 3 ? 1 : wl_scroll[f] == 4 ? -1 : 0));
      end
      scene = new();
      scene.noise_mm = 6;
      scene.dropout_pct = 2;
      peak_occupied = 0;
      reg_write(A_IRQ_ENABLE, 32'hF);
      for (int f = 0; f < frames; f++) begin
        window_pose = make_pose(wl_pose[f].pos[0] - shift_x[f], wl_pose[f].pos[1] - shift_y[f], wl_pose[f].pos[2],
                                wl_pose[f].yaw, wl_pose[f].pitch, wl_pose[f].roll, wl_pose[f].focal,
                                wl_pose[f].voxel_mm);
        window_pose.ppx = 31.0 + (f % 3);
        window_pose.ppy = 33.0 - (f % 2) * 1.5;
        wl_pose[f].ppx = window_pose.ppx;
        wl_pose[f].ppy = window_pose.ppy;
        make_snapshot(s, window_pose, 50, thresholds(2, 1, 5), LIST_BASE + 32'(f * 'h1000));
        if (wl_scroll[f] != 0) set_scroll(s, wl_scroll[f] >= 3, wl_scroll[f] == 2 || wl_scroll[f] == 4, f % 3 == 0);
        if (f == 0) begin
          idle_commit(s, "workload setup");
          first = frames_started;
          start_cycle = cyc;
        end else begin
          wait (frames_started > first + longint'(f) - 1);
          write_snapshot(s);
          commit();
        end
        frame = new();
        workload_scene(scene, f);
        scene.render(wl_pose[f], 0, 0, frame);
        send_frame(frame);
        if (f > 0) begin
          next_carved(rec, $sformatf("workload frame %0d", f - 1));
          model_carve(rec, list);
          if (model.stat_occupied > peak_occupied) peak_occupied = model.stat_occupied;
          frame_done(rec, list, LIST_BASE + 32'((f - 1) * 'h1000), $sformatf("workload frame %0d", f - 1));
          model_apply();
          wait (frames_started > first + longint'(f));
          repeat (20) @(posedge hclk);
          check_scrolls($sformatf("workload scroll before frame %0d", f));
          reg_expect(A_ORIGIN, {18'h0, 6'(model.origin_y), 2'b00, 6'(model.origin_x)},
                     $sformatf("workload origin of frame %0d", f));
        end
      end
      next_carved(rec, $sformatf("workload frame %0d", frames - 1));
      model_carve(rec, list);
      frame_done(rec, list, LIST_BASE + 32'((frames - 1) * 'h1000), $sformatf("workload frame %0d", frames - 1));
      $display("workload: %0d frames in %0d cycles, %0d hits, %0d misses, %0d listed, peak %0d occupied",
               frames, cyc - start_cycle, model.total_hit, model.total_miss, model.total_rose, peak_occupied);
      if (model.total_hit == 0 || model.total_miss == 0 || model.total_rose == 0 || peak_occupied == 0)
        fail("workload scene produced no hits, misses, occupied or dynamic voxels");
      $display("FIGURE passthrough_latency %0d", u_mon.max_latency);
      check_budget("workload");
      expect_checked(8, 100, 5);
      if (irq_timed < frames) fail($sformatf("irq timing checked on %0d of %0d frames", irq_timed, frames));
    endtask

    // rst_n alone in mid-frame, in mid-carve, and held low across a commit
    task test_reset_clk();
      snap_t a, b;
      fsc_frame_rec frame, rec;
      bit [15:0] list [$];
      bit [31:0] value;
      reg_write(A_IRQ_ENABLE, 32'hF);
      plane_snapshot(a, 30, LIST_BASE);
      idle_commit(a, "reset_clk setup");
      clk_reset_timed("rst_n while idle");

      // the rest of the open frame is discarded, then the old configuration applies
      send_frame(random_frame(1900, 2100, 5));
      wait_beats(accepted_beats + 500);
      clk_reset(24);
      check_plane("first frame after a mid-frame rst_n");

      // mid-carve, with the next frame offered from the first cycle after rst_n
      send_frame(churn_frame());
      next_carved(rec, "frame reset in its carve");
      while (cyc < rec.last_cycle + 2000) @(posedge clk);
      clear_irq();
      @(posedge clk);
      clk_reset_begin();
      frame = random_frame(1900, 2100, 5);
      send_frame(frame);
      repeat (24) @(posedge clk);
      clk_reset_end();
      drop_memory_logs();
      next_carved(rec, "first frame after a mid-carve rst_n");
      model_apply();
      model_carve(rec, list);
      frame_done(rec, list, model.applied[S_LIST], "first frame after a mid-carve rst_n");
      a = model.applied;
      set_scroll(a, 1'b0, 1'b0, 1'b1);
      idle_commit(a, "plane after a mid-carve rst_n");

      // the next rst_n comes while a write stall holds records in the up chain; the roll
      // selects neighbouring-x pairing, so that plane 63 is reached early in the carve
      make_snapshot(b, make_pose(50.5, 32.0, 8.0, 180.0, 0.0, 90.0, 40.0, 40), 0, thresholds(1, 1, 1),
                    LIST_BASE + 32'h9000);
      fill_plane(b, '{3, 21, 38, 60});
      idle_commit(b, "plane 63 filled");
      u_mem.stall_w_len = 3000;
      send_frame(flat_frame(65535));
      next_carved(rec, "frame reset with the up chain held");
      u_mem.max_w_stall = 0;
      while (u_mem.max_w_stall < 400 && cyc < rec.last_cycle + 6000) @(negedge clk);
      if (u_mem.max_w_stall < 400) fail("the write stall before rst_n held no list data");

      // a commit and a later write complete in reset, and the latest shadow applies to a
      // frame whose list must stay empty
      @(posedge clk);
      clk_reset_begin();
      repeat (40) @(posedge hclk);
      reg_read(A_STATUS, value);
      if (!value[1]) fail("STATUS[1] low while rst_n is low");
      for (bit [11:0] addr = A_ORIGIN; addr <= A_AXI_ERRORS; addr += 4)
        reg_expect(addr, 32'h0, "clk-side copy while rst_n is low");
      plane_snapshot(b, 45, LIST_BASE + 32'h8000, 176.0);
      write_snapshot(b);
      commit();
      if (last_write.waits > 1) fail($sformatf("commit in rst_n took %0d wait states", last_write.waits));
      reg_write(A_R00, 32'h0000_1357);
      reg_read(A_STATUS, value);
      if (value[0]) fail("commit handshake busy while rst_n is low");
      repeat (10) @(posedge hclk);
      @(posedge clk);
      clk_reset_end();
      u_mem.stall_w_len = 0;
      drop_memory_logs();
      check_plane("frame after a commit in rst_n");
      expect_checked(3, 0, 4);
    endtask

    // hresetn alone, then both resets together
    task test_reset_hclk();
      snap_t a, d;
      fsc_frame_rec frame, rec;
      bit [15:0] list [$];
      bit [31:0] value;
      reg_write(A_IRQ_ENABLE, 32'hF);
      churn_snapshot(a, LIST_BASE);
      idle_commit(a, "reset_hclk setup");

      // hresetn during a frame and register traffic
      send_frame(churn_frame());
      wait_beats(accepted_beats + 200);
      fork
        begin
          while (hresetn === 1'b1) reg_read(A_STATUS, value);
        end
        begin
          repeat (7) @(posedge hclk);
          hclk_reset(20, A_R00, 32'h0000_1234);
        end
      join
      for (int i = 0; i < SNAP_WORDS; i++)
        reg_expect(snap_addr(i), work[i], "working register after hresetn");
      reg_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after hresetn");
      reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after hresetn");
      next_carved(rec, "frame across hresetn");
      model_carve(rec, list);
      frame_done(rec, list, LIST_BASE, "frame across hresetn", 0);
      run_frame(churn_frame(), "frame after hresetn without a commit", 0);

      // both at once, with no shadow until the first commit
      frame = random_frame(1900, 2100, 5);
      @(posedge clk);
      clk_reset_begin();
      hclk_reset_begin();
      fork
        begin
          repeat (6) @(posedge clk);
          send_frame(frame);
          repeat (18) @(posedge clk);
          clk_reset_end();
        end
        begin
          @(posedge hclk);
          repeat (20) @(posedge hclk);
          hclk_release(A_IRQ_ENABLE, 32'hF);
        end
      join
      drop_memory_logs();
      value = 32'(accepted_beats);
      repeat (1500) @(posedge clk);
      if (accepted_beats != longint'(value)) fail("beats accepted after both resets before any commit");
      if (depth_tready !== 1'b0) fail("depth_tready high after both resets before any commit");
      plane_snapshot(d, 35, LIST_BASE + 32'h6000, 184.0);
      write_snapshot(d);
      commit();
      next_carved(rec, "first frame after both resets");
      model_apply();
      model_carve(rec, list);
      frame_done(rec, list, LIST_BASE + 32'h6000, "first frame after both resets");
      d = model.applied;
      set_scroll(d, 1'b0, 1'b0, 1'b1);
      idle_commit(d, "plane after both resets");
      expect_checked(3, 100, 1);
    endtask

    // resets in each cycle of a commit handshake
    task test_reset_commit();
      snap_t s, base;
      int clk_points, hclk_points;
      if (!$value$plusargs("clk_points=%d", clk_points)) clk_points = 12;
      if (!$value$plusargs("hclk_points=%d", hclk_points)) hclk_points = 6;
      reg_write(A_IRQ_ENABLE, 32'hF);
      plane_snapshot(base, 30, LIST_BASE);
      idle_commit(base, "reset_commit setup");
      for (int k = 0; k < clk_points; k++) begin
        plane_snapshot(s, 12 + 4 * k, LIST_BASE + 32'((k + 1) * 'h1000), 174.0 + k);
        write_snapshot(s);
        u_ahb.write(A_COMMIT, 32'h1, last_write);
        note_commit();
        repeat (k) @(posedge clk);
        clk_reset(24);
        wait_commit_done($sformatf("rst_n %0d cycles into a commit", k));
        wait_ready($sformatf("rst_n %0d cycles into a commit", k));
        if (k == clk_points / 2) check_plane($sformatf("rst_n %0d cycles into a commit", k));
      end
      for (int k = 0; k < hclk_points; k++) begin
        s = model.applied;
        s[S_SCROLL] = 0;
        s[S_LIST] = LIST_BASE + 32'h40000 + 32'(k * 'h1000);
        write_snapshot(s);
        u_ahb.write(A_COMMIT, 32'h1, last_write);
        note_commit();
        repeat (k) @(posedge hclk);
        hclk_reset(20, A_IRQ_ENABLE, 32'hF);
        // the clk side may or may not have taken that commit, and the next one replaces it
        model.has_pending = 0;
        plane_snapshot(s, 20 + 6 * k, LIST_BASE + 32'h50000 + 32'(k * 'h1000), 178.0 + k);
        idle_commit(s, $sformatf("commit after hresetn %0d cycles into a commit", k));
      end
      check_plane("after the hresetn sweep");
      expect_checked(2, 0, 2);
    endtask

    // every row of the framing table, followed by checked frames
    task test_framing();
      snap_t s;
      fsc_frame_rec frame;
      reg_write(A_IRQ_ENABLE, 32'hF);
      churn_snapshot(s, LIST_BASE);
      idle_commit(s, "framing setup");

      for (int i = 0; i < 5; i++) u_src.push({$urandom, $urandom}, 1'b0, i == 2, 0);
      frame = churn_frame();
      for (int n = 0; n <= 500; n++) u_src.push(frame.beat(n), n == 0, n == 500, 0);
      run_frame(churn_frame(), "frame after stray beats and an early tlast", 1, 20);
      reg_expect(A_DROP_COUNT, 32'(exp_drops), "stray beats and an early tlast");

      frame = churn_frame();
      for (int n = 0; n < 300; n++) u_src.push(frame.beat(n), n == 0, 1'b0, 0);
      run_frame(churn_frame(), "frame started inside an open frame");
      reg_expect(A_DROP_COUNT, 32'(exp_drops), "tuser inside a frame");

      frame = churn_frame();
      for (int n = 0; n < 1024; n++) u_src.push(frame.beat(n), n == 0, 1'b0, 0);
      for (int n = 0; n < 12; n++) u_src.push({$urandom, $urandom}, 1'b0, n == 5, 0);
      u_src.push({$urandom, $urandom}, 1'b1, 1'b1, 0);
      run_frame(churn_frame(), "frame after a missing tlast and a one-beat frame");
      reg_expect(A_DROP_COUNT, 32'(exp_drops), "missing tlast and a one-beat frame");

      if (exp_drops != 4) fail($sformatf("framing model counted %0d drops, expected 4", exp_drops));
      if (!irq_seen[1]) fail("IRQ_STATUS[1] never set for the dropped frames");
      reg_expect(A_FRAME_COUNT, 32'(exp_frames), "frames carved around the drops");
      expect_checked(3, 100, 0);

      ready_in_frame();
    endtask

    // plane of occupied columns placed at window x 0 through a -x scroll
    task fill_plane(ref snap_t s, input int skip [4], input bit [127:0] word = {16{8'h40}});
      bit [31:0] fill;
      fill_count++;
      fill = FILL_BASE + 32'(fill_count * 'h400);
      for (int i = 0; i < 64; i++)
        u_mem.poke(fill + 32'(16 * i), (i == skip[0] || i == skip[1] || i == skip[2] || i == skip[3])
                                       ? 128'h0 : word);
      s[S_SCROLL] = 32'h5;
      s[S_EVICT] = alloc_evict();
      s[S_FILL] = fill;
    endtask

    // write stalls of 300 cycles while one slice lists 960 voxels, with one of 3,000 cycles between them
    task test_axi_stall();
      snap_t s;
      fsc_frame_rec rec;
      bit [15:0] list [$];
      bit [31:0] value;
      bit last_found;
      int carve_before, done_before;
      reg_write(A_IRQ_ENABLE, 32'hF);
      make_snapshot(s, make_pose(50.5, 32.0, 8.0, 180.0, 0.0, 0.0, 40.0, 40), 0, thresholds(1, 1, 1), LIST_BASE);
      idle_commit(s, "axi_stall setup");

      fill_plane(s, '{5, 17, 33, 48});
      idle_commit(s, "plane 63 filled");
      u_mem.stall_w_len = 300;
      send_frame(flat_frame(65535));
      next_carved(rec, "wready stall");
      model_carve(rec, list);
      last_found = 0;
      foreach (list[i]) if (list[i] == voxel_index(0, 63, 15)) last_found = 1;
      if (list.size() != 960 || !last_found)
        fail($sformatf("axi_stall scene: model lists %0d voxels, last column %0d", list.size(), last_found));
      frame_done(rec, list, LIST_BASE, "960 voxels of slice 7 under a wready stall");
      $display("longest wready stall with data waiting: %0d cycles", u_mem.max_w_stall);
      if (u_mem.max_w_stall < 100) fail("the wready stall did not hold any write data");

      // a stall far over the budget fills the record buffer, the chain and the slice's queue until
      // the lanes wait. each of the 240 columns gives a record of two indices, so that the list
      // stays below 1,024 indices and no record is dropped instead of held. after the stall wready
      // is high in 3% of cycles, which drains the records more slowly than the lanes make them, so
      // the up port of slice 7 stays nearly full and each column start rests on its slot reservation.
      // the scene is the second carve after reset, because a reservation count that slips by one at each
      // carve start overflows the queue only while the slip is below the columns in flight
      carve_before = max_carve;
      done_before = max_done;
      s[S_LIST] = LIST_BASE + 32'h2000;
      for (int k = 0; k < 4; k++) begin
        fill_plane(s, '{9, 26, 44, 63}, {{2{8'h40}}, 112'h0});
        idle_commit(s, $sformatf("plane %0d filled", 62 - k));
      end
      u_mem.stall_w_len = 3000;
      u_mem.max_w_stall = 0;
      u_mem.w_ready_pct = 3;
      run_frame(flat_frame(65535), "480 voxels of slice 7 under a 3,000-cycle wready stall");
      u_mem.w_ready_pct = 100;
      reg_read(A_PERF_CARVE, value);
      $display("longest wready stall with data waiting: %0d cycles, carve %0d cycles", u_mem.max_w_stall, value);
      if (u_mem.max_w_stall < 1000) fail("the long wready stall did not hold any write data");
      if (int'(value) < carve_before + 500)
        fail($sformatf("carve of %0d cycles under the long stall, the lanes did not wait", value));
      // the budget holds for the 300-cycle stalls alone
      max_carve = carve_before;
      max_done = done_before;

      fill_plane(s, '{2, 19, 40, 57});
      s[S_LIST] = LIST_BASE + 32'h1000;
      idle_commit(s, "plane 58 filled");
      u_mem.stall_aw_len = 300;
      run_frame(flat_frame(65535), "960 voxels of slice 7 under an awready stall");
      $display("longest awready stall with an address waiting: %0d cycles", u_mem.max_aw_stall);
      if (u_mem.max_aw_stall < 100) fail("the awready stall did not hold any write address");
      check_budget("axi_stall");
      expect_checked(3, 2400, 3);

      list_budget();
    endtask

    // error responses on a list write and a fill read, slow and uneven read data
    task test_axi_error();
      snap_t s;
      bit [31:0] status;
      reg_write(A_IRQ_ENABLE, 32'hF);
      u_mem.r_latency_min = 1;
      u_mem.r_latency_max = 40;
      u_mem.ar_ready_pct = 50;
      u_mem.r_valid_pct = 70;
      u_mem.b_latency_max = 12;
      churn_snapshot(s, LIST_BASE);
      idle_commit(s, "axi_error setup");
      run_frame(churn_frame(), "frame 1");
      u_mem.error_list_at = u_mem.list_writes + 1;
      run_frame(churn_frame(), "list write with SLVERR");
      exp_axi_errors++;
      if (!irq_seen[3]) fail("IRQ_STATUS[3] not set by the list write error");
      reg_expect(A_AXI_ERRORS, 32'(exp_axi_errors), "list write error");

      irq_seen = 0;
      s = model.applied;
      set_scroll(s, 1'b0, 1'b0, 1'b0);
      u_mem.error_fill_at = u_mem.fill_beats + 37;
      idle_commit(s, "fill read with SLVERR");
      exp_axi_errors++;
      repeat (20) @(posedge hclk);
      reg_read(A_IRQ_STATUS, status);
      if (!status[3]) fail("IRQ_STATUS[3] not set by the fill read error");
      clear_irq();
      reg_expect(A_AXI_ERRORS, 32'(exp_axi_errors), "fill read error");
      s = model.applied;
      set_scroll(s, 1'b0, 1'b1, 1'b0);
      idle_commit(s, "filled plane evicted");

      // a write response and a read beat with ids not in flight, while idle
      clear_irq();
      u_mem.stray_b_id = 5;
      u_mem.stray_r_id = 6;
      repeat (40) @(posedge clk);
      if (u_mem.stray_responses != 2) fail($sformatf("%0d of 2 stray responses sent", u_mem.stray_responses));
      exp_axi_errors += 2;
      repeat (20) @(posedge hclk);
      reg_read(A_IRQ_STATUS, status);
      if (!status[3]) fail("IRQ_STATUS[3] not set by responses with ids not in flight");
      clear_irq();
      reg_expect(A_AXI_ERRORS, 32'(exp_axi_errors), "responses with ids not in flight");
      expect_checked(2, 50, 2);
    endtask

    // more than 1,024 dynamic voxels in one frame
    task test_overflow();
      snap_t s;
      bit [31:0] value;
      reg_write(A_IRQ_ENABLE, 32'hF);
      make_snapshot(s, make_pose(4.0, 32.0, 8.0, 0.0, 0.0, 0.0, 40.0, 40), 65535, thresholds(1, 1, 2), LIST_BASE);
      idle_commit(s, "overflow setup");
      run_frame(flat_frame(3000), "every voxel in view hit");
      s[S_MARGIN] = 0;
      s[S_LIST] = LIST_BASE + 32'h1000;
      idle_commit(s, "margin 0");
      run_frame(flat_frame(65535), "every occupied voxel missed");
      if (!irq_seen[2]) fail("IRQ_STATUS[2] not set by the overflow");
      reg_read(A_STATUS, value);
      if (!value[4]) fail("STATUS[4] low after a frame with overflow");
      for (int k = 0; k < 3; k++) begin
        s = model.applied;
        set_scroll(s, k == 1, 1'b0, 1'b1);
        idle_commit(s, $sformatf("plane %0d after the overflow", k));
      end
      run_frame(flat_frame(65535), "frame after the overflow");
      reg_read(A_STATUS, value);
      if (value[4]) fail("STATUS[4] still set after a frame without overflow");
      expect_checked(3, 1024, 3);
    endtask

    // register map, access types, errors, commit wait states and snapshot integrity
    task test_registers();
      snap_t s, committed;
      fsc_frame_rec rec;
      bit [15:0] list [$];
      bit [31:0] value, expected;
      bit [11:0] unmapped [] = '{12'h014, 12'h018, 12'h01C, 12'h07C, 12'h09C, 12'h0A0, 12'h0FC,
                                 12'h100, 12'h400, 12'h7FC, 12'hFFC};
      bit [11:0] read_only [] = '{A_STATUS, A_CONFIG, A_ORIGIN, A_LIST_COUNT, A_FRAME_COUNT,
                                  A_DROP_COUNT, A_PERF_CARVE, A_PERF_DONE, A_AXI_ERRORS};
      int waits;
      int kept, pulsed;

      // reset values
      repeat (30) @(posedge hclk);
      for (int addr = 0; addr < 'h0A0; addr += 4) begin
        if (12'(addr) == A_CONFIG) continue;
        reg_expect(12'(addr), reg_kind(12'(addr)) == K_NONE ? 32'h0 : reg_reset(12'(addr)), "reset value");
      end
      reg_expect(A_CONFIG, 32'h0000_0082, "CONFIG");

      // read-write masks
      for (int i = 0; i < SNAP_WORDS; i++) begin
        if (snap_addr(i) == A_SCROLL) continue;
        reg_write(snap_addr(i), 32'hFFFF_FFFF);
        reg_expect(snap_addr(i), reg_mask(snap_addr(i)), "all ones");
        value = $urandom;
        reg_write(snap_addr(i), value);
        reg_expect(snap_addr(i), value & reg_mask(snap_addr(i)), "random word");
      end
      reg_write(A_SCROLL, 32'hFFFF_FFFE);
      reg_expect(A_SCROLL, 32'h0000_000E, "SCROLL without a request");
      reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_expect(A_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE");
      reg_write(A_IRQ_ENABLE, 32'h0);

      // read-only, write-only and unmapped
      foreach (read_only[i]) begin
        reg_read(read_only[i], expected);
        reg_write(read_only[i], ~expected);
        reg_expect(read_only[i], expected, "write to a read-only register");
      end
      reg_expect(A_COMMIT, 32'h0, "COMMIT reads 0");
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_expect(unmapped[i], 32'h0, "unmapped address");
      end

      // other sizes get a two-cycle ERROR and no effect
      reg_write(A_R00, 32'h0000_1111);
      for (int i = 0; i < 3; i++) begin
        bit [2:0] size;
        size = (i == 0) ? 3'd0 : (i == 1) ? 3'd1 : 3'd3;
        batch_push(1, A_R00, 32'h0000_2222, size);
        batch_push(0, A_R00, 0, size);
        batch_push(0, A_R00);
        batch_run();
        if (!batch[0].error || !batch[0].error_first)
          fail($sformatf("write of size %0d without a two-cycle ERROR", size));
        if (!batch[1].error || !batch[1].error_first)
          fail($sformatf("read of size %0d without a two-cycle ERROR", size));
        if (batch[2].error || batch[2].rdata != 32'h0000_1111)
          fail($sformatf("write of size %0d changed R00 to 0x%08h", size, batch[2].rdata));
      end

      // IRQ_STATUS write-one-to-clear and the irq level
      churn_snapshot(s, LIST_BASE);
      idle_commit(s, "registers setup");
      u_src.push({$urandom, $urandom}, 1'b1, 1'b1, 0);
      repeat (60) @(posedge hclk);
      reg_expect(A_IRQ_STATUS, 32'h2, "drop sets IRQ_STATUS[1]");
      if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
      reg_write(A_IRQ_ENABLE, 32'h2);
      repeat (2) @(posedge hclk);
      if (irq !== 1'b1) fail("irq low with IRQ_STATUS[1] enabled");
      reg_write(A_IRQ_STATUS, 32'hD);
      reg_expect(A_IRQ_STATUS, 32'h2, "write of ones to other bits");
      reg_write(A_IRQ_STATUS, 32'h2);
      reg_expect(A_IRQ_STATUS, 32'h0, "write one to clear");
      repeat (2) @(posedge hclk);
      if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
      reg_expect(A_DROP_COUNT, 32'h1, "DROP_COUNT");

      // one write-one-to-clear swept across the cycle in which a drop sets IRQ_STATUS[1]:
      // a bit that ends clear without irq having risen was set and cleared in one cycle
      kept = 0;
      pulsed = 0;
      for (int offset = 0; offset < 14; offset++) begin
        @(posedge hclk);
        irq_high = 0;
        u_src.push({$urandom, $urandom}, 1'b1, 1'b1, 0);
        repeat (offset) @(posedge hclk);
        reg_write(A_IRQ_STATUS, 32'h2);
        repeat (20) @(posedge hclk);
        reg_read(A_IRQ_STATUS, value);
        if (value[1]) begin
          kept++;
          if (!irq_high)
            fail($sformatf("IRQ_STATUS[1] set without irq, clear issued %0d hclk cycles after the beat", offset));
          reg_write(A_IRQ_STATUS, 32'h2);
        end else if (irq_high) begin
          pulsed++;
        end else begin
          fail($sformatf("IRQ_STATUS[1] lost to a clear issued %0d hclk cycles after the dropped beat", offset));
        end
      end
      $display("IRQ_STATUS[1] clear sweep: kept %0d, cleared after irq %0d", kept, pulsed);
      if (kept == 0 || pulsed == 0) fail("IRQ_STATUS[1] clear sweep did not straddle the set");
      reg_expect(A_DROP_COUNT, 32'd15, "DROP_COUNT after the clear sweep");
      reg_write(A_IRQ_ENABLE, 32'hF);

      // a second commit waits for the first handshake
      batch_push(1, A_COMMIT, 32'h1);
      batch_push(1, A_COMMIT, 32'h1);
      batch_push(0, A_STATUS);
      batch_run();
      note_commit();
      note_commit();
      waits = batch[1].waits;
      $display("commit behind a commit: %0d wait states", waits);
      if (batch[0].waits != 0) fail("first commit got wait states");
      if (waits < 1 || waits > 12) fail($sformatf("second commit got %0d wait states", waits));
      if (!batch[2].rdata[0]) fail("STATUS[0] low right after a commit");
      wait_applied("back-to-back commits");
      model_apply();

      // writes in every phase of a handshake never reach the snapshot
      for (int k = 0; k < 8; k++) begin
        s = work;
        set_scroll(s, 1'(k % 2), 1'((k / 2) % 2), k % 3 == 2);
        write_snapshot(s);
        committed = work;
        batch_push(1, A_COMMIT, 32'h1);
        for (int i = 0; i < k; i++) batch_push(0, A_STATUS);
        batch_push(1, A_EVICT_ADDR, 32'h7000_0000);
        batch_push(1, A_FILL_ADDR, 32'h7100_0000);
        batch_push(1, A_SCROLL, {28'h0, 1'b1, ~s[S_SCROLL][2:1], 1'b0});
        batch_push(1, A_R00, 32'h0000_4000);
        batch_push(1, A_T0, 32'h0000_0100);
        batch_push(1, A_THRESHOLD, 32'h0000_0777);
        batch_push(1, A_LIST_ADDR, 32'h7200_0000);
        batch_run();
        work = committed;
        note_commit();
        work[S_EVICT] = 32'h7000_0000;
        work[S_FILL] = 32'h7100_0000;
        work[S_SCROLL] = {28'h0, 1'b1, ~s[S_SCROLL][2:1], 1'b0};
        work[0] = 32'h0000_4000;
        work[S_T0] = 32'h0000_0100;
        work[S_THRESHOLD] = 32'h0000_0777;
        work[S_LIST] = 32'h7200_0000;
        wait_applied($sformatf("commit with writes %0d cycles behind", k));
        model_apply();
        check_scrolls($sformatf("commit with writes %0d cycles behind", k));
        for (int i = 0; i < SNAP_WORDS; i++)
          reg_expect(snap_addr(i), work[i], $sformatf("working register after the phase %0d writes", k));
        s = committed;
        s[S_SCROLL] = 0;
        write_snapshot(s);
      end

      // a second commit during a frame replaces the first, whose scroll never runs
      send_frame(churn_frame());
      wait_beats(accepted_beats + 100);
      s = work;
      set_scroll(s, 1'b0, 1'b0, 1'b0);
      write_snapshot(s);
      commit();
      wait_commit_done("first of two commits");
      repeat (16) @(posedge hclk);
      reg_read(A_STATUS, value);
      if (!value[2]) fail("STATUS[2] low with a snapshot pending");
      if (!value[3]) fail("STATUS[3] low during a frame");
      churn_snapshot(s, LIST_BASE + 32'h3000, 7.0);
      set_scroll(s, 1'b1, 1'b1, 1'b1);
      write_snapshot(s);
      commit();
      next_carved(rec, "frame with two commits");
      model_carve(rec, list);
      frame_done(rec, list, model.applied[S_LIST] & 32'hFFFF_FFF0, "frame with two commits");
      model_apply();
      run_frame(churn_frame(), "frame after the replacing commit");
      reg_expect(A_ORIGIN, {18'h0, 6'(model.origin_y), 2'b00, 6'(model.origin_x)}, "origin after the replacing commit");
      reg_read(A_STATUS, value);
      if (value[3] || value[2]) fail($sformatf("STATUS 0x%02h between frames", value));
      expect_checked(2, 100, 9);
    endtask

    // carve and list after scrolls by several voxels in x and y
    task test_scroll();
      snap_t s;
      reg_write(A_IRQ_ENABLE, 32'hF);
      churn_snapshot(s, LIST_BASE, 15.0);
      s[S_MARGIN] = 30;
      idle_commit(s, "scroll setup");
      run_frame(churn_frame(), "frame before the scrolls");
      for (int k = 0; k < 3; k++) begin
        s = model.applied;
        set_scroll(s, 1'b0, 1'b0, 1'b0);
        idle_commit(s, $sformatf("+x scroll %0d", k));
      end
      for (int k = 0; k < 2; k++) begin
        s = model.applied;
        set_scroll(s, 1'b1, 1'b0, 1'b1);
        idle_commit(s, $sformatf("+y scroll %0d", k));
      end
      run_frame(churn_frame(), "frame after +3 x and +2 y");
      for (int k = 0; k < 2; k++) begin
        s = model.applied;
        set_scroll(s, 1'b0, 1'b1, 1'b0);
        if (k == 1) s[S_FILL] = s[S_EVICT];
        idle_commit(s, $sformatf("-x scroll %0d", k));
      end
      for (int k = 0; k < 3; k++) begin
        s = model.applied;
        set_scroll(s, 1'b1, 1'b1, 1'b0);
        s[S_LIST] = LIST_BASE + 32'h1000;
        idle_commit(s, $sformatf("-y scroll %0d", k));
      end
      run_frame(churn_frame(), "frame after -2 x and -3 y");
      expect_checked(3, 100, 10);

      fill_boundary();
      scroll_overlap();
      scroll_pair();
    endtask

    // hits separated by misses never make a voxel occupied
    task test_rules();
      snap_t s;
      int occupied, touched;
      bit [127:0] word;
      reg_write(A_IRQ_ENABLE, 32'hF);
      plane_snapshot(s, 30, LIST_BASE);
      s[S_THRESHOLD] = thresholds(2, 3, 4);
      idle_commit(s, "rules setup");
      for (int k = 0; k < 3; k++) run_frame(flat_frame(k % 2 == 0 ? 2000 : 3000), $sformatf("alternating frame %0d", k));
      occupied = 0;
      touched = 0;
      for (int i = 0; i < 64; i++) begin
        word = model.window_column(0, i);
        if (word != 0) touched++;
        for (int z = 0; z < 16; z++) if (word[8 * z + 6]) occupied++;
      end
      if (occupied != 0) fail($sformatf("model has %0d occupied voxels after isolated hits", occupied));
      if (touched < 60) fail($sformatf("rules scene hit only %0d columns of the plane at x 0", touched));
      s = model.applied;
      set_scroll(s, 1'b0, 1'b0, 1'b1);
      idle_commit(s, "plane of isolated hits evicted");
      expect_checked(3, 0, 1);

      // hresetn puts THRESHOLD back to its reset value
      hclk_reset(20, A_IRQ_ENABLE, 32'hF);
      threshold_reset();
    endtask

    // depths of a near and a far band, with some pixels unmeasured
    function fsc_frame_rec banded_frame(int near_low, int near_high, int far_low, int far_high);
      fsc_frame_rec frame = new();
      int draw;
      for (int pixel = 0; pixel < 4096; pixel++) begin
        draw = $urandom_range(99);
        if (draw < 5) frame.depth[pixel] = 16'd0;
        else if (draw < 50) frame.depth[pixel] = 16'($urandom_range(near_high, near_low));
        else frame.depth[pixel] = 16'($urandom_range(far_high, far_low));
      end
      return frame;
    endfunction

    // voxels whose U y lies closer than limit to a pixel edge in u hit at their own pixel and
    // find no depth at either neighbour, so that a small error in the product changes their state
    function int edge_depths(fsc_frame_rec frame, longint limit);
      int u, v, w, count;
      model.cfg.setup(model.applied, model.origin_x, model.origin_y);
      count = 0;
      for (int xw = 0; xw < 64; xw++)
        for (int yw = 0; yw < 64; yw++)
          for (int z = 0; z < 16; z++)
            if (model.cfg.project(xw, yw, z, u, v, w) && model.cfg.edge_offset > -limit &&
                model.cfg.edge_offset < limit) begin
              frame.depth[64 * v + u] = 16'((w + 128) / 256);
              if (u > 0) frame.depth[64 * v + u - 1] = 16'd0;
              if (u < 63) frame.depth[64 * v + u + 1] = 16'd0;
              count++;
            end
      return count;
    endfunction

    // carve frames that touch every slice, then evict all 64 planes
    task test_readout();
      snap_t s;
      fsc_pose pose;
      fsc_frame_rec frame;
      bit [31:0] status, origin;
      int polls, edge_voxels;
      reg_write(A_IRQ_ENABLE, 32'hF);
      // a distant view along +x that sees every slice and puts all of plane 12 at
      // 1,740 mm, inside one reciprocal table entry, rolled so that each voxel has its own
      // pixel fractions; then close views of slices 6 and 4, where the two lanes' pixels
      // often fall in one frame bank
      for (int f = 0; f < 3; f++) begin
        case (f)
          0: pose = make_pose(-31.0, 30.6, 7.3, 0.0, 0.0, -50.0, 40.0, 40);
          1: pose = make_pose(46.0, 32.0, 8.0, 0.0, 0.0, 0.0, 40.0, 40);
          default: pose = make_pose(30.0, 31.5, 7.5, 3.0, -4.0, 0.0, 40.0, 40);
        endcase
        make_snapshot(s, pose, 30, thresholds(1, 1, 2), LIST_BASE + 32'(f * 'h1000));
        idle_commit(s, $sformatf("readout pose %0d", f));
        if (f == 0) run_frame(banded_frame(1650, 1830, 2000, 4000), "readout frame 0");
        else run_frame(banded_frame(100, 400, 100, 1200), $sformatf("readout frame %0d", f));
      end

      // a view from 8 m before plane 0 with 80 mm voxels, where every depth has bit 13 set
      pose = make_pose(-100.0, 31.0, 7.6, 0.0, 2.0, 20.0, 40.0, 80);
      make_snapshot(s, pose, 30, thresholds(1, 1, 2), LIST_BASE + 32'h4000);
      idle_commit(s, "readout far pose");
      run_frame(banded_frame(8200, 9800, 9800, 16000), "readout far frame");

      // views that leave every voxel outside, one with the principal point at 1,023 px so that U
      // of slice 6, 8.4 m away, passes 2^31, and one from 123 m before plane 0, where W of
      // slice 6 is past its limit but its low 22 bits are not
      pose = make_pose(-162.0, 32.0, 8.0, 0.0, 0.0, 0.0, 40.0, 40);
      pose.ppx = 1023.0;
      make_snapshot(s, pose, 30, thresholds(1, 1, 2), LIST_BASE + 32'h5000);
      idle_commit(s, "readout pose beside the image");
      run_frame(flat_frame(65535), "readout frame with U past 2^31");
      if (model.stat_outside != 65536) fail($sformatf("readout: %0d voxels in view beside the image", 65536 - model.stat_outside));
      pose = make_pose(-481.0, 32.0, 8.0, 0.0, 0.0, 0.0, 40.0, 255);
      pose.ppx = 0.5;
      pose.ppy = 0.5;
      make_snapshot(s, pose, 30, thresholds(1, 1, 2), LIST_BASE + 32'h6000);
      idle_commit(s, "readout pose beyond the depth limit");
      run_frame(flat_frame(65535), "readout frame beyond the depth limit");
      if (model.stat_outside != 65536) fail($sformatf("readout: %0d voxels in view beyond the depth limit", 65536 - model.stat_outside));

      // a level view whose position and principal point, found by a search over poses, put
      // U y of every voxel of column x 0 y 38 just above a pixel edge
      pose = make_pose(-20.0, 30.1, 8.025, 0.0, 0.0, 0.0, 40.0, 40);
      pose.ppx = 31.390625;
      make_snapshot(s, pose, 30, thresholds(1, 1, 2), LIST_BASE + 32'h3000);
      idle_commit(s, "readout pose 3");
      frame = banded_frame(800, 1600, 2000, 3400);
      edge_voxels = edge_depths(frame, 2048);
      $display("readout pose 3: %0d voxels on a pixel edge", edge_voxels);
      if (edge_voxels < 16) fail($sformatf("readout pose 3 puts %0d voxels on a pixel edge, expected 16", edge_voxels));
      run_frame(frame, "readout frame 3, a column on a pixel edge");

      // a search over focal length and principal point puts column x 0 y 17, of the other
      // lane, just below a pixel edge
      pose = make_pose(-18.0, 28.05, 8.0, 0.0, 0.0, 0.0, 30.140625, 40);
      pose.ppx = 26.8125;
      make_snapshot(s, pose, 30, thresholds(1, 1, 2), LIST_BASE + 32'h7000);
      idle_commit(s, "readout pose 4");
      frame = banded_frame(800, 1600, 2000, 3400);
      edge_voxels = edge_depths(frame, 2048);
      $display("readout pose 4: %0d voxels on a pixel edge", edge_voxels);
      if (edge_voxels < 16) fail($sformatf("readout pose 4 puts %0d voxels on a pixel edge, expected 16", edge_voxels));
      run_frame(frame, "readout frame 4, a column below a pixel edge");

      // each commit waits for the last scroll, and the tiles are compared at the end
      for (int k = 0; k < 64; k++) begin
        s = model.applied;
        set_scroll(s, 1'b0, 1'b0, 1'b1);
        write_snapshot(s);
        commit();
        polls = 0;
        do begin
          reg_read(A_STATUS, status);
          reg_read(A_ORIGIN, origin);
          polls++;
        end while ((status[2] || origin[5:0] != 6'(k + 1)) && polls < 400);
        if (polls >= 400) fail($sformatf("readout scroll %0d not applied, ORIGIN 0x%08h", k, origin));
        model_apply();
      end
      check_scrolls("readout");
      expect_checked(8, 20, 64);
    endtask

    // fill tiles just below a 4 KB line, each evicted again by the next scroll
    task fill_boundary();
      snap_t s;
      bit [31:0] fill [2] = '{32'h2566_2FD0, 32'h7FFF_FE40};
      bit [31:0] base;
      bit [127:0] word;
      begin_scene("fill_boundary");
      for (int k = 0; k < 3; k++) begin
        s = model.applied;
        s[S_SCROLL] = {28'h0, 1'(k == 2), 1'(k == 1), 1'b0, 1'b1};
        s[S_EVICT] = alloc_evict();
        if (k < 2) s[S_FILL] = fill[k];
        write_snapshot(s);

        // the tile lies where FILL_ADDR reads back, with or without its low address bits
        if (k < 2) begin
          reg_read(A_FILL_ADDR, base);
          if (base[31:8] != fill[k][31:8] || (base[7:0] != fill[k][7:0] && base[7:0] != 8'h00))
            fail($sformatf("FILL_ADDR written with 0x%08h reads 0x%08h", fill[k], base));
          work[S_FILL] = base;
          for (int i = 0; i < 64; i++) begin
            for (int z = 0; z < 16; z++) word[8 * z +: 8] = random_voxel();
            u_mem.poke(base + 32'(16 * i), word);
          end
          u_mem.fill_offset = base[7:0];
        end

        commit();
        wait_applied($sformatf("fill scroll %0d", k));
        model_apply();
        check_scrolls($sformatf("fill scroll %0d", k));
      end
      u_mem.fill_offset = 8'h00;
      reg_expect(A_ORIGIN, {18'h0, 6'(model.origin_y), 2'b00, 6'(model.origin_x)}, "origin after the fills");
      expect_checked(0, 0, 3);
    endtask

    task test_fill_boundary();
      snap_t s;
      reg_write(A_IRQ_ENABLE, 32'hF);
      churn_snapshot(s, LIST_BASE);
      idle_commit(s, "fill_boundary setup");
      run_frame(churn_frame(), "frame before the fills");
      fill_boundary();
      run_frame(churn_frame(), "frame after the fills");
    endtask

    // a scroll committed at points in the run of another scroll. the next frame must list to the
    // LIST_ADDR of the last round
    task scroll_overlap();
      snap_t a;
      bit [31:0] origin, expected;
      int offsets [2] = '{28, 160};
      int overlapped, count;
      string what;
      begin_scene("scroll_overlap");
      overlapped = 0;
      foreach (offsets[r]) begin
        what = $sformatf("-y scroll committed %0d cycles into a -x scroll", offsets[r]);
        a = model.applied;
        set_scroll(a, 1'b0, 1'b1, 1'b0);
        write_snapshot(a);
        commit();

        // the first scroll is under way once depth_tready falls
        count = 0;
        while (depth_tready === 1'b1 && count < 200) begin
          @(negedge clk);
          count++;
        end
        if (depth_tready === 1'b1) fail($sformatf("%s: depth_tready never fell for the first scroll", what));
        repeat (offsets[r]) @(posedge clk);
        model_apply();
        reg_write(A_LIST_ADDR, LIST_BASE + 32'h4000 + 32'(r * 'h1000));
        reg_write(A_EVICT_ADDR, alloc_evict());
        reg_write(A_SCROLL, 32'hF);
        commit();
        if (depth_tready !== 1'b1) overlapped++;

        wait_applied(what);
        expected = {18'h0, 6'(model_origin_y_after()), 2'b00, 6'(model_origin_x_after())};
        reg_read(A_ORIGIN, origin);
        if (origin != expected)
          fail($sformatf("%s: ORIGIN reads x %0d y %0d, expected x %0d y %0d", what, origin[5:0], origin[13:8],
                         expected[5:0], expected[13:8]));
        model_apply();
        check_scrolls(what);
      end
      $display("scroll_overlap: %0d of %0d second commits while the first scroll ran", overlapped, $size(offsets));
      if (overlapped == 0) fail("scroll_overlap: no second commit arrived while the first scroll ran");
      expect_checked(0, 0, 2 * $size(offsets));
    endtask

    task test_scroll_overlap();
      snap_t a;
      reg_write(A_IRQ_ENABLE, 32'hF);
      churn_snapshot(a, LIST_BASE);
      idle_commit(a, "scroll_overlap setup");
      run_frame(churn_frame(), "frame before the scrolls");
      scroll_overlap();
      run_frame(churn_frame(), "frame after the scrolls");
    endtask

    // two scrolls committed during a carve, the second once STATUS reads neither busy nor pending.
    // STATUS is read in back-to-back transfers, so that the reads cover every hclk cycle after the
    // first commit
    task scroll_pair();
      snap_t s;
      fsc_frame_rec rec;
      bit [15:0] list [$];
      bit [31:0] status, origin, expected, list_base;
      bit open;
      int polls;
      begin_scene("scroll_pair");
      clear_irq();
      send_frame(churn_frame());
      next_carved(rec, "scroll pair");
      list_base = model.applied[S_LIST] & 32'hFFFF_FFF0;
      repeat (300) @(posedge clk);

      // +x with zero fill, then +y
      s = model.applied;
      set_scroll(s, 1'b0, 1'b0, 1'b1);
      write_snapshot(s);
      commit();
      open = 1;
      polls = 0;
      while (open && polls < 5000) begin
        repeat (4) batch_push(0, A_STATUS);
        batch_run();
        foreach (batch[i])
          if (open) begin
            status = batch[i].rdata;
            open = status[0] || status[2];
            polls++;
          end
      end
      if (open) fail($sformatf("scroll pair: STATUS 0x%02h after %0d reads", status, polls));
      model_carve(rec, list);
      model_apply();
      reg_write(A_EVICT_ADDR, alloc_evict());
      reg_write(A_SCROLL, 32'hB);
      commit();

      frame_done(rec, list, list_base, "scroll pair");
      wait_applied("scroll pair");
      expected = {18'h0, 6'(model_origin_y_after()), 2'b00, 6'(model_origin_x_after())};
      reg_read(A_ORIGIN, origin);
      $display("scroll pair: STATUS[2] low after %0d reads, ORIGIN x %0d y %0d", polls, origin[5:0], origin[13:8]);
      if (origin != expected)
        fail($sformatf("scroll pair: STATUS[2] read low between the commits, ORIGIN reads x %0d y %0d, expected x %0d y %0d",
                       origin[5:0], origin[13:8], expected[5:0], expected[13:8]));
      model_apply();
      check_scrolls("scroll pair");
      expect_checked(1, 50, 2);
    endtask

    task test_scroll_pair();
      snap_t s;
      reg_write(A_IRQ_ENABLE, 32'hF);
      churn_snapshot(s, LIST_BASE);
      idle_commit(s, "scroll_pair setup");
      run_frame(churn_frame(), "frame before the scroll pair");
      scroll_pair();
      run_frame(churn_frame(), "frame after the scroll pair");
    endtask

    // THRESHOLD at its reset value: a box 1.5 m ahead for Ts frames, then gone until its voxels clear
    task threshold_reset();
      snap_t s;
      fsc_scene scene;
      fsc_pose pose;
      fsc_frame_rec frame;
      bit [31:0] threshold;
      int box_frames, frames, occupied, listed;
      bit [127:0] word;
      begin_scene("threshold_reset");
      reg_write(A_IRQ_ENABLE, 32'hF);
      reg_read(A_THRESHOLD, threshold);
      work[S_THRESHOLD] = threshold;
      box_frames = threshold[2:0] > 0 ? int'(threshold[2:0]) : 1;
      frames = box_frames + (threshold[6:4] > 0 ? int'(threshold[6:4]) : 1);
      $display("THRESHOLD resets to 0x%03h, box for %0d of %0d frames", threshold, box_frames, frames);
      pose = make_pose(4.0, 32.0, 8.0, 0.0, 0.0, 0.0, 40.0, 40);
      make_snapshot(s, pose, 60, threshold, LIST_BASE);
      idle_commit(s, "threshold_reset setup");

      scene = new();
      occupied = 0;
      listed = 0;
      for (int f = 0; f < frames; f++) begin
        scene.clear();
        scene.add_box(80.0, -200.0, -100.0, 82.0, 264.0, 200.0);
        if (f < box_frames) scene.add_box(41.5, 29.0, 4.0, 44.5, 35.0, 12.0);
        frame = new();
        scene.render(pose, 0, 0, frame);
        run_frame(frame, $sformatf("threshold_reset frame %0d", f));
        if (f == box_frames - 1) begin
          for (int xw = 40; xw <= 45; xw++)
            for (int yw = 28; yw <= 35; yw++) begin
              word = model.window_column(xw, yw);
              for (int z = 0; z < 16; z++) if (word[8 * z + 6]) occupied++;
            end
        end
        if (f >= box_frames) listed += model.stat_rose;
      end
      $display("threshold_reset: %0d box voxels occupied, %0d voxels listed after the box left", occupied, listed);
      if (occupied == 0) fail("threshold_reset: the box made no voxel occupied");
      else if (listed == 0)
        fail($sformatf("THRESHOLD at its reset value 0x%03h: none of %0d occupied box voxels listed after the box left",
                       threshold, occupied));
      expect_checked(frames, 1, 0);
    endtask

    // the envelope pose with records from every slice and one 300-cycle write stall
    task list_budget();
      snap_t s;
      fsc_frame_rec frame, rec;
      bit [15:0] list [$];
      bit [31:0] rotation [9] = '{32'h2d49, 32'h02a5, 32'h2d25, 32'h2d38, 32'hfc62, 32'hd2db, 32'h00af,
                                  32'h3fd8, 32'hfb92};
      bit [31:0] perf_carve, perf_done;
      int in_view [4096][$];
      int per_slice [8];
      int u, v, w, depth, count, best, delay;
      begin_scene("list_budget");
      reg_write(A_IRQ_ENABLE, 32'hF);
      u_mem.b_latency_min = 1;
      u_mem.b_latency_max = 4;
      max_carve = 0;
      max_done = 0;
      snap_clear(s);
      foreach (rotation[i]) s[i] = rotation[i];
      s[S_T0] = 32'h00ff_f8b7;
      s[S_T0 + 1] = 32'h00ff_fe70;
      s[S_T0 + 2] = 32'h00ff_fbd6;
      s[S_FX] = 32'h0a03;
      s[S_FY] = 32'h0a03;
      s[S_CX] = 32'h0782;
      s[S_CY] = 32'h0808;
      s[S_VOXEL] = 80;
      s[S_MARGIN] = 300;
      s[S_THRESHOLD] = 32'h710;
      s[S_LIST] = LIST_BASE + 32'h8000;
      idle_commit(s, "list_budget setup");

      // each pixel's depth hits the most voxels that it can, the farthest such depth on a tie
      model.cfg.setup(model.applied, model.origin_x, model.origin_y);
      for (int xw = 0; xw < 64; xw++)
        for (int yw = 0; yw < 64; yw++)
          for (int z = 0; z < 16; z++)
            if (model.cfg.project(xw, yw, z, u, v, w)) in_view[64 * v + u].push_back(w);
      frame = new();
      for (int pixel = 0; pixel < 4096; pixel++) begin
        best = 0;
        frame.depth[pixel] = 16'd0;
        foreach (in_view[pixel][i]) begin
          for (int side = 0; side < 2; side++) begin
            depth = side == 0 ? (in_view[pixel][i] + 128) / 256 : (in_view[pixel][i] + 300 * 256 + 255) / 256;
            count = 0;
            foreach (in_view[pixel][j])
              if (in_view[pixel][j] >= 256 * (depth - 300) && in_view[pixel][j] <= 256 * (depth + 300)) count++;
            if (count > best || (count == best && depth > int'(frame.depth[pixel]))) begin
              best = count;
              frame.depth[pixel] = 16'(depth);
            end
          end
        end
      end
      run_frame(frame, "one hit under each pixel");

      // every hit voxel missed, with the stall 150 to 250 cycles after the last beat
      clear_irq();
      send_frame(flat_frame(60000));
      next_carved(rec, "every slice listing");
      delay = int'($urandom_range(250, 150));
      while (cyc < rec.last_cycle + delay) @(posedge clk);
      u_mem.max_w_stall = 0;
      u_mem.max_aw_stall = 0;
      u_mem.stall(300);
      model_carve(rec, list);
      foreach (per_slice[i]) per_slice[i] = 0;
      foreach (list[i]) per_slice[((int'(list[i][15:10]) + model.origin_x) & 63) / 8]++;
      $display("list_budget: dynamic voxels in slices 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", per_slice[0],
               per_slice[1], per_slice[2], per_slice[3], per_slice[4], per_slice[5], per_slice[6], per_slice[7]);
      foreach (per_slice[i])
        if (per_slice[i] <= 1024)
          fail($sformatf("list_budget scene: slice %0d has %0d dynamic voxels", i, per_slice[i]));
      frame_done(rec, list, LIST_BASE + 32'h8000, "every slice listing");
      reg_read(A_PERF_CARVE, perf_carve);
      reg_read(A_PERF_DONE, perf_done);
      $display("write stall from cycle %0d after the last beat, longest with data waiting %0d, address waiting %0d",
               delay, u_mem.max_w_stall, u_mem.max_aw_stall);
      $display("carve_cycles %0d", perf_carve);
      $display("frame_done_cycles %0d", perf_done);
      if (perf_carve > 4600)
        fail($sformatf("every slice listing under a 300-cycle write stall: PERF_CARVE %0d over 4600", perf_carve));
      if (perf_done > 5000)
        fail($sformatf("every slice listing under a 300-cycle write stall: PERF_DONE %0d over 5000", perf_done));
      if (u_mem.max_w_stall < 100 && u_mem.max_aw_stall < 100) fail("list_budget: the write stall held no list write");
      check_budget("list_budget", 0);
      u_mem.b_latency_max = 3;
      expect_checked(2, 1024, 0);
    endtask

    // first beats swept across a commit, and a frame right behind one dropped with a snapshot pending
    task ready_in_frame();
      fsc_frame_rec frame, rec;
      bit [15:0] list [$];
      longint target;
      int waited, taken, held, drops, steps;
      begin_scene("ready_in_frame");
      drops = exp_drops;

      // 16-beat frames cut by tlast, each starting k quarter cycles after a commit
      steps = 28;
      waited = 0;
      taken = 0;
      for (int k = 0; k < steps; k++) begin
        held = first_waits;
        commit();
        #(real'(k) * period_ns / 4.0);
        for (int n = 0; n < 16; n++) u_src.push({$urandom, $urandom}, n == 0, n == 15, 0);
        while (u_src.pending() != 0) @(negedge clk);
        if (first_waits > held) waited++;
        else taken++;
        wait_applied($sformatf("commit %0d quarter cycles before a first beat", k));
        model_apply();
      end
      $display("ready_in_frame: first beat taken at once %0d times, held %0d times", taken, waited);
      if (waited == 0 || taken == 0) fail("ready_in_frame: the first beats did not straddle the snapshot apply");
      reg_expect(A_DROP_COUNT, 32'(exp_drops), "frames cut after a commit");

      // tlast on beat 40 with a snapshot pending, and the next frame's first beat in the next cycle
      clear_irq();
      frame = churn_frame();
      target = accepted_beats + 10;
      for (int n = 0; n < 10; n++) u_src.push(frame.beat(n), n == 0, 1'b0, 0);
      wait_beats(target);
      commit();
      wait_commit_done("commit inside a frame");
      repeat (8) @(posedge clk);
      for (int n = 10; n <= 40; n++) u_src.push(frame.beat(n), 1'b0, n == 40, 0);
      send_frame(churn_frame());
      next_carved(rec, "frame right behind a dropped frame");
      model_apply();
      model_carve(rec, list);
      frame_done(rec, list, model.applied[S_LIST] & 32'hFFFF_FFF0, "frame right behind a dropped frame");
      reg_expect(A_DROP_COUNT, 32'(exp_drops), "frame dropped at beat 40");
      if (exp_drops - drops != steps + 1)
        fail($sformatf("ready_in_frame counted %0d drops, expected %0d", exp_drops - drops, steps + 1));
      expect_checked(1, 50, 0);
    endtask

    task test_ready_in_frame();
      snap_t s;
      reg_write(A_IRQ_ENABLE, 32'hF);
      churn_snapshot(s, LIST_BASE);
      idle_commit(s, "ready_in_frame setup");
      run_frame(churn_frame(), "frame before the commits");
      ready_in_frame();
    endtask

  endclass

  fsc_bench bench;

  initial begin
    model = new();
    scoreboard = new();
    ingress = new();
    snap_clear(work);
    snap_clear(shadow);
    shadow_valid = 0;
    clk_in_reset = 1;
    errors = 0;
    exp_frames = 0;
    exp_drops = 0;
    exp_axi_errors = 0;
    cyc = 0;
    accepted_beats = 0;
    frames_started = 0;
    rst_low = 0;
    after_release = 0;
    hrst_low = 0;
    rst_seen = 0;
    hrst_seen = 0;
    irq_seen = '0;
    irq_high = 0;
    evict_count = 0;
    fill_count = 0;
    max_carve = 0;
    max_done = 0;
    frames_checked = 0;
    watchdog_ns = 150000.0;
    irq_timed = 0;
    first_waits = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 25;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0.3f ns", test, seed, period_ns);
    bench = new();
    bench.power_on();
    case (test)
      "workload":        bench.test_workload();
      "reset_clk":       bench.test_reset_clk();
      "reset_hclk":      bench.test_reset_hclk();
      "reset_commit":    bench.test_reset_commit();
      "framing":         bench.test_framing();
      "axi_stall":       bench.test_axi_stall();
      "axi_error":       bench.test_axi_error();
      "overflow":        bench.test_overflow();
      "registers":       bench.test_registers();
      "scroll":          bench.test_scroll();
      "rules":           bench.test_rules();
      "readout":         bench.test_readout();
      "fill_boundary":   bench.test_fill_boundary();
      "scroll_overlap":  bench.test_scroll_overlap();
      "scroll_pair":     bench.test_scroll_pair();
      "threshold_reset": bench.threshold_reset();
      "list_budget":     bench.list_budget();
      "ready_in_frame":  bench.test_ready_in_frame();
      default:           fail($sformatf("unknown test %s", test));
    endcase
    bench.drain_passthrough();
    finish_run();
  end

endmodule
