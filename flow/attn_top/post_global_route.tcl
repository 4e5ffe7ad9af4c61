# attn_top repair after global routing

# Keep repairs off the nets into and over the tiles
source [file join [file dirname [info script]] .. .. tools route_repair.tcl]

# Repair slew and load on the global routes
# The worst routed net read 353 ps of slew after extraction against 190 ps estimated here, so 45% of
# each slew limit is kept in hand.
global_route -start_incremental
estimate_parasitics -global_routing

# Count the port budgets from the routed tree
# The constraints were last read after the clock tree, when the registers' mean clock arrival was
# about 40 ps earlier than on the routed wires, so the stream inputs looked that much easier here
# than at sign-off.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

repair_design -slew_margin 45 -cap_margin 20

# Repair setup and hold
repair_timing_helper

# Legalize the repair cells and route the nets they touched
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair.rpt]
estimate_parasitics -global_routing

# Write the stage figures
set stage 5_1_grt
source [file join [file dirname [info script]] report_stage.tcl]
