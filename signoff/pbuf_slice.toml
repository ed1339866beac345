include = "signoff/pbuf_slice.limits.toml"
design = "designs/pbuf_slice.json"

[files]
synth = "build/flow/pbuf_slice/synth/pbuf_slice.v"
def = "build/flow/pbuf_slice/results/ihp-sg13g2/pbuf_slice/base/6_final.def"
gds = "build/flow/pbuf_slice/results/ihp-sg13g2/pbuf_slice/base/6_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/pbuf_slice.sdc"]

# power of the workload's steady part, which the bench marks with figures
[power]
workload = "test=workload,seed=1"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# the clock gating aim, 30% below the peak workload's power (16.77 mW in
# run Release 1.2)
[[goal]]
figure = "power_mw"
max = 11.7

# The kit's density rules are judged at the top. The slice has no
# TopMetal2 of its own (the top's straps run over it), so the whole-chip
# minimums would fail here; the project's density measure gives the slice's
# windows at each place where the top's fall across it.
[decks]
density = false

[[mode]]
name = "shift"
sdc = ["constraints/pbuf_slice.sdc"]

# the slice's own budgets (specification, section Partition budgets), the
# same in both modes
[[timing.port]]
name = ["cell_*", "ctl_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["credit_*", "stat_*"]
modes = ["func", "shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["eg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# the top's synchronized reset leaves a register in the band
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 3.0]

# scan ports: a quarter of the period, 10 ns in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 1.852]
output_ns = [0.0, 1.852]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The slice's head pointers and round-robin pick, tested through the top
# like the locked bench: every queue backlogged with egress held off, so
# that packets finish with more of the same queue behind them. The stop
# runs check that no packet starts once a write that clears CTRL.eg_enable
# is acknowledged, which the slice's egress must honour.
[[extra_bench]]
top = "pbuf_gating_tb"
files = ["rtl/pbuf_sync.sv", "rtl/pbuf_rst_sync.sv", "rtl/pbuf_pt_stage.sv", "rtl/pbuf_bank_timers.sv", "rtl/pbuf_ingress.sv", "rtl/pbuf_map_store.sv", "rtl/pbuf_order_lists.sv", "rtl/pbuf_pass_through.sv", "rtl/pbuf_refresh.sv", "rtl/pbuf_reg_port.sv", "rtl/pbuf_regfile.sv", "rtl/pbuf_return_repeat.sv", "rtl/pbuf_rld_pipe.sv", "rtl/pbuf_scheduler.sv", "rtl/pbuf_write_wheel.sv", "rtl/pbuf.sv", "tb/pbuf_tb_pkg.sv", "tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "tb/pbuf_rld_phy.sv", "tb/pbuf_eg_sink.sv", "tb/pbuf_in_driver.sv", "tb/pbuf_reg_master.sv", "tb/pbuf_gating_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=backlog +seed=1",
  "+test=backlog +seed=2",
  "+test=rounds +seed=3",
  "+test=rounds +seed=4",
  "+test=stop_long +seed=1",
  "+test=stop_short +seed=1",
  "+test=stop_random +seed=1",
  "+test=stop_random +seed=2",
]
