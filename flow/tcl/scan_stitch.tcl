# scan chains by location
# SCAN_CHAINS holds pairs of clock and chain index. The flops of a clock
# are ordered in bands from north to south, snaking east and west, and cut
# into that clock's chains in turn. Chain k runs from scan_in[k] to
# scan_out[k].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(40.0 * $dbu)}]

proc ::scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 920 "scan_stitch.tcl: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# chains by clock
set chains [dict create]
foreach {clock index} $::env(SCAN_CHAINS) {
  dict lappend chains $clock $index
}

# flops of each clock
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set domain [dict create]
set owner [dict create]
dict for {clock indexes} $chains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend flops $inst
      dict set owner [$inst getName] $clock
    }
  }
  dict set domain $clock $flops
}

# A chain must not end on the first stage of a synchronizer, whose D comes
# from another clock or from a tie cell.
proc ::scan_first_stage {inst owner clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 1 }
  set driver [::scan_driver $net]
  if {$driver eq "NULL"} { return 0 }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} { return 1 }
  set name [$source getName]
  return [expr {[dict exists $owner $name] && [dict get $owner $name] ne $clock}]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set stitched 0
dict for {clock indexes} $chains {
  set flops [dict get $domain $clock]
  if {[llength $flops] < [llength $indexes]} {
    utl::error FLW 921 "scan_stitch.tcl: $clock has [llength $flops] scan flops for [llength $indexes] chains"
  }
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]

  set count [llength $indexes]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [lindex $indexes $chain]
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    set tries 0
    while {[::scan_first_stage [lindex $members end] $owner $clock]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
      if {[incr tries] > [llength $members]} {
        utl::error FLW 922 "scan_stitch.tcl: chain $index has only synchronizer stages"
      }
    }

    set net [::scan_port_net $block "scan_in\[$index\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
      }
    }

    # The port's own driver, a tie cell from the RTL, gives way to a
    # buffer from the chain's last flop.
    set out [::scan_port_net $block "scan_out\[$index\]"]
    set driver [::scan_driver $out]
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { incr used }
      }
      if {!$used} { odb::dbInst_destroy $tie }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr stitched [llength $members]
    puts "scan_stitch.tcl: chain $index on $clock, [llength $members] flops, ends at [[lindex $members end] getName]"
  }
}
puts "scan_stitch.tcl: $stitched flops in [expr {[llength $::env(SCAN_CHAINS)] / 2}] chains"
