# Hand-off set at one corner

set design $::env(CHECK_DESIGN)
set out $::env(CHECK_OUT)
file mkdir $out
puts "handoff_check: $design, $::env(CHECK_SDC)"

# Read the hand-off netlist, constraints and parasitics
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# Time as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Write the constraints as the timer holds them
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 [file join $out effective.sdc]

# Write the worst path to every endpoint
proc name {object} { if {$object ni {NULL {}}} { get_full_name $object } }
set handle [open [file join $out slack.tsv] w]
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        set pin [$end pin]
        puts $handle [join [list slack $side [$end check_role] [$pin is_top_level_port] \
            [format %.6f [expr {[$end slack] * 1e9}]] [name $pin] [name [get_property $end startpoint]]] \t]
    }
    puts $handle [join [list worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]] \t]
}
puts $handle end
close $handle
puts "handoff_check: wrote [file join $out slack.tsv]"
