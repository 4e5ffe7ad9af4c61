# attn_top spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the nets that every spare flop shares with its unit
# Spare flops take the ungated clock of their domain and the scan enable. The clk tree starts at
# the clock buffer beside the pin, and hclk at its port.
set clock_nets [dict create \
    clk [[[$block findInst pin_buffer_clk] findITerm Y] getNet] \
    hclk [[$block findBTerm hclk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach {name net} $clock_nets {
    if {$net eq "NULL"} { error "spare cells: no net on $name" }
}
set pin_buffer [$block findInst pin_buffer_scan_en]
if {$pin_buffer ne "NULL"} { set scan_enable [[$pin_buffer findITerm Y] getNet] }

# Place a group beside each unit
# The group is centred on the unit's cells as global placement left them, and laid out in a block
# a few rows high, which detailed placement then legalizes. A unit kept in a region takes its spares
# into that region.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set placed 0
set tie_nets {}
foreach {unit clock} $::env(SPARE_UNITS) {
    set xs {}
    set ys {}
    set group NULL
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[$inst getGroup] ne "NULL"} { set group [$inst getGroup] }
    }
    if {[llength $xs] == 0} { error "spare cells: no cells of $unit" }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # Make the cells in the order of the mix
    set cells {}
    foreach {cell count} $::env(SPARE_MIX) {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spare cells: no cell $cell" }
        for {set index 0} {$index < $count} {incr index} { lappend cells $master }
    }
    set unit_name [string trimleft $unit u_]
    set column 0
    set row 0
    set offset_x 0
    set tie NULL
    set tied 0
    set index 0
    foreach master $cells {
        set inst [odb::dbInst_create $block $master "spare_${unit_name}_$index"]

        # Tie every data input low, eight cells to a tie cell
        if {$tied % $::env(SPARE_TIE_SHARE) == 0} {
            set tie [odb::dbInst_create $block $tie_master "spare_${unit_name}_tie_[expr {$tied / $::env(SPARE_TIE_SHARE)}]"]
            set tie_net [odb::dbNet_create $block "spare_${unit_name}_low_[expr {$tied / $::env(SPARE_TIE_SHARE)}]"]
            [$tie findITerm L] connect $tie_net
            lappend tie_nets $tie_net
                    $tie setLocation [expr {int($centre_x)}] [expr {int($centre_y + $row * $row_height)}]
            $tie setPlacementStatus PLACED
            if {$group ne "NULL"} { $group addInst $tie }
        }
        incr tied
        if {[$master isSequential]} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect [dict get $clock_nets $clock]
            [$inst findITerm SE] connect $scan_enable
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
        }

        # Lay the group out eight cells wide around the unit's centre
        set x [expr {int($centre_x + $offset_x)}]
        set y [expr {int($centre_y + ($row - 2) * $row_height)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$group ne "NULL"} { $group addInst $inst }
        set offset_x [expr {$offset_x + [$master getWidth]}]
        incr column
        if {$column == 8} {
            set column 0
            set offset_x 0
            incr row
        }
        incr index
        incr placed
    }
    puts [format "spare cells: %d cells beside %s (%d cells) at %.1f %.1f um, flops on %s%s" [llength $cells] $unit \
        [llength $xs] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $clock \
        [expr {$group ne "NULL" ? ", in region [[$group getRegion] getName]" : ""}]]
}

# Keep repair off the tie nets, now that they are wired
foreach net $tie_nets { $net setDoNotTouch 1 }
puts "spare cells: $placed spare cells placed"
