# supply taps at the die edge
# Each rail is fed at six taps on TopMetal2, three on the north edge and
# three on the south. A tap is a stub of TopMetal2 from its own rail's ring
# side straight to the die edge, and the stub is the pin. VDD's ring is the
# outer one, so a VSS stub crosses it through a gap, and VDD is carried
# across the gap on TopMetal1 with a TopVia2 array at each end, so that its
# ring stays closed. The south taps and the outer north pairs stand where
# the channel straps meet the ring, each pair parted to TAP_PAIR_SPACE
# about its straps. The middle north pair stands where the
# band straps meet the ring, clear of the RLDRAM PHY that abuts the middle of
# the north edge (TAP_PHY_CLEARANCE, on the side TAP_MIDDLE_SIDE). The
# specification's Power grid section states the geometry.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set ring_layer [$tech findLayer TopMetal2]
set bridge_layer [$tech findLayer TopMetal1]
set ring_space [$ring_layer getSpacing]
set bridge_space [$bridge_layer getSpacing]
set tap_width [expr {round(10.0 * $dbu)}]
set clearance [expr {round($::env(TAP_PHY_CLEARANCE) * $dbu)}]
set middle_side $::env(TAP_MIDDLE_SIDE)
if {$middle_side ni {west east}} {
  utl::error FLW 931 "top_taps.tcl: TAP_MIDDLE_SIDE is '$middle_side', west or east expected"
}

proc tap_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc tap_um {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}
# one box apart from another by less than space, or overlapping (space 0)
proc tap_near {a b space} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $space && $bx0 < $ax1 + $space && $ay0 < $by1 + $space && $by0 < $ay1 + $space}]
}

# The ring sides (TopMetal2 outside the core, north or south of it), the
# channel straps (TopMetal1 as wide as a tap, over half the core's height)
# and the band straps (other TopMetal1 inside the core's width that reach
# the north ring), found before any gap is cut.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire($net_name) [lindex [$net getSWires] 0]
  foreach side {north south} { set ring($net_name,$side) {} }
  set channels($net_name) {}
  set band($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$layer eq $ring_layer && [$box yMin] >= [$core yMax]} {
        lappend ring($net_name,north) $box
      } elseif {$layer eq $ring_layer && [$box yMax] <= [$core yMin]} {
        lappend ring($net_name,south) $box
      } elseif {$layer eq $bridge_layer && [$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
        if {[$box dx] == $tap_width && [$box dy] > [$core dy] / 2} {
          lappend channels($net_name) $box
        } elseif {[$box yMax] > [$core yMax]} {
          lappend band($net_name) $box
        }
      }
    }
  }
  foreach side {north south} {
    if {[llength $ring($net_name,$side)] != 1} {
      utl::error FLW 930 "top_taps.tcl: $net_name has [llength $ring($net_name,$side)] ring sides on the $side, 1 expected"
    }
    set ring($net_name,$side) [lindex $ring($net_name,$side) 0]
    set extent($net_name,$side) [tap_box $ring($net_name,$side)]
  }
  if {[llength $channels($net_name)] != 3} {
    utl::error FLW 932 "top_taps.tcl: $net_name has [llength $channels($net_name)] channel straps, 3 expected"
  }
  set channels($net_name) [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $channels($net_name)]
}

# the outer ring side of each edge
foreach side {south north} {
  set edge [expr {$side eq "south" ? [$die yMin] : [$die yMax]}]
  set distance {}
  foreach net_name {VDD VSS} {
    lassign $extent($net_name,$side) -> y0 -> y1
    lappend distance [list [expr {min(abs($y0 - $edge), abs($y1 - $edge))}] $net_name]
  }
  lassign [lsort -integer -index 0 $distance] outer_entry inner_entry
  set outer($side) [lindex $outer_entry 1]
  set inner($side) [lindex $inner_entry 1]
}

