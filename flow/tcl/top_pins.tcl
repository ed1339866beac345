# pins by side
# The RLDRAM PHY abuts the middle of the north edge, between the map
# SRAMs. Ingress, the register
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
set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_y0 $band_y1] -pin_names $west
set_io_pin_constraint -region [format "right:%.2f-%.2f" $band_y0 $band_y1] -pin_names $east
dict for {index names} $south {
  set x0 [expr {$core_x0 + $index * ($slice_w + $channel)}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.2f-%.2f" \
    [expr {$x0 + 10}] [expr {$x0 + $slice_w - 10}]]
}

# RLDRAM pins
# Placed here at an even pitch of three tracks over the span between the
# map SRAMs, each write data bit beside the read data bit of the same
# index, and the command and refresh pins in the middle. Left to the pin
# placer, the 128 write data pins packed into 80 um at the west end of the
# span, and their wires overflowed the vertical tracks there.
set data {}
set others {}
foreach name [lsort $north] {
  if {[scan $name {rld_%[wr]data[%d]} kind bit] == 2} {
    dict set data $kind $bit $name
  } else {
    lappend others $name
  }
}
set order {}
set width [dict size [dict get $data w]]
for {set bit 0} {$bit < $width} {incr bit} {
  if {$bit == $width / 2} { lappend order {*}$others }
  lappend order [dict get $data w $bit] [dict get $data r $bit]
}
if {[llength $order] != [llength $north]} {
  utl::error FLW 907 "top_pins.tcl: [llength $north] rld_ pins, [llength $order] placed in order"
}
set pitch 1.44
set span $::env(RLD_PIN_SPAN)
if {([llength $order] - 1) * $pitch > $span} {
  utl::error FLW 908 "top_pins.tcl: [llength $order] rld_ pins at $pitch um do not fit in $span um"
}
set x [expr {round(($middle - ([llength $order] - 1) * $pitch / 2) / 0.48) * 0.48}]
set y [expr {[$die yMax] / double($dbu)}]
set index 0
foreach name $order {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 0.72} -force_to_die_boundary
  set x [expr {$x + $pitch}]
  incr index
}
