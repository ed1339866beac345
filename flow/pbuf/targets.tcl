# floorplan and scan targets of pbuf
# Utilization counts over the core outside the slices.
dict set targets utilization {0.40 0.62}
dict set targets macros {RM_IHPSG13_2P_256x32_c2_bm_bist 2 pbuf_slice 4}
dict set targets exclude_masters pbuf_slice
dict set targets orientations {R0 MX}
dict set targets keepout 9.9
dict set targets sides {
  rld_* {top 1300 2300}
  pt_out* {right 1625 2024}
  eg0_* {bottom 45 886}
  eg1_* {bottom 934 1776}
  eg2_* {bottom 1824 2666}
  eg3_* {bottom 2714 3556}
  * {left 1625 2024}
}
dict set targets top_layer TopMetal1
dict set targets scan_chains {16 17 18 19 20}
