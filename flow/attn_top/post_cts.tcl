# attn_top timing repair after the clock tree

proc leaf_buffers {net} {
    # List the buffers below a net, through buffers only, that drive registers other than clock gates
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst getFirstOutput] getNet]
        foreach load [$output getITerms] {
            set master [[$load getInst] getMaster]
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend found $inst
                break
            }
        }
        lappend found {*}[leaf_buffers $output]
    }
    return $found
}

proc pin_arrival {pin} {
    # Return the clock arrival at a pin at the slow corner, midway between early and late
    with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
    regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
    return [expr {($early + $late) / 2}]
}

# Read the constraints again, so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_clock_arrival clk slow]
puts [format "post cts: mean register arrival of clk %.1f ps at the slow corner" $target]

# Hang each SRAM clock pin on the register tree of its own clock
# Each pin gets an x12 buffer of its own beside it. It is tried on the net that feeds the leaf buffer
# nearest to the pin and on each net above that one, up to the clock gate, and stays on the net that
# brings its arrival closest to the registers' mean. The far SRAMs of the feed clock need an earlier net
# than the near ones, because their buffer drives the long wire from the tree.
set block [ord::get_db_block]
set leaves {}
foreach net_name [lsort -unique [dict values $::sram_clock_nets]] {
    dict set leaves $net_name [leaf_buffers [$block findNet $net_name]]
}
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach {name net_name} $::sram_clock_nets {
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Find the nearest leaf buffer
    set nearest ""
    set distance 0
    foreach leaf_buffer [dict get $leaves $net_name] {
        lassign [$leaf_buffer getLocation] x y
        set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $span < $distance} {
            set nearest $leaf_buffer
            set distance $span
        }
    }
    if {$nearest eq ""} { error "post cts: no leaf buffer under $net_name for $name" }

    # List the nets from the leaf's input up to the root of this clock
    set feeds [list [[$nearest findITerm A] getNet]]
    while {[[lindex $feeds end] getName] ne $net_name} {
        set driver [[lindex $feeds end] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        lappend feeds [[[$driver getInst] findITerm A] getNet]
    }

    # Place the buffer and try each net
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set best ""
    foreach feed $feeds {
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
        set arrival [pin_arrival [get_pins $name/clk]]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
            set best [list $feed $arrival]
        }
        [$buffer findITerm A] disconnect
    }
    lassign $best feed arrival
    [$buffer findITerm A] connect $feed
    puts [format "post cts: %-28s on %-24s %.1f ps, %d nets tried, leaf %s at %.1f um" $name [$feed getName] \
        $arrival [llength $feeds] [$nearest getName] [ord::dbu_to_microns $distance]]
    incr index
}
# Keep the spare flops again, now that the tree holds them
foreach inst $::spare_flops { $inst setDoNotTouch 1 }

detailed_placement
check_placement
estimate_parasitics -placement

# Report the macro clock pins before repair
foreach pin [get_pins {u_tile_*/clk *u_macro/clk}] {
    puts [format "post cts: %-30s %.1f ps" [get_full_name $pin] [pin_arrival $pin]]
}

# Read the constraints once more, for the mean arrival with the SRAM buffers in place
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair cells
detailed_placement
check_placement
estimate_parasitics -placement

# Write the stage figures
set stage 4_cts
source [file join [file dirname [info script]] report_stage.tcl]
