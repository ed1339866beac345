namespace eval ::measure {
  variable failures {}
}
proc fail {text} {
  lappend ::measure::failures $text
  puts "measure: FAIL $text"
}
proc note {text} { puts "measure: $text" }
proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "measure: FAIL $name is not set"
  }
  return $::env($name)
}
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# design
set def [need MEASURE_DEF]
foreach file [concat [need MEASURE_LEFS] [list $def]] {
  if {![file isfile $file]} { error "measure: FAIL missing $file" }
}
foreach lef $::env(MEASURE_LEFS) { read_lef $lef }
read_def $def
set block [ord::get_db_block]
set level [$block getName]

# targets of the level, shared with the floorplan check
set targets [dict create]
if {[info exists ::env(MEASURE_TARGETS)] && $::env(MEASURE_TARGETS) ne ""} {
  set target_file $::env(MEASURE_TARGETS)
} else {
  set target_file [file join [file dirname [info script]] .. flow $level targets.tcl]
}
if {![file exists $target_file]} { error "measure: FAIL no targets for $level ($target_file)" }
source $target_file
set blocks [expr {[dict exists $targets exclude_masters] ? [dict get $targets exclude_masters] : {}}]

# utilization, over the core outside the slices, without fill and decap
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set excluded 0.0
set slices {}

