# attn_top stage figures

set block [ord::get_db_block]
set out $::env(REPORTS_DIR)/${stage}_figures.rpt
set figures {}

proc area_of {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc overlap {low_a high_a low_b high_b} {
    expr {max(0.0, min($high_a, $high_b) - max($low_a, $low_b))}
}

# Count the standard cells by kind
# Spare cells are counted apart and kept out of every other figure, area included.
set kinds {cells 0 flops 0 clock_gates 0 buffers 0 clock_buffers 0 hold_buffers 0 taps 0 fillers 0 slvt 0 lvt 0 rvt 0 spares 0 spare_flops 0}
set cell_area 0.0
set spare_area 0.0
set sram_area 0.0
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        if {$name eq "attn_tile"} {
            lappend tiles [$inst getBBox]
        } else {
            lappend srams [$inst getBBox]
            set sram_area [expr {$sram_area + [area_of $master]}]
        }
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr kinds taps
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        dict incr kinds fillers
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        dict incr kinds spares
        if {[$master isSequential]} { dict incr kinds spare_flops }
        set spare_area [expr {$spare_area + [area_of $master]}]
        continue
    }
    dict incr kinds cells
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[string match hold* [$inst getName]]} { dict incr kinds hold_buffers }
    set output [$inst getFirstOutput]
    if {[regexp {^(BUF|HB)} $name] && $output ne "NULL" && [$output getNet] ne "NULL" &&
            [[$output getNet] getSigType] eq "CLOCK"} {
        dict incr kinds clock_buffers
    }
    if {[regexp {^(SDF|DFF)} $name]} { dict incr kinds flops }
    if {[string match ICG* $name]} { dict incr kinds clock_gates }
    if {[regexp {^(BUF|HB)} $name]} { dict incr kinds buffers }
    switch -regexp -- $name {
        {_SL$} { dict incr kinds slvt }
        {_L$} { dict incr kinds lvt }
        {_R$} { dict incr kinds rvt }
    }
}
dict for {kind count} $kinds { lappend figures $kind $count }
lappend figures slvt_share_pct [format %.1f [expr {100.0 * [dict get $kinds slvt] / [dict get $kinds cells]}]]
lappend figures cell_area_um2 [format %.1f $cell_area]
lappend figures spare_area_um2 [format %.1f $spare_area]
lappend figures cell_area_with_spares_um2 [format %.1f [expr {$cell_area + $spare_area}]]

# Count the hold buffers by the pin that each chain ends at
source [file join [file dirname [info script]] hold_chains.tcl]
dict for {cause count} [hold_buffer_causes $block] { lappend figures hold_$cause $count }

# Measure the spine between the tile columns
# Utilization counts the standard cells and the SRAM footprints over the spine.
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set spine_left [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $tiles { expr {[$box xMax] < [$die dx] / 2 ? [$box xMax] : 0} }]]]
set spine_right [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $tiles { expr {[$box xMin] > [$die dx] / 2 ? [$box xMin] : [$die dx]} }]]]
set spine_area [expr {($spine_right - $spine_left) * $die_height}]
lappend figures die_um [format "%.3f x %.3f" [ord::dbu_to_microns [$die dx]] $die_height]
lappend figures spine_um [format "%.3f x %.3f" [expr {$spine_right - $spine_left}] $die_height]
lappend figures spine_utilization_pct [format %.1f [expr {100 * ($cell_area + $spare_area + $sram_area) / $spine_area}]]

# Report setup and hold by capturing clock
foreach {side scene label} {max slow setup min fast hold} {
    foreach clock {clk hclk} {
        set worst ""
        set total 0.0
        set failing 0
        foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                -endpoint_path_count 1 -to [get_clocks $clock]] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        lappend figures ${label}_wns_${clock}_ps [format %.1f $worst]
        lappend figures ${label}_tns_${clock}_ps [format %.1f $total]
        lappend figures ${label}_failing_${clock} $failing
    }
}

# Measure strip densities
# Each part of the spine is cut along the SRAM grid, and its cell area is taken over its row area.
set xs [lsort -real -unique [concat {*}[lmap box $srams { list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] }]]]
set ys [lsort -real -unique [concat {*}[lmap box $srams { list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] }]]]
lassign $xs column_1 column_2 column_2_end column_3 column_3_end column_4_end
lassign $ys row_0 row_0_end row_1 row_1_end row_2 row_2_end
set parts [list \
    "west strip, south row" $spine_left $column_1 $row_0 $row_0_end \
    "west strip, middle row" $spine_left $column_1 $row_1 $row_1_end \
    "west strip, north row" $spine_left $column_1 $row_2 $row_2_end \
    "central strip, south row" $column_2_end $column_3 $row_0 $row_0_end \
    "central island" $column_2 $column_3_end $row_1 $row_1_end \
    "central strip, north row" $column_2_end $column_3 $row_2 $row_2_end \
    "east strip, south row" $column_4_end $spine_right $row_0 $row_0_end \
    "east strip, middle row" $column_4_end $spine_right $row_1 $row_1_end \
    "east strip, north row" $column_4_end $spine_right $row_2 $row_2_end \
    "south band" $spine_left $spine_right 0 $row_0 \
    "south gap" $spine_left $spine_right $row_0_end $row_1 \
    "north gap" $spine_left $spine_right $row_1_end $row_2 \
    "north band" $spine_left $spine_right $row_2_end $die_height]
set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] { ord::dbu_to_microns $value }
}]
set centres {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    lappend centres [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [area_of $master]]
}
set densities {}
foreach {part x0 x1 y0 y1} $parts {
    set row_area 0.0
    foreach row $rows {
        lassign $row low_x high_x low_y high_y
        set row_area [expr {$row_area + [overlap $x0 $x1 $low_x $high_x] * [overlap $y0 $y1 $low_y $high_y]}]
    }
    set area 0.0
    foreach centre $centres {
        lassign $centre x y size
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set area [expr {$area + $size}] }
    }
    lappend densities [format "%-26s %6.1f x %6.1f um  rows %8.1f um2  cells %8.1f um2  density %5.1f%%" \
        $part [expr {$x1 - $x0}] [expr {$y1 - $y0}] $row_area $area [expr {$row_area > 0 ? 100 * $area / $row_area : 0}]]
}

# Write the figures
set handle [open $out w]
foreach {name value} $figures { puts $handle [format "%-26s %s" $name $value] }
puts $handle ""
puts $handle [join $densities \n]
close $handle
foreach {name value} $figures { puts [format "$stage figures: %-26s %s" $name $value] }
foreach line $densities { puts "$stage figures: $line" }

# Report the worst paths of each clock
set setup_report $::env(REPORTS_DIR)/${stage}_setup_paths.rpt
report_checks -path_delay max -scenes slow -to [get_clocks clk] -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $setup_report
report_checks -path_delay max -scenes slow -to [get_clocks hclk] -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $setup_report
report_checks -path_delay max -scenes slow -format end -group_path_count 50 -digits 1 >> $setup_report
report_checks -path_delay min -scenes fast -format end -group_path_count 20 -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_hold_paths.rpt

# Report the built tree at each corner
if {$stage ne "3"} {
    set clock_report $::env(REPORTS_DIR)/${stage}_clock_tree.rpt
    file delete $clock_report
    foreach scene {slow fast} {
        report_clock_skew -scenes $scene -digits 1 >> $clock_report
        report_clock_latency -scenes $scene -digits 1 >> $clock_report
        report_clock_latency -scenes $scene -include_internal_latency -digits 1 >> $clock_report
    }
}
