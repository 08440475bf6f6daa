# ============================================================================
# save_image.tcl
# Layout picture of a placed block
# ============================================================================

# Run with openroad -gui under QT_QPA_PLATFORM=offscreen. The offscreen view
# has no size of its own, so the area is given explicitly. Below about 900
# pixels across a slice the viewer drops the standard cells, so the picture
# is drawn at 900 pixels a slice (IMAGE_WIDTH for the top) and reduced
# afterwards.
read_db $::env(IMAGE_SOURCE)

set block [ord::get_db_block]
set die   [$block getDieArea]
set area  [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set width 900
if { [info exists ::env(IMAGE_WIDTH)] } {
  set width $::env(IMAGE_WIDTH)
}
save_image -area $area -width $width $::env(IMAGE_FILE)
