# attn_top hold buffers by cause

proc hold_chain_ends {net seen} {
    # List the pins past a hold buffer's net, through further hold buffers
    upvar $seen visited
    set ends {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match hold* [$inst getName]]} {
            if {[dict exists $visited [$inst getName]]} continue
            dict set visited [$inst getName] 1
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} { lappend ends {*}[hold_chain_ends $output visited] }
            continue
        }
        lappend ends $iterm
    }
    foreach bterm [$net getBTerms] { lappend ends $bterm }
    return $ends
}

proc hold_chain_head {inst} {
    # Follow a hold buffer's input back through hold buffers to the net that feeds the chain
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 256} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc end_cause {end} {
    # Name the cause of a chain by the pin it ends at
    if {[catch {$end getInst} inst]} { return output_port }
    set master [$inst getMaster]
    set pin [[$end getMTerm] getName]
    if {[$master isBlock]} {
        if {[$master getName] eq "attn_tile"} { return tile_pin }
        return [expr {[string match wd_in* $pin] ? "sram_write_data" : "sram_control"}]
    }
    if {[$master isSequential]} {
        return [expr {$pin in {SI SE} ? "scan" : "register_data"}]
    }
    return logic
}

proc logic_ends {iterm} {
    # Follow a gate input forward through logic to the register, SRAM or tile pins it reaches
    set ends {}
    set front [list [$iterm getInst]]
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach inst $front {
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {[[$load getMTerm] getIoType] ne "INPUT"} continue
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [$master isSequential]} {
                        lappend ends $load
                    } else {
                        lappend next [$load getInst]
                    }
                }
                foreach bterm [[$output getNet] getBTerms] { lappend ends $bterm }
            }
        }
        set front $next
    }
    return $ends
}

proc fed_by_input {net} {
    # Tell whether an input port reaches a net through logic alone
    set front [list $net]
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            if {[$net getBTermCount] > 0} { return 1 }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[string match pin_buffer_* [$inst getName]]} { return 1 }
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
            }
        }
        set front $next
    }
    return 0
}

proc hold_buffer_causes {block} {
    # Count the hold buffers by the pin each chain ends at, and by whether an input port feeds it
    set causes {scan 0 sram_write_data 0 sram_control 0 input_port 0 register_data 0 tile_pin 0 logic 0 output_port 0}
    set heads {}
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set head [hold_chain_head $inst]
        dict lappend heads [$head getName] $inst
    }
    foreach {head members} $heads {
        set net [$block findNet $head]
        set visited {}
        set ends {}
        foreach inst $members {
            set input_net [[$inst findITerm A] getNet]
            if {[$input_net getName] ne $head} continue
            dict set visited [$inst getName] 1
            lappend ends {*}[hold_chain_ends [[$inst getFirstOutput] getNet] visited]
        }
        set cause logic
        set counts {}
        foreach end $ends {
            set cause [end_cause $end]
            if {$cause eq "logic"} {
                foreach inner [logic_ends $end] { dict incr counts [end_cause $inner] }
            } else {
                dict incr counts $cause
            }
        }
        set input [fed_by_input $net]
        foreach kind {scan sram_write_data sram_control tile_pin register_data output_port logic} {
            if {[dict exists $counts $kind]} { set cause $kind; break }
        }
        if {$input && $cause eq "register_data"} { set cause input_port }
        dict incr causes $cause [llength $members]
    }
    return $causes
}
