# attn_top scan stitch procedures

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

proc compare_y {dbu first second} {
    set a [[$first getBBox] yMin]
    set b [[$second getBBox] yMin]
    expr {$a < $b ? -1 : ($a > $b ? 1 : [[$first getBBox] xMin] - [[$second getBBox] xMin])}
}

proc restitch_chain {block dbu chain path} {
    # Connect a chain from its scan_in buffer through each flop's QN to the next SI and its scan_out buffer
    set head [$block findInst "pin_buffer_scan_in_$chain"]
    if {$head eq "NULL"} { error "scan restitch: no buffer at scan_in\[$chain\]" }
    set net [[$head findITerm Y] getNet]
    set length 0.0
    set previous {}
    foreach flop $path {
        lassign $flop x y inst
        [$inst findITerm SI] connect $net
        if {$previous ne ""} {
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous $flop
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            $qn connect $net
        }
    }
    set buffer [$block findInst "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {int([lindex $previous 0] * $dbu)}] [expr {int([lindex $previous 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $length
}
