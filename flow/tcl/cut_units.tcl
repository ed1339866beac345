# units at both ends of the nets that scripts/cut_demand.py found crossing
# a cut line
# Synthesis keeps the unit's name on registers and SRAMs only, so each net
# is followed back and forward through unnamed cells (logic, buffers) to
# the named cells or ports that it joins, up to CUT_DEPTH cells deep
# ("deep" where that ends first). Prints one line a pair of unit sets,
# with its count of nets, and stops on a net that is not in the database.
set depth_limit [expr {[info exists ::env(CUT_DEPTH)] ? $::env(CUT_DEPTH) : 12}]
read_db $::env(RESULTS_DIR)/$::env(CUT_STAGE).odb
set block [ord::get_db_block]

proc ::cut_unit {name} {
  if {[regexp {^(u_[a-z_0-9]+)} $name -> unit]} { return $unit }
  return ""
}
proc ::cut_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc ::cut_forward {net depth} {
  global cut_seen depth_limit
  if {[info exists cut_seen([$net getName])]} { return {} }
  set cut_seen([$net getName]) 1
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { lappend found port:[regsub {\[.*} [$bterm getName] ""] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set unit [::cut_unit [$inst getName]]
    if {$unit ne ""} { lappend found $unit; continue }
    if {$depth >= $depth_limit} { lappend found deep; continue }
    set next [::cut_output $inst]
    if {$next ne "NULL"} { lappend found {*}[::cut_forward $next [expr {$depth + 1}]] }
  }
  return [lsort -unique $found]
}
proc ::cut_back {net depth} {
  global cut_seen depth_limit
  if {[info exists cut_seen([$net getName])]} { return {} }
  set cut_seen([$net getName]) 1
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found port:[regsub {\[.*} [$bterm getName] ""] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set unit [::cut_unit [$inst getName]]
    if {$unit ne ""} { lappend found $unit; continue }
    if {$depth >= $depth_limit} { lappend found deep; continue }
    foreach input [$inst getITerms] {
      set next [$input getNet]
      if {[$input isInputSignal] && $next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
        lappend found {*}[::cut_back $next [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

set file [open $::env(CUT_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
if {![llength $names]} {
  utl::error FLW 955 "cut_units.tcl: $::env(CUT_NETS) names no net"
}
set pairs [dict create]
foreach name $names {
  set net [$block findNet [string map {\\ ""} $name]]
  if {$net eq "NULL"} {
    utl::error FLW 981 "cut_units.tcl: net $name is not in $::env(CUT_STAGE).odb"
  }
  array unset cut_seen
  set from [join [::cut_back $net 0] ,]
  array unset cut_seen
  set to [join [::cut_forward $net 0] ,]
  dict incr pairs "$from -> $to"
}
puts "cut_units: [llength $names] nets of $::env(CUT_NETS)"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  puts "cut_units: $count\t$pair"
}
