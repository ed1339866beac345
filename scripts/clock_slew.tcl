# The timer's own limit report leaves out set_max_transition -clock_path,
# so every pin of a clock network is held to it here.
source [file join [file dirname [info script]] sta_level.tcl]

set mode [need clock_slew SLEW_MODE]
set corner [need clock_slew SLEW_CORNER]
set case [need clock_slew SLEW_CASE]
set design [need clock_slew SLEW_DESIGN]
set sdc [need clock_slew SLEW_SDC]
set libs [need clock_slew SLEW_LIBS]
set netlist [need clock_slew SLEW_NETLIST]
set spef [need clock_slew SLEW_SPEF]
set reports [need clock_slew SLEW_REPORTS]
need_files clock_slew [concat $libs $netlist $sdc $spef]
file mkdir $reports

# design and parasitics
read_level $libs $netlist $design
read_parasitics $spef
check_annotation clock_slew $reports/annotation.rpt

# constraints, as sign-off applies them
apply_signoff_sdc $sdc $mode

# the limits as the timer holds them, read back from its own SDC; the
# layout flow's repair reads them with code of its own, so that a fault in
# one is not shared by the check of its result
write_sdc $reports/constraints.sdc
set file [open $reports/constraints.sdc]
set text [read $file]
close $file
set limits [dict create]
foreach line [split $text "\n"] {
  if {![string match "set_max_transition*-clock_path*" $line]} continue
  if {![regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> value names]} {
    error "clock_slew: FAIL unparsed limit: $line"
  }
  foreach name $names { dict set limits $name $value }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![dict exists $limits [get_name $clock]]} {
    error "clock_slew: FAIL clock [get_name $clock] has no limit on its clock paths"
  }
}

# every cell pin in a clock's network; a clock port's own slew is its
# driver's, which the first pin on its net sees no faster
report_checks -path_delay max -group_path_count 1 > /dev/null
set rows {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set limit ""
  foreach clock [get_property $pin clocks] {
    set value [dict get $limits [get_name $clock]]
    if {$limit eq "" || $value < $limit} { set limit $value }
  }
  if {$limit eq ""} {
    error "clock_slew: FAIL [get_full_name $pin] lies in a clock network but reaches no clock"
  }
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach value [concat [$vertex slew rise max] [$vertex slew fall max]] {
      set value [expr {$value * 1e9}]
      if {$value > $slew} { set slew $value }
    }
  }
  lappend rows [list [expr {$limit - $slew}] [get_full_name $pin] $slew $limit]
}
if {[llength $rows] == 0} {
  error "clock_slew: FAIL no pin lies in a clock network in $mode"
}
set rows [lsort -real -index 0 $rows]
set file [open $reports/pins.rpt w]
puts $file [format "%-60s %8s %8s %8s" pin slew limit slack]
foreach row $rows {
  lassign $row slack name slew limit
  puts $file [format "%-60s %8.4f %8.4f %8.4f" $name $slew $limit $slack]
}
close $file
set over 0
foreach row $rows { if {[lindex $row 0] < 0} { incr over } }
lassign [lindex $rows 0] slack name slew limit
puts [format "SLEW %s %s %s pins %d over %d worst %.4f limit %.4f at %s" $mode $corner $case \
  [llength $rows] $over $slew $limit $name]
