# Abstract and timing models of the top

source [file join [file dirname [info script]] write_views.tcl]

# Add the paths that the model writer leaves out
source [file join [file dirname [info script]] model_output_arcs.tcl]
