# set-up of the per-level timing checks
source [file join [file dirname [info script]] annotation.tcl]

# the value of an environment variable, which must be set
proc need {check name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$check: FAIL $name is not set"
  }
  return $::env($name)
}

proc need_files {check files} {
  foreach file $files {
    if {![file isfile $file]} {
      error "$check: FAIL missing $file"
    }
  }
}

# A flat layout's SPEF names its divider "|", which the reader must be told.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

proc read_level {libs netlist design} {
  foreach lib $libs { read_liberty $lib }
  read_verilog $netlist
  link_design $design
}

# the SDC in a sign-off mode, after the tree, with clocks propagated
proc apply_signoff_sdc {sdc mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
}
