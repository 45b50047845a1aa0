`timescale 1ns/1ps

module fsc_latency_probe;

  localparam integer SLICES = 8;
  localparam integer BANKS = 4;
  localparam integer EXPECTED = 4;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  always #0.4715 clk = ~clk;
  initial begin
    #0.7;
    forever #1.25 hclk = ~hclk;
  end

  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

  reg  [63:0] depth_tdata = 64'd0;
  reg         depth_tvalid = 1'b0;
  reg         depth_tlast = 1'b0;
  reg         depth_tuser = 1'b0;
  wire        depth_tready;

  reg         ahb_hsel = 1'b0;
  reg  [11:0] ahb_haddr = 12'd0;
  reg  [1:0]  ahb_htrans = 2'd0;
  reg         ahb_hwrite = 1'b0;
  reg  [31:0] ahb_hwdata = 32'd0;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        irq;

  wire [3:0]   m_axi_awid;
  wire [31:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire         m_axi_awvalid;
  wire [127:0] m_axi_wdata;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_bready;
  wire [3:0]   m_axi_arid;
  wire [31:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire         m_axi_arvalid;
  wire         m_axi_rready;
  wire [3:0]   pt_in_credit;
  wire [511:0] pt_out_data;
  wire         pt_out_valid;
  wire [15:0]  pt_out_sb;
  wire [35:0]  scan_out;

  fsc_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .depth_tdata(depth_tdata), .depth_tvalid(depth_tvalid), .depth_tready(depth_tready),
    .depth_tlast(depth_tlast), .depth_tuser(depth_tuser),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2), .ahb_hburst(3'd0), .ahb_hprot(4'd0), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp), .irq(irq),
    .m_axi_awid(m_axi_awid), .m_axi_awaddr(m_axi_awaddr), .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid), .m_axi_awready(1'b1),
    .m_axi_wdata(m_axi_wdata), .m_axi_wlast(m_axi_wlast), .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(1'b1),
    .m_axi_bid(4'd0), .m_axi_bresp(2'd0), .m_axi_bvalid(1'b0), .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid), .m_axi_araddr(m_axi_araddr), .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid), .m_axi_arready(1'b1),
    .m_axi_rid(4'd0), .m_axi_rdata(128'd0), .m_axi_rresp(2'd0), .m_axi_rlast(1'b0),
    .m_axi_rvalid(1'b0), .m_axi_rready(m_axi_rready),
    .pt_in_data(512'd0), .pt_in_valid(1'b0), .pt_in_sb(16'd0), .pt_in_credit(pt_in_credit),
    .pt_out_data(pt_out_data), .pt_out_valid(pt_out_valid), .pt_out_sb(pt_out_sb),
    .pt_out_credit(4'd0),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(36'd0), .scan_out(scan_out));

  // frame-bank macro pins of every slice, probed inside the design
  wire [SLICES*BANKS-1:0] bank_write;
  wire [SLICES*BANKS*8-1:0] bank_address;
  wire [SLICES*BANKS*64-1:0] bank_data;

`define FSC_PROBE_BANK(S, B) \
  assign bank_write[(S)*BANKS+(B)] = dut.u_slice``S.g_frame[B].u_frame_bank.u_macro.ce_in & dut.u_slice``S.g_frame[B].u_frame_bank.u_macro.we_in; \
  assign bank_address[((S)*BANKS+(B))*8 +: 8] = dut.u_slice``S.g_frame[B].u_frame_bank.u_macro.addr_in; \
  assign bank_data[((S)*BANKS+(B))*64 +: 64] = dut.u_slice``S.g_frame[B].u_frame_bank.u_macro.wd_in;
