# scan flops
# Every flop becomes its scan twin, with the same pins plus SCD and SCE.
# SCE goes to scan_en now, SCD is joined by the stitch after the first
# global placement. The twin has more pins, so the instance is made anew
# under the same name, with the same connections.
set swaps {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 910 "scan_swap.tcl: no net on port scan_en"
}
set enable [$enable_port getNet]

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $swaps $name]} {
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $swaps $name]] $instance_name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    incr swapped
  } elseif {[$inst isCore] && [regexp {^sg13g2_(dfrbp|dlh|dll)} $name]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  utl::error FLW 911 "scan_swap.tcl: [llength $left] registers have no scan twin, such as [lindex $left 0]"
}
puts "scan_swap.tcl: $swapped flops swapped to scan flops"

# The constraints held the old instances, and exceptions on flops would be
# lost with them, so the SDC is read again on the new ones.
read_sdc $::env(PBUF_SDC)
