source [file join [file dirname [info script]] sta_level.tcl]

set mode [need fill_timing FILL_MODE]
set corner [need fill_timing FILL_CORNER]
set case [need fill_timing FILL_CASE]
set design [need fill_timing FILL_DESIGN]
set sdc [need fill_timing FILL_SDC]
set libs [need fill_timing FILL_LIBS]
set netlist [need fill_timing FILL_NETLIST]
set early_spef [need fill_timing FILL_EARLY_SPEF]
set late_spef [need fill_timing FILL_LATE_SPEF]
set reports [need fill_timing FILL_REPORTS]
need_files fill_timing [concat $libs $netlist $sdc $early_spef $late_spef]
file mkdir $reports

# design and parasitics
read_level $libs $netlist $design
if {$early_spef eq $late_spef} {
  read_parasitics $early_spef
} else {
  read_parasitics $early_spef -min
  read_parasitics $late_spef -max
}
check_annotation fill_timing $reports/annotation.rpt

# constraints, as sign-off applies them
apply_signoff_sdc $sdc $mode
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
