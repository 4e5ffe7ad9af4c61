# attn_top spare cell list

set block [ord::get_db_block]
set out [file join $::env(REPORTS_DIR) ${stage}_spares.rpt]
set units {}
foreach {unit clock} $::env(SPARE_UNITS) { dict set units [string trimleft $unit u_] [list $unit $clock] }

# List every spare cell with its place
set rows {}
set counts {}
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
}

# Write the list, with a count by unit and cell
set handle [open $out w]
puts $handle [format "%-28s %-22s %9s %9s  %-4s %-12s %s" cell master "x (um)" "y (um)" side unit role]
foreach row [lsort $rows] { puts $handle $row }
puts $handle ""
foreach key [lsort [dict keys $counts]] { puts $handle [format "%-36s %3d" $key [dict get $counts $key]] }
close $handle
puts "spare report: [llength $rows] spare cells listed in $out"
