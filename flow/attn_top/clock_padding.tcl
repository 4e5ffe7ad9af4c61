# attn_top clock padding at the roots

# Pad each clock at its root up to its goal
# The goal is sign-off's mean register arrival of release 1.3 at the slow and fast corner, plus
# what this stage's estimate reads over the extracted wires. Buffers are added one by one between
# the root and the tree while the slow corner is short of the goal by more than half the window.
# Each step takes the first cell, from the end of the list, that keeps both corners within the
# window. The padding is measured on the tree as built, so it follows the tiles' insertion delay.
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
    set place [[[lindex $tree_loads 0] getInst] getLocation]

    set slow [mean_clock_arrival $clock slow]
    set fast [mean_clock_arrival $clock fast]
    set added 0
    set feed $root
    while {$goal_slow - $slow > [expr {$::env(CLOCK_ARRIVAL_WINDOW) / 2.0}]} {
        set taken ""
        foreach master [lreverse $pad_masters] {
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
            if {$new_slow <= $goal_slow + $::env(CLOCK_ARRIVAL_WINDOW) / 2.0 &&
                    $new_fast <= $goal_fast + $::env(CLOCK_ARRIVAL_WINDOW) / 2.0} {
                set taken $pad
                break
            }
            foreach iterm $tree_loads {
                $iterm disconnect
                $iterm connect $feed
            }
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output
        }
        if {$taken eq ""} break
        $taken setDoNotTouch 1
        set feed [[$taken findITerm Y] getNet]
        set slow $new_slow
        set fast $new_fast
        puts [format "clock padding: %s %s, mean %.1f ps slow and %.1f ps fast" $clock [[$taken getMaster] getName] $slow $fast]
        incr added
    }
    estimate_parasitics -placement
    puts [format "clock padding: %s padded by %d cells to %.1f ps slow and %.1f ps fast, goal %.1f and %.1f" \
        $clock $added $slow $fast $goal_slow $goal_fast]
}
