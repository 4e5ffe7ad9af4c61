# Standard-cell power of one activity window

proc require_file {path what} {
    if {$path eq "" || ![file isfile $path]} {
        puts "idle_power: FAIL $what is missing: $path"
        exit 1
    }
}

# Read the typical libraries
foreach lib $::env(POWER_LIBS) {
    require_file $lib "Liberty file"
    read_liberty $lib
}

# Link the top flat across its tiles
set top_netlist $::env(POWER_TOP_NETLIST)
foreach {path what} [list $top_netlist "top netlist" $::env(POWER_TILE_NETLIST) "tile netlist" \
                         $::env(POWER_TILE_SPEF) "tile SPEF" $::env(POWER_TOP_SPEF) "top SPEF" \
                         $::env(POWER_SDC) "constraints" $::env(POWER_SAIF) "activity"] {
    require_file $path $what
}
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $top_netlist
link_design $::env(POWER_TOP)
set handle [open $top_netlist]
set tiles [regexp -all -inline -line -- "^\\s*$::env(POWER_TILE)\\s+(\\S+)\\s*\\(" [read $handle]]
close $handle
set tiles [lmap {line name} $tiles { set name }]
if {[llength $tiles] == 0} {
    puts "idle_power: FAIL no instance of $::env(POWER_TILE) in $top_netlist"
    exit 1
}

# Read the parasitics and the clocks
foreach tile $tiles {
    read_spef -path $tile $::env(POWER_TILE_SPEF)
}
read_spef $::env(POWER_TOP_SPEF)
if {$::env(POWER_TOP_TREE)} { set ::clock_tree_built 1 }
source $::env(POWER_SDC)

# Leave the clocks ideal until the top has a tree, because its unbuffered clock nets would give
# every register a clock slew that no built tree has.
if {$::env(POWER_TOP_TREE)} { set_propagated_clock [all_clocks] }

# Annotate the window's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Report power by group
report_power -digits 6 > $::env(POWER_REPORT)
report_power -digits 4
puts "idle_power: power written to $::env(POWER_REPORT)"
