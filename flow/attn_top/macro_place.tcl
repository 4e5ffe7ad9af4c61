# attn_top tile and SRAM placement

set block [ord::get_db_block]
set db [ord::get_db]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set rows_left [[odb::dbDoubleProperty_find $block rows_left] getValue]
set rows_right [[odb::dbDoubleProperty_find $block rows_right] getValue]
set tile_pitch [[odb::dbDoubleProperty_find $block tile_pitch] getValue]

set tile [$db findMaster attn_tile]
set sram [$db findMaster fakeram_256x128]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# Place the tiles with their pin edge toward the spine
# Tiles 0 to 3 climb the west column and 4 to 7 the east one, so tile 0, drained first, sits next to
# the output pins.
for {set index 0} {$index < 8} {incr index} {
    set name u_tile_$index
    if {[$block findInst $name] eq "NULL"} {
        error "macro_place: no tile instance $name"
    }
    set y [expr {($index % 4) * $tile_pitch}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list 0 $y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list [expr {$die_width - $tile_width}] $y] -orientation MY -exact
    }
    puts [format "macro_place: %-28s %-10s %8.3f %8.3f %s" $name tile [expr {$index < 4 ? 0 : $die_width - $tile_width}] \
        $y [expr {$index < 4 ? "R0" : "MY"}]]
}

# Lay out the SRAM grid
# Columns 1 and 4 face the outer strips and columns 2 and 3 the central strip. The backs of columns
# 1 and 2, and of 3 and 4, abut.
set strip [expr {($rows_right - $rows_left - 4 * $sram_width) / 3}]
set column_x [list \
    [expr {$rows_left + $strip}] \
    [expr {$rows_left + $strip + $sram_width}] \
    [expr {$rows_left + 2 * $strip + 2 * $sram_width}] \
    [expr {$rows_left + 2 * $strip + 3 * $sram_width}]]
set column_orient {R0 MY R0 MY}

# Centre the middle row on the die, with 10 um between rows
# Rows are snapped to 2.16 um, which keeps the SRAM pins on M4 tracks and the cell rows whole.
set snap 2.16
set middle_y [expr {$snap * round(($die_height - $sram_height) / 2 / $snap)}]
set row_step [expr {$snap * ceil(($sram_height + 10.0) / $snap)}]
set row_y [list [expr {$middle_y - $row_step}] $middle_y [expr {$middle_y + $row_step}]]

# Give each role its slot, as column and row
# The A SRAM of every pair is west and the B SRAM east, so each half of the input word fans out on one
# side. Results take the inner south slots below the output pins, and the inner middle slots stay
# empty for the feeders and the central distribution stage.
set slots {
    key_0_a   {1 1}  key_0_b   {4 1}
    key_1_a   {2 2}  key_1_b   {3 2}
    value_0_a {1 0}  value_0_b {4 0}
    value_1_a {1 2}  value_1_b {4 2}
    result_0  {2 0}  result_1  {3 0}
}

proc sram_role {name} {
    # Read store, half and side from a name such as u_key_sram_1_b.u_macro
    set name [string tolower $name]
    if {![regexp {(key|value|result)} $name -> store]} {
        return ""
    }
    set numbers [regexp -all -inline {\d+} $name]
    if {$store eq "result"} {
        return "result_[lindex $numbers 0]"
    }
    if {![regexp {(?:^|[^a-z])([ab])(?:[^a-z]|$)} $name -> side]} {
        return ""
    }
    return "${store}_[lindex $numbers 0]_$side"
}

