# Timing repair after the clock tree

# Read the constraints again, so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
# scan_en is free in the flow constraints, so hold repair also covers the shift paths into SI.
repair_timing_helper

# Legalize the repair cells
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Write the stage figures
set stage 4_cts
source [file join [file dirname [info script]] report_stage.tcl]