`define FSC_PROBE_SLICE(S) \
  `FSC_PROBE_BANK(S, 0) `FSC_PROBE_BANK(S, 1) `FSC_PROBE_BANK(S, 2) `FSC_PROBE_BANK(S, 3)

  `FSC_PROBE_SLICE(0)
  `FSC_PROBE_SLICE(1)
  `FSC_PROBE_SLICE(2)
  `FSC_PROBE_SLICE(3)
  `FSC_PROBE_SLICE(4)
  `FSC_PROBE_SLICE(5)
  `FSC_PROBE_SLICE(6)
  `FSC_PROBE_SLICE(7)

  // edge counter and the edge at which each beat was accepted
  integer edge_count = 0;
  integer accepted_edge [0:1023];
  reg [63:0] accepted_data [0:1023];
  integer beats_accepted = 0;
  integer writes_seen = 0;
  integer errors = 0;
  integer worst = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (depth_tvalid && depth_tready && beats_accepted < 1024) begin
      accepted_edge[beats_accepted] = edge_count;
      accepted_data[beats_accepted] = depth_tdata;
      beats_accepted = beats_accepted + 1;
    end
  end

  // edge 0 starts the cycle in which the beat is accepted, so the accepting edge is edge 1
  integer slice;
  integer bank;
  integer beat;
  integer found;
  integer latency;
  always @(posedge clk) begin
    for (slice = 0; slice < SLICES; slice = slice + 1) begin
      for (bank = 0; bank < BANKS; bank = bank + 1) begin
        if (bank_write[slice*BANKS+bank] === 1'b1) begin
          found = 0;
          for (beat = 0; beat < beats_accepted; beat = beat + 1) begin
            if (found == 0 &&
                {beat[4], beat[0]} == bank[1:0] &&
                {beat[9:5], beat[3:1]} == bank_address[(slice*BANKS+bank)*8 +: 8] &&
                accepted_data[beat] == bank_data[(slice*BANKS+bank)*64 +: 64]) begin
              found = 1;
              latency = edge_count - accepted_edge[beat] + 1;
              if (latency > worst)
                worst = latency;
              if (latency != EXPECTED) begin
                errors = errors + 1;
                if (errors <= 5)
                  $display("slice %0d bank %0d beat %0d written %0d edges after the pins", slice, bank, beat, latency);
              end
            end
          end
          if (found == 0) begin
            errors = errors + 1;
            if (errors <= 5)
              $display("slice %0d bank %0d: write at edge %0d matches no accepted beat", slice, bank, edge_count);
          end
          writes_seen = writes_seen + 1;
        end
      end
    end
  end

  task automatic ahb_write(input [11:0] address, input [31:0] data);
    begin
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1)
        @(posedge hclk);
      ahb_hsel <= 1'b1;
      ahb_haddr <= address;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= 1'b1;
      @(posedge hclk);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      ahb_hwdata <= data;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1)
        @(posedge hclk);
    end
  endtask

  integer timeout;
  integer n;
  initial begin
    repeat (24) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge hclk);
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    // any committed snapshot opens the stream
    ahb_write(12'h068, 32'h0000_0233);
    ahb_write(12'h000, 32'h0000_0001);

    timeout = 0;
    while (depth_tready !== 1'b1 && timeout < 2000) begin
      @(posedge clk);
      timeout = timeout + 1;
    end
    if (depth_tready !== 1'b1) begin
      $error("LATENCY FAIL: depth_tready never rose");
      $finish;
    end

    // one frame, with gaps in tvalid
    for (n = 0; n < 1024; n = n + 1) begin
      @(negedge clk);
      depth_tvalid = 1'b1;
      depth_tuser = (n == 0);
      depth_tlast = (n == 1023);
      depth_tdata = {n[15:0] ^ 16'h5a5a, n[15:0], ~n[15:0], n[15:0] + 16'd7};
      @(posedge clk);
      while (depth_tready !== 1'b1)
        @(posedge clk);
      if (n % 97 == 13) begin
        @(negedge clk);
        depth_tvalid = 1'b0;
        @(posedge clk);
      end
    end
    @(negedge clk);
    depth_tvalid = 1'b0;
    repeat (20) @(posedge clk);

    if (writes_seen != 1024 * SLICES)
      $error("LATENCY FAIL: %0d frame-bank writes for %0d beats in %0d slices", writes_seen, beats_accepted, SLICES);
    else if (errors != 0)
      $error("LATENCY FAIL: %0d writes at the wrong edge", errors);
    else begin
      $display("FIGURE ingress_latency %0d", worst);
      $display("LATENCY PASS");
    end
    $finish;
  end

endmodule
