# attn_top repair on the routed database

source [file join [file dirname [info script]] .. net_wires.tcl]

# Read the final database and its constraints
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(ECO_SOURCE) 6_final.odb]
source $::env(LAYER_PARASITICS_FILE)

# Read the extracted wires for each corner
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(ECO_SOURCE) 6_final.spef]
}

# Read the constraints on the extracted wires
# The port budgets count from the registers' mean clock arrival, which moves after routing, so the
# constraints are read again here rather than taken as the final stage wrote them.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Report the limits
puts "eco: slew violations [sta::max_slew_violation_count]"
puts "eco: capacitance violations [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Take the fillers out and note every cell and net
remove_fillers
set block [ord::get_db_block]
set names_before [dict create]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins $block]

# Repair what fails on the extracted wires
# Each repair runs only where its check fails, because the repairs also pad ends that meet their
# margins, and a clean layout must come through unchanged. No slew margin is kept, since the
# router's extraction reads the worst slew above the sign-off figure (352.8 ps against 328.8 ps).
global_route -start_incremental
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    repair_design
}
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
}
if {[worst_slack -min] < $::env(ROUTED_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
}

# Hold the unchanged cells in place while the new and resized ones are legalized
set held {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$place ne [dict get $cells_before $name]} {
        incr changed_cells
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} { incr added }
}
puts "eco: $added cells added, $changed_cells resized or moved, [llength $held] held"
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off every net whose pins changed or moved
set changed_nets [unroute_changed_nets $block $pins_before]
puts "eco: $changed_nets nets to route again"
global_route -end_incremental

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Route the changed nets
# With no net changed the routed wires stand as they are, and the router is not run.
if {$changed_nets > 0} {
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -output_drc [file join $::env(REPORTS_DIR) 7_eco_drc.rpt]
}

# Write the database for the final report
orfs_write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
