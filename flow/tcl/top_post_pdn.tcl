# after the grid generator: the band's rail stacks, then the supply taps
set flow_tcl [file dirname [info script]]
source [file join $flow_tcl band_stacks.tcl]
source [file join $flow_tcl top_taps.tcl]
