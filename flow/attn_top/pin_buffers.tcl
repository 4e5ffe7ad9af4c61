# attn_top pin buffers

proc south_inputs {block} {
    # List the input ports on the south edge, west to east
    set die_low [[$block getDieArea] yMin]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set box [$bterm getBBox]
        if {[$box yMin] != $die_low} continue
        lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
    }
    return [lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]
}

proc pin_x {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc compare_pin_x {first second} {
    return [expr {[pin_x $first] - [pin_x $second]}]
}

proc pin_buffer_of {bterm} {
    # Return the fixed buffer that a port drives alone, or NULL
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getITermCount] != 1} { return NULL }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![string match BUF* [[$inst getMaster] getName]]} {
        return NULL
    }
    return $inst
}

proc insert_pin_buffers {block ports data_master clock_master rows_used} {
    # Put one fixed buffer beside each port pin and move the port's loads behind it
    # The pins stand closer than a buffer is wide, so the buffers of neighbouring pins take the
    # lowest rows in turn. Each takes the free place nearest its pin in its row, or the nearest
    # place in another row if its own is full there, and stays between the buffers of the
    # neighbouring pins, so that the buffers keep the pins' order.
    set db [ord::get_db]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }

    # Take the lowest rows and what is fixed in them
    set rows [lrange [lsort -integer -index 1 [lmap row [$block getRows] {
        list $row [lindex [$row getOrigin] 1]
    }]] 0 [expr {$rows_used - 1}]]
    set site_width [[[lindex $rows 0 0] getSite] getWidth]
    set row_height [[[lindex $rows 0 0] getSite] getHeight]
    set band_top [expr {[lindex $rows end 1] + $row_height}]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
        set box [$inst getBBox]
        if {[$box yMin] >= $band_top} continue
        foreach entry $rows {
            set y [lindex $entry 1]
            if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    # Work from both ends of the edge toward its middle
    # The outermost pins stand at the ends of the rows, so their buffers can only move inward.
    set south [south_inputs $block]
    set middle [expr {([pin_x [lindex $south 0]] + [pin_x [lindex $south end]]) / 2}]
    set west {}
    set east {}
    foreach bterm [lsort -command compare_pin_x $ports] {
        if {[pin_x $bterm] <= $middle} { lappend west $bterm } else { lappend east $bterm }
    }

    # Find the buffered neighbours of every pin
    set worst 0
    set count 0
    foreach bterm [concat $west [lreverse $east]] {
        set port [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getITermCount] == 0} {
            error "pin buffers: $port drives nothing"
        }
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set low_x -1
        set high_x -1
        set side low
        foreach other $south {
            if {$other eq $bterm} { set side high; continue }
            set buffer [pin_buffer_of $other]
            if {$buffer eq "NULL"} continue
            set x [lindex [$buffer getLocation] 0]
            if {$side eq "low"} {
                set low_x [expr {max($low_x, $x)}]
            } elseif {$high_x < 0 || $x < $high_x} {
                set high_x $x
            }
        }

        # Choose the cell and the place with the shortest wire
        set turn [expr {[lsearch -exact $south $bterm] % [llength $rows]}]
        set master [expr {$port in $clock_ports ? $clock_master : $data_master}]
        set width [$master getWidth]
        set pin_box [[$master findMTerm A] getBBox]
        set offset_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set offset_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set best {}
        foreach entry [concat [lrange $rows $turn end] [lrange $rows 0 [expr {$turn - 1}]]] {
            lassign $entry row y
            set origin [lindex [$row getOrigin] 0]
            set row_end [[$row getBBox] xMax]
            set orient [$row getOrient]
            set lift [expr {$orient eq "R0" ? $offset_y : $row_height - $offset_y}]
            set start [expr {$origin + $site_width * round(double($pin_x - $offset_x - $origin) / $site_width)}]
            set busy [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
            for {set step 0} {$step < 400} {incr step} {
                set x [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
                if {$x < $origin || $x + $width > $row_end} continue
                if {$x <= $low_x || ($high_x >= 0 && $x >= $high_x)} continue
                set free 1
                foreach span $busy {
                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
                }
                if {!$free} continue
                set wire [expr {abs($x + $offset_x - $pin_x) + abs($y + $lift - $pin_y)}]
                if {$best eq "" || $wire < [lindex $best 0]} {
                    set best [list $wire $x $y $orient]
                }
                break
            }
            if {$best ne "" && abs([lindex $best 1] + $offset_x - $pin_x) <= $site_width * 20} break
        }
        if {$best eq ""} { error "pin buffers: no free place beside $port" }
        lassign $best wire x y orient

        # Place the buffer and hang the loads on its output
        set name "pin_buffer_[regsub -all {[\[\]]} $port _]"
        set name [string trimright $name _]
        set inst [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_out"]
        $output setSigType [$net getSigType]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $output
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        dict lappend taken $y [list $x [expr {$x + $width}]]

        set wire_um [ord::dbu_to_microns $wire]
        set worst [expr {max($worst, $wire_um)}]
        incr count
        puts [format "pin buffers: %-18s %-22s at %8.3f %7.3f, %.2f um from its pin" $port [$master getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $wire_um]
    }
    puts [format "pin buffers: %d buffers placed and fixed, at most %.2f um from their pins" $count $worst]
}
