# attn_top timing repair after global routing

# Repair setup and hold on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper

# Legalize the repair cells and route the nets they touched
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair.rpt]
estimate_parasitics -global_routing

# Write the stage figures
set stage 5_1_grt
source [file join [file dirname [info script]] report_stage.tcl]
