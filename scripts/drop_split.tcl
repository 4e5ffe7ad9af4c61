# Static drop by part of a block's grid

# Read the routed block
foreach lef $::env(DROP_LEFS) { read_lef $lef }
foreach lib $::env(DROP_LIBS) { read_liberty $lib }
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Convert the platform's extraction settings to sheet and cut resistances
# set_layer_rc gives kilohms per micron at the layer's minimum width for a wire, and kilohms a
# cut for a via. The drop solver reads ohms per square and ohms a cut from the technology.
set nominal {}
set settings [open $::env(DROP_RC)]
foreach line [split [read $settings] \n] {
    if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name value]} {
        set layer [$tech findLayer $name]
        dict set nominal $name [expr {$value * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
    } elseif {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> name value]} {
        dict set nominal $name [expr {$value * 1000.0}]
    }
}
close $settings
puts "drop_split: resistances $nominal"

# Give each instance its power from the workload
set powers [open $::env(DROP_POWER)]
gets $powers header
set column [lsearch [split $header \t] total_w]
set count 0
while {[gets $powers line] >= 0} {
    set fields [split $line \t]
    if {[$block findInst [lindex $fields 0]] eq "NULL"} { error "drop_split: no instance [lindex $fields 0]" }
    set_pdnsim_inst_power -inst [lindex $fields 0] -power [lindex $fields $column]
    incr count
}
close $powers
puts "drop_split: power of $count instances"

# Set the supplies
set volts $::env(DROP_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Find the worst drop of a net from its voltage file
proc worst_drop {file supply} {
    set handle [open $file]
    gets $handle
    set worst 0.0
    set where {}
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields 5] - $supply)}]
        if {$drop > $worst} { set worst $drop; set where [lrange $fields 0 4] }
    }
    close $handle
    list $worst $where
}

# Solve with each part of the grid made ideal in turn
# The sources are the whole top layer of the grid, which is the block's own supply pins.
# A part is made ideal by dividing its resistance by 10,000, which keeps the network regular.
set out $::env(DROP_OUT)
file mkdir $out
set cases {
    nominal {}
    rails {M1 V1 M2}
    stacks {V2 M3 V3 M4 V4}
    straps {M5 V5 M6}
}
foreach {case ideal} $cases {
    dict for {name value} $nominal {
        if {[$tech findLayer $name] eq "NULL"} continue
        set scale [expr {$name in $ideal ? 1e-4 : 1.0}]
        [$tech findLayer $name] setResistance [expr {$value * $scale}]
    }
    foreach net {VDD VSS} {
        set file [file join $out ${case}_$net.voltage.csv]
        analyze_power_grid -net $net -source_type FULL -voltage_file $file
        set supply [expr {$net eq "VDD" ? $volts : 0.0}]
        lassign [worst_drop $file $supply] worst where
        puts [format "drop_split: %-8s %s worst %.3f mV (%.3f%%) at %s" $case $net \
            [expr {$worst * 1000.0}] [expr {100.0 * $worst / $volts}] $where]
    }
}