# The grid generator spaces both ring layers alike, but TopMetal2's sides
# run side by side over the whole die and need its wide-metal spacing
# (RING_SIDE_SPACE). The inner side moves toward the core, with the TopVia2
# arrays on it, since moving the outer one would shorten its stubs below
# the square over which the rail is fed.
set side_space [expr {round($::env(RING_SIDE_SPACE) * $dbu)}]
foreach side {south north} {
  set net_name $inner($side)
  set box $ring($net_name,$side)
  lassign $extent($outer($side),$side) -> outer_y0 -> outer_y1
  if {$side eq "south"} {
    set shift [expr {max(0, $outer_y1 + $side_space - [$box yMin])}]
  } else {
    set shift [expr {min(0, $outer_y0 - $side_space - [$box yMax])}]
  }
  if {$shift == 0} continue
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set swire [$box getSWire]
  set moved [odb::dbSBox_create $swire $ring_layer [$box xMin] [expr {[$box yMin] + $shift}] \
    [$box xMax] [expr {[$box yMax] + $shift}] [$box getWireShapeType]]
  odb::dbSBox_destroy $box
  set ring($net_name,$side) $moved
  set extent($net_name,$side) [tap_box $moved]
  set vias 0
  foreach other [[$block findNet $net_name] getSWires] {
    foreach shape [$other getWires] {
      if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} continue
      lassign [$shape getViaXY] x y
      if {$y != $centre || [[$shape getBlockVia] getTopLayer] ne $ring_layer} continue
      odb::dbSBox_create $other [$shape getBlockVia] $x [expr {$y + $shift}] [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      incr vias
    }
  }
  # the west and east sides end where the moved side does
  foreach shape [$swire getWires] {
    if {[$shape isVia] || [$shape getTechLayer] ne $bridge_layer || [$shape dx] > [$shape dy]} continue
    if {[$shape xMin] > [$core xMin] && [$shape xMax] < [$core xMax]} continue
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    if {$side eq "south" && $y0 < [$moved yMin]} { set y0 [$moved yMin] }
    if {$side eq "north" && $y1 > [$moved yMax]} { set y1 [$moved yMax] }
    if {$y0 == [$shape yMin] && $y1 == [$shape yMax]} continue
    odb::dbSBox_create $swire $bridge_layer [$shape xMin] $y0 [$shape xMax] $y1 [$shape getWireShapeType]
    odb::dbSBox_destroy $shape
  }
  puts "top_taps.tcl: $net_name ring side on the $side moved [tap_um $shift] um with $vias TopVia2 arrays"
}
foreach side {south north} {
  lassign $extent(VDD,$side) -> vdd_y0 -> vdd_y1
  lassign $extent(VSS,$side) -> vss_y0 -> vss_y1
  set space [expr {max($vdd_y0 - $vss_y1, $vss_y0 - $vdd_y1)}]
  if {$space < $side_space} {
    utl::error FLW 939 "top_taps.tcl: the ring sides on the $side stand [tap_um $space] um apart, [tap_um $side_space] um needed"
  }
}

# the span of the RLDRAM PHY's pins on the north edge
set phy_x0 {}
set phy_x1 {}
foreach bterm [$block getBTerms] {
  if {![string match rld_* [$bterm getName]]} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {$phy_x0 eq {} || [$box xMin] < $phy_x0} { set phy_x0 [$box xMin] }
      if {$phy_x1 eq {} || [$box xMax] > $phy_x1} { set phy_x1 [$box xMax] }
    }
  }
}
if {$phy_x0 eq {}} {
  utl::error FLW 933 "top_taps.tcl: no placed rld_ pin, so the PHY's span is unknown"
}

# A tap's x span, centred on a strap.
proc tap_span {box width} {
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  return [list [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]]
}

# the middle north pair: for each rail, the band strap whose tap lies
# nearest the PHY's span while keeping the clearance on the chosen side
foreach net_name {VDD VSS} {
  set best {}
  foreach box $band($net_name) {
    lassign [tap_span $box $tap_width] x0 x1
    if {$middle_side eq "west"} {
      set gap [expr {$phy_x0 - $x1}]
    } else {
      set gap [expr {$x0 - $phy_x1}]
    }
    if {$gap >= $clearance && ($best eq {} || $gap < [lindex $best 0])} {
      set best [list $gap $box]
    }
  }
  if {$best eq {}} {
    utl::error FLW 934 "top_taps.tcl: no $net_name band strap $middle_side of the PHY's span with [tap_um $clearance] um clearance"
  }
  set middle($net_name) [lindex $best 1]
}

# taps: side, net and x span
set taps {}
foreach side {south north} {
  foreach index {0 1 2} {
    foreach net_name {VDD VSS} {
      if {$side eq "north" && $index == 1} {
        set strap $middle($net_name)
      } else {
        set strap [lindex $channels($net_name) $index]
      }
      lappend taps [list $side $net_name {*}[tap_span $strap $tap_width]]
    }
  }
}

