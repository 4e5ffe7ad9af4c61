# attn_top SRAM clock pins before the tree

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own, balanced apart from the registers.
# post_cts.tcl hangs each pin back on the register tree of the net it came from.
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "pre cts: [$inst getName] has no clock net" }
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $pin disconnect
}
puts "pre cts: [dict size $::sram_clock_nets] SRAM clock pins taken off [lsort -unique [dict values $::sram_clock_nets]]"

# Free the spare flops for the tree builder and the second stitch
# Their clock pins are moved to the tree's leaves and their scan inputs to new neighbours, which a
# dont_touch instance refuses. post_cts.tcl keeps them again after the stitch.
set ::spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 0
        lappend ::spare_flops $inst
    }
}
puts "pre cts: [llength $::spare_flops] spare flops freed for the tree"
