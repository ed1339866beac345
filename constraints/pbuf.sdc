source /opt/signoff/sdc.tcl

# mode
# Sign-off names the mode in SIGNOFF_MODE. Without it the file serves the
# layout flow, which keeps the func clocks and leaves scan_en free so that
# shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "pbuf.sdc: unknown mode $mode"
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
# The trees are built to 0.16 ns, a fifth under the limit of 0.2 ns, since
# routed clock wires come out slower than their estimates. A routed tree
# net that still passes 0.18 ns is mended on the extracted wires (Layout
# flow, section Clock tree and routing).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set clock_transition 0.2
} else {
  set clock_transition 0.16
}
set_max_transition -clock_path $clock_transition [get_clocks clk]

# reg_clk
set reg_period 40.0
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]
set_max_transition -clock_path $clock_transition [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "func"} {
  # scan_en is low in func, which times the capture paths
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is low in func, so resets and clock gates work as in use
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # scan_en is high in shift, which times the chains
  set_case_analysis 1 [get_ports scan_en]
  # test_mode is high in shift, so resets bypass their synchronizers and
  # the clock gates stay open
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The flow holds test_mode low as func does. Its bypass of the reset
  # synchronizers is timed in shift at 40 ns, and at the func period it
  # would ask the raw reset to cross the die in one cycle.
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# The timing views of the top are written without the port drivers, since
# write_timing_model would add the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# transition and fanout
set_max_transition 0.6 [current_design]
set_max_fanout 8 [current_design]

set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# RLDRAM PHY
set_input_delay {*}$core -max 2.6 [get_ports rld_* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports rld_* -filter "direction == input"]
set_output_delay {*}$core -max 2.6 [get_ports rld_* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports rld_* -filter "direction == output"]

# ingress
set_input_delay {*}$core -max 3.3 [get_ports in_* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports in_* -filter "direction == input"]
set_output_delay {*}$core -max 3.3 [get_ports in_* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports in_* -filter "direction == output"]

# egress
set_input_delay {*}$core -max 3.0 [get_ports eg*_ready]
set_input_delay {*}$core -min 0.0 [get_ports eg*_ready]
set_output_delay {*}$core -max 3.0 [get_ports eg* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports eg* -filter "direction == output"]

# pass-through
set_input_delay {*}$core -max 3.7 [get_ports pt_in*]
set_input_delay {*}$core -min 0.0 [get_ports pt_in*]
set_output_delay {*}$core -max 3.7 [get_ports pt_out*]
set_output_delay {*}$core -min 0.0 [get_ports pt_out*]

# register port
set cfg_budget [expr {0.45 * $reg_period}]
set_input_delay {*}$register -max $cfg_budget [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$register -min 0.0 [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$register -max $cfg_budget [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$register -min 0.0 [get_ports cfg_* -filter "direction == output"]

# scan and test
# Scan ports get a quarter of their clock's period, 10 ns in shift. The
# tester drives and strobes them at 25 MHz, and the quarter leaves room for
# the wires from the west edge to chains that end anywhere on the die.
# Chain 20 is the register port's, all others are on clk.
set scan_budget [expr {0.25 * $clk_period}]
set reg_scan_budget [expr {0.25 * $reg_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$register -max $reg_scan_budget [get_ports {scan_in[20]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$register -max $reg_scan_budget [get_ports {scan_out[20]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[20]}]

# The enables are timed against clk. In sign-off they are constant, and in
# the flow the paths of scan_en into the register port are bounded apart.
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
if {$mode eq "flow"} {
  # scan_en is quasi-static, so its paths into reg_clk are bounded by half
  # a register-port period.
  set_max_delay [expr {0.5 * $reg_period}] -from [get_ports scan_en] -to [get_clocks reg_clk]
  # scan_en settles long before shift starts, so it needs no hold check
  # into reg_clk.
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# resets
# Both resets are asserted asynchronously and released through a
# synchronizer in their own clock, so only the wire to the flops they
# clear is bounded, by one period of that clock. In shift, test_mode
# passes them to every flop, and the bound follows the shift period.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$register 0.0 [get_ports reg_rst_n]
# rst_n is asynchronous, bounded by one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold check as an asynchronous input
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous, bounded by one register-port period
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n has no hold check as an asynchronous input
set_false_path -hold -from [get_ports reg_rst_n]

# register port crossings
# Each crossing keeps a bound on its delay and loses only its hold check,
# since the two clocks have no phase relation.
set request [get_cells u_reg_port.request*]
set request_sync [get_pins u_reg_port.u_request_sync.meta*/D]
set fields [get_cells {u_reg_port.reg_write* u_reg_port.reg_addr* u_reg_port.reg_wdata*}]
set ack [get_cells u_reg_port.ack_core*]
set ack_sync [get_pins u_reg_port.u_ack_sync.meta*/D]
set read_data [get_cells u_reg_port.read_data*]

# The request enters clk through the first stage of a two-flop synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from $request -to $request_sync
# The request has no hold check across unrelated clocks.
set_false_path -hold -from $request -to $request_sync

# The access fields are held by the handshake from the reg_clk edge that
# raises the request until the access ends, at least two core cycles after
# the synchronized request is seen.
set_max_delay $clk_period -ignore_clock_latency -from $fields -to [get_clocks clk]
# The access fields stay still around every sample, so they need no hold check.
set_false_path -hold -from $fields -to [get_clocks clk]

# The acknowledge enters reg_clk through the first stage of a two-flop
# synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from $ack -to $ack_sync
# The acknowledge has no hold check across unrelated clocks.
set_false_path -hold -from $ack -to $ack_sync

# The read data is loaded with the acknowledge and held while it is high,
# so cfg_rdata settles a whole reg_clk period before the master can see
# cfg_ack. The bound leaves the port its budget of that period.
set_max_delay $reg_period -ignore_clock_latency -from $read_data -to [get_ports cfg_rdata*]
# The read data stays still while cfg_ack is high, so it needs no hold check.
set_false_path -hold -from $read_data -to [get_ports cfg_rdata*]
