# attn_top placement figures

set stage 3
source [file join [file dirname [info script]] report_stage.tcl]
