# Wires of the west-edge ports

# The AHB inputs and hresetn run about 114 um through the plain channel between two tiles to their
# first cells, where the top's timing model shows their wire only as a lumped pin load. In the first
# layout of release 1.4 such a net had 1.6 to 2.4 kohm and 16 to 30 fF, up to four fifths of it
# coupled to its neighbours on the next tracks, and the model differed from the layout by up to
# 10.8 ps. A rule of twice the least spacing at the least width keeps a free track beside each
# input, as the clock tree's rule does for hclk, and the inputs keep to M4 and above, off M2 (46.2
# ohm/um against 20.3 on M4 and 11.9 on M6), which the spacing rule alone had pushed some onto.
# hclk keeps to M6 between its turns, and the AHB outputs, whose models agree within 1 ps, keep to
# M5 and below, so that the channel's M6 between the grid's straps stays for the inputs. Each global
# routing session of the top reads this file, so that nets routed again after repair keep to it.
source [file join [file dirname [info script]] .. .. tools net_layers.tcl]
set west_block [ord::get_db_block]

# The loaded AHB inputs and hresetn
set west_nets {}
foreach bterm [$west_block getBTerms] {
    if {![regexp {^(ahb_|hresetn$)} [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getITermCount] == 0} continue
    lappend west_nets [$net getName]
}
if {![llength $west_nets]} { error "west inputs: no loaded AHB input found" }
if {[$west_block findNonDefaultRule west_inputs] eq "NULL"} {
    create_ndr -name west_inputs -spacing {M2:M7 *2}
}
foreach name $west_nets { assign_ndr -ndr west_inputs -net $name }
route_nets_on_layers $west_nets M4-M7
puts "west inputs: [llength $west_nets] nets on M4 to M7 at twice the least spacing"

# hclk's wire to its tree
set west_clock [[$west_block findBTerm hclk] getNet]
route_nets_on_layers [list [$west_clock getName]] M5-M7
puts "west inputs: [$west_clock getName] on M5 to M7"

# The AHB outputs
set west_outputs {}
foreach bterm [$west_block getBTerms] {
    if {![regexp {^ahb_} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net ne "NULL"} { lappend west_outputs [$net getName] }
}
route_nets_on_layers $west_outputs M2-M5
puts "west inputs: [llength $west_outputs] output nets on M2 to M5"
