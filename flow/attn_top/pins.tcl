# attn_top pin plan

set block [ord::get_db_block]
set rows_left [[odb::dbDoubleProperty_find $block rows_left] getValue]
set rows_right [[odb::dbDoubleProperty_find $block rows_right] getValue]
set tile_pitch [[odb::dbDoubleProperty_find $block tile_pitch] getValue]
set tile_height [ord::dbu_to_microns [[[ord::get_db] findMaster attn_tile] getHeight]]

proc bus_bits {name first last} {
    set bits {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

# List the south edge from west to east
# Each half of the input word lies below the SRAM column side that stores it, the output word in the
# middle below the result SRAMs, and each tile column's scan chains below that column.
set south_groups [list \
    [concat [bus_bits scan_in 0 15] [bus_bits scan_out 0 15]] \
    [bus_bits s_axis_tdata 0 127] \
    [bus_bits m_axis_tdata 0 63] \
    [concat {clk rst_n s_axis_tvalid s_axis_tready s_axis_tlast m_axis_tvalid m_axis_tready m_axis_tlast scan_en} \
        [bus_bits scan_in 32 36] [bus_bits scan_out 32 36]] \
    [bus_bits m_axis_tdata 64 127] \
    [bus_bits s_axis_tdata 128 255] \
    [concat [bus_bits scan_in 16 31] [bus_bits scan_out 16 31]]]

# Share the spine's south edge among the groups by pin count
# Each set gets a region rather than a pin group, since a group needs one unbroken run of slots and
# the M5 straps break the edge every 2.7 um.
set total 0
foreach group $south_groups {
    incr total [llength $group]
}
set pitch [expr {($rows_right - $rows_left) / $total}]
set x $rows_left
foreach group $south_groups {
    set end [expr {$x + $pitch * [llength $group]}]
    set_io_pin_constraint -pin_names $group -region [format "bottom:%.3f-%.3f" $x $end]
    set x $end
}
puts [format "pins: %d stream, clock, reset and scan pins on the south edge, %.3f um apart on average" $total $pitch]

# Put the AHB port on the west edge at the mouth of the middle channel
set low [expr {$tile_pitch + $tile_height + 0.5}]
set high [expr {2 * $tile_pitch - 0.5}]
set ahb_pins [concat {hclk hresetn ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp} \
    [bus_bits ahb_htrans 0 1] [bus_bits ahb_hsize 0 2] [bus_bits ahb_haddr 0 11] \
    [bus_bits ahb_hwdata 0 31] [bus_bits ahb_hrdata 0 31]]
set_io_pin_constraint -pin_names $ahb_pins -region [format "left:%.3f-%.3f" $low $high]
puts [format "pins: %d AHB pins on the west edge from %.3f to %.3f um" [llength $ahb_pins] $low $high]
