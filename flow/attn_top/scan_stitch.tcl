# attn_top scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] .. scan_chain.tcl]
source [file join [file dirname [info script]] scan_stitch_procs.tcl]

# Place the spare cells, whose flops join the chains of their clock
source [file join [file dirname [info script]] spare_cells.tcl]

proc serpentine {flops lane_height increasing} {
    # Order flops in lanes across the band, alternating direction, from south to north or back
    set low [lindex [lsort -real -index 1 $flops] 0 1]
    set lanes {}
    foreach flop $flops {
        dict lappend lanes [expr {int(([lindex $flop 1] - $low) / $lane_height)}] $flop
    }
    set order [lsort -integer [dict keys $lanes]]
    if {!$increasing} { set order [lreverse $order] }
    set path {}
    set step 0
    foreach lane $order {
        set direction [expr {$step % 2 ? "-decreasing" : "-increasing"}]
        lappend path {*}[lsort -real $direction -index 0 [dict get $lanes $lane]]
        incr step
    }
    return $path
}

# Sort the top's scan flops into clock domains
# The tiles' chains are wired through the tiles in the netlist and are left as they are.
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { error "scan stitch: no clock port found for [$inst getName]" }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    dict lappend domains $root [list $x $y $inst]
}

# Free the top's scan outputs from their tie cells
set chains_of_top [concat {*}[dict values $::env(SCAN_CHAINS)]]
foreach chain $chains_of_top {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    $bterm disconnect
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {[$net getBTermCount] == 0 && [$net getITermCount] <= 1} {
        if {$driver ne "NULL"} {
            set tie [$driver getInst]
            odb::dbNet_destroy $net
            if {[string match TIE* [[$tie getMaster] getName]]} {
                set used 0
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
                }
                if {!$used} { odb::dbInst_destroy $tie }
            }
        } else {
            odb::dbNet_destroy $net
        }
    }
}

# Stitch each domain's chains
# Every chain starts and ends at its pins on the south edge. The domain is cut into vertical bands,
# one for each chain. A chain climbs the west half of its band and comes back down the east half,
# in lanes of eight rows.
set lane_height 2.16
foreach {root chains} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $root]} { error "scan stitch: no scan flops on clock $root" }
    set flops [lsort -real -index 0 [dict get $domains $root]]
    set share [expr {double([llength $flops]) / [llength $chains]}]
    set first 0
    set index 0
    foreach chain $chains {
        incr index
        set last [expr {int(round($share * $index)) - 1}]
        set members [lrange $flops $first $last]
        set first [expr {$last + 1}]
        set half [expr {[llength $members] / 2}]
        set path [concat \
            [serpentine [lrange $members 0 [expr {$half - 1}]] $lane_height 1] \
            [serpentine [lrange $members $half end] $lane_height 0]]

        # Keep a synchronizer's first stage off the chain end
        # The scan output would otherwise follow a flop that may be metastable in function.
        set moved 0
        while {[string match *first_stage* [[lindex $path end 2] getName]] && $moved < [llength $path]} {
            set path [linsert [lrange $path 0 end-1] 0 [lindex $path end]]
            incr moved
        }

        set length [connect_scan_chain $block $db $dbu $chain $path]
        puts [format "scan stitch: chain %d on %s, %d flops, %.0f um of scan wire, ends on %s" \
            $chain $root [llength $path] $length [[lindex $path end 2] getName]]
    }
}

# Buffer the top chains' scan inputs at their pins
# These ports have loads only from the stitch on, so their buffers are added here, fixed beside
# their pins like the other south inputs, and each chain starts from its buffer's output.
source [file join [file dirname [info script]] pin_buffers.tcl]
set chain_ports [lmap chain $chains_of_top { $block findBTerm "scan_in\[$chain\]" }]
insert_pin_buffers $block $chain_ports [$db findMaster $::env(PIN_BUFFER_CELL)] \
    [$db findMaster $::env(PIN_CLOCK_BUFFER_CELL)] $::env(PIN_BUFFER_ROWS)

# Keep repair from removing or resizing the spare cells, now that they are wired
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
