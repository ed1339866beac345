# A SPEF extracted at 1 PF takes a corner's capacitance scale in its unit
# line, as sign-off's SPEFs do, so every value is scaled without rewriting it.
proc write_scaled_spef {text scale path code script source} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    utl::error FLW $code "$script: $source has no capacitance unit of 1 PF"
  }
  set file [open $path w]
  puts -nonewline $file $scaled
  close $file
}
