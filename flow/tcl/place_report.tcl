# reports, DEF and netlist of a placed stage
# The caller sets stage. Timing is read at the slow corner, where the
# design is signed off.
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

report_checks -path_delay max -scenes slow -group_path_count 10 \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
set summary [open $reports/${stage}_summary.rpt w]
puts $summary "setup_wns [sta::worst_slack_cmd max]"
puts $summary "setup_tns [sta::total_negative_slack_cmd max]"
puts $summary "hold_wns [sta::worst_slack_cmd min]"
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
report_design_area

write_def $results/$stage.def
write_verilog $results/$stage.v

# constraints
# Every endpoint must be constrained and every clock defined, or the flow
# stops here rather than at sign-off.
if {![check_setup -verbose]} {
  utl::error FLW 954 "place_report.tcl: check_setup found unconstrained paths or clocks"
}

# floorplan check
set ::env(CHECK_LEGAL) [expr {$stage eq "3_5_place_dp"}]
source $::env(PBUF_ROOT)/scripts/check_floorplan.tcl
