# floorplan and scan targets of pbuf_slice
# Utilization is held within a point of 52% on the final layout. Placement
# comes before the tree, hold repair and the diodes, which add 1% to 5%
# of the cell area, so placed levels are held to a wider band.
dict set targets utilization {0.51 0.53}
dict set targets placed_utilization {0.50 0.53}
dict set targets macros {RM_IHPSG13_2P_256x32_c2_bm_bist 4}
dict set targets orientations {R0 MX}
dict set targets keepout 9.9
dict set targets sides {eg_* bottom * top}
dict set targets top_layer Metal5
dict set targets scan_chains {0 1 2 3}
