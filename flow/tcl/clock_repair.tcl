# clock nets over the clock-path slew aim
# The design repairs leave clock nets alone, and the tree is built on
# estimated wires, which in the top's band route to twice their span. A
# net with a pin over the aim gets a larger driver of its kind or, at the
# largest size, a buffer half way to its far loads. The caller legalizes,
# routes and extracts again.

# {clock limit ...} as the timer holds them, read back from its own SDC
proc ::clock_path_limits {} {
  set name $::env(OBJECTS_DIR)/clock_limits.sdc
  write_sdc $name
  set file [open $name]
  set text [read $file]
  close $file
  set limits [dict create]
  foreach line [split $text "\n"] {
    if {![string match "set_max_transition*-clock_path*" $line]} continue
    if {![regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> value names]} {
      utl::error FLW 993 "clock_repair.tcl: unparsed limit in $name: $line"
    }
    foreach clock $names { dict set limits $clock $value }
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![dict exists $limits [get_name $clock]]} {
      utl::error FLW 994 "clock_repair.tcl: clock [get_name $clock] has no limit on its clock paths"
    }
  }
  return $limits
}

# the aim: the least limit less the margin
proc ::clock_slew_aim {} {
  if {![info exists ::env(CLOCK_SLEW_MARGIN)] || ![string is double -strict $::env(CLOCK_SLEW_MARGIN)]} {
    utl::error FLW 999 "clock_repair.tcl: CLOCK_SLEW_MARGIN is not a number"
  }
  set margin $::env(CLOCK_SLEW_MARGIN)
  set least ""
  dict for {clock value} [::clock_path_limits] {
    if {$least eq "" || $value < $least} { set least $value }
  }
  return [list $least [expr {$least * (1.0 - $margin / 100.0)}]]
}

# clock pins over a slew bound: {{pin slew} ...}, worst first. The bound
# is set on every clock for one report and the limits are then put back.
proc ::clock_slew_over {bound} {
  set limits [::clock_path_limits]
  dict for {clock value} $limits { set_max_transition -clock_path $bound [get_clocks $clock] }
  set name $::env(OBJECTS_DIR)/clock_slew.rpt
  report_check_types -max_slew -violators -max_count 100000000 -no_line_splits -digits 4 > $name
  dict for {clock value} $limits { set_max_transition -clock_path $value [get_clocks $clock] }
  set file [open $name]
  set text [read $file]
  close $file
  set over {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      utl::error FLW 909 "clock_repair.tcl: unparsed line in $name: $line"
    }
    if {abs($limit - $bound) < 1e-4} { lappend over [list $pin $slew] }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc ::clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# next larger cell of a buffer's or inverter's kind, or "" at the largest
proc ::clock_upsize {master} {
  if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [$master getName] -> kind size]} { return "" }
  foreach next {2 4 8 16} {
    if {$next <= $size} continue
    set found [[ord::get_db] findMaster ${kind}_$next]
    if {$found ne "NULL"} { return $found }
  }
  return ""
}

# a cell placed in a region joins its group, since the legalizer keeps
# other cells out of regions
proc ::clock_join_region {block inst x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [$block findGroup [$region getName]] addInst $inst
        return
      }
    }
  }
}

# the loads beyond the widest gap along the net's longer side, away from
# the driver: {loads x y}, their centre
proc ::clock_far_loads {driver loads} {
  set points {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    if {!$found} { lassign [[$load getInst] getLocation] x y }
    lappend points [list $load $x $y]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set gap -1
  set cut 1
  for {set i 1} {$i < [llength $points]} {incr i} {
    set width [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
    if {$width > $gap} { set gap $width; set cut $i }
  }
  lassign [$driver getAvgXY] found dx dy
  if {!$found} { lassign [[$driver getInst] getLocation] dx dy }
  set best ""
  foreach group [list [lrange $points 0 [expr {$cut - 1}]] [lrange $points $cut end]] {
    set cx [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$best eq "" || $distance > [lindex $best 0]} {
      set best [list $distance [lmap point $group { lindex $point 0 }] $cx $cy]
    }
  }
  return [lrange $best 1 end]
}

# mends the nets of the pins given; returns {sized buffered}
proc ::repair_clock_nets {pins} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach row $pins {
    set pin [sta::find_pin [lindex $row 0]]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 995 "clock_repair.tcl: no pin [lindex $row 0] in the database"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  set sized 0
  set buffered 0
  dict for {name net} $nets {
    set driver [::clock_driver $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "NULL" || [llength $loads] == 0} {
      utl::warn FLW 996 "clock_repair.tcl: clock net $name has no cell driver or no load, left as it is"
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set larger [::clock_upsize $master]
    if {$larger ne ""} {
      $inst swapMaster $larger
      incr sized
      continue
    }
    # a buffer half way to the far loads drives them
    if {[llength $loads] == 1} {
      set far $loads
      lassign [[lindex $loads 0] getAvgXY] found fx fy
    } else {
      lassign [::clock_far_loads $driver $loads] far fx fy
    }
    lassign [$driver getAvgXY] found dx dy
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set x [expr {($dx + $fx) / 2}]
    set y [expr {($dy + $fy) / 2}]
    set buffer [insert_buffer -buffer_cell $::clock_repeater -load_pins [lmap load $far { sta::db_to_sta_pin $load }] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clock_repeater -net_name clock_repeater_net]
    ::clock_join_region $block [sta::sta_to_db_inst $buffer] $x $y
    incr buffered
  }
  return [list $sized $buffered]
}

# the repeater: a strong buffer, which keeps the clock's sense
set ::clock_repeater sg13g2_buf_8
