# Scan chain connection

proc connect_scan_chain {block db dbu chain path} {
    # Connect scan_in, then each flop's QN to the next SI
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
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

    # Drive scan_out from the last flop through a buffer
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$block findBTerm "scan_out\[$chain\]"] connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [expr {int([lindex $previous 0] * $dbu)}] [expr {int([lindex $previous 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $length
}
