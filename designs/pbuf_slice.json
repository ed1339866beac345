{
  "top": "pbuf_slice",
  "files": [
    "rtl/pbuf_sram_2p.sv",
    "rtl/pbuf_clock_gate.sv",
    "rtl/pbuf_slice.sv",
    "rtl/pbuf_slice_cell_in.sv",
    "rtl/pbuf_slice_egress.sv",
    "rtl/pbuf_slice_lists.sv"
  ],
  "inc": [
    "tb"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pbuf_tb",
    "files": [
      "rtl/pbuf_sync.sv",
      "rtl/pbuf_rst_sync.sv",
      "rtl/pbuf_pt_stage.sv",
      "rtl/pbuf_bank_timers.sv",
      "rtl/pbuf_ingress.sv",
      "rtl/pbuf_map_store.sv",
      "rtl/pbuf_order_lists.sv",
      "rtl/pbuf_pass_through.sv",
      "rtl/pbuf_refresh.sv",
      "rtl/pbuf_reg_port.sv",
      "rtl/pbuf_regfile.sv",
      "rtl/pbuf_return_repeat.sv",
      "rtl/pbuf_rld_pipe.sv",
      "rtl/pbuf_scheduler.sv",
      "rtl/pbuf_write_wheel.sv",
      "rtl/pbuf.sv",
      "tb/pbuf_tb_pkg.sv",
      "tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "tb/pbuf_rld_phy.sv",
      "tb/pbuf_eg_sink.sv",
      "tb/pbuf_in_driver.sv",
      "tb/pbuf_reg_master.sv",
      "tb/pbuf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_port +seed=2",
      "+test=one_queue +seed=3",
      "+test=short_packets +seed=4",
      "+test=errors +seed=5",
      "+test=refresh_stall +seed=6",
      "+test=core_reset +seed=7",
      "+test=reg_reset +seed=8",
      "+test=both_resets +seed=9",
      "+test=reset_handshake +seed=10",
      "+test=random_start +seed=20 +verilator+rand+reset+2 +verilator+seed+20",
      "+test=gaps +seed=12"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "flow": {
    "config": "flow/pbuf_slice/config.mk",
    "sdc": [
      "constraints/pbuf_slice.sdc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pbuf_ref_model.svh",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "bench_read_bits_per_cycle",
    "claimed": 128.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
