proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "power_density: FAIL $name is not set"
  }
  return $::env($name)
}
proc need_file {path what} {
  if {![file isfile $path]} {
    error "power_density: FAIL missing $what $path"
  }
}
proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

set layout [need LAYOUT_FILE]
set table [need LAYOUT_TABLE]
set outline [need LAYOUT_OUTLINE]
need_file $layout layout

# design
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  set lefs [need LAYOUT_LEFS]
  foreach lef $lefs { need_file $lef LEF }
  foreach lef $lefs { read_lef $lef }
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "power_density: FAIL no block in $layout"
}
set ::dbu [$block getDbUnitsPerMicron]
set instances [$block getInsts]
if {[llength $instances] == 0} {
  error "power_density: FAIL no instance in $layout"
}

# instances
# Only registers keep their unit's name after synthesis, so the nets of each
# cell go along for the map to place the rest by their neighbours. Clock nets
# carry a leading ~.
file mkdir [file dirname $table]
set stream [open $table w]
puts $stream [join {instance master kind x0 y0 x1 y1 nets} \t]
set unplaced 0
foreach inst $instances {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [plain [$net getName]]
    if {[$net getSigType] eq "CLOCK"} { set name "~$name" }
    lappend nets $name
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $stream [join [list [plain [$inst getName]] [$master getName] [$master getType] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [join [lsort -unique $nets] " "]] \t]
}
close $stream
if {$unplaced} {
  error "power_density: FAIL $unplaced instances of $layout are not placed"
}

# outline and macros
set stream [open $outline w]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  puts $stream [join [list $name [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]] \t]
}
foreach inst $instances {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  puts $stream [join [list macro [plain [$inst getName]] [$master getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
}
close $stream
puts "power_density: [llength $instances] instances of [$block getName] in $table"
