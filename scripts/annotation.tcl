# Stops with CHECK: FAIL when a net with a load has no parasitics, after
# the SPEF files are read; drivers that load nothing (unread outputs) pass.
# SPEF_NAME checks the parasitics read under that name.
proc check_annotation {check report {spef_name ""}} {
  if {$spef_name eq ""} {
    report_parasitic_annotation -report_unannotated > $report
  } else {
    report_parasitic_annotation -name $spef_name -report_unannotated > $report
  }
  set bare {}
  set file [open $report]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[set pin [get_pins -quiet $name]] ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "$check: FAIL unparsed line in the annotation report: $line"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "$check: FAIL [llength $bare] loaded nets have no parasitics[expr {$spef_name eq "" ? "" : " in $spef_name"}], such as the one driven by [lindex $bare 0]"
  }
}
