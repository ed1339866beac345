# gates' early clock, as at every step up to the tree
source $::env(PBUF_ROOT)/flow/tcl/gate_latency.tcl

# pass-through wires
# Against the data transition limit, global placement strings four or five
# repeaters along each pass-through wire of the top, where
# pass_repeaters.tcl places three at most. Until those repeaters are placed
# and their nets kept, the level is held to the library's own limit, and
# post_global_place.tcl reads the constraints again.
if {[info exists ::env(PASS_REPEATERS)] && $::env(PASS_REPEATERS)} {
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} { incr kept }
  }
  if {$kept == 0} {
    set_max_transition 2.5074 [current_design]
    puts "pre_global_place.tcl: data transitions held to the library's 2.5074 ns until the pass-through repeaters are placed"
  }
}
