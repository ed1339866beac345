# Metal fill drawn only into the GDS is unseen by sign-off's extraction, so
# this script adds it to the routed level as special wires of the ground
# net and extracts there, with sign-off's extractor, rules and cut
# resistances, from the same DEF. The extraction sees such wires as
# grounded metal: it grounds the couplings to them and they shield
# neighbours from each other. Fill added with dbFill_create adds less
# capacitance and shields nothing, so it does not stand for grounded fill.
foreach name {FILL_DEF FILL_LEFS FILL_RECTS FILL_OUT RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 941 "fill_extract.tcl: $name is not set"
  }
}
# FILL_RECTS of "none" extracts the level without fill, as the reference
# that the filled SPEFs are compared with.
set filled [expr {$::env(FILL_RECTS) ne "none"}]
set tech_lef [lindex $::env(FILL_LEFS) 0]
set files [concat $::env(FILL_DEF) $::env(FILL_LEFS) $::env(RCX_RULES)]
if {$filled} { lappend files $::env(FILL_RECTS) }
foreach file $files {
  if {![file isfile $file]} {
    utl::error FLW 942 "fill_extract.tcl: no file $file"
  }
}
set out $::env(FILL_OUT)
file mkdir $out
source [file join [file dirname [info script]] spef_units.tcl]

foreach lef $::env(FILL_LEFS) { read_lef $lef }
read_def $::env(FILL_DEF)
set tech [ord::get_db_tech]
set block [ord::get_db_block]

source [file join [file dirname [info script]] cut_resistance.tcl]
::set_cut_resistances $tech_lef 943 fill_extract.tcl

# fill as ground wires
# Fill on Activ and GatPoly is left out: the rules model no diffusion or
# poly, and sign-off's extraction sees neither.
if {$filled} {
  set ground_name [expr {[info exists ::env(FILL_GROUND_NET)] ? $::env(FILL_GROUND_NET) : "VSS"}]
  set ground [$block findNet $ground_name]
  if {$ground eq "NULL"} {
    utl::error FLW 944 "fill_extract.tcl: no net $ground_name for the fill"
  }
  set rects [open $::env(FILL_RECTS)]
  if {[gets $rects header] < 0 || ![regexp {^units (\d+)$} $header -> units]} {
    utl::error FLW 945 "fill_extract.tcl: $::env(FILL_RECTS) does not begin with its units"
  }
  if {$units != [$tech getDbUnitsPerMicron]} {
    utl::error FLW 952 "fill_extract.tcl: fill in $units units a micron, the database in [$tech getDbUnitsPerMicron]"
  }
  set wire [odb::dbSWire_create $ground ROUTED]
  set added {}
  set skipped 0
  while {[gets $rects line] >= 0} {
    if {[llength $line] != 5} {
      utl::error FLW 946 "fill_extract.tcl: bad line in $::env(FILL_RECTS): $line"
    }
    lassign $line name x1 y1 x2 y2
    if {$name in {Activ GatPoly}} {
      incr skipped
      continue
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      utl::error FLW 947 "fill_extract.tcl: fill on $name, which is no metal layer of the database"
    }
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 NONE
    dict incr added $name
  }
  close $rects
  if {[dict size $added] == 0} {
    utl::error FLW 948 "fill_extract.tcl: no metal fill in $::env(FILL_RECTS)"
  }
  puts "fill_extract.tcl: [join [lmap {name count} $added {list $name $count}] {, }] on $ground_name, $skipped front-end shapes left out"
}

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set raw $out/extracted.spef
write_spef $raw

# corners
# The kit's rules have one model, so the corners differ only in the
# capacitance unit, as in sign-off's SPEFs.
set file [open $raw]
set text [read $file]
close $file
if {[string first "*D_NET" $text] < 0} {
  utl::error FLW 949 "fill_extract.tcl: $raw holds no routed net"
}
set head [string range $text 0 [string first "*D_NET" $text]]
if {[regexp -line {^\*\d+ \S*[^\\\s]/} $head]} {
  # A slash in a flat layout's name would make the reader look for a module.
  regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text
}
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
  write_scaled_spef $text $scale $out/$corner.spef 953 fill_extract.tcl $raw
}
file delete $raw
puts "fill_extract.tcl: [$block getName], SPEF at slow, typ and fast in $out"
