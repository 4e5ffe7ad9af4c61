# attn_top spare cell picture

# Read the layout
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw once before fitting the view
# Offscreen, the first image after start is never written (GUI-0078), so this one is thrown away.
save_image $::env(PICTURE_PNG)

# Colour the four units first and the spares last, so that the spares stay on top
set group 1
foreach pattern {u_ahb_regs.* u_job_ctrl.* u_stream_in.* u_drain.*} {
    select -type Inst -name $pattern -highlight $group
    incr group
}
select -type Inst -name spare_* -highlight 0

# Show the spine alone, with cells and macros but no wires or straps
gui::fit
foreach control {"Nets/Signal" "Nets/Clock" "Nets/Power" "Nets/Ground"} {
    gui::set_display_controls $control visible false
}
set block [ord::get_db_block]
set low_x {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$low_x eq ""} { lassign [list [$box xMin] [$box xMax]] low_x high_x }
    set low_x [expr {min($low_x, [$box xMin])}]
    set high_x [expr {max($high_x, [$box xMax])}]
}
set die [$block getDieArea]
set area [lmap value [list $low_x [$die yMin] $high_x [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution [expr {[ord::dbu_to_microns [$die dy]] / 1200.0}] $::env(PICTURE_PNG)
puts "spare picture: wrote $::env(PICTURE_PNG)"
