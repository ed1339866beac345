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
# At the north edge of the band, pins facing south, one west of the first
# pass-through stage and one east of the second, which leaves the middle
# third to the RLDRAM pins and pipes.
set third [expr {($core_x1 - $core_x0) / 3}]
set gap 80.0
set site_w 0.48
set row_h 3.78
set y [expr {$core_y0 + floor(($core_y1 - $ram_h - $core_y0) / $row_h) * $row_h}]
set places [list \
  [expr {$core_x0 + $third - $gap - $ram_w}] \
  [expr {$core_x0 + 2 * $third + $gap}]]
foreach inst $rams x $places {
  set x [format %.2f [expr {$core_x0 + round(($x - $core_x0) / $site_w) * $site_w}]]
  place_macro -macro_name [$inst getName] -location [list $x [format %.2f $y]] -orientation R0
  $inst setPlacementStatus FIRM
  puts "top_macros.tcl: [$inst getName] at $x $y"
}

# pass-through stages
# Each stage is kept in a strip of the band at a third and two thirds of
# the width, so that no wire of the bus spans more than a third.
set band_y0 [expr {round(($slice_y + $slice_h + 10.0) * $dbu)}]
set strip 160.0
foreach stage {u_stage1 u_stage2} centre [list [expr {$core_x0 + $third}] [expr {$core_x0 + 2 * $third}]] {
  set region [odb::dbRegion_create $block pass_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round(($centre - $strip / 2) * $dbu)}] $band_y0 \
    [expr {round(($centre + $strip / 2) * $dbu)}] [$core yMax]
  set group [odb::dbGroup_create $region pass_$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_pass\[./\]${stage}\[./\]" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    utl::error FLW 904 "top_macros.tcl: no flops of u_pass.$stage"
  }
  puts "top_macros.tcl: $members flops of $stage kept at x [format %.1f $centre]"
}
