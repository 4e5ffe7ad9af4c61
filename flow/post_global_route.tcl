# Figures after global routing

set stage 5_1_grt
source [file join [file dirname [info script]] report_stage.tcl]
