`timescale 1ns/1ps

module fsc_xcheck_tb;

  // clocks at their functional periods, unrelated phases
  reg clk = 1'b0;
  reg hclk = 1'b0;
  always #0.4715 clk = ~clk;
  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

  wire        depth_tready;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        irq;
  wire [3:0]  m_axi_awid;
  wire [31:0] m_axi_awaddr;
  wire [7:0]  m_axi_awlen;
  wire        m_axi_awvalid;
  wire [127:0] m_axi_wdata;
  wire        m_axi_wlast;
  wire        m_axi_wvalid;
  wire        m_axi_bready;
  wire [3:0]  m_axi_arid;
  wire [31:0] m_axi_araddr;
  wire [7:0]  m_axi_arlen;
  wire        m_axi_arvalid;
  wire        m_axi_rready;
  wire [3:0]  pt_in_credit;
  wire [511:0] pt_out_data;
  wire        pt_out_valid;
  wire [15:0] pt_out_sb;
  wire [35:0] scan_out;

  fsc_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .depth_tdata(64'd0), .depth_tvalid(1'b0), .depth_tready(depth_tready),
    .depth_tlast(1'b0), .depth_tuser(1'b0),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2), .ahb_hburst(3'd0), .ahb_hprot(4'd0), .ahb_hwdata(32'd0),
    .ahb_hready(1'b1), .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout),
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

  // control outputs only: data buses may stay unknown until written
  wire [13:0] control = {depth_tready, ahb_hreadyout, ahb_hresp, irq,
                         m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready,
                         m_axi_arvalid, m_axi_rready, pt_out_valid, pt_in_credit[3:1]};
  wire credit_low = pt_in_credit[0];

  integer cycle;
  integer failures = 0;

  initial begin
    // minimum reset lengths of the interface document, then 600 clk cycles
    repeat (24) @(posedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    repeat (20) @(posedge hclk);
    hresetn = 1'b1;
    for (cycle = 0; cycle < 600; cycle = cycle + 1) begin
      @(negedge clk);
      if ((^control === 1'bx) || (credit_low === 1'bx)) begin
        failures = failures + 1;
        if (failures <= 5)
          $display("XCHECK unknown control output at cycle %0d: %b %b", cycle, control, credit_low);
      end
    end
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d cycles with an unknown control output", failures);
    $finish;
  end

endmodule
