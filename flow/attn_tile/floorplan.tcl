# attn_tile pins and element regions

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set top [expr {double([$die yMax]) / $dbu}]
set middle [expr {$top / 2}]

proc port_names {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return $names
}

# Put every pin on the east edge, which faces the spine
# The key port sits on the upper half beside element 0. The value port, the result port and the
# scale, which feed the weight unit and element 15, sit on the lower half.
set key_pins [port_names $block key_*]
set lower_pins [concat [port_names $block value_*] [port_names $block result_*] \
    [port_names $block scale*] [port_names $block drain_start]]
set_io_pin_constraint -pin_names $key_pins -region right:[expr {$middle + 1}]-[expr {$top - 1}]
set_io_pin_constraint -pin_names $lower_pins -region right:1-[expr {$middle - 1}]
set_io_pin_constraint -pin_names {clk rst_n scan_en} -region right:[expr {$middle - 1}]-[expr {$middle + 1}]

# Put each chain's scan pins beside its quarter of the tile
set chains [llength [port_names $block scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set high [expr {$top - $chain * $top / $chains}]
    set low [expr {$high - $top / $chains}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        -region right:[expr {$low + 1}]-[expr {$high - 1}]
}

# Place the pins on M4, below the M6 supply straps
place_pins -hor_layers M4 -ver_layers M5

# Sort the named registers by the element they belong to
# Synthesis keeps the names of registers and clock gates only, with the brackets escaped.
# Stage k of a key byte feeds element k + 1 and stage k of a value byte element 14 - k, so each
# stage of the skew triangles goes with the element that it leads to.
set elements 16
set members [dict create weight {}]
for {set element 0} {$element < $elements} {incr element} { dict set members $element {} }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_element\\?\[(\d+)\\?\]\.} $name -> element]} {
        dict lappend members $element $inst
    } elseif {[regexp {^u_key_skew\.g_byte\\?\[\d+\\?\]\.g_delay\.stage\\?\[(\d+)\\?\]} $name -> stage]} {
        dict lappend members [expr {$stage + 1}] $inst
    } elseif {[regexp {^u_value_skew\.g_byte\\?\[\d+\\?\]\.g_delay\.stage\\?\[(\d+)\\?\]} $name -> stage]} {
        dict lappend members [expr {$elements - 2 - $stage}] $inst
    } elseif {[string match u_weight.* $name]} {
        dict lappend members weight $inst
    }
}

# Lay the chain as a serpentine of four rows of four elements
# Row 0 runs west from element 0, row 1 back east, row 2 west and row 3 east, so element 0 and
# element 15 both stand at the east edge. The weight unit takes the east end of the bottom row,
# beside element 15, in a box as wide as its registers need at the elements' density. The rest of
# the east strip is left to the port registers and the result select.
# The placer keeps every other cell out of a region, and synthesis names registers only, so each
# region holds just its registers, and the logic between them is placed around it.
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set per_element [expr {double([llength [concat {*}[dict values [dict remove $members weight]]]]) / $elements}]
set ratio [expr {[llength [dict get $members weight]] / $per_element}]
set strip [expr {($x1 - $x0) * $ratio / (4 + $ratio)}]
set column [expr {($x1 - $x0 - $strip) / 4}]
set row_height [expr {($y1 - $y0) / 4}]

proc add_region {block name cell insts} {
    # Fence the registers in a box at the middle of their cell, as wide as they need at 50%
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    lassign $cell low_x low_y high_x high_y
    set width [expr {min($high_x - $low_x, $area / 0.5 / ($high_y - $low_y))}]
    set middle [expr {($low_x + $high_x) / 2}]
    set box [list [expr {$middle - $width / 2}] $low_y [expr {$middle + $width / 2}] $high_y]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box { expr {int(round($value * $dbu))} }] low_x low_y high_x high_y
    odb::dbBox_create $region $low_x $low_y $high_x $high_y
    foreach inst $insts { $region addInst $inst }
    puts [format "region %s: %d registers in %.1f x %.1f um" $name [llength $insts] \
        [expr {double($high_x - $low_x) / $dbu}] [expr {double($high_y - $low_y) / $dbu}]]
}

for {set element 0} {$element < $elements} {incr element} {
    set row [expr {$element / 4}]
    set from_east [expr {$row % 2 ? 3 - $element % 4 : $element % 4}]
    set high_x [expr {$x1 - $strip - $from_east * $column}]
    set high_y [expr {$y1 - $row * $row_height}]
    add_region $block element_$element \
        [list [expr {$high_x - $column}] [expr {$high_y - $row_height}] $high_x $high_y] \
        [dict get $members $element]
}
add_region $block weight_unit [list [expr {$x1 - $strip}] $y0 $x1 [expr {$y0 + $row_height}]] \
    [dict get $members weight]
