# timing view of one corner and the LEF of a level
# Run once per corner, each in a session of its own, since a session with
# several corners gives every view the slow clock-to-output. The SDC is
# read without port drivers, which write_timing_model would count into
# every arc.
set corner $::env(ABSTRACT_CORNER)
set results $::env(RESULTS_DIR)
set stage $::env(ABSTRACT_STAGE)
set libs [string toupper $corner]_LIB_FILES

source [file join [file dirname [info script]] spef_units.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
define_corners $corner
foreach lib $::env($libs) { read_liberty -corner $corner $lib }
read_db $results/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# A routed level is extracted as sign-off extracts it, with the kit's rules
# and their capacitance scaled by 1.12 at the slow corner and 0.88 at the
# fast one. A placed level has estimates only. With ABSTRACT_FILL_SPEF, a
# folder of fill_extract.tcl, the routed level takes that folder's SPEF of
# the corner instead, extracted with the GDS's metal fill grounded.
set routed [string match 6_* $stage]
set filled [expr {$routed && [info exists ::env(ABSTRACT_FILL_SPEF)] && $::env(ABSTRACT_FILL_SPEF) ne ""}]
if {$filled} {
  set spef $::env(ABSTRACT_FILL_SPEF)/[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].spef
  if {![file isfile $spef]} {
    utl::error FLW 961 "abstract.tcl: no fill-extracted SPEF $spef"
  }
  read_spef $spef
  set ::clock_tree_built 1
} elseif {$routed} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/abstract_$corner.spef
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  write_scaled_spef $text $scale $spef 960 abstract.tcl $spef
  read_spef $spef
  set ::clock_tree_built 1
}

set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(PBUF_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $results/$::env(DESIGN_NAME)_$corner.lib

# LEF
# The slice's routing layers are blocked whole. Before routing only some
# of them hold shapes, and the top must not count on the rest.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  foreach name $::env(ABSTRACT_BLOCKED_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
}
