# Placement figures

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(REPORTS_DIR)/3_figures.rpt

# Count the cells by kind
set kinds {cells 0 flops 0 clock_gates 0 buffers 0 taps 0 slvt 0 lvt 0 rvt 0}
set area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[string match TAPCELL* $name]} {
        dict incr kinds taps
        set tap_area [expr {$tap_area + $size}]
        continue
    }
    dict incr kinds cells
    set area [expr {$area + $size}]
    if {[regexp {^(SDF|DFF)} $name]} { dict incr kinds flops }
    if {[string match ICG* $name]} { dict incr kinds clock_gates }
    if {[regexp {^(BUF|HB)} $name]} { dict incr kinds buffers }
    switch -regexp -- $name {
        {_SL$} { dict incr kinds slvt }
        {_L$} { dict incr kinds lvt }
        {_R$} { dict incr kinds rvt }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# Write the figures
set handle [open $out w]
dict for {kind count} $kinds { puts $handle [format "%-22s %d" $kind $count] }
puts $handle [format "%-22s %.1f" slvt_share_pct [expr {100.0 * [dict get $kinds slvt] / [dict get $kinds cells]}]]
puts $handle [format "%-22s %.1f" cell_area_um2 $area]
puts $handle [format "%-22s %.2f x %.2f" core_um [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
puts $handle [format "%-22s %.1f" utilization_pct [expr {100 * $area / $core_area}]]
puts $handle [format "%-22s %.1f" with_taps_pct [expr {100 * ($area + $tap_area) / $core_area}]]
foreach {side label} {max setup min hold} {
    puts $handle [format "%-22s %.1f" ${label}_wns_ps [sta::worst_slack -$side]]
    puts $handle [format "%-22s %.1f" ${label}_tns_ps [sta::total_negative_slack -$side]]
}
close $handle
puts "place figures: [string map {\n "; "} [string trim [read [set handle [open $out]]]]]"
close $handle

# Report the worst paths
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 > $::env(REPORTS_DIR)/3_worst_setup.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 50 -digits 1 \
    >> $::env(REPORTS_DIR)/3_worst_setup.rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 20 -digits 1 \
    > $::env(REPORTS_DIR)/3_worst_hold.rpt
