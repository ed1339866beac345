# timing view of one corner and the LEF of a placed level
# Run once per corner, each in a session of its own, since a session with
# several corners gives every view the slow clock-to-output. The SDC is
# read without port drivers, which write_timing_model would count into
# every arc.
set corner $::env(ABSTRACT_CORNER)
set results $::env(RESULTS_DIR)
set stage $::env(ABSTRACT_STAGE)
set libs [string toupper $corner]_LIB_FILES

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
define_corners $corner
foreach lib $::env($libs) { read_liberty -corner $corner $lib }
read_db $results/$stage.odb
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(PBUF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $results/$::env(DESIGN_NAME)_$corner.lib

# LEF
# Before routing only some layers hold shapes, so the slice's routing
# layers are blocked whole, as they will be once it is routed.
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
