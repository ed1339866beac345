# pins by side
# The RLDRAM PHY abuts the middle of the north edge. Ingress, the register
# port, pt_in, clocks, resets and test enter on the west and pt_out leaves
# on the east, all within the height of the band. Each egress port leaves
# on the south edge below its own slice. The slices are placed in the
# next step, so their places are worked out here as top_macros.tcl does.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set slice [[ord::get_db] findMaster pbuf_slice]
set slice_w [expr {[$slice getWidth] / double($dbu)}]
set slice_h [expr {[$slice getHeight] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set channel [expr {([$core xMax] / double($dbu) - $core_x0 - 4 * $slice_w) / 3}]
set band_y0 [expr {$core_y0 + $::env(TOP_PORT_STRIP) + $slice_h + 10.0}]
set band_y1 [expr {[$core yMax] / double($dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

set north {}
set east {}
set west {}
set south [dict create]
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match rld_* $name]} {
    lappend north $name
  } elseif {[string match pt_out* $name]} {
    lappend east $name
  } elseif {[regexp {^eg([0-3])_} $name -> index]} {
    dict lappend south $index $name
  } else {
    lappend west $name
  }
}
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$middle - 500}] [expr {$middle + 500}]] -pin_names $north
set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_y0 $band_y1] -pin_names $west
set_io_pin_constraint -region [format "right:%.2f-%.2f" $band_y0 $band_y1] -pin_names $east
dict for {index names} $south {
  set x0 [expr {$core_x0 + $index * ($slice_w + $channel)}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.2f-%.2f" \
    [expr {$x0 + 10}] [expr {$x0 + $slice_w - 10}]]
}
