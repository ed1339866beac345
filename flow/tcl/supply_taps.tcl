# supply taps of a level as sign-off's power sources
# Reads the level's DEF and prints one TOML line per supply net, with one
# point for each of its pin shapes: the taps that top_taps.tcl placed.
# Sign-off feeds the net over a square of the wire's width centred on each
# point, so the point stands half the tap's width inside the die edge that
# the tap touches, and the square ends on that edge, where the chip's wire
# meets the tap.
foreach lef $::env(TAPS_LEFS) { read_lef $lef }
read_def $::env(TAPS_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "supply_taps.tcl: no port $name in $::env(TAPS_DEF)"
  }
  set taps {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set half [expr {[$box getDX] / 2.0}]
      if {[$box yMin] == [$die yMin]} {
        set y [expr {[$die yMin] + $half}]
      } elseif {[$box yMax] == [$die yMax]} {
        set y [expr {[$die yMax] - $half}]
      } else {
        error "supply_taps.tcl: a $name tap at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] touches neither the north nor the south die edge"
      }
      if {[$box getDY] < [$box getDX]} {
        error "supply_taps.tcl: a $name tap at [expr {$x / $dbu}] is shorter than it is wide"
      }
      lappend taps [list [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  if {[llength $taps] != 6} {
    error "supply_taps.tcl: $name has [llength $taps] taps, 6 expected"
  }
  set taps [lsort -real -index 1 [lsort -real -index 2 $taps]]
  puts "sources.$name = \[[join [lmap tap $taps {format {["%s", %.2f, %.2f]} {*}$tap}] {, }]\]"
}
