# The SPEF of every corner is the level's extraction with its metal fill
# grounded, as the flow's fill step writes it (fill_extract.tcl): the
# kit's rules have one model, so the corners differ only in the
# capacitance unit, scaled by 1.12 at the slow corner and 0.88 at the fast
# one, as sign-off extracts them.
set design $::env(DESIGN_NAME)
set fill $::env(VIEWS_RESULTS)/fill
set out $::env(VIEWS_LEVEL_DIR)

foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  set spef $fill/$name.spef
  if {![file isfile $spef] || [file size $spef] == 0} {
    utl::error FLW 990 "views_extract.tcl: no fill-extracted SPEF $spef"
  }
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT [0-9.]+ PF$} $text unit]} {
    utl::error FLW 991 "views_extract.tcl: $spef has no capacitance unit"
  }
  file copy -force $spef $out/${design}_$corner.spef
}
puts "views_extract.tcl: $design, SPEF with grounded fill at slow, typ and fast in $out"
