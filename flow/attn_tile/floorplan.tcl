# attn_tile pins and weight unit fence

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

# Give each logic cell the group of most of its neighbours
# Synthesis names no logic cell, so the logic follows the registers it connects to, one level a
# round, and the weight unit takes its own logic and none of element 15's. Nets of more than 16
# pins (clock, scan enable, resets, beat selects) carry no vote. A cell with a tie, such as the
# result select that joins every element, stays free.
set owner [dict create]
dict for {group insts} $members { foreach inst $insts { dict set owner $inst $group } }
set free {}
foreach inst [$block getInsts] {
    if {[dict exists $owner $inst]} continue
    if {[regexp {^(DFF|SDF|ICG|TAPCELL)} [[$inst getMaster] getName]]} continue
    lappend free $inst
}
while 1 {
    set found {}
    set rest {}
    foreach inst $free {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[dict exists $owner $cell]} { dict incr votes [dict get $owner $cell] }
            }
        }
        set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
        if {[llength $ranked] == 2 || ([llength $ranked] > 2 && [lindex $ranked 1] > [lindex $ranked 3])} {
            lappend found $inst [lindex $ranked 0]
        } else {
            lappend rest $inst
        }
    }
    if {![llength $found]} break
    foreach {inst group} $found {
        dict set owner $inst $group
        dict lappend members $group $inst
    }
    set free $rest
}
puts "regions: [llength $free] logic cells left free"

# Fence the weight unit beside the value and result pins
# The elements are left to the placer, which keeps the chain roughly in order. Fenced as a
# serpentine of four rows of four, their result words (16 times 128 bits into the result select
# at the east edge) and the chain hops crossed every column boundary, and global routing
# overflowed by 33,000 tracks. The fence only steers global placement and is removed after it,
# so that repair and clock tree cells can go anywhere.
set core [$block getCoreArea]
set x1 [expr {double([$core xMax]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]

proc cell_area {block insts} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Size the box at the tile's own density over the lower half of the east edge
set density [expr {[cell_area $block [$block getInsts]] / double([$core dx]) / [$core dy] * $dbu * $dbu}]
set weight [dict get $members weight]
set height [expr {($y1 - $y0) / 2}]
set width [expr {[cell_area $block $weight] / $density / $height}]
set region [odb::dbRegion_create $block weight_unit]
odb::dbBox_create $region [expr {int(round(($x1 - $width) * $dbu))}] [expr {int(round($y0 * $dbu))}] \
    [expr {int(round($x1 * $dbu))}] [expr {int(round(($y0 + $height) * $dbu))}]
foreach inst $weight { $region addInst $inst }
puts [format "region weight_unit: %d cells in %.1f x %.1f um at %.0f%%" [llength $weight] $width $height \
    [expr {100 * $density}]]
