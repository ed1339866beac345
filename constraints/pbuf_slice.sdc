source /opt/signoff/sdc.tcl

# mode
# Sign-off names the mode in SIGNOFF_MODE. Without it the file serves the
# layout flow, which keeps the func clock and leaves scan_en free so that
# shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "pbuf_slice.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 7.407
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
# The tree is built to 0.16 ns, a fifth under the limit of 0.2 ns, since
# routed clock wires come out slower than their estimates. A routed tree
# net that still passes 0.18 ns is mended on the extracted wires (Layout
# flow, section Clock tree and routing).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set clock_transition 0.2
} else {
  set clock_transition 0.16
}
set_max_transition -clock_path $clock_transition [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
if {$mode eq "func"} {
  # scan_en is low in func, which times the capture paths
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan_en is high in shift, which times the chains
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# The timing views of the hardened slice are written without the port
# drivers, since write_timing_model would add the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# transition and fanout
set_max_transition 0.6 [current_design]
set_max_fanout 8 [current_design]

set outside [at_mean_arrival clk]

# cell input and control
set_input_delay {*}$outside -max 1.5 [get_ports {cell_* ctl_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {cell_* ctl_*}]

# credits and status
set_output_delay {*}$outside -max 2.0 [get_ports {credit_* stat_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {credit_* stat_*}]

# egress
set_input_delay {*}$outside -max 3.3 [get_ports eg_ready]
set_input_delay {*}$outside -min 0.0 [get_ports eg_ready]
set_output_delay {*}$outside -max 3.3 [get_ports eg_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports eg_* -filter "direction == output"]

# reset
# The reset comes from the synchronizer of the top, which drives all four
# slices across the band, so it gets 3.0 ns where data inputs get 1.5.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan
# Scan ports get a quarter of the period in every mode, 10 ns in shift.
# The tester drives and strobes them at 25 MHz, and the quarter leaves the
# chain ends free to lie anywhere along the north edge.
set scan_budget [expr {0.25 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
