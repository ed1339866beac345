# repair of the routed level on its extracted wires
# Run between routing and the final steps, and again once the level is
# filled. Repair at global routing sees
# estimates only, and a routed wire can come out over a pin's limit. The
# level is extracted as sign-off extracts it, repaired where the extraction
# shows a miss, and routed again where cells changed; without fill, up to
# ECO_ROUNDS times while misses are left. The routed database
# before the repair is kept as 5_route_unrepaired.odb, and before the
# repair with fill as 5_route_fill_unrepaired.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] spef_units.tcl]
source [file join [file dirname [info script]] cut_resistance.tcl]
source [file join [file dirname [info script]] clock_repair.tcl]
load_design 5_route.odb 5_route.sdc
set results $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]
::set_cut_resistances $::env(TECH_LEF) 997 eco.tcl

# kept nets
# The pass-through nets kept from repairs since placement are routed now,
# and a detour can take one over its transition limit (1.6 mm of wire for
# 1.1 mm of span in the outline's second clean build, 0.67 ns at the east
# stage), so the repair may buffer them like any other net. The input
# ports' nets stay kept (port_nets.tcl).
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "eco.tcl: $released kept nets open to the repair"

# parasitics by corner
# the kit's rules, capacitance scaled by 1.12 at the slow corner and 0.88
# at the fast one
# After fill (ECO_FILL, a folder of fill_extract.tcl with the fill-free
# extraction in plain/), setup takes the SPEFs with the fill grounded, and
# hold at the fast corner the fill-free SPEF for early paths and the
# grounded one for late ones, which bounds fill left floating.
set ::fill [expr {[info exists ::env(ECO_FILL)] ? $::env(ECO_FILL) : ""}]
proc ::read_extraction {} {
  if {$::fill ne ""} {
    read_spef -corner slow $::fill/slow_1p08V_125C.spef
    read_spef -corner fast -min $::fill/plain/fast_1p32V_m40C.spef
    read_spef -corner fast -max $::fill/fast_1p32V_m40C.spef
    return
  }
  set spef $::env(OBJECTS_DIR)/eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    write_scaled_spef $text $scale $::env(OBJECTS_DIR)/eco_$corner.spef 980 eco.tcl $spef
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_$corner.spef
  }
}
::read_extraction

