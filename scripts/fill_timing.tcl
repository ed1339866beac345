source [file join [file dirname [info script]] annotation.tcl]
proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "fill_timing: FAIL $name is not set"
  }
  return $::env($name)
}

set mode [need FILL_MODE]
set corner [need FILL_CORNER]
set case [need FILL_CASE]
set design [need FILL_DESIGN]
set sdc [need FILL_SDC]
set libs [need FILL_LIBS]
set netlist [need FILL_NETLIST]
set early_spef [need FILL_EARLY_SPEF]
set late_spef [need FILL_LATE_SPEF]
set reports [need FILL_REPORTS]
foreach file [concat $libs $netlist $sdc $early_spef $late_spef] {
  if {![file isfile $file]} {
    error "fill_timing: FAIL missing $file"
  }
}
file mkdir $reports

# design
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design $design

# parasitics
# A flat layout's SPEF names its divider "|", which the reader must be told.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
if {$early_spef eq $late_spef} {
  read_parasitics $early_spef
} else {
  read_parasitics $early_spef -min
  read_parasitics $late_spef -max
}
check_annotation fill_timing $reports/annotation.rpt

# constraints, as sign-off applies them
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# results
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/hold.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup > 1e20 || $hold > 1e20} {
  error "fill_timing: FAIL no path is constrained in $mode"
}
puts [format "FILL %s %s %s setup %.3f %.3f hold %.3f %.3f" $mode $corner $case \
  $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
