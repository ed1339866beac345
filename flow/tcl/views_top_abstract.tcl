# The top's timing view at one corner, and at the slow corner its abstract.
# Each corner needs a session of its own: with several loaded, the fast view
# gets the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set design $::env(DESIGN_NAME)
set out $::env(VIEWS_LEVEL_DIR)
set database $::env(VIEWS_RESULTS)/6_final.odb
set spef $out/${design}_$corner.spef
foreach file [list $database $spef $::env(PBUF_SDC)] {
  if {![file exists $file]} {
    utl::error FLW 992 "views_top_abstract.tcl: no $file"
  }
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
read_db $database
read_spef $spef
set ::clock_tree_built 1

# constraints, without the port drivers
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(PBUF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name ${design}_$corner $out/${design}_$corner.lib

# The abstract obstructs each occupied layer over the whole die. The views
# step then cuts the TopMetal2 obstruction back around the supply taps.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)
}
puts "views_top_abstract.tcl: $design at $corner in $out"
