# The constraints of one mode as a plain SDC file. Port delays count from
# the register clock pin nearest the mean arrival, so the routed level is
# read with its parasitics at all three corners, and the one pin written is
# the one nearest the mean at every corner.
set design $::env(VIEWS_DESIGN)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_LEVEL_DIR)
set netlist $out/$design.v
set corners {slow typ fast}
foreach file [list $netlist $::env(VIEWS_SDC)] {
  if {![file exists $file]} {
    error "views_sdc.tcl: no $file"
  }
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    if {![file exists $lib]} {
      error "views_sdc.tcl: no $lib"
    }
    read_liberty -corner $corner $lib
  }
}
read_verilog $netlist
link_design $design
foreach corner $corners {
  set spef $out/${design}_$corner.spef
  if {![file exists $spef]} {
    error "views_sdc.tcl: no $spef"
  }
  read_spef -corner $corner $spef
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 6 $out/${design}_$mode.sdc
puts "views_sdc.tcl: $design in $mode, clocks [join [lmap clock [all_clocks] { get_name $clock }] {, }]"
