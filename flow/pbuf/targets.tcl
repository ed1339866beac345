# floorplan and scan targets of pbuf
# Utilization counts over the core outside the slices, and is held within
# a point of 54% on the final layout. Placement comes before the tree, hold
# repair and the diodes, so placed levels are held to a wider band. With
# the clock gates these added 5.2 points at the top (52.1% after global
# placement, 57.3% routed, run Release 1.3), so the band reaches 48% for an
# outline derived to the final band's upper edge.
dict set targets utilization {0.53 0.55}
dict set targets placed_utilization {0.48 0.55}
dict set targets aspect {1.9 2.1}
dict set targets channel {pbuf_slice 30.0}
dict set targets macros {RM_IHPSG13_2P_256x32_c2_bm_bist 2 pbuf_slice 4}
dict set targets exclude_masters pbuf_slice
dict set targets orientations {R0 MX}
dict set targets keepout 9.9
dict set targets sides {
  rld_* {top 1809 2231}
  pt_out* {right 1629 1986}
  eg0_* {bottom 45 996}
  eg1_* {bottom 1044 2006}
  eg2_* {bottom 2044 3006}
  eg3_* {bottom 3044 3995}
  * {left 1629 1986}
}
dict set targets top_layer TopMetal1
dict set targets scan_chains {16 17 18 19 20}
