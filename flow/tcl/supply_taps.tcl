# supply taps of a level as sign-off's power sources
# Reads the level's DEF and prints one TOML line per supply net, with the
# centre of each of its pin shapes: the taps that top_taps.tcl placed.
foreach lef $::env(TAPS_LEFS) { read_lef $lef }
read_def $::env(TAPS_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "supply_taps.tcl: no port $name in $::env(TAPS_DEF)"
  }
  set taps {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend taps [list [[$box getTechLayer] getName] $x $y]
    }
  }
  if {[llength $taps] != 6} {
    error "supply_taps.tcl: $name has [llength $taps] taps, 6 expected"
  }
  set taps [lsort -real -index 1 [lsort -real -index 2 $taps]]
  puts "sources.$name = \[[join [lmap tap $taps {format {["%s", %.2f, %.2f]} {*}$tap}] {, }]\]"
}
