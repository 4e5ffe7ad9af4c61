# Scan chain stitch by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] scan_chain.tcl]

proc clock_root {iterm} {
    # Follow a clock pin back through buffers, inverters and clock gates to its port
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set iterm $input; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

proc remove_unused {inst} {
    # Remove a tie cell or buffer that drove a scan output port and now drives nothing
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[$net getBTermCount] > 0 || [$net getITermCount] > 1} return
        lappend outputs $net
    }
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    if {$upstream ne "NULL" && [$upstream getBTermCount] == 0 && [$upstream getITermCount] == 1} {
        remove_unused [[$upstream getFirstOutput] getInst]
    }
}

# Sort the scan flops into clock domains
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

# Free the scan outputs from the constant that drives them until now
set old_nets {}
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    lappend old_nets [$bterm getNet]
    $bterm disconnect
}
foreach net [lsort -unique $old_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        remove_unused [$driver getInst]
    } elseif {[$net getITermCount] == 0} {
        odb::dbNet_destroy $net
    }
}

# Stitch each domain's chains
# Each chain takes an equal share of its domain's flops by height, from the top down, and runs
# through them in lanes of about eight rows. It starts and ends on the east edge, where the
# scan pins are, so the lanes alternate west and east and their number is even.
set lane_target 2.16
foreach {root chains} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $root]} { error "scan stitch: no scan flops on clock $root" }
    set flops [lsort -real -decreasing -index 1 [dict get $domains $root]]
    set count [llength $flops]
    set share [expr {double($count) / [llength $chains]}]
    set first 0
    foreach chain $chains {
        set last [expr {int(round($share * ([lsearch $chains $chain] + 1))) - 1}]
        set members [lrange $flops $first $last]
        set first [expr {$last + 1}]
        set high [lindex $members 0 1]
        set low [lindex $members end 1]
        set lanes [expr {max(2, 2 * int(round(($high - $low) / $lane_target / 2)))}]
        set lane_height [expr {max(($high - $low) / $lanes, 1e-3)}]
        set order {}
        for {set lane 0} {$lane < $lanes} {incr lane} { lappend order {} }
        foreach flop $members {
            set lane [expr {min($lanes - 1, int(($high - [lindex $flop 1]) / $lane_height))}]
            lset order $lane [concat [lindex $order $lane] [list $flop]]
        }
        set path {}
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set direction [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
            set path [concat $path [lsort -real $direction -index 0 [lindex $order $lane]]]
        }

        set length [connect_scan_chain $block $db $dbu $chain $path]
        puts [format "scan stitch: chain %d on %s, %d flops in %d lanes, %.0f um of scan wire" \
            $chain $root [llength $path] $lanes $length]
    }
}
