# attn_top clock tree taps

proc pin_arrival {pin {scene slow}} {
    # Return the clock arrival at a pin, midway between early and late
    with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
    if {![regexp {\((h?clk) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
        error "clock taps: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc arrivals {pins} {
    # Return the mean arrival over pins at the slow and the fast corner
    estimate_parasitics -placement
    set result {}
    foreach scene {slow fast} {
        set total 0.0
        foreach pin $pins { set total [expr {$total + [pin_arrival $pin $scene]}] }
        lappend result [expr {$total / [llength $pins]}]
    }
    return $result
}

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

proc feeds_above {buffer top} {
    # List the nets from a buffer's input up through buffers to the net named top
    set feeds [list [[$buffer findITerm A] getNet]]
    while {[[lindex $feeds end] getName] ne $top} {
        set driver [[lindex $feeds end] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        lappend feeds [[[$driver getInst] findITerm A] getNet]
    }
    return $feeds
}

proc net_driver_location {net} {
    # Return the place of a net's driver, or of its port
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { return [[$driver getInst] getLocation] }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

proc source_registers {iterm depth} {
    # List the registers that reach an input pin through logic alone
    set found {}
    set front [list [$iterm getNet]]
    set seen {}
    for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                lappend found $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend next [$input getNet] }
            }
        }
        set front $next
    }
    return $found
}

proc move_buffer {buffer location} {
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}
