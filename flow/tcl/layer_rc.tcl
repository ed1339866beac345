# wire parasitics by corner
# The platform's values are nominal. Sign-off extracts the slow corner
# with 1.12 times their capacitance and the fast one with 0.88 times, so
# each corner's estimates are scaled alike and repair sees the slack that
# sign-off will read. Wires of weak drivers across the top missed by
# 0.13 ns at sign-off while the nominal estimates had 0.5 ns to spare.
source $::env(PLATFORM_DIR)/setRC.tcl

set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $file] \n]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $lines {
    if {![regexp {^(set_(?:layer|wire)_rc) (.*)$} $line -> command words]} continue
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      incr index
      lset words $index [expr {[lindex $words $index] * $scale}]
    }
    $command {*}$words -corner $corner
  }
}
