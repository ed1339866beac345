source [file join [file dirname [info script]] annotation.tcl]
proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat_timing: FAIL $name is not set"
  }
  return $::env($name)
}
proc need_file {path what} {
  if {![file isfile $path]} {
    error "flat_timing: FAIL missing $what $path"
  }
}

set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set top [need FLAT_TOP]
set slices [need FLAT_SLICES]
set sdc [need FLAT_SDC]
set libs [need FLAT_LIBS]
set netlists [need FLAT_NETLISTS]
set top_spef [need FLAT_TOP_SPEF]
set slice_spef [need FLAT_SLICE_SPEF]
set reports [need FLAT_REPORTS]
if {$mode ni {func shift}} {
  error "flat_timing: FAIL mode $mode is neither func nor shift"
}
foreach lib $libs { need_file $lib "Liberty file" }
foreach netlist $netlists { need_file $netlist netlist }
need_file $sdc SDC
set estimated [expr {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED)}]
if {$top_spef ne "none"} { need_file $top_spef "top SPEF" }
if {$slice_spef ne "none"} { need_file $slice_spef "slice SPEF" }
# early parasitics, for the floating fill's bound
set top_early [expr {[info exists ::env(FLAT_TOP_EARLY_SPEF)] ? $::env(FLAT_TOP_EARLY_SPEF) : ""}]
set slice_early [expr {[info exists ::env(FLAT_SLICE_EARLY_SPEF)] ? $::env(FLAT_SLICE_EARLY_SPEF) : ""}]
if {$top_early ne ""} {
  if {$top_early eq "none" || $slice_early eq "none"} {
    error "flat_timing: FAIL early parasitics are none"
  }
  need_file $top_early "top early SPEF"
  need_file $slice_early "slice early SPEF"
}
file mkdir $reports

# design
# OpenROAD links the slices flat, where read_spef -path finds no instance,
# or with -hier, where nets through the slices' ports stay partly without
# parasitics, so this runs in sta.
if {[info commands read_lef] ne ""} {
  error "flat_timing: FAIL run this script in sta, not in openroad"
}
foreach lib $libs { read_liberty $lib }
foreach netlist $netlists { read_verilog $netlist }
link_design $top

# Every leaf must be a Liberty cell, and every slice must be a netlist,
# not a black box.
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $inst] }
}
if {[llength $unlinked]} {
  error "flat_timing: FAIL [llength $unlinked] instances are not linked, such as [lindex $unlinked 0]"
}
foreach slice $slices {
  set inside [get_cells -quiet "$slice/*"]
  if {[llength $inside] == 0} {
    error "flat_timing: FAIL $slice holds no cell of the slice's netlist"
  }
}
puts "FLAT cells [llength [sta::network_leaf_instances]]"

# parasitics, the slices' by instance path
if {$top_spef eq "none" || $slice_spef eq "none"} {
  set judged 0
} else {
  set judged 1
  if {$top_early eq ""} {
    read_spef $top_spef
    foreach slice $slices { read_spef -path $slice $slice_spef }
    check_annotation flat_timing $reports/annotation.rpt
  } else {
    # Reads with -min or -max replace one another, so the early and late
    # sets are read by name, each in five parts, and a scene takes them.
    read_spef -name early $top_early
    read_spef -name late $top_spef
    foreach slice $slices {
      read_spef -name early -path $slice $slice_early
      read_spef -name late -path $slice $slice_spef
    }
    check_annotation flat_timing $reports/annotation_early.rpt early
    check_annotation flat_timing $reports/annotation_late.rpt late
  }
}

# constraints of the mode
# Extracted parasitics mean a built clock tree, so clocks are propagated
# and port budgets count from the mean arrival, as sign-off does.
set ::env(SIGNOFF_MODE) $mode
if {$judged && !$estimated} {
  set ::clock_tree_built 1
}
source $sdc
if {$judged && !$estimated} {
  set_propagated_clock [all_clocks]
}

# results, in the FLAT line that flat_timing.sh reads
if {$top_early eq "" || !$judged} {
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/hold.rpt
  report_check_types -violators > $reports/violators.rpt
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set setup_tns [sta::total_negative_slack -max]
  set hold_tns [sta::total_negative_slack -min]
} else {
  # Floating fill is judged on the paths through the slices' pins. Each
  # level's own paths are bounded by its own fill timing check, and the
  # top's port budgets refer here to the register nearest the mean arrival
  # of every level's registers, a slice's among them, not to the top's own
  # as at sign-off.
  define_scene floating -mode [lindex [get_modes *] 0] -liberty $libs -spef_min early -spef_max late
  set boundary [get_pins -of_objects [get_cells $slices]]
  foreach delay {max min} name {setup hold} {
    report_checks -path_delay $delay -through $boundary -scenes floating -group_path_count 5 \
      -fields {slew capacitance fanout} -digits 3 > $reports/$name.rpt
    set worst 1e30
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -through $boundary -scenes floating \
      -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    set $name $worst
    set ${name}_tns $total
  }
}
puts [format "FLAT %s %s setup %.3f %.3f hold %.3f %.3f" $mode $corner $setup $setup_tns $hold $hold_tns]

if {!$judged} {
  error "flat_timing: FAIL not judged, no parasitics were read"
}
if {$setup > 1e20 || $hold > 1e20} {
  error "flat_timing: FAIL not judged, no path is constrained in $mode"
}
if {$setup < 0 || $hold < 0} {
  error "flat_timing: FAIL negative slack in $mode at $corner"
}
puts "FLAT $mode $corner passes"
