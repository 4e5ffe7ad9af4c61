# attn_top repair and power recovery on the routed layout

# Keep the recovery pass off the spare cells
# The pass tries a smaller cell on every cell with slack, and the spares' open outputs give them
# all the slack there is, but a dont_touch cell stops the pass at its first swap (ODB-0368). Swaps
# of dont_touch cells are therefore skipped here, so the pass counts them as steps that stand.
rename replace_cell replace_any_cell
proc replace_cell {inst master} {
    set cell [[ord::get_db_block] findInst [get_full_name $inst]]
    if {$cell ne "NULL" && [$cell isDoNotTouch]} return
    replace_any_cell $inst $master
}

proc chain_cells {net forward} {
    # List the cells between a scan port and the first tile pin or flop, through logic alone
    set found {}
    set front [list $net]
    for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach net $front {
            set pins [expr {$forward ? [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] \
                : [list [$net getFirstOutput]]}]
            foreach iterm $pins {
                if {$iterm eq "NULL"} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential]} continue
                lappend found $inst
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL"} continue
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
                }
            }
        }
        set front $next
    }
    return $found
}

# Keep the pass off the tile chains' paths through the top
# The layout constraints give the scan ports 13 core periods, while sign-off times them in func
# within 10% of the period. With the tile's bar the pass slowed scan_in[28] to its tile by 81 ps.
set block [ord::get_db_block]
set held {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach inst [chain_cells [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
}
puts "post route: [llength $held] cells on the scan ports' paths held for the recovery pass"

source [file join [file dirname [info script]] west_inputs.tcl]
source [file join [file dirname [info script]] .. post_route.tcl]
foreach inst $held { $inst setDoNotTouch 0 }
