# Power recovery on the routed layout

set setup_bar $::env(RECOVER_SETUP_MARGIN)
set hold_bar $::env(RECOVER_HOLD_MARGIN)

# Keep the banned cells out of the pass
# The detailed routing stage does not set the flow's list, so the pass sets its own.
set banned $::env(RECOVER_DONT_USE)
set_dont_use $banned

# Leave the port cells as they are
# They drive or take the top's wires, which the tile's constraints stand in for with a 4 fF load
# and a 15 ps transition, so their slack here says little about the die.
set port_cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports *]]]]
set port_names [lmap cell $port_cells { get_full_name $cell }]
set_dont_touch $port_cells

# Report the power before the pass
puts "recover power: setup bar $setup_bar ps at slow, hold bar $hold_bar ps at fast"
report_power -scene slow -digits 4

# Worst setup slack through a cell, its clock pin aside
proc worst_pin_slack {inst} {
    set slack 1e30
    foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin]} continue
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} { set slack $value }
    }
    return $slack
}

# Cells of the same function and Vt with less area, largest first
proc smaller_cells {master banned} {
    if {![regexp {^(.+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master -> function suffix]} { return {} }
    set own [lindex [get_lib_cells */$master] 0]
    set area [get_property $own area]
    set found {}
    foreach cell [get_lib_cells -quiet */${function}x*$suffix] {
        set name [get_name $cell]
        if {[lsearch -index 1 $found $name] >= 0} continue
        if {[llength [lmap pattern $banned { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        if {[get_property $cell area] >= $area || ![sta::equiv_cells $own $cell]} continue
        lappend found [list [get_property $cell area] $name]
    }
    lmap item [lsort -real -decreasing -index 0 $found] { lindex $item 1 }
}

# Try a cell on each master in turn, and keep the last that holds the setup bar
proc try_masters {inst masters bar} {
    set steps 0
    foreach next $masters {
        set master [get_property $inst ref_name]
        replace_cell $inst $next
        if {[worst_pin_slack $inst] < $bar} {
            replace_cell $inst $master
            break
        }
        incr steps
    }
    return $steps
}

# Collect the cells with slack above the bar
# The clock tree, the clock gates and the port cells are left alone.
set candidates {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(ICG|TAP|FILL|DECAP)} $master]} continue
    if {[get_full_name $inst] in $port_names} continue
    if {1 in [lmap pin [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $pin }]} continue
    set slack [worst_pin_slack $inst]
    if {$slack < $setup_bar} continue
    lappend candidates [list $slack $inst]
}

# Raise the Vt, then downsize, most slack first
# SLVT goes to LVT and LVT to RVT on the same footprint, then the cell steps down in drive. A step
# stands only where every path through the cell keeps the bar at the slow corner.
set raised 0
set downsized 0
set smaller [dict create]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set master [get_property $inst ref_name]
    if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} {
        set steps [expr {$vt eq "SL" ? [list ${base}L ${base}R] : [list ${base}R]}]
        incr raised [try_masters $inst $steps $setup_bar]
        set master [get_property $inst ref_name]
    }
    if {![dict exists $smaller $master]} { dict set smaller $master [smaller_cells $master $banned] }
    incr downsized [try_masters $inst [dict get $smaller $master] $setup_bar]
}
puts "recover power: [llength $candidates] cells above the setup bar, $raised Vt steps, $downsized size steps"
report_worst_slack -max

# Mend slew and load limits that weaker drivers broke, and bring setup back to the bar
repair_design
repair_timing -setup -setup_margin $setup_bar
report_worst_slack -max

# Pad hold again where faster wires or drivers took it under the bar
repair_timing -hold -hold_margin $hold_bar
unset_dont_touch $port_cells

# Report the power and slack after the pass
report_power -scene slow -digits 4
report_worst_slack -max
report_worst_slack -min
