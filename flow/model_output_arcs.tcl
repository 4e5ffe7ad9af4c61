# Port checks through output-to-output arcs

# The timing model writer follows no arc that starts at an output pin, such as the full adder's
# CON to SN, so a port whose worst path takes one gets a setup or hold time that is too small.
# Each such port's check tables are timed again here at every point, with those arcs and without
# them, and the difference is added to the model that write_views.tcl has just written.
set model [file join $dir ${design}_$corner.lib]

# Find the arcs that start at an output pin
set masters {}
foreach cell [get_cells *] {
    dict lappend masters [get_property $cell ref_name] $cell
}
set cuts {}
set linked_pins {}
dict for {master cells} $masters {
    set arcs {}
    foreach edge [get_timing_edges -of_objects [lindex $cells 0]] {
        set from [get_property $edge from_pin]
        if {[get_property $from direction] eq "output"} {
            dict set arcs [list [get_property $from name] [get_property [get_property $edge to_pin] name]] $master
        }
    }
    dict for {arc name} $arcs {
        lappend cuts [list {*}$arc $cells]
        foreach cell $cells {
            lappend linked_pins [get_pins [get_full_name $cell]/[lindex $arc 0]]
        }
        puts "model_arcs: $name [join $arc { to }] in [llength $cells] cells"
    }
}
if {![llength $cuts]} {
    puts "model_arcs: no output-to-output arcs, $model unchanged"
    return
}

# Refuse outputs behind these arcs, whose delay arcs are not corrected here
set outputs [find_timing_paths -through $linked_pins -to [all_outputs] -path_delay min_max]
if {[llength $outputs]} {
    error "model_arcs: [get_full_name [get_property [lindex $outputs 0] endpoint]] is reached through an output-to-output arc, which this script does not correct"
}

# Find the inputs whose paths pass these arcs
set ports {}
foreach port [all_inputs -no_clocks] {
    if {[llength [find_timing_paths -from $port -through $linked_pins -path_delay min_max]]} {
        lappend ports [get_full_name $port]
    }
}
puts "model_arcs: inputs through them: [join $ports { }]"

# Read the check tables of those inputs
set handle [open $model]
set lines [split [read -nonewline $handle] \n]
close $handle
set templates {}
set template ""
set tables {}
set timed {}
set pin ""
set table ""
for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*lu_table_template\((\S+)\) \{} $line -> template]} {
        continue
    }
    if {$template ne ""} {
        if {[regexp {^\s*(variable_[12]|index_[12])\s*[:(]\s*"?([^";)]+)"?} $line -> key value]} {
            dict set templates $template $key [split $value ,]
        } elseif {[regexp {^\s*\}\s*$} $line]} {
            set template ""
        }
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        continue
    }
    if {[lsearch -exact $ports $pin] < 0} {
        continue
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\S+);} $line -> type
    if {[regexp {^\s*(rise|fall)_constraint\((\S+)\) \{} $line -> edge name]} {
        if {![regexp {^(setup|hold)_(rising|falling)$} $type -> check]} {
            error "model_arcs: $pin has a $type check, which this script does not correct"
        }
        set table [dict create pin $pin related $related check $check edge $edge template $name \
            first [expr {$number + 1}]]
        continue
    }
    if {$table ne "" && [regexp {\);\s*$} $line]} {
        dict set table last $number
        lappend tables $table
        dict set timed [dict get $table pin] 1
        set table ""
    }
}
foreach port $ports {
    if {![dict exists $timed $port]} {
        error "model_arcs: no check table of $port in $model"
    }
}

proc table_key {table clock_slew data_slew} {
    # Name one point of a table
    return [list [dict get $table pin] [dict get $table related] [dict get $table check] [dict get $table edge] \
        $clock_slew $data_slew]
}

