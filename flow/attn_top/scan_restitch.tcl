# attn_top scan chains in the order of the clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] scan_stitch_procs.tcl]

proc inst_centre {inst dbu} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc drop_unloaded {net} {
    # Remove a scan-only net, and a plain buffer in front of it, once the stitch no longer loads it
    if {$net eq "NULL" || [$net getBTermCount] > 0 || [$net getITermCount] > 1} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {[$net getITermCount] == 0} { odb::dbNet_destroy $net }
        return
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        if {[string match scan_chain_* [$net getName]]} { odb::dbNet_destroy $net }
        return
    }
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} return
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    drop_unloaded $upstream
}

# Group the scan flops of each clock by the leaf net that clocks them
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { error "scan restitch: no clock port found for [$inst getName]" }
    dict lappend domains $root $inst
}

# Take the top chains apart
# Every SI of a top chain is freed, and the scan_out buffers are kept for the new chain ends.
set chains_of_top [concat {*}[dict values $::env(SCAN_CHAINS)]]
set freed {}
foreach {root members} $domains {
    if {$root ni [dict keys $::env(SCAN_CHAINS)]} continue
    foreach inst $members {
        set si [$inst findITerm SI]
        lappend freed [$si getNet]
        $si disconnect
    }
}
foreach chain $chains_of_top {
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} { error "scan restitch: no scan_out buffer on chain $chain" }
    lappend freed [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
}
foreach net [lsort -unique $freed] {
    if {$net ne "NULL"} { drop_unloaded $net }
}

# Stitch each chain through whole leaves
# The leaves are taken west to east and cut into equal shares, one a chain. A chain climbs the
# west half of its share and comes back down the east half, leaf by leaf, so that neighbours in the
# chain share a leaf buffer except where the chain steps to the next leaf.
foreach {root chains} $::env(SCAN_CHAINS) {
    set leaves {}
    foreach inst [dict get $domains $root] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set groups {}
    dict for {leaf members} $leaves {
        set xs [lmap inst $members { lindex [inst_centre $inst $dbu] 0 }]
        set ys [lmap inst $members { lindex [inst_centre $inst $dbu] 1 }]
        set count [llength $members]
        lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
            $leaf $members]
    }
    set ordered {}
    foreach group [lsort -real -index 0 $groups] {
        lassign $group x y leaf members
        foreach inst [lsort -command [list compare_y $dbu] $members] {
            lappend ordered [list $x $y $leaf $inst]
        }
    }
    set share [expr {double([llength $ordered]) / [llength $chains]}]
    set first 0
    set index 0
    set steps 0
    foreach chain $chains {
        incr index
        set last [expr {int(round($share * $index)) - 1}]
        set members [lrange $ordered $first $last]
        set first [expr {$last + 1}]
        set half [expr {[llength $members] / 2}]
        set climb [lsort -real -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set descent [lsort -real -decreasing -index 1 [lrange $members $half end]]

        # Order each leaf's flops along the way
        set path {}
        foreach part [list $climb $descent] direction {-increasing -decreasing} {
            set run {}
            set current ""
            foreach entry [concat $part [list {0 0 {} {}}]] {
                lassign $entry x y leaf inst
                if {$leaf ne $current && [llength $run] > 0} {
                    set placed [lmap member $run { concat [inst_centre $member $dbu] [list $member] }]
                    lappend path {*}[lsort -real $direction -index 1 $placed]
                    set run {}
                }
                set current $leaf
                if {$inst ne ""} { lappend run $inst }
            }
        }

        # Keep a synchronizer's first stage off the chain end
        set moved 0
        while {[string match *first_stage* [[lindex $path end 2] getName]] && $moved < [llength $path]} {
            set path [linsert [lrange $path 0 end-1] 0 [lindex $path end]]
            incr moved
        }

        set leaf_steps 0
        for {set position 1} {$position < [llength $path]} {incr position} {
            set before [[[[lindex $path [expr {$position - 1}] 2] findITerm CLK] getNet] getName]
            set after [[[[lindex $path $position 2] findITerm CLK] getNet] getName]
            if {$before ne $after} { incr leaf_steps }
        }
        set length [restitch_chain $block $dbu $chain $path]
        puts [format "scan restitch: chain %d on %s, %d flops, %d steps between leaves, %.0f um of scan wire" \
            $chain $root [llength $path] $leaf_steps $length]
    }
}
