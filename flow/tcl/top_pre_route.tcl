# clock trunks and slice antennas, before global routing

set block [ord::get_db_block]
set db [ord::get_db]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pbuf_slice"} { lappend slices $inst }
}
if {[llength $slices] != 4} {
  utl::error FLW 970 "top_pre_route.tcl: [llength $slices] slices found, 4 expected"
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# clock trunks
# Every net from the clock port to a slice's clock pin is routed at twice
# the width and spacing of each layer, since these trunks run the length
# of the die and their delay sets the slices' share of the clock.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks {}
foreach inst $slices {
  set net [[$inst findITerm clk] getNet]
  set hops 0
  while {$net ne "NULL"} {
    dict set trunks [$net getName] 1
    set driver [::net_driver $net]
    if {$driver eq "NULL"} break
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    set input [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    if {$input eq "NULL" || [incr hops] > 100} {
      utl::error FLW 971 "top_pre_route.tcl: the clock of [$inst getName] does not lead back to a port"
    }
    set net [$input getNet]
  }
  if {[llength [$net getBTerms]] == 0} {
    utl::error FLW 972 "top_pre_route.tcl: the clock of [$inst getName] starts at [$net getName], not at a port"
  }
}
foreach name [dict keys $trunks] {
  assign_ndr -ndr clock_trunk -net $name
}
puts "top_pre_route.tcl: [dict size $trunks] clock trunk nets on rule clock_trunk"

# slice antennas
# The slice's abstract states no gate area, so nets across its edge can
# break the antenna rule unseen. A diode goes beside each input of a slice
# and beside each gate that a slice output drives.
set diode [$db findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(12.0 * $dbu)}]
set count 0
# A diode that falls in a region joins its group, since the legalizer keeps
# other cells out of regions, up to 150 um from their pins.
proc ::place_diode {block diode net x y name} {
  set cell [odb::dbInst_create $block $diode $name]
  [$cell findITerm A] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [$block findGroup [$region getName]] addInst $cell
        return
      }
    }
  }
}
foreach inst $slices {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [$inst getLocation] x y }
      # a pin on the north edge gets its diode just above the keep-out
      if {$y >= [$box yMax] - $reach} {
        set y [expr {[$box yMax] + $reach}]
      } elseif {$y <= [$box yMin] + $reach} {
        set y [expr {[$box yMin] - $reach}]
      }
      ::place_diode $block $diode $net $x $y slice_diode_[incr count]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        if {[[$load getInst] getMaster] eq [$inst getMaster]} continue
        lassign [[$load getInst] getLocation] x y
        ::place_diode $block $diode $net $x $y slice_diode_[incr count]
      }
    }
  }
}
puts "top_pre_route.tcl: $count diodes beside the slices' pins"

global_connect
detailed_placement
check_placement -verbose