# A pair's taps part to TAP_PAIR_SPACE, each moving away from the other by
# half the shortfall, so that the chip's wires can leave them at full
# width. The channel straps stay where they are.
set pair_space [expr {round($::env(TAP_PAIR_SPACE) * $dbu)}]
set parted {}
foreach {first second} $taps {
  lassign $first side first_net a0 a1
  lassign $second -> second_net b0 b1
  set space [expr {max($b0 - $a1, $a0 - $b1)}]
  set shift [expr {max(0, ($pair_space - $space + 1) / 2)}]
  if {$b0 < $a0} { set shift [expr {-$shift}] }
  lappend parted [list $side $first_net [expr {$a0 - $shift}] [expr {$a1 - $shift}]] \
    [list $side $second_net [expr {$b0 + $shift}] [expr {$b1 + $shift}]]
}
set taps $parted
foreach tap $taps {
  lassign $tap side net_name x0 x1
  if {$side eq "north" && $x1 > $phy_x0 - $clearance && $x0 < $phy_x1 + $clearance} {
    utl::error FLW 940 "top_taps.tcl: the $net_name tap at x [tap_um $x0] to [tap_um $x1] comes within [tap_um $clearance] um of the PHY's pins"
  }
}

# gaps that the inner rail's stubs need in the outer ring side
foreach side {south north} { set gaps($side) {} }
foreach tap $taps {
  lassign $tap side net_name x0 x1
  if {$net_name eq $inner($side)} {
    lappend gaps($side) [list [expr {$x0 - $ring_space}] [expr {$x1 + $ring_space}]]
  }
}

# shapes of the other rail on a layer near a box
proc tap_clash {net_name layer box space} {
  set block [ord::get_db_block]
  foreach other {VDD VSS} {
    if {$other eq $net_name} continue
    foreach swire [[$block findNet $other] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
        if {[tap_near $box [tap_box $shape] $space]} {
          return [tap_box $shape]
        }
      }
    }
  }
  return {}
}

# The TopVia2 array of the ring's crossings with the channel straps, for the
# bridges' ends.
set bridge_via {}
foreach swire [[$block findNet $outer(south)] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
      set via [$box getBlockVia]
      if {[$via getTopLayer] eq $ring_layer && [$box dx] == $tap_width && [$box dy] == $tap_width} {
        set bridge_via $via
        break
      }
    }
  }
  if {$bridge_via ne {}} break
}
if {$bridge_via eq {}} {
  utl::error FLW 935 "top_taps.tcl: no TopVia2 array of a channel strap on the $outer(south) ring"
}

# cuts of a via placed at a point
proc tap_cuts {via x y} {
  set cuts {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $cuts
}
set cut_layer [[$ring_layer getLowerLayer] getName]
set cut_space [[$tech findLayer $cut_layer] getSpacing]

# An array's place, moved away from a gap (direction -1 west, 1 east)
# until its cuts keep the cut spacing to every cut of other arrays on the
# ring, such as those of a band strap.
proc tap_clear {via x y existing space direction} {
  for {set round 0} {$round < 10} {incr round} {
    set cuts [tap_cuts $via $x $y]
    set clash {}
    foreach cut $cuts {
      foreach other $existing {
        if {[tap_near $cut $other $space]} { lappend clash $other }
      }
    }
    if {$clash eq {}} {
      return $x
    }
    set left [expr {$x - [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]}]
    set right [expr {[tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]] - $x}]
    if {$direction < 0} {
      set edge [tcl::mathfunc::min {*}[lmap cut $clash {lindex $cut 0}]]
      set x [expr {($edge - $space - $right - 10) / 10 * 10}]
    } else {
      set edge [tcl::mathfunc::max {*}[lmap cut $clash {lindex $cut 2}]]
      set x [expr {($edge + $space + $left + 19) / 10 * 10}]
    }
  }
  return $x
}

# the cuts of the existing TopVia2 arrays of a net
proc tap_net_cuts {net_name cut_layer} {
  set cuts {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      if {[[[$via getTopLayer] getLowerLayer] getName] ne $cut_layer} continue
      lappend cuts {*}[tap_cuts $via {*}[$box getViaXY]]
    }
  }
  return $cuts
}

