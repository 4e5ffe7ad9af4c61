# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for the scan flop of the same drive and threshold
# The masters differ in pins, so the flop is made anew under its own name and in its own region.
# SI stays open until the chains are stitched by location after global placement.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} { lappend flops $inst }
}
set before [llength [$block getInsts]]
foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set name [$inst getName]
    set region [$inst getRegion]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$region ne "NULL"} { $region addInst $scan }
}
puts "scan swap: [llength $flops] flops swapped, $before cells before and [llength [$block getInsts]] after"

# Stop on a flop that has no scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { error "scan swap: $master [$inst getName] has no scan twin" }
}
