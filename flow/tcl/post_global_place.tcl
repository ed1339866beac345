# Partial blockages steer global placement only. The legalizer takes them
# as full, so they are dropped before it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# constraints again after the library's transition limit (gate_latency.tcl)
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

  # Repair leaves the kept nets behind the repeaters as they are, drivers
  # included, so every repeater is made a size 8 here. At sizes 1 and 2 the
  # wires across the SRAMs had transitions of 1.1 ns.
  set db [ord::get_db]
  set sized 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] && $size < 8} {
        $inst swapMaster [$db findMaster sg13g2_${kind}_8]
        incr sized
      }
    }
  }
  puts "post_global_place.tcl: $sized pass-through repeaters made size 8"
}
