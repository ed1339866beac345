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
