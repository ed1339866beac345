# picture of a level from its DEF
foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# cells, macros, pins and supply; signal wires too once routed
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
# a window of the die (IMAGE_AREA, x0 y0 x1 y1 in um) with only some
# layers (IMAGE_LAYERS) shown, as for the supply taps
if {[info exists ::env(IMAGE_LAYERS)]} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(IMAGE_LAYERS) { gui::set_display_controls "Layers/$layer" visible true }
}
if {[info exists ::env(IMAGE_AREA)]} {
  save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
} else {
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
}
