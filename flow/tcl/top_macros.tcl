# slices and map SRAMs, found by master
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
set rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    pbuf_slice { lappend slices $inst }
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend rams $inst }
  }
}
if {[llength $slices] != 4 || [llength $rams] != 2} {
  utl::error FLW 902 "top_macros.tcl: [llength $slices] slices and [llength $rams] SRAMs found, 4 and 2 expected"
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set slices [lsort -command $by_name $slices]
set rams [lsort -command $by_name $rams]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set slice_w [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set slice_h [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]
set ram_w [expr {[[[lindex $rams 0] getMaster] getWidth] / double($dbu)}]
set ram_h [expr {[[[lindex $rams 0] getMaster] getHeight] / double($dbu)}]

# slices
# A row along the south edge of the core, in name order from west to east,
# with plain channels between them that fill the core's width. A strip of
# rows under them holds the buffers of the egress ports.
set port_strip $::env(TOP_PORT_STRIP)
set slice_y [expr {$core_y0 + $port_strip}]
set channel [expr {($core_x1 - $core_x0 - 4 * $slice_w) / 3}]
if {$channel > 30.0 || $channel < 20.0} {
  utl::error FLW 903 "top_macros.tcl: channels of $channel um, the core must leave 20 to 30 um"
}
set index 0
foreach inst $slices {
  set x [expr {$core_x0 + $index * ($slice_w + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
  $inst setPlacementStatus FIRM
  puts "top_macros.tcl: [$inst getName] at $x $slice_y"
  incr index
}

# The channels carry supply straps and wires, never cells.
for {set index 0} {$index < 3} {incr index} {
  set x0 [expr {round(($core_x0 + ($index + 1) * $slice_w + $index * $channel) * $dbu)}]
  set x1 [expr {round(($core_x0 + ($index + 1) * ($slice_w + $channel)) * $dbu)}]
  odb::dbBlockage_create $block $x0 [$core yMin] $x1 [expr {round(($slice_y + $slice_h) * $dbu)}]
}

# map SRAMs
# Against the core's north edge, R0 so that their pins face south into the
# band, one either side of the span of the RLDRAM pins. Under the pins they
# blocked Metal1 to Metal4, and every rld_ wire ran along the north margin
# to get round them. The low half is west.
set halo 10.0
set site_w 0.48
set row_h 3.78
set middle [expr {($core_x0 + $core_x1) / 2}]
set span $::env(RLD_PIN_SPAN)
set ram_y [expr {$core_y0 + floor(($core_y1 - $ram_h - $core_y0) / $row_h) * $row_h}]
set halves [dict create]
foreach inst $rams {
  if {[regexp {u_ram_(lo|hi)} [$inst getName] -> half]} {
    dict set halves $half $inst
  }
}
if {[dict size $halves] != 2} {
  utl::error FLW 906 "top_macros.tcl: the map SRAMs are not u_ram_lo and u_ram_hi"
}
foreach half {lo hi} x [list [expr {$middle - $span / 2 - $halo - $ram_w}] [expr {$middle + $span / 2 + $halo}]] {
  set inst [dict get $halves $half]
  set x [format %.2f [expr {$core_x0 + round(($x - $core_x0) / $site_w) * $site_w}]]
  place_macro -macro_name [$inst getName] -location [list $x [format %.2f $ram_y]] -orientation R0
  $inst setPlacementStatus FIRM
  puts "top_macros.tcl: [$inst getName] at $x $ram_y"
}

# strip under the slices
# Global placement starts every cell at the middle of the die, over the
# slices, and pushes some out to the south, where they would sit under the
# slices 1.6 mm from the rest of their logic. The strip only holds the
# buffers of the egress ports (about 3% of it), so it admits cells up to a
# density of 10%.
set strip_y1 [expr {round($slice_y * $dbu)}]
set strip_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $strip_y1]
$strip_blockage setMaxDensity 10.0

# read return fork
# The RLDRAM read data registers and the buffers that fan them out to the
# four repeaters gather at the bottom of the band below the pin span, and
# at the peak workload their tiles of 50 um drew 8 to 11 times the mean
# power density of the top. A cap of 40% spreads them over more tiles.
set fork_x0 [expr {$middle - 275.0}]
set fork_x1 [expr {$middle + 275.0}]
set fork_y0 [expr {$slice_y + $slice_h + $halo}]
set fork [odb::dbBlockage_create $block [expr {round($fork_x0 * $dbu)}] [expr {round($fork_y0 * $dbu)}] \
  [expr {round($fork_x1 * $dbu)}] [expr {round(($fork_y0 + 150.0) * $dbu)}]]
$fork setMaxDensity 40.0

# regions of the band
# The bottom 50 um of the band above each slice hold that slice's return
# repeater. The pass-through stages stand in strips 160 um wide beside the
# outer ends of the map SRAMs, about a quarter and three quarters of the
# way across, where the band keeps its whole height for the bus. Under the
# SRAMs, at a third and two thirds, its 288 wires in and out overflowed the
# horizontal layers. The strips stand level with the SRAMs, so that the
# 144 wires from one stage to the other run straight over the SRAMs on
# Metal5, which carries only their straps there. Strips of the
# band's whole height let half of them run under the SRAMs, where they
# filled the horizontal tracks beside the logic that has its pins there.
set band_y0 [expr {$slice_y + $slice_h + $halo}]
set repeat_y1 [expr {$band_y0 + 50.0}]
set strip 160.0
set units {}
set index 0
foreach inst $slices {
  set x0 [expr {[[$inst getBBox] xMin] / double($dbu) + $halo}]
  set x1 [expr {[[$inst getBBox] xMax] / double($dbu) - $halo}]
  lappend units u_repeat$index [list $x0 $band_y0 $x1 $repeat_y1]
  incr index
}
set west_end [expr {[[[dict get $halves lo] getBBox] xMin] / double($dbu) - $halo}]
set east_end [expr {[[[dict get $halves hi] getBBox] xMax] / double($dbu) + $halo}]
set stage_y0 $ram_y
lappend units u_pass.u_stage1 [list [expr {$west_end - $strip}] $stage_y0 $west_end $core_y1]
lappend units u_pass.u_stage2 [list $east_end $stage_y0 [expr {$east_end + $strip}] $core_y1]

foreach {unit box} $units {
  set name [string map {. _} $unit]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  set pattern "^[string map {. {[./]}} $unit]\[./\]"
  foreach inst [$block getInsts] {
    if {[$inst isCore] && [regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    utl::error FLW 904 "top_macros.tcl: no cells of $unit"
  }
  puts "top_macros.tcl: $members cells of $unit in region $name"
}