foreach side {south north} {
  set net_name $outer($side)
  set box $ring($net_name,$side)
  set ring_y0 [$box yMin]
  set ring_y1 [$box yMax]
  set ring_x0 [$box xMin]
  set ring_x1 [$box xMax]
  set shape [$box getWireShapeType]
  set swire [$box getSWire]

  # the ring side in pieces between the gaps
  set gaps($side) [lsort -integer -index 0 $gaps($side)]
  odb::dbSBox_destroy $box
  set start $ring_x0
  foreach gap $gaps($side) {
    lassign $gap g0 g1
    odb::dbSBox_create $swire $ring_layer $start $ring_y0 $g0 $ring_y1 $shape
    set start $g1
  }
  odb::dbSBox_create $swire $ring_layer $start $ring_y0 $ring_x1 $ring_y1 $shape

  # Bridges over the gaps, with a via array beyond each end. An end whose
  # array would overlap one of the rail's own arrays on the ring (a channel
  # strap's, once its tap is parted from the strap's centre) takes that
  # array instead, since two arrays side by side break the cut spacing.
  # Each bridge is widened to swallow the rail's own TopMetal1 within
  # spacing of an end.
  set existing [tap_net_cuts $net_name $cut_layer]
  set y [expr {($ring_y0 + $ring_y1) / 2}]
  set arrays {}
  foreach own [$swire getWires] {
    if {[$own isVia] && [$own getBlockVia] eq $bridge_via && [lindex [$own getViaXY] 1] == $y} {
      lappend arrays [lindex [$own getViaXY] 0]
    }
  }
  foreach gap $gaps($side) {
    lassign $gap g0 g1
    set ends {}
    foreach x [list [expr {$g0 - $tap_width / 2}] [expr {$g1 + $tap_width / 2}]] direction {-1 1} {
      foreach array_x $arrays {
        if {abs($array_x - $x) < $tap_width} { set x $array_x }
      }
      if {$x ni $arrays} {
        set x [tap_clear $bridge_via $x $y $existing $cut_space $direction]
      }
      lappend ends $x
    }
    set b0 [expr {min($g0 - $tap_width, [lindex $ends 0] - $tap_width / 2)}]
    set b1 [expr {max($g1 + $tap_width, [lindex $ends 1] + $tap_width / 2)}]
    foreach own [$swire getWires] {
      if {[$own isVia] || [$own getTechLayer] ne $bridge_layer} continue
      if {[$own yMin] > $ring_y1 || [$own yMax] < $ring_y0} continue
      if {[$own xMin] < $b0 && [$own xMax] > $b0 - $bridge_space} { set b0 [$own xMin] }
      if {[$own xMax] > $b1 && [$own xMin] < $b1 + $bridge_space} { set b1 [$own xMax] }
    }
    set bridge [list $b0 $ring_y0 $b1 $ring_y1]
    set clash [tap_clash $net_name $bridge_layer $bridge $bridge_space]
    if {$clash ne {}} {
      utl::error FLW 936 "top_taps.tcl: the $side bridge at x [tap_um $b0] to [tap_um $b1] comes within spacing of the other rail's TopMetal1 at [lmap v $clash {tap_um $v}]"
    }
    odb::dbSBox_create $swire $bridge_layer {*}$bridge STRIPE
    foreach x $ends {
      set cuts [tap_cuts $bridge_via $x $y]
      # an end that already has the same array needs none; any other cut
      # must keep the cut spacing
      set present [llength [lmap cut $cuts {if {[lsearch -exact $existing $cut] >= 0} {set cut} else continue}]]
      if {$present == [llength $cuts]} {
        continue
      }
      foreach cut $cuts {
        foreach other $existing {
          if {[tap_near $cut $other $cut_space]} {
            utl::error FLW 937 "top_taps.tcl: a $cut_layer cut of the $side bridge at [tap_um $x] comes within [tap_um $cut_space] um of another at [lmap v $other {tap_um $v}]"
          }
        }
      }
      odb::dbSBox_create $swire $bridge_via $x $y STRIPE
      lappend existing {*}$cuts
    }
  }
}

# stubs and pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
}
set count [dict create VDD 0 VSS 0]
foreach tap $taps {
  lassign $tap side net_name x0 x1
  lassign $extent($net_name,$side) -> ring_y0 -> ring_y1
  if {$side eq "south"} {
    set stub [list $x0 [$die yMin] $x1 $ring_y0]
  } else {
    set stub [list $x0 $ring_y1 $x1 [$die yMax]]
  }
  set clash [tap_clash $net_name $ring_layer $stub $ring_space]
  if {$clash ne {}} {
    utl::error FLW 938 "top_taps.tcl: the $net_name stub at x [tap_um $x0] on the $side comes within spacing of the other rail at [lmap v $clash {tap_um $v}]"
  }
  odb::dbSBox_create $wire($net_name) $ring_layer {*}$stub STRIPE
  set pin [odb::dbBPin_create [$block findBTerm $net_name]]
  odb::dbBox_create $pin $ring_layer {*}$stub
  $pin setPlacementStatus FIRM
  dict incr count $net_name
  puts "top_taps.tcl: $net_name tap on the $side at x [tap_um $x0] to [tap_um $x1], y [tap_um [lindex $stub 1]] to [tap_um [lindex $stub 3]]"
}
dict for {net_name taps_of_net} $count {
  puts "top_taps.tcl: $net_name fed at $taps_of_net taps, gaps in the $outer(south) ring: [llength $gaps(south)] south, [llength $gaps(north)] north"
}

source $::env(PBUF_ROOT)/flow/tcl/supply_check.tcl
