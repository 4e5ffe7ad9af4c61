# attn_top spare cell list

set block [ord::get_db_block]
set out [file join $::env(REPORTS_DIR) ${stage}_spares.rpt]
set units {}
foreach {unit clock} $::env(SPARE_UNITS) { dict set units [string trimleft $unit u_] [list $unit $clock] }

# List every spare cell with its place
set rows {}
set counts {}
set spans {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    regexp {^spare_(.+?)_(?:tie_)?\d+$} $name -> group
    lassign [dict get $units $group] unit clock
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    set role [expr {[[$inst getMaster] isSequential] ? "flop on $clock" : ([string match TIE* $master] ? "tie low" : "gate")}]
    lappend rows [format "%-28s %-22s %9.3f %9.3f  %-4s %-12s %s" $name $master $x $y [$inst getOrient] $unit $role]
    dict incr counts "$unit $master"
    dict lappend spans $unit [list $x $y [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Write the list, with a count by unit and cell
set handle [open $out w]
puts $handle [format "%-28s %-22s %9s %9s  %-4s %-12s %s" cell master "x (um)" "y (um)" side unit role]
foreach row [lsort -dictionary $rows] { puts $handle $row }
puts $handle ""
dict for {unit boxes} $spans {
    set low_x [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set low_y [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set high_x [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set high_y [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    puts $handle [format "%-12s %3d cells within %.3f %.3f to %.3f %.3f um" $unit [llength $boxes] $low_x $low_y $high_x $high_y]
}
puts $handle ""
foreach key [lsort [dict keys $counts]] { puts $handle [format "%-36s %3d" $key [dict get $counts $key]] }
close $handle
puts "spare report: [llength $rows] spare cells listed in $out"
