# Scan stitch and region release after global placement

source [file join [file dirname [info script]] .. scan_stitch.tcl]

# Release the weight unit fence
# It steers global placement only. Left in place, it would keep the repair, hold and clock tree
# cells of the weight unit's nets out of the weight unit.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] { $region removeInst $inst }
    odb::dbRegion_destroy $region
    incr released
}
puts "regions: released $released"
