# repeaters of the pass-through bus, after global placement
# Each of the 144 wires from the west stage to the east stage runs about
# 1.9 mm, past both map SRAMs. Global placement buffers them and can put
# no repeater over an SRAM, so it puts them in the rows just under one, and
# the wires then follow them through the band under the SRAMs, whose
# horizontal tracks the logic there needs (run record Route 5). Here each
# wire's repeaters move to where the band is open at the height of the
# SRAMs: the first beside the west stage, the next in the span between the
# SRAMs, a third beside the east stage. The wires then run straight over
# the SRAMs on Metal5. The nets behind the first repeater are kept from
# later repairs, which would rebuild the repeaters where estimates lead
# them; the repeaters' sizes stay free, and so does the net from the west
# register, which may also carry a scan path that needs a hold buffer.
# Stops unless every wire is found with its repeaters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo 10.0

set rams [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_ram_(lo|hi)} [$inst getName] -> half] && [[$inst getMaster] isBlock]} {
    dict set rams $half [$inst getBBox]
  }
}
if {[dict size $rams] != 2} {
  utl::error FLW 985 "pass_repeaters.tcl: the map SRAMs u_ram_lo and u_ram_hi are not both found"
}
set lo [dict get $rams lo]
set hi [dict get $rams hi]
set ram_y [expr {[$lo yMin] / double($dbu)}]
set top_y [expr {[$core yMax] / double($dbu) - 4.0}]
set spots [list \
  [expr {[$lo xMin] / double($dbu) - $halo - 6.0}] \
  [expr {([$lo xMax] + [$hi xMin]) / 2.0 / $dbu}] \
  [expr {[$hi xMax] / double($dbu) + $halo + 6.0}]]

proc ::pass_is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![string match u_* [$inst getName]] && [regexp {^sg13g2_(buf|inv)_} $master]}]
}
proc ::pass_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# the repeaters and nets from a net to a D pin of the east stage, or ""
proc ::pass_path {net depth} {
  if {$net eq "NULL" || $depth > 6} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {u_pass.u_stage2.*} [[$iterm getInst] getName]]} {
      return [list {} [list $net] [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [::pass_is_repeater $load]} {
      set rest [::pass_path [::pass_output $load] [expr {$depth + 1}]]
      if {$rest ne ""} {
        lassign $rest chain nets end
        return [list [linsert $chain 0 $load] [linsert $nets 0 $net] $end]
      }
    }
  }
  return ""
}

set wires 0
set moved 0
set plain 0
set counts [dict create]
set wanted {}
foreach inst [$block getInsts] {
  if {![regexp {^u_pass\.u_stage1\.q\\\[(\d+)\\\]} [$inst getName] -> bit]} continue
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  incr wires
  set found [::pass_path [::pass_output $inst] 0]
  if {$found eq ""} {
    utl::error FLW 986 "pass_repeaters.tcl: the wire of bit $bit from [$inst getName] does not reach the east stage through repeaters"
  }
  lassign $found chain nets end
  set count [llength $chain]
  dict incr counts $count
  if {$count == 0} {
    incr plain
    continue
  }
  if {$count > 3} {
    utl::error FLW 987 "pass_repeaters.tcl: the wire of bit $bit has $count repeaters, at most 3 are planned"
  }
  set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  lappend wanted [list $y $chain $nets $inst $end]
}
# Each wire keeps one height from the west stage to the east stage, its
# two registers and its repeaters moved to it, the heights spread evenly
# over the SRAMs in the order of the west stage's registers, so that the
# wires fill the SRAMs' Metal5 tracks evenly.
# The heights are Metal5 tracks that no supply strap over the SRAMs
# covers or crowds, since a gcell row with a strap holds half the wires of
# one without.
set pitch [expr {round(0.42 * $dbu)}]
set clear [expr {round(0.6 * $dbu)}]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
      if {[$box xMax] > [$lo xMin] && [$box xMin] < [$hi xMax] && [$box yMax] > [$lo yMin]} {
        lappend straps [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]]
      }
    }
  }
}
set tracks {}
for {set y [expr {([$lo yMin] / $pitch + 2) * $pitch}]} {$y < round($top_y * $dbu)} {incr y $pitch} {
  set free 1
  foreach strap $straps {
    if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} { set free 0; break }
  }
  if {$free} { lappend tracks $y }
}
if {[llength $tracks] < [llength $wanted]} {
  utl::error FLW 989 "pass_repeaters.tcl: [llength $tracks] free Metal5 tracks over the SRAMs for [llength $wanted] wires"
}
set wanted [lsort -real -index 0 $wanted]
set index 0
foreach item $wanted {
  lassign $item -> chain nets first last
  set count [llength $chain]
  set y [lindex $tracks [expr {round($index * ([llength $tracks] - 1) / double(max([llength $wanted] - 1, 1)))}]]
  incr index
  foreach stage [list $first $last] {
    $stage setLocation [lindex [$stage getLocation] 0] $y
  }
  set places [dict get {1 {1} 2 {0 1} 3 {0 1 2}} $count]
  foreach repeater $chain place $places {
    set x [lindex $spots $place]
    $repeater setLocation [expr {round($x * $dbu)}] $y
    $repeater setPlacementStatus PLACED
    # A repeater beside a stage stands in its strip, which the legalizer
    # keeps for the strip's own cells. Global placement's buffering puts a
    # new repeater in its driver's group, so one for the span between the
    # SRAMs may arrive in the west strip's group, and legalization would
    # then pull it back 950 um into the strip (two wires of the outline's
    # first clean build, 0.93 ns of transition at the east stage).
    set group [expr {$place == 0 ? [$first getGroup] : $place == 2 ? [$last getGroup] : "NULL"}]
    set old_group [$repeater getGroup]
    if {$old_group ne $group} {
      if {$old_group ne "NULL"} { $old_group removeInst $repeater }
      if {$group ne "NULL"} { $group addInst $repeater }
    }
    incr moved
  }
  foreach kept [lrange $nets 1 end] {
    $kept setDoNotTouch 1
  }
}
if {$wires != 144} {
  utl::error FLW 988 "pass_repeaters.tcl: $wires wires of the west stage found, 144 expected"
}
set summary {}
foreach count [lsort -integer [dict keys $counts]] {
  lappend summary "[dict get $counts $count] with $count"
}
puts "pass_repeaters.tcl: $wires wires ([join $summary {, }] repeaters), $moved repeaters moved, $plain wires left to repair, [llength $tracks] free tracks over the SRAMs"

# Repair leaves the kept nets behind the repeaters as they are, drivers
# included, so every repeater is made a size 8 here. At sizes 1 and 2 the
# wires across the SRAMs had transitions of 1.1 ns.
set db [ord::get_db]
set sized 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] && $size < 8} {
      $inst swapMaster [$db findMaster sg13g2_${kind}_8]
      incr sized
    }
  }
}
puts "pass_repeaters.tcl: $sized repeaters made size 8"
