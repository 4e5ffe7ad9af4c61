# Slack of the paths that the functional change made or touched

foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set corner $::env(PATHS_CORNER)
set label $::env(PATHS_LABEL)

proc short_hash {args} {
    # First 8 hex of the SHA-256 of the files, or of their hashes in order
    set sums [lmap line [split [exec sha256sum {*}$args] \n] { lindex $line 0 }]
    if {[llength $sums] == 1} { return [string range [lindex $sums 0] 0 7] }
    return [string range [exec sha256sum << [join $sums \n]] 0 7]
}

# Check the database against the layout's DEF
# The figures are cited by the DEF's hash, but the timer reads the .odb. The database is written out
# again and compared with the DEF, apart from the tool's comment line, so that a report never stands
# for a layout that it did not time.
set layout "unchecked"
if {[info exists ::env(PATHS_DEF)] && $::env(PATHS_DEF) ne ""} {
    set handle [file tempfile written .def]
    close $handle
    write_def $written
    set own [exec grep -v "^# generated-by" $written | sha256sum]
    set cited [exec grep -v "^# generated-by" $::env(PATHS_DEF) | sha256sum]
    file delete $written
    if {$own ne $cited} {
        error "eco_paths: $::env(PATHS_ODB) is not the layout of $::env(PATHS_DEF)"
    }
    set layout [short_hash $::env(PATHS_DEF)]
}

# Name the inputs of the figures
set patch [expr {$::env(PATHS_PATCH) eq "" ? "none" : [short_hash $::env(PATHS_PATCH)]}]
puts [format "eco_paths: %-4s %-5s inputs def %s odb %s spef %s libraries %s constraints %s patch %s" $label $corner \
    $layout [short_hash $::env(PATHS_ODB)] [short_hash $::env(PATHS_SPEF)] [short_hash {*}$::env(PATHS_LIBS)] \
    [short_hash $::env(PATHS_SDC)] $patch]

proc slack_of {args} {
    # Worst slack of the paths selected, or none
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $paths] == 0} { return "none" }
    return [format "%+.1f ps" [get_property [lindex $paths 0] slack]]
}

# Report each clock's endpoints
foreach clock {clk hclk} {
    set group [list -path_group $clock]
    puts [format "eco_paths: %-4s %-5s %-60s setup %-10s hold %s" $label $corner "clock $clock" \
        [slack_of {*}$group -path_delay max] [slack_of {*}$group -path_delay min]]
}
if {$::env(PATHS_PATCH) eq ""} { exit 0 }
source $::env(PATHS_PATCH)

# Report each new register, the moved pin and each new gate
set points {}
foreach register $eco_registers {
    set name [dict get $register name]
    lappend points "to $name" [list -to [get_pins "$name/D"]]
    lappend points "from $name" [list -from [get_pins "$name/CLK"]]
}
foreach item $eco_rewire {
    set name [dict get $item instance]
    lappend points "to $name" [list -to [get_pins "$name/[dict get $item pin]"]]
}
foreach gate $eco_gates {
    set name [dict get $gate name]
    dict for {pin net} [dict get $gate output] {
        lappend points "through $name" [list -through [get_pins "$name/$pin"]]
    }
}
foreach {label_of_point selection} $points {
    puts [format "eco_paths: %-4s %-5s %-60s setup %-10s hold %s" $label $corner $label_of_point \
        [slack_of {*}$selection -path_delay max] [slack_of {*}$selection -path_delay min]]
}
