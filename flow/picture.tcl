# Layout picture

# Read the layout
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw once before fitting the view
# Offscreen, the first image after start is never written (GUI-0078), so this one is thrown away.
save_image $::env(PICTURE_PNG)

# Colour the registers of each group named in PICTURE_GROUPS
set group 0
foreach pattern $::env(PICTURE_GROUPS) {
    select -type Inst -name $pattern -highlight $group
    incr group
}

# Show cells, pins and supply straps, without signal wires
gui::fit
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set size [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -area $area -resolution [expr {$size / 1200.0}] $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