proc worst_slack {port edge check clocks} {
    # Return the worst setup or hold slack of the paths from a port edge into clocks
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -${edge}_from [get_ports $port] -to $clocks -path_delay $delay]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Time every table point with the arcs, then without them
# The clock's port gets the table's first index and the data port the second, as the writer
# gave them.
set slacks {}
foreach state {whole cut} {
    if {$state eq "cut"} {
        foreach cut $cuts {
            lassign $cut from to cells
            set_disable_timing -from $from -to $to $cells
        }
    }
    foreach table $tables {
        set template [dict get $templates [dict get $table template]]
        if {[dict get $template variable_1] ne "related_pin_transition" ||
            [dict get $template variable_2] ne "constrained_pin_transition"} {
            error "model_arcs: template [dict get $table template] is not indexed by clock and data transition"
        }
        set related [dict get $table related]
        set clocks [lmap clock [all_clocks] {
            if {[lsearch -exact [lmap source [get_property $clock sources] { get_full_name $source }] $related] < 0} {
                continue
            }
            set clock
        }]
        if {![llength $clocks]} {
            error "model_arcs: no clock at $related"
        }
        foreach clock_slew [dict get $template index_1] {
            set_input_transition $clock_slew [get_ports $related]
            foreach data_slew [dict get $template index_2] {
                set_input_transition $data_slew [get_ports [dict get $table pin]]
                dict set slacks $state [table_key $table $clock_slew $data_slew] [worst_slack [dict get $table pin] [dict get $table edge] \
                    [dict get $table check] $clocks]
            }
        }
    }
}

proc format_value {value} {
    # Write a value as the model writer does, to two places without trailing zeros
    return [string trimright [string trimright [format %.2f $value] 0] .]
}

# Add each point's difference to its table
set changed 0
foreach table $tables {
    set template [dict get $templates [dict get $table template]]
    set rows {}
    set largest {0 {} {}}
    set row_index 0
    for {set number [dict get $table first]} {$number <= [dict get $table last]} {incr number} {
        regexp {"([^"]+)"} [lindex $lines $number] -> text
        set clock_slew [lindex [dict get $template index_1] $row_index]
        set row {}
        foreach value [split $text ,] data_slew [dict get $template index_2] {
            set key [table_key $table $clock_slew $data_slew]
            set whole [dict get $slacks whole $key]
            set cut [dict get $slacks cut $key]
            if {$whole eq "" || $cut eq ""} {
                error "model_arcs: no path at $key"
            }
            set difference [expr {$cut - $whole}]
            if {$difference < -0.01} {
                error "model_arcs: the path at $key is faster with the arcs than without them, by [format %.2f [expr {-$difference}]] ps"
            }
            if {$difference > [lindex $largest 0]} {
                set largest [list $difference $clock_slew $data_slew]
            }
            lappend row [format_value [expr {$value + max($difference, 0)}]]
        }
        lappend rows [join $row ,]
        incr row_index
    }
    if {$row_index != [llength [dict get $template index_1]]} {
        error "model_arcs: [dict get $table pin] has $row_index rows in a table of [llength [dict get $template index_1]]"
    }
    set first [dict get $table first]
    set last [dict get $table last]
    set replaced [lmap row $rows { string cat " \"" $row "\",\\" }]
    lset replaced end "[string range [lindex $replaced end] 0 end-2]);"
    lset replaced 0 " values([string range [lindex $replaced 0] 1 end]"
    set lines [lreplace $lines $first $last {*}$replaced]
    lassign $largest difference clock_slew data_slew
    set name "[dict get $table pin] [dict get $table check] [dict get $table edge] to [dict get $table related]"
    if {$difference > 0} {
        incr changed
        puts [format "model_arcs: %s: %+.2f ps at most, at clock %s ps and data %s ps" $name $difference \
            $clock_slew $data_slew]
    } else {
        puts "model_arcs: $name: unchanged"
    }
}

# Write the corrected model
set handle [open $model.new w]
puts $handle [join $lines \n]
close $handle
file rename -force $model.new $model
puts "views: $changed of [llength $tables] check tables of [join $ports { }] corrected for output-to-output arcs"