# SRAMs are told by their master's class, because their Liberty does not set
# is_macro. The slices at the top are blocks too and are left out.
set sram_masters [dict create]
set srams {}
set gates {}
set gate_cells [expr {[info exists ::env(MEASURE_GATE_CELLS)] ? $::env(MEASURE_GATE_CELLS) : "sg13g2_slgcp_1 sg13g2_lgcp_1"}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $blocks} {
    dict set sram_masters [$master getName] 1
    lappend srams $inst
  } elseif {[$master getName] in $gate_cells} {
    lappend gates $inst
  }
  if {![$inst isPlaced]} { fail "[$inst getName] is not placed"; continue }
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master getName] in $blocks} {
    set excluded [expr {$excluded + $area}]
    lappend slices $inst
  } elseif {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_SPACER")} {
    set used [expr {$used + $area}]
  }
}
set utilization [expr {$used / ($core_area - $excluded)}]
lassign [dict get $targets utilization] low high
note [format "%s utilization %.1f%% (%.0f um2 over %.0f um2), target %.0f%% to %.0f%%" \
  $level [expr {100 * $utilization}] $used [expr {$core_area - $excluded}] [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# SRAMs by their master's class, against the targets' macros
set sram_expected 0
if {[dict exists $targets macros]} {
  dict for {name count} [dict get $targets macros] {
    if {$name ni $blocks} { incr sram_expected $count }
  }
}
note "$level holds [llength $srams] SRAMs by their master's class (targets $sram_expected) and [llength $gates] clock gates"
if {[llength $srams] != $sram_expected} {
  fail "[llength $srams] SRAMs found by their master's class, the targets give $sram_expected"
}

# outline, width over height, where the targets give a band
if {[dict exists $targets aspect]} {
  lassign [dict get $targets aspect] low high
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  note [format "%s outline %.2f x %.2f um, width / height %.3f, target %.2f to %.2f" $level \
    [um [$die dx]] [um [$die dy]] $aspect $low $high]
  if {$aspect < $low || $aspect > $high} {
    fail [format "width / height %.3f outside %.2f to %.2f" $aspect $low $high]
  }
}

# channels between neighbouring slices
set channel_limit 30.0
if {[llength $slices]} {
  set row [lsort -integer -index 0 [lmap inst $slices { list [[$inst getBBox] xMin] $inst }]]
  set previous ""
  foreach item $row {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      note [format "channel %s to %s: %.2f um" [$previous getName] [$inst getName] $gap]
      if {$gap < 0 || $gap > $channel_limit} {
        fail [format "channel %s to %s is %.2f um, allowed 0 to %.0f" [$previous getName] [$inst getName] $gap $channel_limit]
      }
      if {[$box yMin] != [[$previous getBBox] yMin]} {
        fail "[$inst getName] does not stand in a row with [$previous getName]"
      }
    }
    set previous $inst
  }
}

# Clock figures need the tree and its wires.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} {
  fail "not routed: clock latency, skew and trunk width need a routed DEF"
} else {
  foreach name {MEASURE_LIBS MEASURE_SDC MEASURE_RULES} { need $name }
  foreach lib $::env(MEASURE_LIBS) { read_liberty $lib }
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  source $::env(MEASURE_SDC)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(MEASURE_RULES)
  set_propagated_clock [all_clocks]

  # insertion delay at flops, clock gates and SRAMs, midway between early and late
  set latencies [dict create]
  set unclocked [dict create]
  set timed [dict create]
  proc register_kind {pin} {
    expr {[dict exists $::sram_masters [get_property [$pin instance] ref_name]] ? "SRAMs" : "flops"}
  }
  proc add_latency {clock kind pin} {
    dict set ::timed [get_full_name $pin] 1
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      dict lappend ::unclocked $kind [get_full_name $pin]
      return
    }
    dict lappend ::latencies [list [get_name $clock] $kind] [expr {($early + $late) / 2.0}]
  }
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      add_latency $clock [register_kind $pin] $pin
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $timed [get_full_name $pin]]} {
      dict lappend unclocked [register_kind $pin] [get_full_name $pin]
    }
  }
  foreach name $gate_cells {
    set cells [get_cells -hierarchical -quiet -filter "ref_name == $name" *]
    if {![llength $cells]} continue
    foreach pin [get_pins -of_objects $cells -filter "lib_pin_name == CLK"] {
      set clocks [get_property $pin clocks]
      if {![llength $clocks]} { dict lappend unclocked gates [get_full_name $pin] }
      foreach clock $clocks { add_latency $clock gates $pin }
    }
  }

  set labels {flops flops gates "clock gates" SRAMs "SRAM clock pins"}
  foreach clock [all_clocks] {
    foreach kind {flops gates SRAMs} {
      set key [list [get_name $clock] $kind]
      if {![dict exists $latencies $key]} continue
      set values [dict get $latencies $key]
      set sorted [lsort -real $values]
      note [format "clock %s: %d %s, insertion delay min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
        [get_name $clock] [llength $values] [dict get $labels $kind] [lindex $sorted 0] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
    if {![dict exists $latencies [list [get_name $clock] flops]]} {
      fail "clock [get_name $clock] reaches no flop"
    }
  }
  set names {flops flops gates "clock gates" SRAMs SRAMs}
  dict for {kind pins} $unclocked {
    fail "[llength $pins] clock pins of [dict get $names $kind] have no clock arrival, such as [lindex $pins 0]"
  }
  set kinds [lsort -unique [lmap key [dict keys $latencies] { lindex $key 1 }]]
  if {$sram_expected && "SRAMs" ni $kinds} { fail "no SRAM clock pin is reached by a clock" }
  if {[llength $gates] && "gates" ni $kinds} { fail "[llength $gates] clock gates, none reached by a clock" }

  # trunks from the clock port to each slice's clock pin
  set sinks $slices
  set sink_pin clk
  if {[info exists ::env(MEASURE_TRUNK_SINKS)]} {
    set sinks {}
    foreach name $::env(MEASURE_TRUNK_SINKS) {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { fail "no instance $name to trace a trunk to" } else { lappend sinks $inst }
    }
    set sink_pin [need MEASURE_TRUNK_PIN]
  }
  foreach slice $sinks {
    set iterm [$slice findITerm $sink_pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set path {}
    while {$net ne "NULL" && [llength $path] < 50} {
      lappend path $net
      if {[llength [$net getBTerms]]} break
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} { set net "NULL"; break }
      set inputs {}
      foreach pin [[$driver getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
      }
      if {[llength $inputs] != 1} {
        fail "the clock of [$slice getName] passes [[[$driver getInst] getMaster] getName], which is no buffer"
        set net "NULL"
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$net eq "NULL"} {
      fail "no trunk from the clock port to [$slice getName]"
      continue
    }
    foreach net $path {
      set rule [$net getNonDefaultRule]
      set wire [$net getWire]
      if {$wire eq "NULL"} { fail "trunk net [$net getName] has no wires"; continue }
      if {$rule eq "NULL"} { fail "trunk net [$net getName] to [$slice getName] has no wide rule"; continue }

      # Lengths by layer, with the rule in force. A taper at a pin keeps the
      # default width and is reported apart.
      set lengths [dict create]
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set wide 0
      set last ""
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
          set wide 0
          set last ""
        } elseif {$op == $odb::dbWireDecoder_RULE} {
          set wide 1
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
          set point [lrange [$decoder getPoint] 0 1]
          if {$last ne ""} {
            set length [um [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]]
            set key [list [[$decoder getLayer] getName] $wide]
            if {![dict exists $lengths $key]} { dict set lengths $key 0.0 }
            dict set lengths $key [expr {[dict get $lengths $key] + $length}]
          }
          set last $point
        }
      }
      dict for {key length} $lengths {
        lassign $key layer_name wide
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set default [um [$layer getWidth]]
        if {!$wide} {
          note [format "trunk %s: %.1f um of taper at default width on %s" [$net getName] $length $layer_name]
          continue
        }
        set width [um [[$rule getLayerRule $layer] getWidth]]
        note [format "trunk %s to %s: %.1f um on %s at %.2f um (default %.2f)" [$net getName] [$slice getName] $length $layer_name $width $default]
        if {$width < 2 * $default - 1e-6} {
          fail [format "trunk %s is %.2f um wide on %s, under twice the default %.2f" [$net getName] $width $layer_name $default]
        }
      }
      if {![llength [lsearch -all -index 1 [dict keys $lengths] 1]]} {
        fail "trunk net [$net getName] to [$slice getName] has no wire under its rule"
      }
    }
  }
}

if {[llength $::measure::failures]} {
  error "measure: [llength $::measure::failures] failures on $level"
}
note "$level passes"
