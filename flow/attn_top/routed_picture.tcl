# Routed top picture

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw once to throw away, because offscreen the first image after start is never written
save_image $::env(PICTURE_PNG)

# Show cells, signal and clock wires and the straps, without fillers' outlines
# The M8 and M9 straps would hide the spine, so only the layers up to M7 are drawn.
gui::fit
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Layers/M9" visible false
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set size [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -area $area -resolution [expr {$size / 1200.0}] $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
