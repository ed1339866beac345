# Partial blockages steer global placement only. The legalizer takes them
# as full, so they are dropped before it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# constraints again after the library's transition limit (pre_global_place.tcl)
if {[info exists ::env(PASS_REPEATERS)] && $::env(PASS_REPEATERS)} {
  read_sdc $::env(PBUF_SDC)
}

if {[info exists ::env(TREE_PINS)]} {
  source $::env(PBUF_ROOT)/flow/tcl/net_trees.tcl
  global_connect
  estimate_parasitics -placement
}
set stage 3_3_place_gp
source $::env(PBUF_ROOT)/flow/tcl/place_report.tcl
source $::env(PBUF_ROOT)/flow/tcl/gate_report.tcl

if {[info exists ::env(PASS_REPEATERS)] && $::env(PASS_REPEATERS)} {
  source $::env(PBUF_ROOT)/flow/tcl/pass_repeaters.tcl
}
