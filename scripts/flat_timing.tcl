# Flat timing of the top with its tiles

proc require_file {path what} {
    if {$path eq "" || ![file isfile $path]} {
        puts "flat_timing: FAIL $what is missing: $path"
        exit 1
    }
}

# Read the corner's libraries
foreach lib $::env(FLAT_LIBS) {
    require_file $lib "Liberty file"
    read_liberty $lib
}

# Write the placed top's netlist and estimated parasitics from one database, so their names agree
if {[info exists ::env(FLAT_ESTIMATE_FROM)]} {
    require_file $::env(FLAT_ESTIMATE_FROM) "placed top database"
    read_db $::env(FLAT_ESTIMATE_FROM)
    write_verilog $::env(FLAT_TOP_NETLIST)
    source $::env(FLAT_WIRE_RC)
    estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
    puts "flat_timing: estimated top parasitics written to $::env(FLAT_TOP_SPEF)"
    exit 0
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
set tree_built $::env(FLAT_TOP_TREE)
foreach {path what} [list $top_netlist "top netlist" $tile_netlist "tile netlist" $tile_spef "tile SPEF" \
                         $top_spef "top SPEF" $sdc "constraints"] {
    require_file $path $what
}
puts "flat_timing: mode $mode, corner $corner"

# Link the top flat across its tiles
read_verilog $tile_netlist
read_verilog $top_netlist
link_design $::env(FLAT_TOP)
set handle [open $top_netlist]
set tiles [regexp -all -inline -line -- "^\\s*$::env(FLAT_TILE)\\s+(\\S+)\\s*\\(" [read $handle]]
close $handle
set tiles [lmap {line name} $tiles { set name }]
if {[llength $tiles] == 0} {
    puts "flat_timing: FAIL no instance of $::env(FLAT_TILE) in $top_netlist"
    exit 1
}
puts "flat_timing: [llength $tiles] tiles: $tiles"

# Read each tile copy's parasitics, then the top's
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}
read_spef $top_spef
if {$::env(FLAT_TOP_SPEF_KIND) eq "estimated"} {
    puts "flat_timing: top parasitics ESTIMATED from placement ($top_spef), tiles extracted"
} else {
    puts "flat_timing: top and tile parasitics extracted"
}

# Read the mode's constraints
if {$tree_built} { set ::clock_tree_built 1 }
source $sdc

# Time the clocks
# The placed top has no clock tree, so its clocks stay ideal. Each tile's tree is timed from its
# root buffer by a clock of its own with the same period and uncertainty, which puts the tile
# registers at their insertion delay behind the spine registers that talk to them.
if {$tree_built} {
    set_propagated_clock [all_clocks]
    puts "flat_timing: clocks propagated through the built trees"
} else {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set clock [get_clocks $::env(FLAT_TILE_CLOCK)]
    set period [get_property $clock period]
    if {![regexp -- "set_clock_uncertainty -setup (\\S+) \\\[get_clocks $::env(FLAT_TILE_CLOCK)\\\]" $text -> setup_margin] ||
        ![regexp -- "set_clock_uncertainty -hold (\\S+) \\\[get_clocks $::env(FLAT_TILE_CLOCK)\\\]" $text -> hold_margin]} {
        puts "flat_timing: FAIL no clock uncertainty for $::env(FLAT_TILE_CLOCK) in $sdc"
        exit 1
    }
    foreach tile $tiles {
        set roots [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"]
        create_clock -name ${tile}_clk -period $period $roots
        set_propagated_clock [get_clocks ${tile}_clk]
        set_clock_uncertainty -setup $setup_margin [get_clocks ${tile}_clk]
        set_clock_uncertainty -hold $hold_margin [get_clocks ${tile}_clk]
    }
    puts "flat_timing: top clock tree NOT BUILT: top clocks ideal, tile trees propagated from their roots"
}

# Report slack
set figures [open $::env(FLAT_FIGURES) w]
foreach {side delay} {setup max hold min} {
    set worst [sta::worst_slack -$delay]
    set total [sta::total_negative_slack -$delay]
    puts $figures [format "%s_wns_ps %.1f" $side $worst]
    puts $figures [format "%s_tns_ps %.1f" $side $total]
    puts [format "flat_timing: %s WNS %.1f ps, TNS %.1f ps" $side $worst $total]
    if {$worst < 0} {
        report_checks -path_delay $delay -slack_max 0 -group_path_count 10 -format end -digits 1
        report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 1
    }
}

proc latency {pin} {
    # Return the clock arrival at a register clock pin, midway between early and late
    global latency_cache
    set name [get_full_name $pin]
    if {![info exists latency_cache($name)]} {
        with_output_to_variable text [list report_arrival $pin]
        if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            puts "flat_timing: FAIL no clock arrival at $name"
            exit 1
        }
        set latency_cache($name) [expr {($early + $late) / 2.0}]
    }
    return $latency_cache($name)
}

proc clock_pin {pin} {
    return [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
}

proc boundary_skew {from to_prefix} {
    # Return count, least and largest capture-minus-launch latency over the worst path to each endpoint
    set skews {}
    foreach end [find_timing_paths -from $from -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        set endpoint [get_property $end endpoint]
        if {![string match "$to_prefix*" [get_full_name $endpoint]]} continue
        set launch [clock_pin [get_property $end startpoint]]
        set capture [clock_pin $endpoint]
        if {[llength $launch] != 1 || [llength $capture] != 1} continue
        lappend skews [expr {[latency $capture] - [latency $launch]}]
    }
    if {![llength $skews]} { return {0 0 0} }
    set skews [lsort -real $skews]
    return [list [llength $skews] [lindex $skews 0] [lindex $skews end]]
}

# Measure skew across each tile boundary
# Beats launch at the tile's distribution registers and land in its port registers. Results
# launch at the tile's result registers and land in the drain's capture registers.
foreach tile $tiles {
    regexp {(\d+)$} $tile -> index
    set slice [get_cells -quiet [format $::env(FLAT_SLICE_PATTERN) $index]]
    set results [get_cells -quiet $tile/$::env(FLAT_RESULT_PATTERN)]
    if {![llength $slice] || ![llength $results]} {
        puts "flat_timing: FAIL no distribution or result registers found for $tile"
        exit 1
    }
    lassign [boundary_skew $slice "$tile/"] count low high
    if {$count == 0} {
        puts "flat_timing: FAIL no path from the distribution registers into $tile"
        exit 1
    }
    puts $figures [format "skew_in_%s_ps %.1f %.1f %d" $tile $low $high $count]
    puts [format "flat_timing: %s beats in: %d paths, capture minus launch %.1f to %.1f ps" $tile $count $low $high]
    lassign [boundary_skew $results $::env(FLAT_CAPTURE_PREFIX)] count low high
    if {$count == 0} {
        puts "flat_timing: FAIL no path from $tile results into the drain"
        exit 1
    }
    puts $figures [format "skew_out_%s_ps %.1f %.1f %d" $tile $low $high $count]
    puts [format "flat_timing: %s results out: %d paths, capture minus launch %.1f to %.1f ps" $tile $count $low $high]
}
close $figures
puts "flat_timing: figures written to $::env(FLAT_FIGURES)"
