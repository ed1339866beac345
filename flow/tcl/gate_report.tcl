# enable paths of the clock gates, one line a gate
# The caller sets stage and has sourced gate_latency.tcl. Times are those of
# the setup checks at the slow corner, in ns from the clock edge: the clock
# at the gate's clock pin, the mean clock at its sinks, the lead of the
# sinks over the gate, and the slack at the gate's enable.
set rows {}
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  lassign [::gate_sinks $gate] sinks levels
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  set end [lindex [find_timing_paths -to $enable -path_delay max -scenes slow] 0]
  set clock ""
  set slack ""
  if {$end ne ""} {
    set clock [sta::time_sta_ui [$end target_clk_delay]]
    set slack [sta::time_sta_ui [$end slack]]
  }

  set times {}
  foreach sink $sinks {
    set end [lindex [find_timing_paths -to [get_cells -of_objects $sink] -path_delay max -scenes slow] 0]
    if {$end ne ""} {
      lappend times [sta::time_sta_ui [$end target_clk_delay]]
    }
  }
  set sink_clock [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
  set lead [expr {$clock ne "" && $sink_clock ne "" ? $sink_clock - $clock : ""}]
  set key [expr {$slack eq "" ? 1e30 : $slack}]
  set fields [lmap time [list $clock $sink_clock $lead $slack] {
    if {$time eq ""} { string cat - } else { format %.3f $time }
  }]
  lappend rows [list $key [format "%-50s %6d %6d %10s %10s %8s %8s" [get_full_name $gate] [llength $sinks] $levels {*}$fields]]
}

# worst enable first
set rows [lsort -real -index 0 $rows]
set file [open $::env(REPORTS_DIR)/${stage}_gates.rpt w]
puts $file [format "%-50s %6s %6s %10s %10s %8s %8s" gate sinks levels gate_clock sink_clock lead slack]
foreach row $rows {
  puts $file [lindex $row 1]
}
close $file
puts "gate_report.tcl: [llength $rows] gates at $stage, worst: [lindex $rows 0 1]"
