# The flow sources this file inside a procedure, so the procedures below
# keep their state in their own namespace.
namespace eval ::check_floorplan {
  variable failures {}
  variable dbu 1000
}
proc fail {text} {
  lappend ::check_floorplan::failures $text
  puts "check_floorplan: FAIL $text"
}
proc note {text} { puts "check_floorplan: $text" }

# design
set db [ord::get_db]
if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
  foreach name {CHECK_DESIGN CHECK_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "check_floorplan: $name is not set and no design is loaded"
    }
  }
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  if {[file extension $::env(CHECK_DESIGN)] eq ".odb"} {
    read_db $::env(CHECK_DESIGN)
  } else {
    read_def $::env(CHECK_DESIGN)
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::check_floorplan::dbu $dbu
set level [$block getName]

# targets
if {[info exists ::env(CHECK_TARGETS)] && $::env(CHECK_TARGETS) ne ""} {
  set target_file $::env(CHECK_TARGETS)
} else {
  set target_file [file join [file dirname [info script]] .. flow $level targets.tcl]
}
if {![file exists $target_file]} {
  error "check_floorplan: no targets for $level ($target_file)"
}
set targets [dict create]
source $target_file
foreach key {utilization macros orientations keepout sides top_layer scan_chains} {
  if {![dict exists $targets $key]} {
    error "check_floorplan: $target_file has no $key"
  }
}
proc um {value} { expr {$value / double($::check_floorplan::dbu)} }

set core [$block getCoreArea]
set die [$block getDieArea]
note "$level: die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"

# macros: count, orientation, inside the core, no overlap, status
set macro_boxes {}
set macro_area 0.0
set counted [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  dict incr counted [$master getName]
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {[$inst getOrient] ni [dict get $targets orientations]} {
    fail "macro $name is [$inst getOrient], allowed [dict get $targets orientations]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend macro_boxes $name $box
}
dict for {master count} [dict get $targets macros] {
  set found [expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}]
  if {$found != $count} {
    fail "$found instances of $master, expected $count"
  }
}

# keep-out round the macros and standard-cell area
# Global placement spreads cells without rows and may leave some over the
# macros, so the keep-out is held once the cells are legalized.
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)}]
set keepout [expr {round([dict get $targets keepout] * $dbu)}]
set cell_area 0.0
set intruders 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} { incr unplaced; continue }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {!$legal} continue
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach {name macro_box} $macro_boxes {
    if {$x0 < [$macro_box xMax] + $keepout && [$macro_box xMin] - $keepout < $x1 &&
        $y0 < [$macro_box yMax] + $keepout && [$macro_box yMin] - $keepout < $y1} {
      incr intruders
      if {$intruders <= 5} { fail "cell [$inst getName] inside the keep-out of $name" }
    }
  }
}
if {$intruders > 5} { fail "$intruders cells in all inside macro keep-outs" }
if {$unplaced} { fail "$unplaced cells are not placed" }

# utilization, over the core less the areas that targets exclude
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set excluded 0.0
if {[dict exists $targets exclude_masters]} {
  foreach {name box} $macro_boxes {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] in [dict get $targets exclude_masters]} {
      set excluded [expr {$excluded + [um [$box getDX]] * [um [$box getDY]]}]
      set macro_area [expr {$macro_area - [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_area - $excluded)}]
set band [expr {[dict exists $targets placed_utilization] && !$final ? "placed_utilization" : "utilization"}]
lassign [dict get $targets $band] low high
note [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, over %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area [expr {$core_area - $excluded}]]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.3f outside %.3f to %.3f" $utilization $low $high]
}

# outline and channels
if {[dict exists $targets aspect]} {
  lassign [dict get $targets aspect] low high
  set aspect [expr {double([$die dx]) / [$die dy]}]
  note [format "width / height %.3f" $aspect]
  if {$aspect < $low || $aspect > $high} {
    fail [format "width / height %.3f outside %.2f to %.2f" $aspect $low $high]
  }
}
if {[dict exists $targets channel]} {
  lassign [dict get $targets channel] channel_master widest
  set spans {}
  foreach {name box} $macro_boxes {
    if {[[[$block findInst $name] getMaster] getName] eq $channel_master} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
    set width [um [expr {[lindex $east 0] - [lindex $west 1]}]]
    note [format "channel %.2f um" $width]
    if {$width > $widest} {
      fail [format "channel of %.2f um between $channel_master instances, at most %.1f" $width $widest]
    }
  }
  if {[llength $spans] < 2} {
    fail "fewer than two $channel_master instances, no channel to measure"
  }
}

