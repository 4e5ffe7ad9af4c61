# Stage figures

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [file join $::env(REPORTS_DIR) ${stage}_figures.rpt]

# Count the cells by kind
set kinds {cells 0 flops 0 clock_gates 0 buffers 0 clock_buffers 0 taps 0 fillers 0 slvt 0 lvt 0 rvt 0}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        dict incr kinds taps
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        dict incr kinds fillers
        continue
    }
    dict incr kinds cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(SDF|DFF)} $name]} { dict incr kinds flops }
    if {[string match ICG* $name]} { dict incr kinds clock_gates }
    if {[regexp {^(BUF|HB)} $name]} {
        dict incr kinds buffers
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} { dict incr kinds clock_buffers }
    }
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
puts $handle [format "%-22s %.1f" utilization_pct [expr {100 * $area / $core_area}]]
puts $handle [format "%-22s %.1f" setup_wns_ps [sta::worst_slack -max -scene slow]]
puts $handle [format "%-22s %.1f" setup_tns_ps [sta::total_negative_slack -max -scene slow]]
puts $handle [format "%-22s %.1f" hold_wns_ps [sta::worst_slack -min -scene fast]]
puts $handle [format "%-22s %.1f" hold_tns_ps [sta::total_negative_slack -min -scene fast]]
close $handle
puts "$stage figures: [string map {\n "; "} [string trim [read [set handle [open $out]]]]]"
close $handle

# Report the clock tree and the worst paths
set clock_report [file join $::env(REPORTS_DIR) ${stage}_skew.rpt]
file delete $clock_report
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1 >> $clock_report
    report_clock_latency -scenes $scene -digits 1 >> $clock_report
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 > [file join $::env(REPORTS_DIR) ${stage}_setup_paths.rpt]
report_checks -path_delay max -scenes slow -format end -group_path_count 50 -digits 1 \
    >> [file join $::env(REPORTS_DIR) ${stage}_setup_paths.rpt]
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 \
    > [file join $::env(REPORTS_DIR) ${stage}_hold_paths.rpt]
report_checks -path_delay min -scenes fast -format end -group_path_count 20 -digits 1 \
    >> [file join $::env(REPORTS_DIR) ${stage}_hold_paths.rpt]
