# attn_top functional change on the routed database

source [file join [file dirname [info script]] .. net_wires.tcl]

# Read the routed database and the patch
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(ECO_SOURCE) 6_final.odb]
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
global_route -start_incremental
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pins_before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_or_create_net {block name} {
    # Patch nets that the base lacks are created on first use
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {![string match eco*_* $name]} { error "eco: no net $name in the routed database" }
    return [odb::dbNet_create $block $name]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc place_near {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_root_net {net} {
    # Follow a clock net up through the tree's buffers to the net at its root
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

proc clock_domain {net} {
    # Follow a clock net up through buffers and clock gates to the clock port
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Create the new registers beside their neighbours
# Each register is a scan flop. It takes its scan enable from its neighbour, and its clock from the
# nearest leaf net of its neighbour's clock tree.
set leaf_nets {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {[lsearch -exact $leaf_nets $net] < 0} { lappend leaf_nets $net }
}
set new_registers {}
foreach register $eco_registers {
    set neighbour [find_inst $block [dict get $register beside]]
    set master [$db findMaster [dict get $register master]]
    set inst [odb::dbInst_create $block $master [dict get $register name]]
    lassign [$neighbour getLocation] x y
    place_near $inst $x [expr {$y + $row_height}]
    connect $inst D [find_or_create_net $block [dict get $register d]]
    connect $inst QN [find_or_create_net $block [dict get $register qn]]
    connect $inst SE [[$neighbour findITerm SE] getNet]

    # Join the nearest leaf of the same tree
    set root [clock_root_net [[$neighbour findITerm CLK] getNet]]
    set best ""
    lassign [centre $inst] cx cy
    foreach net $leaf_nets {
        if {[clock_root_net $net] ne $root} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [centre [$driver getInst]] dx dy
        set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    connect $inst CLK $best
    puts [format "eco: register %s beside %s, clock %s (driver %.1f um away), root %s" [$inst getName] \
        [$neighbour getName] [$best getName] [expr {$best_distance / $dbu}] [$root getName]]
    lappend new_registers $inst
}

# Create the gates
set new_cells $new_registers
foreach gate $eco_gates {
    set master [$db findMaster [dict get $gate master]]
    if {$master eq "NULL"} { error "eco: no master [dict get $gate master]" }
    set inst [odb::dbInst_create $block $master [dict get $gate name]]
    lappend new_cells $inst
    dict for {pin net} [dict get $gate inputs] {
        connect $inst $pin [find_or_create_net $block $net]
    }
    dict for {pin net} [dict get $gate output] {
        connect $inst $pin [find_or_create_net $block $net]
    }
}

# Move the changed registers' inputs to their new cones
foreach item $eco_rewire {
    set inst [find_inst $block [dict get $item instance]]
    set old [[$inst findITerm [dict get $item pin]] getNet]
    if {[$old getName] ne [dict get $item old_net]} {
        error "eco: [$inst getName]/[dict get $item pin] is on [$old getName], not [dict get $item old_net]"
    }
    connect $inst [dict get $item pin] [find_or_create_net $block [dict get $item net]]
    puts "eco: [$inst getName]/[dict get $item pin] moved from [$old getName] to [dict get $item net]"
}

# Stitch each new register into a scan chain of its clock
# A chain is traced from its scan input through scan pins and buffers. The register goes in after the
# nearest flop of a chain on the same clock tree that is not the chain's last, so no chain ends on a
# new register, and it takes over the scan wire into that flop's successor.
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc next_scan_input {net} {
    # The first SI pin reached from a net through buffers, breadth first, or nothing
    set frontier [list $net]
    for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} { return $iterm }
                if {$pin eq "A" && [is_buffer [$iterm getInst]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    return ""
}

proc trace_chain {block port} {
    set flops {}
    set iterm [next_scan_input [[$block findBTerm $port] getNet]]
    while {$iterm ne ""} {
        set inst [$iterm getInst]
        if {[lsearch -exact $flops $inst] >= 0} { error "eco: chain from $port loops at [$inst getName]" }
        lappend flops $inst
        set iterm [next_scan_input [[$inst findITerm QN] getNet]]
    }
    return $flops
}

proc scan_input_of {flop} {
    # The SI pin of the flop that follows this one on its chain
    return [next_scan_input [[$flop findITerm QN] getNet]]
}

set chains [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && [$bterm getNet] ne "NULL"} {
        set flops [trace_chain $block [$bterm getName]]
        if {[llength $flops] > 0} { dict set chains $index $flops }
    }
}
dict for {index flops} $chains {
    puts "eco: chain $index traced from its scan input, [llength $flops] flops"
}

foreach inst $new_registers {
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    lassign [centre $inst] cx cy
    set best ""
    dict for {index flops} $chains {
        if {[clock_domain [[[lindex $flops 0] findITerm CLK] getNet]] ne $domain} continue
        foreach flop [lrange $flops 0 end-1] {
            lassign [centre $flop] fx fy
            set distance [expr {abs($fx - $cx) + abs($fy - $cy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $flop
                set best_chain $index
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco: no scan chain on the clock of [$inst getName]" }
    set successor [scan_input_of $best]
    if {$successor eq ""} { error "eco: no scan successor of [$best getName]" }
    set link [$successor getNet]
    connect $inst SI $link
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
    set position [lsearch -exact [dict get $chains $best_chain] $best]
    dict set chains $best_chain [linsert [dict get $chains $best_chain] [expr {$position + 1}] $inst]
    puts [format "eco: %s on chain %d after %s (%.1f um away), before %s" [$inst getName] $best_chain \
        [$best getName] [expr {$best_distance / $dbu}] [[$successor getInst] getName]]
}

# Trace the chains again from their pins
foreach index [dict keys $chains] {
    set flops [trace_chain $block "scan_in\[$index\]"]
    if {$flops ne [dict get $chains $index]} { error "eco: chain $index is not the one stitched" }
    if {[string match *first_stage* [[lindex $flops end] getName]]} {
        error "eco: chain $index ends on a synchronizer's first stage"
    }
    puts "eco: chain $index now [llength $flops] flops, ending on [[lindex $flops end] getName]"
}

# Place each new gate at the centre of the cells it joins
foreach pass {1 2} {
    foreach inst $new_cells {
        if {[lsearch -exact $new_registers $inst] >= 0} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || !([$iterm getSigType] ni {POWER GROUND})} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
                lassign [centre $peer] px py
                lappend xs $px
                lappend ys $py
            }
        }
        if {[llength $xs] == 0} continue
        place_near $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
}
foreach inst $new_cells {
    dict set targets [$inst getName] [$inst getLocation]
}

# Take the fill out around the new cells
set window_x [expr {int(6 * $dbu)}]
set window_y [expr {2 * $row_height}]
set fill_removed {}
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach cell $new_cells {
        lassign [$cell getLocation] x y
        if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x + [[$cell getMaster] getWidth] &&
            [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y + $row_height} {
            lappend fill_removed [$inst getName]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "eco: [llength $fill_removed] fill cells taken out around [llength $new_cells] new cells"

# Legalize the new cells into the free sites, every other cell held
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] tx ty
    lassign [$inst getLocation] x y
    puts [format "eco: placed %s (%s) at %.3f %.3f, %.2f um from its target" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {(abs($x - $tx) + abs($y - $ty)) / $dbu}]]
}

# Take the wires off the touched nets and route them again
set changed_nets [unroute_changed_nets $block $pins_before]
puts "eco: $changed_nets nets to route again"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count what changed against the start
set moved 0
set removed 0
set resized 0
dict for {name place} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        if {![string match FILLER_* $name]} { puts "eco: start cell $name removed" }
        continue
    }
    lassign $place master location
    if {[[$inst getMaster] getName] ne $master && ![string match FILLER_* $name]} { incr resized }
    if {[$inst getLocation] ne $location} {
        incr moved
        puts "eco: start cell $name moved"
    }
}
puts "eco: start cells moved $moved, removed $removed (fill), resized $resized; new cells [llength $new_cells]"

detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc [file join $::env(REPORTS_DIR) 7_functional_eco_drc.rpt]

# Write the database for the final report
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
orfs_write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
