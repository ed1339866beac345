# via stacks from the band's rails to its narrow straps
# The grid generator joins every rail to every narrow TopMetal1 strap of its
# net with a stack of five vias. The TopVia1 pad of each stack closes about
# three Metal5 tracks, so a gcell in a strap's column offered 22 or 23
# horizontal tracks where its neighbours offered 25, and the top's global
# route overflowed in those columns under the map SRAMs' east ends (run
# record Release 1.3c). Here a Metal4 stripe under each strap joins the
# lower vias of its stacks, and only one stack in BAND_STACK_KEEP keeps its
# Via4 and TopVia1, staggered from rail to rail. The rails and their lower
# vias carry what they did, and the Via4 of a kept stack carries the share
# of that many rails.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set keep_every $::env(BAND_STACK_KEEP)
set strap_layer [$tech findLayer TopMetal1]
set stripe_layer [$tech findLayer Metal4]
set rail_layer [$tech findLayer Metal1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc ::via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [list [$via getBottomLayer] [$via getTopLayer] $via]
}

# the narrow straps are the TopMetal1 stripes narrower than any other
set widths {}
foreach name {VDD VSS} {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 914 "band_stacks.tcl: the grid has no net $name"
  }
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
      if {[$box getWireShapeType] ne "STRIPE"} continue
      lappend widths [$box getDX]
    }
  }
}
if {![llength $widths]} {
  utl::error FLW 915 "band_stacks.tcl: the grid has no TopMetal1 strap"
}
set narrow [tcl::mathfunc::min {*}$widths]

set stripes 0
set kept 0
set thinned 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
      if {[$box getWireShapeType] eq "STRIPE" && [$box getDX] == $narrow} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }

  # stacks under the narrow straps, by place
  array unset stack
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set under 0
      foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} { set under 1; break }
      }
      if {!$under} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend stack($x,$y) $box
    }
  }

  # a rail stack starts on Metal1
  set places {}
  foreach key [array names stack] {
    set bottom {}
    foreach box $stack($key) { lappend bottom [lindex [::via_layers $box] 0] }
    if {$rail_layer in $bottom} { lappend places [split $key ,] }
  }
  if {![llength $places]} {
    utl::error FLW 912 "band_stacks.tcl: no rail stack of $name under a narrow TopMetal1 strap"
  }
  set rail_ys [lsort -integer -unique [lmap place $places { lindex $place 1 }]]
  set strap_xs [lsort -integer -unique [lmap place $places { lindex $place 0 }]]

  foreach x $strap_xs {
    set column [lsort -integer [lmap place $places { expr {[lindex $place 0] == $x ? [lindex $place 1] : [continue]} }]]
    set strap_index [lsearch -exact $strap_xs $x]

    # a Metal4 stripe over each run of stacks, as wide as their Metal4 pads
    set pad 0
    foreach box $stack($x,[lindex $column 0]) {
      foreach shape [[lindex [::via_layers $box] 2] getBoxes] {
        if {[$shape getTechLayer] eq $stripe_layer} { set pad [expr {max($pad, [$shape getDX])}] }
      }
    }
    if {!$pad} {
      utl::error FLW 913 "band_stacks.tcl: the stack of $name at x [expr {$x / 1000.0}] has no Metal4 pad"
    }
    set half [expr {$pad / 2}]
    set swire [lindex [$net getSWires] 0]
    set first [lindex $column 0]
    set last $first
    foreach y [concat [lrange $column 1 end] {{}}] {
      if {$y eq "" || $y - $last > 3 * $row_height} {
        odb::dbSBox_create $swire $stripe_layer [expr {$x - $half}] [expr {$first - $row_height / 4}] \
          [expr {$x + $half}] [expr {$last + $row_height / 4}] STRIPE
        incr stripes
        set first $y
      }
      set last $y
    }

    # staggered from rail to rail, so that each rail keeps one upper stack
    # in every BAND_STACK_KEEP straps of its net
    foreach y $column {
      set rail_index [lsearch -exact $rail_ys $y]
      set whole($x,$y) [expr {($rail_index + $strap_index) % $keep_every == 0}]
    }
  }

  # a rail cut short by a macro keeps its middle stack if the stagger
  # left it none
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $rail_layer} continue
      if {[$box getWireShapeType] ne "FOLLOWPIN"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set on_rail [lsort -integer [lmap x $strap_xs {
        expr {[info exists whole($x,$y)] && $x >= [$box xMin] && $x <= [$box xMax] ? $x : [continue]}
      }]]
      if {![llength $on_rail]} continue
      if {![llength [lmap x $on_rail { expr {$whole($x,$y) ? $x : [continue]} }]]} {
        set whole([lindex $on_rail [expr {[llength $on_rail] / 2}]],$y) 1
      }
    }
  }

  foreach key [array names whole] {
    if {$whole($key)} {
      incr kept
      continue
    }
    foreach box $stack($key) {
      set bottom [lindex [::via_layers $box] 0]
      if {[$bottom getRoutingLevel] >= [$stripe_layer getRoutingLevel]} {
        odb::dbSBox_destroy $box
      }
    }
    incr thinned
  }
  array unset whole
  array unset stack
}
puts "band_stacks.tcl: $stripes Metal4 stripes, $kept stacks kept whole, $thinned ended at Metal4"
