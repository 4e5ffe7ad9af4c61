# attn_top clock padding at the roots

# Pad each clock at its root up to its goal
# The goal is sign-off's mean register arrival of release 1.3 at the slow and fast corner, plus
# what this stage's estimate read over sign-off's figures. Buffers are added one by one between the
# root and the tree while each brings the corner further from its goal nearer to it. Each step tries
# every cell of the list, beside the tree's root or halfway along the wire to it, within the rows.
# hclk's halfway point lies over a tile, so its pads stand at the spine's edge. The corners
# cannot all meet their goals at once, because this tree's slow and fast arrivals stand in another
# ratio than 1.3's. The padding is measured on the tree as built, so it follows the tiles' insertion
# delay.
proc inside_rows {block place} {
    # Move a place into the span of the rows, which cover the spine alone
    set low_x {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$low_x eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low_x low_y high_x high_y
        }
        set low_x [expr {min($low_x, [$box xMin])}]
        set low_y [expr {min($low_y, [$box yMin])}]
        set high_x [expr {max($high_x, [$box xMax])}]
        set high_y [expr {max($high_y, [$box yMax])}]
    }
    lassign $place x y
    list [expr {min(max($x, $low_x), $high_x)}] [expr {min(max($y, $low_y), $high_y)}]
}

set pad_masters [lmap cell $::env(CLOCK_PAD_CELLS) { $db findMaster $cell }]
foreach {clock goals} $::env(CLOCK_ARRIVAL_GOAL) {
    set offset [dict get $::env(CLOCK_ARRIVAL_ESTIMATE_OFFSET) $clock]
    set goal_slow [expr {[dict get $goals slow] + [dict get $offset slow]}]
    set goal_fast [expr {[dict get $goals fast] + [dict get $offset fast]}]

    # Find the root net: the clock buffer's output at clk, the port's net at hclk
    set root_buffer [$block findInst pin_buffer_$clock]
    if {$root_buffer ne "NULL"} {
        set root [[$root_buffer findITerm Y] getNet]
    } else {
        set root [[$block findBTerm $clock] getNet]
    }
    set tree_loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} { lappend tree_loads $iterm }
    }
    set root_place [[[lindex $tree_loads 0] getInst] getLocation]
    set source [net_driver_location $root]
    set halfway [list [expr {([lindex $source 0] + [lindex $root_place 0]) / 2}] \
        [expr {([lindex $source 1] + [lindex $root_place 1]) / 2}]]
    set places [list $root_place [inside_rows $block $halfway]]

    set slow [mean_clock_arrival $clock slow]
    set fast [mean_clock_arrival $clock fast]
    set miss [expr {max(abs($slow - $goal_slow), abs($fast - $goal_fast))}]
    set added 0
    set feed $root
    while {$slow < $goal_slow && $added < [dict get $::env(CLOCK_PADS_MAX) $clock]} {
        # Try each cell in each place, and keep the one that leaves the worse corner nearest its goal
        set best ""
        foreach master $pad_masters {
            foreach place $places {
                set pad [odb::dbInst_create $block $master "clock_pad_${clock}_$added"]
                set output [odb::dbNet_create $block "clock_pad_${clock}_${added}_out"]
                $output setSigType CLOCK
                [$pad findITerm A] connect $feed
                [$pad findITerm Y] connect $output
                foreach iterm $tree_loads {
                    $iterm disconnect
                    $iterm connect $output
                }
                move_buffer $pad $place
                estimate_parasitics -placement
                set new_slow [mean_clock_arrival $clock slow]
                set new_fast [mean_clock_arrival $clock fast]
                set new_miss [expr {max(abs($new_slow - $goal_slow), abs($new_fast - $goal_fast))}]
                if {$best eq "" || $new_miss < [lindex $best 0]} {
                    set best [list $new_miss $master $place $new_slow $new_fast]
                }
                foreach iterm $tree_loads {
                    $iterm disconnect
                    $iterm connect $feed
                }
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $output
            }
        }
        if {[lindex $best 0] >= $miss} break

        # Put the best pad in
        lassign $best miss master place slow fast
        set pad [odb::dbInst_create $block $master "clock_pad_${clock}_$added"]
        set output [odb::dbNet_create $block "clock_pad_${clock}_${added}_out"]
        $output setSigType CLOCK
        [$pad findITerm A] connect $feed
        [$pad findITerm Y] connect $output
        foreach iterm $tree_loads {
            $iterm disconnect
            $iterm connect $output
        }
        move_buffer $pad $place
        $pad setDoNotTouch 1
        set feed $output
        puts [format "clock padding: %s %s, mean %.1f ps slow and %.1f ps fast" $clock [$master getName] $slow $fast]
        incr added
    }

    # Move the root of a tree fed straight from its port to the mouth of the port's channel
    # hclk's pin faces a plain channel, so the tree builder's root stood about 147 um from it, at the
    # middle of the tree, and the timing model showed that wire only as a lumped pin load. At the
    # channel's east end the port's wire is as short as the channel allows, and the root drives the
    # rest. Detailed placement legalizes it.
    if {$root_buffer eq "NULL" && $clock in $::env(CLOCK_ROOT_AT_MOUTH)} {
        set pin_box [[$block findBTerm $clock] getBBox]
        set mouth [inside_rows $block [list [$pin_box xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
        set tree_root [[lindex $tree_loads 0] getInst]
        move_buffer $tree_root $mouth
        estimate_parasitics -placement
        set slow [mean_clock_arrival $clock slow]
        set fast [mean_clock_arrival $clock fast]
        set miss [expr {max(abs($slow - $goal_slow), abs($fast - $goal_fast))}]
        puts [format "clock padding: %s root %s moved to the channel's mouth at %.3f %.3f, %.1f ps slow and %.1f ps fast" \
            $clock [$tree_root getName] [ord::dbu_to_microns [lindex $mouth 0]] [ord::dbu_to_microns [lindex $mouth 1]] \
            $slow $fast]
    }

    # Size the tree's root for the rest
    # A pad moves hclk's small tree by about 28 ps in sign-off, more than its window allows, so that
    # tree takes no pad and its root buffer is tried in each size of the list instead.
    set tree_root [[lindex $tree_loads 0] getInst]
    if {[string match BUF* [[$tree_root getMaster] getName]]} {
        set best [list $miss [$tree_root getMaster]]
        foreach master $pad_masters {
            $tree_root swapMaster $master
            estimate_parasitics -placement
            set new_miss [expr {max(abs([mean_clock_arrival $clock slow] - $goal_slow),
                abs([mean_clock_arrival $clock fast] - $goal_fast))}]
            if {$new_miss < [lindex $best 0]} { set best [list $new_miss $master] }
        }
        $tree_root swapMaster [lindex $best 1]
        estimate_parasitics -placement
        set slow [mean_clock_arrival $clock slow]
        set fast [mean_clock_arrival $clock fast]
        puts [format "clock padding: %s root %s as %s" $clock [$tree_root getName] [[lindex $best 1] getName]]
    }

    estimate_parasitics -placement
    puts [format "clock padding: %s padded by %d cells to %.1f ps slow and %.1f ps fast, goal %.1f and %.1f" \
        $clock $added $slow $fast $goal_slow $goal_fast]
}
