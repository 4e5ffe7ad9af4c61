# Sign-off constraints as read at one corner

package require json::write
json::write indented 0
json::write aligned 0

set design $::env(HANDOFF_DESIGN)
set sdc $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set record_file $::env(HANDOFF_RECORD)
puts "handoff_sdc: $design, $sdc, $corner corner"

# Read the final netlist with its macros' abstracts
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Record every constraint command with its line in the SDC
# The SDC's own Tcl (variables, loops, the sign-off helper) is left behind, and each call is kept
# with its objects by name, so that it can be written out as plain constraints.
set constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_gating_check set_clock_sense set_sense
    set_case_analysis set_logic_zero set_logic_one set_disable_timing set_ideal_network
    set_driving_cell set_drive set_input_transition set_load set_fanout_load
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_max_time_borrow
    set_min_pulse_width set_operating_conditions set_wire_load_model
}
namespace eval ::handoff {
    variable calls {}
    variable sdc_file [file normalize $::sdc]
}

proc ::handoff::object_name {handle} {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $handle -> type]} { return "" }
    switch $type {
        Clock - LibertyCell { return [list $type [get_name $handle]] }
        default { return [list $type [get_full_name $handle]] }
    }
}

proc ::handoff::resolve {word} {
    if {[catch {llength $word} count] || $count == 0} { return [list text $word] }
    set type ""
    set names {}
    foreach item $word {
        set named [object_name $item]
        if {$named eq "" || ($type ne "" && [lindex $named 0] ne $type)} { return [list text $word] }
        set type [lindex $named 0]
        lappend names [lindex $named 1]
    }
    return [list objects $type $names]
}

proc ::handoff::record {command args} {
    set line 0
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::handoff::sdc_file} {
            set line [dict get $frame line]
            break
        }
    }
    lappend ::handoff::calls [list $line $command [lmap word $args { resolve $word }]]
    # The timer reads each frame's command as a list, so the call is built into a variable first.
    set call [list ::handoff::real::$command {*}$args]
    uplevel 1 $call
}

namespace eval ::handoff::real {}
foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::handoff::real::$command
    interp alias {} ::$command {} ::handoff::record $command
}

# Read the sign-off SDC as sign-off does
# The tree is built, so the helper's reference pins are taken at this corner's arrivals. The
# parasitics are read again afterwards, because a load set after an arrival was asked for is
# only timed right once they are.
set ::clock_tree_built 1
if {[catch {source $sdc} message]} { puts $::errorInfo; exit 1 }
foreach command $constraint_commands {
    if {[info commands ::handoff::real::$command] eq ""} continue
    rename ::$command {}
    rename ::handoff::real::$command ::$command
}
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
read_spef $::env(HANDOFF_SPEF)
puts "handoff_sdc: [llength $::handoff::calls] constraint commands"

# Collect ports and clocks
set record [open $record_file w]
puts $record [json::write object type [json::write string corner] name [json::write string $corner] \
    sdc [json::write string $sdc]]
foreach port [get_ports *] {
    puts $record [json::write object type [json::write string port] name [json::write string [get_full_name $port]] \
        direction [json::write string [get_property $port direction]]]
}
foreach clock [all_clocks] {
    set sources [lmap pin [$clock sources] { json::write string [get_full_name $pin] }]
    puts $record [json::write object type [json::write string clock] name [json::write string [get_name $clock]] \
        sources [json::write array {*}$sources] mean [mean_clock_arrival $clock]]
}

# Write the recorded commands
foreach call $::handoff::calls {
    lassign $call line command words
    set encoded {}
    foreach word $words {
        if {[lindex $word 0] eq "text"} {
            lappend encoded [json::write object text [json::write string [lindex $word 1]]]
        } else {
            lassign $word kind type names
            lappend encoded [json::write object type [json::write string $type] \
                names [json::write array {*}[lmap name $names { json::write string $name }]]]
        }
    }
    puts $record [json::write object type [json::write string call] line $line command [json::write string $command] \
        args [json::write array {*}$encoded]]
}

# Write the early and late arrival of every register's clock edge
# Macros and clock gates are no sinks of the tree, as for the sign-off helper.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set instance [$pin instance]
        if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} continue
        set gate 0
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        if {$gate} continue
        sta::redirect_string_begin
        report_arrival -digits 6 $pin
        set text [sta::redirect_string_end]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        puts $record [json::write object type [json::write string arrival] clock [json::write string $name] \
            pin [json::write string [get_full_name $pin]] early $early late $late]
        incr count
    }
    puts "handoff_sdc: $name arrivals at $count registers"
}
close $record
puts "handoff_sdc: wrote $record_file"
