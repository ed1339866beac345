# One extraction of the routed level gives the SPEF of every corner. The
# kit's rules have one model, so the corners differ only in the capacitance
# unit, scaled by 1.12 at the slow corner and 0.88 at the fast one, as
# sign-off extracts them.
set design $::env(DESIGN_NAME)
set database $::env(VIEWS_RESULTS)/6_final.odb
set out $::env(VIEWS_LEVEL_DIR)
if {![file exists $database]} {
  utl::error FLW 990 "views_extract.tcl: no routed database $database"
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_db $database

extract_parasitics -ext_model_file $::env(RCX_RULES)
set raw $::env(OBJECTS_DIR)/views_extracted.spef
write_spef $raw

set file [open $raw]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set scaled $text
  if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
    utl::error FLW 991 "views_extract.tcl: $raw has no capacitance unit of 1 PF"
  }
  set file [open $out/${design}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
file delete $raw
puts "views_extract.tcl: $design, SPEF at slow, typ and fast in $out"
