# cut resistances
# The database holds no via resistance, so each cut layer takes the
# technology LEF's value, as sign-off sets them before it extracts. Without
# them a long clock net of the top reads a fifth faster at its far loads
# than sign-off reads it. Returns {layer ohms ...}; code is the message
# number and script the caller's name for the error.
proc ::set_cut_resistances {tech_lef code script} {
  set tech [ord::get_db_tech]
  set lef [open $tech_lef]
  set layer ""
  set cuts {}
  while {[gets $lef line] >= 0} {
    regsub {#.*} $line "" line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} continue
    if {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    } elseif {$layer ne "" && ![dict exists $cuts $layer]
              && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set found [$tech findLayer $layer]
      if {$found ne "NULL" && [$found getType] eq "CUT"} {
        dict set cuts $layer $ohms
      }
    }
  }
  close $lef
  if {[dict size $cuts] == 0} {
    utl::error FLW $code "$script: $tech_lef gives no cut resistance"
  }
  dict for {layer ohms} $cuts { [$tech findLayer $layer] setResistance $ohms }
  return $cuts
}
