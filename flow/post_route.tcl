# Timing repair on the routed layout

source [file join [file dirname [info script]] net_wires.tcl]

# Take the fillers out to make room for repair cells
remove_fillers
set block [ord::get_db_block]
set before [net_pins $block]

# Time the extracted wires at each corner
set spef [file join $::env(RESULTS_DIR) 5_2_route_repair.spef]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
report_worst_slack -max
report_worst_slack -min

# Repair hold and setup, and place the new cells
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN)

# Recover power where the flow asks for it
if {[info exists ::env(ROUTED_RECOVER_POWER)] && $::env(ROUTED_RECOVER_POWER) > 0} {
    source [file join [file dirname [info script]] recover_power.tcl]
}
detailed_placement

# Take the wires off every net whose pins changed or moved
# The router then routes these nets again from the updated guides and keeps the rest.
set changed [unroute_changed_nets $block $before]
puts "post route: $changed nets to route again"
global_route -end_incremental

# Fill the rows again and route
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
