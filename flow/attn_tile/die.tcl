# Tile outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, each flop at the size of its scan flop
set area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Fix the outline of the tile column
# The outline was sized at RTL freeze for 68% of the scan netlist and is now fixed, because the top
# and the die place the tile by it. The core keeps four rows of margin on every side for the end
# caps and the pin access.
set row 0.27
set site 0.054
set margin [expr {4 * $row}]
set height $::env(TILE_HEIGHT)
set width $::env(TILE_WIDTH)
set rows [expr {int(($height - 2 * $margin) / $row)}]
set core_height [expr {$rows * $row}]
set core_width [expr {$width - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "die: %.0f um2 of cells with %d scan flops, core %.2f x %.2f um, utilization %.1f%%" \
    $area $flops $core_width $core_height [expr {100 * $area / ($core_width * $core_height)}]]
puts "die: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
