# attn_top final figures

# Read the extracted wires for each corner
# The final report reads them once for all corners, which leaves the fast corner's hold a few ps off.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}

set stage 6_final
source [file join [file dirname [info script]] report_stage.tcl]

# List the spare cells with their places
source [file join [file dirname [info script]] spare_report.tcl]
