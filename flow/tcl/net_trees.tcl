# buffer trees of the reset and scan enable
# Repair buffers a net of thousands of loads along its Steiner tree, which
# leaves the far flops behind a chain of buffers. Each net in TREE_PINS
# (a port, or a load pin of the net) is stripped of its buffers and
# inverter pairs and rebuilt as a tree: the loads are split at the median
# of their longer side until at most eight share a buffer, the kit's fanout
# limit, and the buffers are grouped the same way up to one buffer beside
# the root's driver. Loads that took the inverted signal get a tree of
# their own behind an inverter. The tree's cells are kept as built, since
# repair would size them down and buffer the nets anew along their Steiner
# trees, and only the long wires of the upper levels are buffered later.
set block [ord::get_db_block]
set db [ord::get_db]
set ::tree_leaf [$db findMaster sg13g2_buf_4]
set ::tree_branch [$db findMaster sg13g2_buf_8]
set ::tree_inverter [$db findMaster sg13g2_inv_8]
set ::tree_fanout 8
set ::tree_cells {}
# The loads of one leaf lie within 100 um (width plus height), so that a
# leaf never reaches round a macro, and each level up spans three times
# as far.
set ::tree_leaf_span [expr {100 * [$block getDbUnitsPerMicron]}]

proc ::tree_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} { return buffer }
  if {[string match sg13g2_inv_* $master]} { return inverter }
  return other
}

proc ::tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc ::tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the net ahead of every buffer and inverter pair of the tree
proc ::tree_root {net} {
  set root $net
  set parity 0
  while {1} {
    set driver [::tree_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set kind [::tree_kind $inst]
    if {$kind eq "other"} break
    set net [[$inst findITerm A] getNet]
    if {$kind eq "inverter"} { set parity [expr {!$parity}] }
    if {!$parity} { set root $net }
  }
  return $root
}

# loads behind the buffers and inverters of a tree, by polarity
proc ::tree_walk {net parity loads_var cells_var} {
  upvar $loads_var loads
  upvar $cells_var cells
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [::tree_kind $inst]
    if {$kind eq "other"} {
      lappend loads($parity) $iterm
    } else {
      lappend cells $inst
      set next [expr {$kind eq "inverter" ? !$parity : $parity}]
      ::tree_walk [[::tree_output $inst] getNet] $next loads cells
    }
  }
}

proc ::tree_place {item} {
  lassign [$item getAvgXY] found x y
  if {!$found} {
    lassign [[$item getInst] getLocation] x y
  }
  return [list $x $y $item]
}

# groups of at most tree_fanout, split at the median of the longer side
# until each also spans at most span (dbu, width plus height)
proc ::tree_split {items fanout span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $fanout && $dx + $dy <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
  # The first part takes whole groups, so that few buffers go half full.
  set first [expr {$fanout * (($count + 2 * $fanout - 1) / (2 * $fanout))}]
  if {$first >= $count} { set first [expr {$count / 2}] }
  return [concat [::tree_split [lrange $sorted 0 $first-1] $fanout $span] \
    [::tree_split [lrange $sorted $first end] $fanout $span]]
}

proc ::tree_cell {block master name net x y} {
  set inst [odb::dbInst_create $block $master $name]
  [::tree_output $inst] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  return $inst
}

# tree from the net root to the loads, with its top cell at x y
proc ::tree_build {block root loads tag top_master x y} {
  set items [lmap iterm $loads {::tree_place $iterm}]
  set level 0
  set made 0
  while {[llength $items] > $::tree_fanout} {
    set master [expr {$level == 0 ? $::tree_leaf : $::tree_branch}]
    set span [expr {$::tree_leaf_span * 3 ** $level}]
    set next {}
    set index 0
    foreach group [::tree_split $items $::tree_fanout $span] {
      set net [odb::dbNet_create $block "${tag}_${level}_${index}_net"]
      set sx 0
      set sy 0
      foreach item $group {
        lassign $item gx gy iterm
        $iterm disconnect
        $iterm connect $net
        incr sx $gx
        incr sy $gy
      }
      set gx [expr {$sx / [llength $group]}]
      set gy [expr {$sy / [llength $group]}]
      set buffer [::tree_cell $block $master "${tag}_${level}_$index" $net $gx $gy]
      set input [$buffer findITerm A]
      $input connect $root
      lappend next [list $gx $gy $input]
      incr index
      incr made
    }
    set items $next
    incr level
  }
  set net [odb::dbNet_create $block "${tag}_root_net"]
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  set top [::tree_cell $block $top_master "${tag}_root" $net $x $y]
  [$top findITerm A] connect $root
  return [list [expr {$level + 1}] [expr {$made + 1}]]
}

foreach name $::env(TREE_PINS) {
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } else {
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} {
      utl::error FLW 950 "net_trees.tcl: no port or pin $name"
    }
    set net [$pin getNet]
  }
  if {$net eq "NULL"} {
    utl::error FLW 951 "net_trees.tcl: $name has no net"
  }
  set root [::tree_root $net]

  # strip the old buffers and inverters
  array unset loads
  set loads(0) {}
  set loads(1) {}
  set cells {}
  ::tree_walk $root 0 loads cells
  foreach iterm [concat $loads(0) $loads(1)] {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $cells {
    set out [[::tree_output $inst] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }

  # one cell beside the root's driver drives each tree
  set driver [::tree_driver $root]
  if {$driver ne "NULL"} {
    lassign [::tree_place $driver] x y
  } else {
    set box [[lindex [$root getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  # Pins of hardened blocks lie at the far ends of the net, so they get a
  # buffer of their own at the root rather than a place deep in the tree.
  set tag tree_[regsub -all {[^A-Za-z0-9]+} $name _]
  set blocks [lmap iterm $loads(0) {expr {[[$iterm getInst] isBlock] ? $iterm : [continue]}}]
  set others [lmap iterm $loads(0) {expr {[[$iterm getInst] isBlock] ? [continue] : $iterm}}]
  set note ""
  if {[llength $blocks]} {
    ::tree_build $block $root $blocks ${tag}_blocks $::tree_branch $x $y
    set note "[llength $blocks] block pins, "
  }
  lassign [::tree_build $block $root $others $tag $::tree_branch $x $y] levels made
  append note "[llength $others] loads, $levels levels of $made buffers"
  if {[llength $loads(1)]} {
    lassign [::tree_build $block $root $loads(1) ${tag}_inverted $::tree_inverter $x $y] levels made
    append note ", [llength $loads(1)] inverted loads, $levels levels of $made cells"
  }
  puts "net_trees.tcl: [$root getName], [llength $cells] buffers and inverters removed, $note"
}

# kept as built, once wired
foreach inst $::tree_cells {
  $inst setDoNotTouch 1
}