# pins by side
proc side_of {box die} {
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}
set top_layer [[[$db getTech] findLayer [dict get $targets top_layer]] getRoutingLevel]
set wrong_side 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "port $name has no pin"; continue }
  set want ""
  foreach {pattern side} [dict get $targets sides] {
    if {[string match $pattern $name]} { set want $side; break }
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set side [side_of $box $die]
      if {$want ne "" && $side ne [lindex $want 0]} {
        incr wrong_side
        if {$wrong_side <= 5} { fail "port $name on $side, expected $want" }
      }
      if {[llength $want] == 3} {
        lassign $want side from to
        set along [expr {$side in {left right} ? [um [expr {([$box yMin] + [$box yMax]) / 2}]] : [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        if {$along < $from || $along > $to} {
          incr wrong_side
          if {$wrong_side <= 5} { fail "port $name at $along um, outside $from to $to on the $side edge" }
        }
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        fail "port $name on [[$box getTechLayer] getName], above [dict get $targets top_layer]"
      }
    }
  }
}
if {$wrong_side > 5} { fail "$wrong_side pin shapes in all off their side" }

# routing layers of the flow
if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne [dict get $targets top_layer]} {
  fail "the flow routes up to $::env(MAX_ROUTING_LAYER), the level up to [dict get $targets top_layer]"
}

# scan: every flop a scan flop, and each chain from its scan_in to its scan_out
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set plain 0
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(dfrbp|dlh|dll|sdfbbp)} $master]} {
    incr plain
    if {$plain <= 5} { fail "register [$inst getName] is a $master, not a scan flop" }
  }
}
if {$plain > 5} { fail "$plain registers in all are not scan flops" }
if {![llength $flops]} { fail "no scan flops" }
note "[llength $flops] scan flops"

# Loads of a net behind buffers and pairs of inverters, which repair puts
# on the chains as on any other net.
proc loads_through_buffers {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master kind]} {
      set flip [expr {[string match *inv $kind] ? !$inverted : $inverted}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$out getNet] $flip]
        }
      }
    } elseif {!$inverted} {
      lappend found $iterm
    }
  }
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
  }
  return $found
}

set unlinked 0
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} { incr unlinked }
}
set stitched [expr {$unlinked == 0}]
if {!$stitched} {
  fail "$unlinked scan flops have no SCD connection"
}
set in_chain 0
foreach index [expr {$stitched ? [dict get $targets scan_chains] : {}}] {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no net on scan_in\[$index\]"; continue }
  set net [$port getNet]
  set length 0
  set seen [dict create]
  while 1 {
    set next {}
    set reached 0
    foreach item [loads_through_buffers $net] {
      if {[string match *dbBTerm* $item]} {
        if {[$item getName] eq "scan_out\[$index\]"} { set reached 1 }
      } elseif {[[$item getMTerm] getName] eq "SCD"} {
        lappend next $item
      }
    }
    if {$reached && ![llength $next]} break
    if {[llength $next] != 1} {
      fail "chain $index breaks after $length flops ([llength $next] scan loads)"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[dict exists $seen [$inst getName]]} { fail "chain $index loops"; break }
    dict set seen [$inst getName] 1
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { fail "chain $index stops at [$inst getName]"; break }
  }
  incr in_chain $length
  note "chain $index: $length flops"
}
if {$stitched && $in_chain != [llength $flops]} {
  fail "[expr {[llength $flops] - $in_chain}] scan flops are in no chain of this level"
}

# legal placement, once detailed placement has run
if {$legal} {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
}

if {[llength $::check_floorplan::failures]} {
  error "check_floorplan: [llength $::check_floorplan::failures] failures on $level"
}
note "$level passes"
