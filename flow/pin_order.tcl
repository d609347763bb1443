# west and east edges run from south to north, south and north edges from west to east
# a range such as smp_data[0:19] lists its bits in that order
# each edge's pins are centred on the edge, with the given pitch in routing tracks

set pin_order {
  west {
    layer M4
    pitch 8
    pins {smp_data[0:19] smp_valid clk_core smp_ready smp_data[20:39]}
  }
  east {
    layer M4
    pitch 8
    pins {eq_data[0:159] eq_valid tph_valid tph_phase[0:15]}
  }
  south {
    layer M5
    pitch 10
    pins {
      s_axi_aresetn
      s_axi_awaddr[0:7] s_axi_awvalid s_axi_awready
      s_axi_wdata[0:31] s_axi_wstrb[0:3] s_axi_wvalid s_axi_wready
      s_axi_bresp[0:1] s_axi_bvalid s_axi_bready
      s_axi_araddr[0:7] s_axi_arvalid s_axi_arready
      s_axi_rdata[0:31] s_axi_rresp[0:1] s_axi_rvalid s_axi_rready
    }
  }
  north {
    layer M5
    pitch 20
    pins {scan_in[0:7] rst_n div_sync scan_clk scan_mode scan_en scan_out[0:7]}
  }
}
