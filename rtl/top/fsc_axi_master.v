module fsc_axi_master (
  input  wire         clk,
  input  wire         rst,
  input  wire         list_valid,
  input  wire [27:0]  list_addr,
  input  wire [127:0] list_data,
  output wire         list_ready,
  output wire         list_idle,
  input  wire         evict_valid,
  input  wire [27:0]  evict_addr,
  input  wire [127:0] evict_data,
  output wire         evict_ready,
  output wire         evict_response,
  input  wire         fill_valid,
  input  wire [27:0]  fill_addr,
  output wire         fill_ready,
  output wire         fill_beat_valid,
  output wire [127:0] fill_beat_data,
  output reg  [15:0]  error_count,
  output wire [3:0]   m_axi_awid,
  output wire [31:0]  m_axi_awaddr,
  output wire [7:0]   m_axi_awlen,
  output reg          m_axi_awvalid,
  input  wire         m_axi_awready,
  output reg  [127:0] m_axi_wdata,
  output wire         m_axi_wlast,
  output reg          m_axi_wvalid,
  input  wire         m_axi_wready,
  input  wire [3:0]   m_axi_bid,
  input  wire [1:0]   m_axi_bresp,
  input  wire         m_axi_bvalid,
  output wire         m_axi_bready,
  output wire [3:0]   m_axi_arid,
  output wire [31:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arlen,
  output reg          m_axi_arvalid,
  input  wire         m_axi_arready,
  input  wire [3:0]   m_axi_rid,
  input  wire [127:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready);

  localparam ID_LIST  = 4'd0;
  localparam ID_EVICT = 4'd1;
  localparam ID_FILL  = 4'd2;

  reg        responses_ready;
  reg        write_from_scroll;
  reg [27:0] write_address;
  reg [27:0] read_address;

  assign m_axi_awid    = {3'd0, write_from_scroll};
  assign m_axi_awaddr  = {write_address, 4'd0};
  assign m_axi_awlen   = 8'd0;
  assign m_axi_wlast   = 1'b1;
  assign m_axi_arid    = ID_FILL;
  assign m_axi_araddr  = {read_address, 4'd0};
  assign m_axi_arlen   = 8'd15;
  assign m_axi_bready  = responses_ready;
  assign m_axi_rready  = responses_ready;

  always @(posedge clk)
    responses_ready <= ~rst;

  // response registers
  reg         b_valid;
  reg [3:0]   b_id;
  reg [1:0]   b_resp;
  reg         r_valid;
  reg [3:0]   r_id;
  reg [1:0]   r_resp;
  reg [127:0] r_data;

  always @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      b_valid <= m_axi_bvalid & m_axi_bready;
      r_valid <= m_axi_rvalid & m_axi_rready;
    end
  end

  // These load every cycle, so that the valids from the pins drive no enables.
  always @(posedge clk) begin
    b_id   <= m_axi_bid;
    b_resp <= m_axi_bresp;
    r_id   <= m_axi_rid;
    r_resp <= m_axi_rresp;
    r_data <= m_axi_rdata;
  end

  // single-beat writes
  reg [3:0] list_outstanding;
  reg [3:0] evict_outstanding;

  wire [4:0] outstanding = {1'b0, list_outstanding} + {1'b0, evict_outstanding};
  wire       slot_free   = ~m_axi_awvalid & ~m_axi_wvalid & outstanding < 5'd8;
  wire       list_load   = list_valid & slot_free;
  wire       evict_load  = evict_valid & ~list_valid & slot_free;

  assign list_ready  = slot_free;
  assign evict_ready = slot_free & ~list_valid;
  assign list_idle   = list_outstanding == 4'd0;

  always @(posedge clk) begin
    if (rst) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid  <= 1'b0;
    end else if (list_load | evict_load) begin
      m_axi_awvalid <= 1'b1;
      m_axi_wvalid  <= 1'b1;
    end else begin
      if (m_axi_awready)
        m_axi_awvalid <= 1'b0;
      if (m_axi_wready)
        m_axi_wvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (list_load) begin
      write_from_scroll <= 1'b0;
      write_address     <= list_addr;
      m_axi_wdata       <= list_data;
    end else if (evict_load) begin
      write_from_scroll <= 1'b1;
      write_address     <= evict_addr;
      m_axi_wdata       <= evict_data;
    end
  end

  // write responses by ID
  wire list_response = b_valid & b_id == ID_LIST & list_outstanding != 4'd0;
  wire b_expected    = list_response | evict_response;
  wire b_error       = b_valid & (~b_expected | b_resp != 2'b00);

  assign evict_response = b_valid & b_id == ID_EVICT & evict_outstanding != 4'd0;

  always @(posedge clk) begin
    if (rst) begin
      list_outstanding  <= 4'd0;
      evict_outstanding <= 4'd0;
    end else begin
      list_outstanding  <= list_outstanding + {3'd0, list_load} - {3'd0, list_response};
      evict_outstanding <= evict_outstanding + {3'd0, evict_load} - {3'd0, evict_response};
    end
  end

  // fill reads
  reg [6:0] beats_due;

  wire fill_load   = fill_valid & ~m_axi_arvalid;
  wire r_expected  = r_valid & r_id == ID_FILL & beats_due != 7'd0;
  wire r_error     = r_valid & (~r_expected | r_resp != 2'b00);

  assign fill_ready      = ~m_axi_arvalid;
  assign fill_beat_valid = r_expected;
  assign fill_beat_data  = r_data;

  always @(posedge clk) begin
    if (rst)
      m_axi_arvalid <= 1'b0;
    else if (fill_load)
      m_axi_arvalid <= 1'b1;
    else if (m_axi_arready)
      m_axi_arvalid <= 1'b0;
  end

  always @(posedge clk) begin
    if (fill_load)
      read_address <= fill_addr;
  end

  always @(posedge clk) begin
    if (rst)
      beats_due <= 7'd0;
    else
      beats_due <= beats_due + (fill_load ? 7'd16 : 7'd0) - {6'd0, r_expected};
  end

  // error count
  always @(posedge clk) begin
    if (rst)
      error_count <= 16'd0;
    else
      error_count <= error_count + {15'd0, b_error} + {15'd0, r_error};
  end

endmodule
