# port budgets after the tree
# The SDC is read again once the tree is built, so that the port delays
# count from the mean clock arrival, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(PBUF_SDC)
set_propagated_clock [all_clocks]

# gates back on the tree's own clock
source $::env(PBUF_ROOT)/flow/tcl/gate_latency.tcl

# input ports' nets out of the repairs' reach
source $::env(PBUF_ROOT)/flow/tcl/port_nets.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# enable paths behind the tree
estimate_parasitics -placement
set stage 4_1_cts
source $::env(PBUF_ROOT)/flow/tcl/gate_report.tcl
