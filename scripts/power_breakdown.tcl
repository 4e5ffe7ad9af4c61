# Power of every cell in one activity window

proc require_file {path what} {
    if {$path eq "" || ![file isfile $path]} {
        puts "power_breakdown: FAIL $what is missing: $path"
        exit 1
    }
}

proc annotated_pins {} {
    with_output_to_variable counts { report_activity_annotation }
    puts $counts
    if {![regexp -line {^saif\s+(\d+)} $counts -> pins]} {
        puts "power_breakdown: FAIL no annotation count in the activity report"
        exit 1
    }
    return $pins
}

# Check the inputs
foreach {name what} {BREAKDOWN_TOP_NETLIST "top netlist" BREAKDOWN_TILE_NETLIST "tile netlist"
                     BREAKDOWN_TOP_SPEF "top SPEF" BREAKDOWN_TILE_SPEF "tile SPEF" BREAKDOWN_SDC "constraints"
                     BREAKDOWN_SAIF "activity" BREAKDOWN_HELD_SAIF "activity with the register data held"} {
    require_file $::env($name) $what
}
set out $::env(BREAKDOWN_OUT)

# Read the typical libraries
foreach lib $::env(BREAKDOWN_LIBS) {
    require_file $lib "Liberty file"
    read_liberty $lib
}

# Link the top flat across its tiles
read_verilog $::env(BREAKDOWN_TILE_NETLIST)
read_verilog $::env(BREAKDOWN_TOP_NETLIST)
link_design $::env(BREAKDOWN_TOP)
set tiles [lmap cell [get_cells -filter "ref_name == $::env(BREAKDOWN_TILE)" *] { get_full_name $cell }]
if {[llength $tiles] == 0} {
    puts "power_breakdown: FAIL no instance of $::env(BREAKDOWN_TILE) in the top"
    exit 1
}
puts "power_breakdown: linked [llength $tiles] tiles"

# Read the parasitics and the clocks
foreach tile $tiles {
    read_spef -path $tile $::env(BREAKDOWN_TILE_SPEF)
}
read_spef $::env(BREAKDOWN_TOP_SPEF)
set ::clock_tree_built 1
source $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]

# Annotate the window's activity
read_saif -scope $::env(BREAKDOWN_SCOPE) $::env(BREAKDOWN_SAIF)
set annotated [annotated_pins]
if {$annotated == 0} {
    puts "power_breakdown: FAIL no pin took its activity from $::env(BREAKDOWN_SAIF) under $::env(BREAKDOWN_SCOPE)"
    exit 1
}

# Report power by group and by cell
set cells [get_cells -hierarchical -filter "is_hierarchical == false" *]
puts "power_breakdown: [llength $cells] cells, $annotated pins annotated"
report_power -digits 6 > $out/groups.rpt
report_power -digits 4
report_power -instances $cells -digits 6 > $out/cells.rpt
puts "power_breakdown: cell power written to $out/cells.rpt"

# Hold the register data still
# The second file repeats every pin of the first, with no toggles on the pins that drive register
# data inputs and on the register outputs, so each register keeps only the power of its clock pin.
read_saif -scope $::env(BREAKDOWN_SCOPE) $::env(BREAKDOWN_HELD_SAIF)
set held [annotated_pins]
if {$held != $annotated} {
    puts "power_breakdown: FAIL the held activity annotates $held pins, the window's $annotated"
    exit 1
}
report_power -digits 4
report_power -instances $cells -digits 6 > $out/cells_held.rpt
puts "power_breakdown: cell power with the register data held written to $out/cells_held.rpt"
