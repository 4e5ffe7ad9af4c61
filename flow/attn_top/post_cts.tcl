# attn_top timing repair after the clock tree

source [file join [file dirname [info script]] clock_taps.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Read the constraints again, so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {clk hclk} {
    puts [format "post cts: mean register arrival of %s as built, %.1f ps slow, %.1f ps fast" $clock \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# Hang each SRAM clock pin on a tap of its own
# Each SRAM is clocked ahead of the registers that write it by the SRAM's hold time, since its input
# pins need about 50 ps of hold and its write data comes straight from registers. An SRAM behind a
# clock gate gets a copy of that gate beside its pin, with the gate's own enable, clocked by an x12
# buffer that taps a net of the ungated tree beside that net's pin nearest to the SRAM. On the
# gate's own net the far SRAMs came out 40 to 110 ps after their writers, because that branch has
# two levels and its long wires load the gate, and a gate copy wired straight to a trunk net made
# that net 40 ps later for the tiles below it. An SRAM on the ungated tree gets an x12 buffer beside
# it on the net that feeds its nearest leaf or a net above that. Of the nets tried, the one whose arrival at both corners comes closest to the
# goal is kept. A second pass chooses again with every other SRAM in place.
proc ungated_nets {net} {
    # List the nets of a tree below a net, through buffers only
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend found {*}[ungated_nets $output] }
    }
    return $found
}

set root_net [[[$block findInst pin_buffer_clk] findITerm Y] getNet]
set tree_nets {}
foreach net [ungated_nets $root_net] {
    if {[$net getFirstOutput] eq "NULL"} continue
    lappend tree_nets [list $net [lmap iterm [$net getITerms] { [$iterm getInst] getLocation }]]
}
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]

# Size the gate copies for the SRAM's clock pin
# A copy of the feed gate's own ICGx1 drove the pin at 387 ps of slew at the slow corner, over the
# limit of 320 ps.
set gate_master [$db findMaster $::env(SRAM_CLOCK_GATE_CELL)]
set lead $::env(SRAM_CLOCK_LEAD)
set srams {}
set index 0
foreach {name net_name} $::sram_clock_nets {
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Find the registers that write the SRAM
    set writers {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
        foreach register [source_registers $iterm 4] { dict set writers [$register getName] 1 }
    }
    if {[dict size $writers] == 0} { error "post cts: no registers write $name" }
    lassign [arrivals [lmap register [dict keys $writers] { get_pins $register/CLK }]] writer_slow writer_fast
    set goal [list [expr {$writer_slow - [dict get $lead slow]}] [expr {$writer_fast - [dict get $lead fast]}]]

    # Make the tap cell: a copy of the clock gate, or a buffer
    set gate [[[$block findNet $net_name] getFirstOutput] getInst]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    if {[string match ICG* [[$gate getMaster] getName]]} {
        set copy [odb::dbInst_create $block $gate_master "sram_clock_gate_$index"]
        foreach input {ENA SE} { [$copy findITerm $input] connect [[$gate findITerm $input] getNet] }
        [$copy findITerm GCLK] connect $net
        move_buffer $copy [list $pin_x $pin_y]
        set tap [odb::dbInst_create $block $buffer_master "sram_clock_tap_$index"]
        set tap_net [odb::dbNet_create $block "sram_clock_tap_net_$index"]
        $tap_net setSigType CLOCK
        [$tap findITerm Y] connect $tap_net
        [$copy findITerm CLK] connect $tap_net
        set tap_pin A
        set ranked {}
        foreach entry $tree_nets {
            lassign $entry feed places
            set nearest ""
            foreach place $places {
                set gap [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
                if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $place] }
            }
            lappend ranked [list {*}$nearest $feed]
        }
        set ranked [lsort -integer -index 0 $ranked]
        set feeds [lmap entry [lrange $ranked 0 [expr {$::env(SRAM_CLOCK_TAPS) - 1}]] { lrange $entry 1 2 }]
    } else {
        set tap [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
        [$tap findITerm Y] connect $net
        set tap_pin A
        set nearest ""
        set distance 0
        foreach leaf_buffer [leaf_buffers [$block findNet $net_name]] {
            lassign [$leaf_buffer getLocation] x y
            set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $gap < $distance} {
                set nearest $leaf_buffer
                set distance $gap
            }
        }
        if {$nearest eq ""} { error "post cts: no leaf buffer under $net_name for $name" }
        set feeds [lmap feed [feeds_above $nearest $net_name] { list [list $pin_x $pin_y] $feed }]
    }
    $pin connect $net
    move_buffer $tap [list $pin_x $pin_y]
    dict set srams $name [list $tap $tap_pin $goal $feeds [dict size $writers]]
    incr index
}
foreach pass {1 2} {
    dict for {name entry} $srams {
        lassign $entry tap tap_pin goal feeds writers
        set best ""
        foreach candidate $feeds {
            lassign $candidate place feed
            [$tap findITerm $tap_pin] disconnect
            [$tap findITerm $tap_pin] connect $feed
            move_buffer $tap $place
            lassign [arrivals [list [get_pins $name/clk]]] slow fast
            set miss [expr {abs($slow - [lindex $goal 0]) + abs($fast - [lindex $goal 1])}]
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $feed $place $slow $fast] }
        }
        lassign $best miss feed place slow fast
        [$tap findITerm $tap_pin] disconnect
        [$tap findITerm $tap_pin] connect $feed
        move_buffer $tap $place
        if {$pass == 2} {
            puts [format "post cts: %-26s %-22s on %-34s %.1f and %.1f ps for %.1f and %.1f, %d writers, %d nets tried" \
                $name [[$tap getMaster] getName] [$feed getName] $slow $fast {*}$goal $writers [llength $feeds]]
        }
    }
}
estimate_parasitics -placement

# Clock the data registers of the input stream early
source [file join [file dirname [info script]] port_clocks.tcl]

# Pad each tree at its root to the arrival that the die is balanced against
# The SRAM taps and the early data registers load the tree, so the padding comes after them.
source [file join [file dirname [info script]] clock_padding.tcl]

# Stitch the top's scan chains again in the order of the tree
source [file join [file dirname [info script]] scan_restitch.tcl]
foreach inst $::spare_flops { $inst setDoNotTouch 1 }

detailed_placement
check_placement
estimate_parasitics -placement

# Report the macro clock pins before repair
foreach pin [get_pins {u_tile_*/clk *u_macro/clk}] {
    puts [format "post cts: %-30s %.1f ps" [get_full_name $pin] [pin_arrival $pin]]
}

# Read the constraints once more, for the mean arrival with the new clock cells in place
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {clk hclk} {
    puts [format "post cts: mean register arrival of %s before repair, %.1f ps slow, %.1f ps fast" $clock \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair cells
detailed_placement
check_placement
estimate_parasitics -placement

# Write the stage figures
set stage 4_cts
source [file join [file dirname [info script]] report_stage.tcl]
