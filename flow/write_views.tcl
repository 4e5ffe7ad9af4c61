# Partition abstracts for one corner

set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)
set design $::env(VIEW_DESIGN)
file mkdir $dir

# Read one corner's libraries and the layout
# Each corner gets a session of its own, because with several corners loaded every view takes
# the slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)

# Read the flow constraints with the built tree
# They set no driving cell, which the timing model would add into every arc.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract a routed layout, estimate an earlier one
if {$::env(VIEW_EXTRACT)} {
    set spef [file join $dir ${design}_$corner.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    source [file join [file dirname [info script]] wire_rc.tcl]
    estimate_parasitics -placement
}

# Report this corner's slack and clock tree
set report [file join $dir ${design}_$corner.rpt]
set handle [open $report w]
puts $handle "source $::env(VIEW_ODB)"
puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $handle [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $handle [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

# Report each clock's arrival at its registers, midway between early and late
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
    }]
    if {![llength $arrivals]} continue
    puts $handle [format "${name}_arrival_min_ps %.1f" [tcl::mathfunc::min {*}$arrivals]]
    puts $handle [format "${name}_arrival_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    puts $handle [format "${name}_arrival_max_ps %.1f" [tcl::mathfunc::max {*}$arrivals]]
}

# Report the power at the default activity, with every clock running
with_output_to_variable power { report_power -digits 6 }
foreach group {Sequential Combinational Clock Total} {
    if {[regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power -> watts]} {
        puts $handle [format "power_[string tolower $group]_mw %.3f" [expr {$watts * 1000}]]
    }
}
close $handle
report_clock_latency -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 10 -digits 1 >> $report
puts "views $corner: [string map {\n "; "} [exec head -5 $report]]"

# Write the timing model without the source latency, which the top's tree supplies
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner [file join $dir ${design}_$corner.lib]
puts "views: wrote ${design}_$corner.lib"

# Write the abstract once
if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers [file join $dir $design.lef]
    puts "views: wrote $design.lef"
}
