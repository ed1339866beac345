# cell buffer SRAMs, found by master
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend rams $inst
  }
}
if {[llength $rams] != 4} {
  utl::error FLW 901 "slice_macros.tcl: [llength $rams] cell buffer SRAMs found, 4 expected"
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]

# stack
# Two pairs, north (pair A) and south (pair B). The lower SRAM of each pair
# is mirrored so that both face the pair's channel, which carries the shared
# address and the data of both. The logic bands take what is left, with
# cell input above pair A, the lists between the pairs and egress below
# pair B.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set master [[lindex $rams 0] getMaster]
set ram_w [expr {[$master getWidth] / double($dbu)}]
set ram_h [expr {[$master getHeight] / double($dbu)}]

set channel 80.0
set pair_h [expr {2 * $ram_h + $channel}]
set logic_h [expr {$core_y1 - $core_y0 - 2 * $pair_h}]
# The middle band gets 70% of the logic height. The lists talk to both
# ports and to both pairs, and wider outer bands only drew list entries
# out of the middle, whose wires then filled the columns beside the SRAMs,
# the only way north or south below Metal5.
set egress_h [expr {0.15 * $logic_h}]
set lists_h [expr {0.7 * $logic_h}]

# places snap to the sites and rows of the core
set site_w 0.48
set row_h 3.78
proc ::snap {value origin step} {
  set steps [expr {round(($value - $origin) / $step)}]
  format %.3f [expr {$origin + $steps * $step}]
}
set x [::snap [expr {($core_x0 + $core_x1 - $ram_w) / 2}] $core_x0 $site_w]
set pair_b_y [expr {$core_y0 + $egress_h}]
set pair_a_y [expr {$pair_b_y + $pair_h + $lists_h}]

set slots [list \
  [lindex $rams 0] $pair_a_y MX \
  [lindex $rams 1] [expr {$pair_a_y + $ram_h + $channel}] R0 \
  [lindex $rams 2] $pair_b_y MX \
  [lindex $rams 3] [expr {$pair_b_y + $ram_h + $channel}] R0]
foreach {inst y orient} $slots {
  set y [::snap $y $core_y0 $row_h]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "slice_macros.tcl: [$inst getName] at $x $y $orient"
}

# columns beside the pairs
# Below Metal5 the columns between each pair and the core's east and west
# edges are the only way north or south past the SRAMs, and their vertical
# tracks also lose the via stacks of the TopMetal1 straps. Filled with
# cells to the placement density, the west column overflowed by a track at
# the corner of the north pair. They admit cells up to a density of 35%.
set halo 9.9
foreach {inst y orient} $slots {
  if {$orient ne "MX"} continue
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] - round($halo * $dbu)}]
  set y1 [expr {[$box yMin] + round((2 * $ram_h + $channel + $halo) * $dbu)}]
  foreach {x0 x1} [list [$core xMin] [expr {[$box xMin] - round($halo * $dbu)}] \
      [expr {[$box xMax] + round($halo * $dbu)}] [$core xMax]] {
    set column [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $column setMaxDensity 35.0
  }
  puts "slice_macros.tcl: columns beside [$inst getName] admit 35%"
}
