# Release 1.3 change picture

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw once to throw away, because offscreen the first image after start is never written
save_image $::env(PICTURE_PNG)

# Colour the new gates, the new register and the register it sits beside
gui::fit
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
select -type Inst -name eco13_cell_* -highlight 0
select -type Inst -name {u_ahb_regs.busy_previous*} -highlight 1
select -type Inst -name {u_ahb_regs.u_busy_sync.data_out*} -highlight 2

# Frame the new cells with a margin
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco13_cell_* $name] || [string match u_ahb_regs.busy_previous* $name]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $boxes] == 0} { error "picture: no cell of the change in $::env(PICTURE_DEF)" }
set margin [expr {$::env(PICTURE_MARGIN) * [$block getDbUnitsPerMicron]}]
set left [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin}]
set bottom [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin}]
set right [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin}]
set top [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin}]
set area [lmap value [list $left $bottom $right $top] { ord::dbu_to_microns $value }]
puts "picture: [llength $boxes] cells of the change, area $area um"
save_image -area $area -resolution [expr {[ord::dbu_to_microns [expr {max($right - $left, $top - $bottom)}]] / 1200.0}] \
    $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
