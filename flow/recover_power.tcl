# Power recovery on the routed layout

set setup_bar $::env(RECOVER_SETUP_MARGIN)
set hold_bar $::env(RECOVER_HOLD_MARGIN)
set spef [file join $::env(RESULTS_DIR) 5_2_route_repair.spef]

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

# Downsize cells on estimated wires
# The repair's recovery changes nothing on extracted wires, and nothing at all unless its own Vt
# step is skipped, so it sizes on the placement estimate and the Vt swap below is done here.
estimate_parasitics -placement
repair_timing -recover_power $::env(ROUTED_RECOVER_POWER) -skip_vt_swap -setup_margin $setup_bar

# Time the routed wires again and bring setup back to the bar
# Sizing keeps every net, so the extraction from before the pass still holds for the wires. The
# estimate can be kinder than the extraction, so ends that fall under the bar are sized back.
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
report_worst_slack -max
repair_timing -setup -setup_margin $setup_bar

# Raise the Vt of every cell that keeps the setup bar
# SLVT goes to LVT and LVT to RVT on the same footprint. A swap stands only where every path
# through the cell keeps the bar at the slow corner, most slack first. The clock tree is left alone.
set candidates {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} continue
    if {[regexp {^(ICG|TAP|FILL|DECAP)} $master]} continue
    if {1 in [lmap pin [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $pin }]} continue
    set slack [worst_pin_slack $inst]
    if {$slack < $setup_bar} continue
    lappend candidates [list $slack $inst $base $vt]
}
set raised 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst base vt
    foreach step [expr {$vt eq "SL" ? {L R} : {R}}] {
        set master [get_property $inst ref_name]
        replace_cell $inst ${base}$step
        if {[worst_pin_slack $inst] < $setup_bar} {
            replace_cell $inst $master
            break
        }
        incr raised
    }
}
puts "recover power: [llength $candidates] cells above the setup bar, $raised Vt steps taken"
report_worst_slack -max

# Bring setup back to the bar, then pad hold again
repair_timing -setup -setup_margin $setup_bar
report_worst_slack -max
repair_timing -hold -hold_margin $hold_bar

# Report the power and slack after the pass
report_power -scene slow -digits 4
report_worst_slack -max
report_worst_slack -min
