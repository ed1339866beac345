# floorplan and scan targets of pbuf_slice
dict set targets utilization {0.45 0.60}
dict set targets macros {RM_IHPSG13_2P_256x32_c2_bm_bist 4}
dict set targets orientations {R0 MX}
dict set targets keepout 9.9
dict set targets sides {eg_* bottom * top}
dict set targets top_layer Metal5
dict set targets scan_chains {0 1 2 3}
