# attn_top early clock for the stream's data registers

proc data_registers {net depth} {
    # List the registers whose data input a net reaches through at most depth cells
    set found {}
    set front [list $net]
    for {set level 0} {$level <= $depth && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
    return $found
}

# Find the registers that take the stream's data
# A data input reaches its register through the boundary buffer and the enable's mux. The valid,
# last and ready registers are not reached from a data input, so they stay at the mean.
set registers {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match $::env(PORT_DATA_INPUTS) $port] || [$bterm getNet] eq "NULL"} continue
    foreach register [data_registers [$bterm getNet] 3] { dict set registers [$register getName] $register }
}

# Group them by leaf buffer
set groups {}
dict for {name register} $registers {
    set leaf [[$register findITerm CLK] getNet]
    dict lappend groups [$leaf getName] $register
}
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
set lead $::env(PORT_CLOCK_LEAD)
set goal_slow [expr {$mean_slow - [dict get $lead slow]}]
set goal_fast [expr {$mean_fast - [dict get $lead fast]}]
set limit $::env(PORT_SKEW_LIMIT)
puts [format "port clocks: %d data registers on %d leaves, mean %.1f and %.1f ps, goal %.1f and %.1f ps" \
    [dict size $registers] [dict size $groups] $mean_slow $mean_fast $goal_slow $goal_fast]

# Clock each leaf's data registers from an earlier net
# The data registers of each leaf get a buffer of their own beside them, fed from the leaf's input
# or the net above it, in each size of the list. Moving a whole leaf up one level came out too early
# for the port-skew limit and left those registers at the mean. The choice closest to the goal
# that keeps every moved register within the limit of the mean at both corners is kept. A leaf
# left without loads is removed.
set masters [lmap cell $::env(PORT_CLOCK_CELLS) { $db findMaster $cell }]
set root_name [[[[$block findInst pin_buffer_clk] findITerm Y] getNet] getName]
set index 0
dict for {leaf_name members} $groups {
    set leaf [$block findNet $leaf_name]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaf_buffer [$driver getInst]
    set feeds [lrange [feeds_above $leaf_buffer $root_name] 0 1]
    set pins [lmap register $members { get_pins [$register getName]/CLK }]

    set buffer [odb::dbInst_create $block [lindex $masters 0] "port_clock_buffer_$index"]
    set output [odb::dbNet_create $block "port_clock_$index"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    set xs {}
    set ys {}
    foreach register $members {
        set clock_pin [$register findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $output
        lassign [$register getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    move_buffer $buffer [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    incr index

    set best ""
    foreach feed $feeds {
        foreach master $masters {
            $buffer swapMaster $master
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $feed
            estimate_parasitics -placement
            set slow_times [lmap pin $pins { pin_arrival $pin slow }]
            set fast_times [lmap pin $pins { pin_arrival $pin fast }]
            set slow [expr {[tcl::mathop::+ {*}$slow_times] / [llength $pins]}]
            set fast [expr {[tcl::mathop::+ {*}$fast_times] / [llength $pins]}]
            if {[tcl::mathfunc::min {*}$slow_times] < $mean_slow - $limit ||
                    [tcl::mathfunc::min {*}$fast_times] < $mean_fast - $limit} continue
            set miss [expr {abs($slow - $goal_slow) + abs($fast - $goal_fast)}]
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $feed $master $slow $fast] }
        }
    }
    if {$best eq ""} { set best [list 0 [lindex $feeds 0] [$leaf_buffer getMaster] 0 0] }
    lassign $best miss feed master slow fast
    $buffer swapMaster $master
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed

    # Remove the leaf if it clocks nothing else
    set left 0
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} { incr left }
    }
    if {$left == 0} {
        [$leaf_buffer findITerm A] disconnect
        odb::dbInst_destroy $leaf_buffer
        odb::dbNet_destroy $leaf
    }
    puts [format "port clocks: %-34s %3d registers, %d left, %-18s on %-34s %.1f and %.1f ps" $leaf_name \
        [llength $members] $left [$master getName] [$feed getName] $slow $fast]
}
estimate_parasitics -placement
