# Slew at every pin of the clock network against the constraints' limit on
# clock paths (set_max_transition -clock_path), in one mode at one corner on
# one set of parasitics. The timer's own limit report leaves that limit out,
# so each pin that the timer places in a clock's network is read here: its
# worst rising and falling slew against the least limit of its clocks.
source [file join [file dirname [info script]] annotation.tcl]
proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "clock_slew: FAIL $name is not set"
  }
  return $::env($name)
}

set mode [need SLEW_MODE]
set corner [need SLEW_CORNER]
set case [need SLEW_CASE]
set design [need SLEW_DESIGN]
set sdc [need SLEW_SDC]
set libs [need SLEW_LIBS]
set netlist [need SLEW_NETLIST]
set spef [need SLEW_SPEF]
set reports [need SLEW_REPORTS]
foreach file [concat $libs $netlist $sdc $spef] {
  if {![file isfile $file]} {
    error "clock_slew: FAIL missing $file"
  }
}
file mkdir $reports

# design and parasitics
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design $design
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
check_annotation clock_slew $reports/annotation.rpt

# constraints, as sign-off applies them
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation

# the limits as the timer holds them, read back from its own SDC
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
