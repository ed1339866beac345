include = "signoff/pbuf.limits.toml"
design = "designs/pbuf.json"
patience = 3

[vars]
slice = "build/flow/pbuf_slice/results/ihp-sg13g2/pbuf_slice/base"

[files]
synth = "build/flow/pbuf/synth/pbuf.v"
def = "build/flow/pbuf/results/ihp-sg13g2/pbuf/base/6_final.def"
gds = "build/flow/pbuf/results/ihp-sg13g2/pbuf/base/6_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/pbuf.sdc"]

# power of the workload's steady part, which the bench marks with figures,
# with each rail fed at its six taps at the die edge (make supply-taps):
# each point stands half a tap's width inside the edge, so that the square
# of the tap's width over which each rail is fed ends on the die edge
[power]
workload = "test=workload,seed=1"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal2", 1027.50, 5.00], ["TopMetal2", 1027.50, 2016.04], ["TopMetal2", 2027.34, 5.00], ["TopMetal2", 2315.04, 2016.04], ["TopMetal2", 3027.18, 5.00], ["TopMetal2", 3027.18, 2016.04]]
sources.VSS = [["TopMetal2", 1012.50, 5.00], ["TopMetal2", 1012.50, 2016.04], ["TopMetal2", 2012.34, 5.00], ["TopMetal2", 2285.04, 2016.04], ["TopMetal2", 3012.18, 5.00], ["TopMetal2", 3012.18, 2016.04]]

# the clock gating aim, 30% below the peak workload's power, every level
# counted (134.28 mW in run Release 1.2)
[[goal]]
figure = "power_mw"
max = 94.0

# the main rules only, as a release of over 10,000 cells has them, and the
# kit's density rules, judged here on the GDS that holds every slice with
# its fill
[decks]
extra_rules = false
density = true

[[mode]]
name = "shift"
sdc = ["constraints/pbuf.sdc"]

# shift keeps the functional budgets of the specification on every
# interface, against the 40 ns shift clock
[[timing.port]]
name = ["rld_*"]
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["eg*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["pt_*"]
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# scan ports: a quarter of their clock's period, 10 ns in shift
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

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "pbuf_slice"
lef = "$slice/pbuf_slice.lef"
gds = "$slice/6_filled.gds"
lib = { slow = "$slice/pbuf_slice_slow.lib", typical = "$slice/pbuf_slice_typ.lib", fast = "$slice/pbuf_slice_fast.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-stage synchronizer in their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode holds the reset synchronizers transparent in shift, so the raw resets reach every flop; they are held inactive while shifting"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "registered request into clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_core"]
reason = "core acknowledge into reg_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.reg_write", "u_reg_port.reg_addr", "u_reg_port.reg_wdata"]
reason = "access fields loaded as the request rises and held by the four-phase handshake; the core samples them only on the strobe that follows the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_reg_port.read_data"]
reason = "read data loaded before the acknowledge rises and held while cfg_ack is high. The master samples cfg_rdata only once it sees cfg_ack, so the data is flagged valid, not selected by a synchronised enable"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the register port is word-addressed (Interface, Register port)
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so bits 1:0 of the address are ignored"

# Ports backlogged with egress held off, so that every slice finishes
# packets with more of the same queue behind them and the round robin among
# queues is judged, which the locked bench does not reach. The random-start
# runs check the register reset values from a state in which the
# synchronized core reset may start low, which gated flops meet only where
# their gate is open in reset (testbench document, Gating bench). The stop
# runs check that no packet starts at egress once a write that clears
# CTRL.eg_enable is acknowledged, behind stalled sinks and under random
# traffic.
[[extra_bench]]
top = "pbuf_gating_tb"
files = ["tb/pbuf_tb_pkg.sv", "tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "tb/pbuf_rld_phy.sv", "tb/pbuf_eg_sink.sv", "tb/pbuf_in_driver.sv", "tb/pbuf_reg_master.sv", "tb/pbuf_gating_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=backlog +seed=1",
  "+test=backlog +seed=2",
  "+test=rounds +seed=3",
  "+test=rounds +seed=4",
  "+test=reset_values +seed=1",
  "+test=reset_values +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=reset_values +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
  "+test=stop_long +seed=1",
  "+test=stop_short +seed=1",
  "+test=stop_random +seed=1",
  "+test=stop_random +seed=2",
]