# Place the SRAMs by role
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram} continue
    set name [$inst getName]
    set role [sram_role $name]
    if {![dict exists $slots $role] || $role in $placed} {
        error "macro_place: no free slot for $name (role '$role')"
    }
    lappend placed $role
    lassign [dict get $slots $role] column row
    set x [lindex $column_x $column-1]
    set y [lindex $row_y $row]
    set orient [lindex $column_orient $column-1]

    # Turn the middle row's outer SRAMs to face the island
    # The inner slots beside them are empty, so their data stays with the feeders, and the outer strips
    # beside the middle tiles keep only the tile registers.
    if {$row == 1 && $column in {1 4}} {
        set orient [expr {$orient eq "R0" ? "MY" : "R0"}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts [format "macro_place: %-28s %-10s %8.3f %8.3f %s" $name $role $x $y $orient]
}

# Keep the AHB slave in the central island
# Left free, the placer pulls it toward its pins into the outer strip at the middle channel, the strip
# that also holds the middle tiles' registers. The region keeps other cells out, so it covers only the
# west slot of the island over a height of 10 um, level with the channel.
set island [odb::dbRegion_create $block ahb_island]
odb::dbBox_create $island \
    [ord::microns_to_dbu [lindex $column_x 1]] [ord::microns_to_dbu [expr {$die_height / 2 - 5.0}]] \
    [ord::microns_to_dbu [expr {[lindex $column_x 1] + $sram_width}]] [ord::microns_to_dbu [expr {$die_height / 2 + 5.0}]]
$island setRegionType INCLUSIVE
set slave [odb::dbGroup_create $island ahb_slave]
foreach inst [$block getInsts] {
    if {[string match u_ahb_regs.* [$inst getName]]} {
        $slave addInst $inst
    }
}
puts "macro_place: [llength [$slave getInsts]] AHB slave cells kept in the central island"

# Keep each tile's clock gate beside the tile's clock pin
# The gate, its enable and reset registers and the logic in front of the gate's enable share a box of
# eight rows in the strip next to the pin, so that the gated clock starts where the tile takes it.
set gate_box_width 4.32
set gate_box_height 2.16
for {set index 0} {$index < 8} {incr index} {
    set pin [[$block findInst u_tile_$index] findITerm clk]
    set pin_box [$pin getBBox]
    set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set low_y [expr {0.27 * round(($pin_y - $gate_box_height / 2) / 0.27)}]
    if {$index < 4} {
        set low_x $rows_left
    } else {
        set low_x [expr {$rows_right - $gate_box_width}]
    }
    set region [odb::dbRegion_create $block tile_clock_$index]
    odb::dbBox_create $region [ord::microns_to_dbu $low_x] [ord::microns_to_dbu $low_y] \
        [ord::microns_to_dbu [expr {$low_x + $gate_box_width}]] [ord::microns_to_dbu [expr {$low_y + $gate_box_height}]]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region tile_clock_$index]

    # Names keep the netlist's escapes, as in tile_clock\[0\].u_clock.enable
    set prefix "tile_clock\\\[$index\\\].u_clock."
    set gate ""
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} continue
        $group addInst $inst
        if {[string match ICG* [[$inst getMaster] getName]]} { set gate $inst }
    }
    if {$gate eq ""} { error "macro_place: no clock gate under $prefix" }

    # Add the gate that forms the enable, unless it is a register or already a member
    set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        set logic [$driver getInst]
        if {[$logic getGroup] eq "NULL" && ![[$logic getMaster] isSequential]} { $group addInst $logic }
    }
    puts [format "macro_place: %-16s %d cells at %.3f %.3f, clock pin at y %.3f" tile_clock_$index \
        [llength [$group getInsts]] $low_x $low_y $pin_y]
}

# Trim the rows to the spine, so that channels and the gaps at the tile pins stay plain
foreach row [$block getRows] {
    set site [$row getSite]
    set step [$site getWidth]
    set box [$row getBBox]
    set left [expr {[$box xMin] + $step * int(ceil(double([ord::microns_to_dbu $rows_left] - [$box xMin]) / $step))}]
    set sites [expr {([ord::microns_to_dbu $rows_right] - $left) / $step}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $left [$box yMin] $orient HORIZONTAL $sites $step
}

# Lock the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
puts "macro_place: 8 tiles and [llength $placed] SRAMs locked, rows trimmed to $rows_left - $rows_right um"
