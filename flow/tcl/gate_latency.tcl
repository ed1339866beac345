# early clock at the clock gates
# Before the tree every clock pin sees the ideal clock, but the tree will
# reach a gate's clock pin earlier than the flops below it, by the depth of
# the tree under the gate. Each gate's clock pin is given that lead as a
# negative latency, and its output a latency of 0 so that the flops behind
# it stay on the ideal clock. A pin with a latency is timed as ideal even
# behind a tree, so once the tree is built the latencies are removed.

# sinks below a gate, through buffers and inverters, and the levels of
# cells between
proc ::gate_sinks {gate} {
  set sinks {}
  set levels -1
  set drivers [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} continue
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } else {
          lappend sinks $load
        }
      }
    }
    set drivers $next
    incr levels
  }
  return [list $sinks [expr {max($levels, 0)}]]
}

# lead of the tree below a gate at the slow corner: 0.33 ns up to 8 sinks,
# 0.70 ns at 64 and 1.00 ns at 512, with 0.30 ns for each further level
proc ::gate_lead {count} {
  set levels [expr {$count > 8 ? log($count) / log(8) : 1.0}]
  return [expr {0.33 + 0.37 * (min($levels, 2) - 1) + 0.30 * (max($levels, 2) - 2)}]
}

set gates [get_cells -hierarchical -filter "is_clock_gate == 1" *]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach gate $gates {
    unset_clock_latency [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    unset_clock_latency [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  }
  puts "gate_latency.tcl: no latency on the [llength $gates] gates behind the tree"
  return
}

set leads {}
foreach gate $gates {
  set lead [::gate_lead [llength [lindex [::gate_sinks $gate] 0]]]
  set_clock_latency [expr {-$lead}] [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set_clock_latency 0 [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  lappend leads $lead
}
if {[llength $leads]} {
  puts [format "gate_latency.tcl: %d gates, clock pins %.3f to %.3f ns early" [llength $gates] \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
} else {
  puts "gate_latency.tcl: no clock gates"
}