# misses as sign-off counts them: slew and capacitance over their limits,
# negative setup or hold slack, nets that break an antenna rule; and clock
# pins over the aim under the limit on clock paths (clock_repair.tcl)
# After fill the margins are ECO_SETUP_MARGIN and ECO_HOLD_MARGIN, since
# sign-off times the level without its fill, and the flat top adds paths
# across the slices' edges.
set ::setup_margin [expr {$::fill ne "" && [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set ::hold_margin [expr {$::fill ne "" && [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
lassign [::clock_slew_aim] ::clock_limit ::clock_aim
puts "eco.tcl: clock pins aim at [format %.4f $::clock_aim] ns, under the limit of $::clock_limit ns on clock paths"
proc ::misses {} {
  set misses [dict create electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] \
    setup [expr {[worst_slack -max] < $::setup_margin}] hold [expr {[worst_slack -min] < $::hold_margin}] \
    clock [llength [::clock_slew_over $::clock_aim]] antenna [check_antennas]]
  if {$::fill eq ""} { return $misses }

  # Setup and hold after fill are judged by the project's timing with fill
  # (misses.txt of scripts/fill_misses.py), in sign-off's modes and
  # constraints, so that the repair answers to the figures that the level
  # is held to. This session's own reading is printed beside it.
  set name $::fill/misses.txt
  if {[catch {open $name} file]} { utl::error FLW 983 "eco.tcl: no $name from the timing with fill" }
  set text [string trim [read $file]]
  close $file
  if {![regexp {^setup ([01]) hold ([01])$} $text -> setup hold]} {
    utl::error FLW 984 "eco.tcl: $name is not of the form setup N hold N: $text"
  }
  puts "eco.tcl: this session's timing with fill reads setup [dict get $misses setup] hold [dict get $misses hold]"
  dict set misses setup $setup
  dict set misses hold $hold
  return $misses
}
# antennas
# The input ports' nets are kept from the repairs (port_nets.tcl), and so
# from the router's antenna repair too, which leaves a port net whose long
# wire breaks a rule as it is. What the repair leaves is mended with
# diodes alone, with the kept nets open for that one call; a port net
# then holds its buffer and diodes, as port_nets.tcl allows.
proc ::repair_all_antennas {} {
  repair_antennas
  if {[check_antennas] == 0} return
  set opened {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [llength [$net getBTerms]]} {
      $net setDoNotTouch 0
      lappend opened $net
    }
  }
  repair_antennas -diode_only
  foreach net $opened { $net setDoNotTouch 1 }
  puts "eco.tcl: antennas repaired with diodes, [llength $opened] kept port nets open for it"
}

set before [::misses]
puts "eco.tcl: misses on the extracted wires[expr {$::fill ne {} ? { with the fill} : {}}]: $before"
if {![info exists ::env(ECO_ROUNDS)] || ![string is integer -strict $::env(ECO_ROUNDS)] || $::env(ECO_ROUNDS) < 1} {
  utl::error FLW 905 "eco.tcl: ECO_ROUNDS is not a count of rounds"
}
set rounds [expr {$::fill ne "" ? 1 : $::env(ECO_ROUNDS)}]
if {[tcl::mathop::+ {*}[dict values $before]] == 0} {
  puts "eco.tcl: nothing to repair"
} else {
  file copy -force $results/5_route.odb $results/5_route_[expr {$::fill ne {} ? {fill_unrepaired} : {unrepaired}}].odb
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
  set misses $before
  for {set round 1} {$round <= $rounds} {incr round} {
    # repair
    # Only what misses is repaired, without the flow's margins, so that the
    # rest of the routed level stays as it is.
    remove_fillers
    global_route -start_incremental
    if {[dict get $misses clock]} {
      set over [::clock_slew_over $::clock_aim]
      lassign [::repair_clock_nets $over] sized buffered
      puts "eco.tcl: round $round, [llength $over] clock pins over the aim, worst [lindex $over 0]: $sized drivers sized up, $buffered buffers"
    }
    if {[dict get $misses electrical]} { repair_design -verbose }
    # Once filled, cells may change size too, since a weak driver on a long
    # wire gains most from it.
    set footprint [expr {$::fill eq "" ? "-match_cell_footprint" : ""}]
    if {[dict get $misses setup]} { repair_timing -setup -setup_margin $::setup_margin {*}$footprint -verbose }
    if {[dict get $misses hold]} { repair_timing -hold -hold_margin $::hold_margin {*}$footprint -verbose }

    # hold buffers of one size drive the wire that they lengthen
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} { repair_design -verbose }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental

    # routing of what changed, with the flow's antenna repair
    detailed_route {*}$route_args
    if {[check_antennas]} {
      ::repair_all_antennas
      detailed_route {*}$route_args
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # The fill's parasitics no longer match the wires, so the level is
    # filled and extracted again, and the project's timing with fill judges
    # it; the repair does not run a second time.
    if {$::fill ne ""} {
      close [open $::fill/repaired w]
      puts "eco.tcl: repaired on the fill's parasitics, the fill is drawn again"
      break
    }
    ::read_extraction
    set misses [::misses]
    puts "eco.tcl: misses left after round $round: $misses"
    if {[tcl::mathop::+ {*}[dict values $misses]] == 0} break
  }
  if {$::fill eq "" && [tcl::mathop::+ {*}[dict values $misses]] > 0} {
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay min_max -digits 3
    set over [::clock_slew_over $::clock_limit]
    if {[llength $over]} {
      utl::error FLW 998 "eco.tcl: [llength $over] clock pins are over the limit of $::clock_limit ns after $rounds rounds, worst [lindex $over 0]"
    }
  }
  orfs_write_db $results/5_route.odb
  orfs_write_sdc $results/5_route.sdc
}
