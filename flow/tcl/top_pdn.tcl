# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channels between the slices, from their places
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pbuf_slice"} {
    lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set slices [lsort -integer -index 0 $slices]
set channels {}
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  lappend channels [lindex $west 1] [lindex $east 0]
}
set strap 10.0
set strap_gap 2.0
lassign $channels first_west first_east
set channel [expr {($first_east - $first_west) / double($dbu)}]
set pitch [expr {([lindex $channels 2] - $first_west) / double($dbu)}]
# The grid generator draws a set of straps from 5 um west of its offset,
# so the set is centred in the channel with that allowance. top_taps.tcl
# stops the flow unless each channel holds both straps.
set offset [expr {($first_west - [$core xMin]) / double($dbu) + ($channel - 2 * $strap - $strap_gap) / 2 + 5.0}]

# core grid
# A ring on all four sides, TopMetal2 north and south and TopMetal1 east
# and west. TopMetal1 straps of 10 um per rail run north to south through
# the three channels, narrower ones cross the band, and TopMetal2 straps
# cross the whole die and the slices' TopMetal1 pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $strap -spacings $strap_gap \
  -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap -spacing $strap_gap \
  -pitch $pitch -offset $offset -number_of_straps 3 -extend_to_core_ring
# The narrow straps stand 30 um east of each 60 um step, which puts those
# nearest the ends of the map SRAMs in their halos: the via stacks under a
# strap close some horizontal tracks, and at 20 um one stood 5 um inside
# each SRAM's east end, where the wires under the SRAM are densest.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 30.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 40.0 -offset 10.0 \
  -extend_to_core_ring
# Two cuts a via carry a rail's share of current. A stack as wide as the
# strap closed about eight vertical tracks on Metal2 and Metal4 under every
# strap. Under the narrow straps most stacks are ended at Metal4 after the
# grid is drawn (band_stacks.tcl).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices
# Their supply pins are TopMetal1 stripes, joined by the TopMetal2 straps.
define_pdn_grid -name slices -macro -cells pbuf_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# map SRAMs
# Their supply pins run upright on Metal4, so Metal5 straps cross them and
# meet the band's TopMetal1 straps. Metal5 is the only layer on which
# signals cross an SRAM, and the pass-through bus runs there. At a pitch of
# 12 um the straps of both rails covered half of Metal5 over the SRAMs and
# carried under 9% of their derated current limit (run Route 4), so they
# stand 48 um apart and cover an eighth (run Route 5).
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 48.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
