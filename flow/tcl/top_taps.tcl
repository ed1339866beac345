# supply taps
# Each rail is fed at six taps on TopMetal2, three on the north side of the
# ring and three on the south, each where a channel strap meets the ring,
# so that no tap's current has to turn a corner. The taps are the only
# supply pins of the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set ring_layer [$tech findLayer TopMetal2]
set strap_layer [$tech findLayer TopMetal1]
set strap_width [expr {round(10.0 * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rings {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$layer eq $ring_layer && [$box dx] > [$core dx] / 2 &&
          ([$box yMin] >= [$core yMax] || [$box yMax] <= [$core yMin])} {
        lappend rings $box
      } elseif {$layer eq $strap_layer && [$box dx] == $strap_width && [$box dy] > [$core dy] / 2 &&
                [$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
        lappend straps $box
      }
    }
  }
  if {[llength $rings] != 2 || [llength $straps] != 3} {
    utl::error FLW 930 "top_taps.tcl: $net_name has [llength $rings] ring sides and [llength $straps] channel straps, 2 and 3 expected"
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach ring $rings {
    foreach strap $straps {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $ring_layer [$strap xMin] [$ring yMin] [$strap xMax] [$ring yMax]
      $pin setPlacementStatus FIRM
    }
  }
  puts "top_taps.tcl: $net_name fed at [expr {[llength $rings] * [llength $straps]}] taps"
}

source $::env(PBUF_ROOT)/flow/tcl/supply_check.tcl
