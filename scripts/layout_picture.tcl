# Layout picture

# Read the libraries and the routed layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
puts "Layout picture: read $::env(PICTURE_DEF)"

# Show the cells, macros and signal routing
# The supply nets are left out, because the M8 and M9 straps would cover the die.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true

# Hide the upper signal layers, whose long wires would cover the cells
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true

# Save a small picture of the whole die
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "Layout picture: wrote $::env(PICTURE_PNG)"
exit
