+incdir+tb
tb/pbuf_tb_pkg.sv
tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
tb/pbuf_rld_phy.sv
tb/pbuf_eg_sink.sv
tb/pbuf_in_driver.sv
tb/pbuf_reg_master.sv
tb/pbuf_gating_tb.sv
