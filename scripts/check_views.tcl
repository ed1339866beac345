source [file join [file dirname [info script]] annotation.tcl]
# Routed timing of a level at the ports that check_views.py asks for, in the
# terms of a timing view: zero port delays against an ideal clock edge at the
# clock port, no clock uncertainty or source latency, and inputs without
# slew. Setup and hold carry the SDC's derates. Clock-to-output is measured
# underated, since the next level derates a view's delay arcs as it does its
# own cells.
set design $::env(VIEWS_DESIGN)
set netlist $::env(VIEWS_NETLIST)
set spef $::env(VIEWS_SPEF)
set sdc $::env(VIEWS_SDC)
set requests $::env(VIEWS_REQUESTS)
set load $::env(VIEWS_LOAD)
foreach file [concat $::env(VIEWS_LIBS) $netlist $spef $sdc $requests] {
  if {![file exists $file]} {
    error "check_views: FAIL no $file"
  }
}

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $netlist
link_design $design

# constraints
# The views are written from the SDC as the flow reads it, without a mode
# and without port drivers. pbuf.sdc sets its drivers whatever
# SDC_NO_DRIVERS says, so that command is stubbed while the file is read.
# So are the path exceptions: a view's arcs are the paths' own delays, and
# the exceptions of the crossings (cfg_rdata, for one) stay with the SDC.
# The clock tree is not declared built, so port delays name no reference
# pin and can be replaced below.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(SDC_NO_DRIVERS) 1
set stubbed {set_driving_cell set_false_path set_max_delay set_min_delay set_multicycle_path}
foreach command $stubbed {
  rename $command views_$command
  proc $command {args} {}
}
read_sdc $sdc
foreach command $stubbed {
  rename $command {}
  rename views_$command $command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# requests
set file [open $requests]
set lines [split [string trim [read $file]] \n]
close $file
set inputs {}
set outputs {}
foreach line $lines {
  if {[llength $line] != 3 || [lindex $line 0] ni {input output}} {
    error "check_views: FAIL request line '$line'"
  }
  lassign $line direction port clock_port
  set clock {}
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] eq $clock_port} { set clock [get_name $candidate] }
    }
  }
  if {$clock eq ""} {
    error "check_views: FAIL no clock on port $clock_port"
  }
  if {[get_ports -quiet $port] eq ""} {
    error "check_views: FAIL no port $port in $design"
  }
  dict lappend ${direction}s $port [list $clock_port $clock]
}

# zero port delays, loads before the parasitics
dict for {port clocks} $inputs {
  unset_input_delay [get_ports $port]
  set add {}
  foreach pair $clocks {
    set_input_delay 0 -clock [lindex $pair 1] {*}$add [get_ports $port]
    set add -add_delay
  }
}
dict for {port clocks} $outputs {
  unset_output_delay [get_ports $port]
  set add {}
  foreach pair $clocks {
    set_output_delay 0 -clock [lindex $pair 1] {*}$add [get_ports $port]
    set add -add_delay
  }
}
if {[dict size $outputs]} {
  set_load $load [get_ports [dict keys $outputs]]
}
read_spef $spef

# Nets that drive nothing (the SRAMs' unused read ports) may lack
# parasitics, every other net must have them.
check_annotation check_views [file rootname $requests].annotation.rpt

proc ns {seconds} { format %.5f [sta::time_sta_ui $seconds] }

# The worst path end of a check from or to a port, or none.
proc worst {args} {
  set found {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$found eq "" || [$end slack] < [$found slack]} { set found $end }
  }
  return $found
}

set result [open $::env(VIEWS_RESULT) w]

# setup and hold
dict for {port clocks} $inputs {
  foreach pair $clocks {
    lassign $pair clock_port clock
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      foreach {arc side} {setup max hold min} {
        set end [worst -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
        if {$end eq ""} {
          puts $result "$port $clock_port $arc $edge none"
        } elseif {![$end is_check]} {
          error "check_views: FAIL the $arc path from $port ends on an exception"
        } elseif {$arc eq "setup"} {
          puts $result "$port $clock_port $arc $edge [format %.5f [expr {$period - [ns [$end slack]]}]]"
        } else {
          puts $result "$port $clock_port $arc $edge [format %.5f [expr {-[ns [$end slack]]}]]"
        }
      }
    }
  }
}

# clock to output
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}
dict for {port clocks} $outputs {
  foreach pair $clocks {
    lassign $pair clock_port clock
    foreach edge {rise fall} {
      foreach {arc side} {late max early min} {
        set end [worst -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side]
        if {$end eq ""} {
          puts $result "$port $clock_port $arc $edge none"
        } else {
          puts $result "$port $clock_port $arc $edge [ns [$end data_arrival_time]]"
        }
      }
    }
  }
}
close $result
puts "check_views: $design measured [dict size $inputs] inputs and [dict size $outputs] outputs"
