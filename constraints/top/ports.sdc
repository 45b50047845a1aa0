# depth stream
set depth_inputs {depth_tdata* depth_tvalid depth_tuser depth_tlast}
set depth_outputs {depth_tready}

# memory master
set axi_inputs {
    m_axi_awready m_axi_wready
    m_axi_bid* m_axi_bresp* m_axi_bvalid
    m_axi_arready
    m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid
}
set axi_outputs {
    m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awvalid
    m_axi_wdata* m_axi_wlast m_axi_wvalid
    m_axi_bready
    m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arvalid
    m_axi_rready
}

# pass-through, west entry and east exit
set pass_inputs {pt_in_data* pt_in_valid pt_in_sb* pt_out_credit*}
set pass_outputs {pt_out_data* pt_out_valid pt_out_sb* pt_in_credit*}

# registers
set ahb_inputs {
    ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize*
    ahb_hburst* ahb_hprot* ahb_hwdata*
}
set ahb_outputs {ahb_hrdata* ahb_hreadyout ahb_hresp irq}

# scan, chain 35 on hclk
set clk_scan_inputs {test_mode scan_en scan_in[34:0]}
set clk_scan_outputs {scan_out[34:0]}
set hclk_scan_inputs {scan_in[35]}
set hclk_scan_outputs {scan_out[35]}
