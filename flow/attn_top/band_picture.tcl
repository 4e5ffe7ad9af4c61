# South band picture

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw once to throw away, because offscreen the first image after start is never written
save_image $::env(PICTURE_PNG)

# Colour the boundary buffers and show the cells and pins along the south edge, without wires
gui::fit
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
select -type Inst -name pin_buffer* -highlight 0
set block [ord::get_db_block]
set rows [lmap row [$block getRows] { [$row getBBox] xMin }]
set left [ord::dbu_to_microns [tcl::mathfunc::min {*}$rows]]
set right [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] xMax }]]]
set area [list [expr {$left - 1}] 0 [expr {$right + 1}] $::env(PICTURE_HEIGHT)]
save_image -area $area -resolution [expr {($right - $left + 2) / 1600.0}] $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
