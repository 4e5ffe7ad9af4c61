# Partition synthesis

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out

# Read the slow libraries
puts "synth: reading [llength $::env(SYNTH_LIBS)] libraries"
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Keep every register as written
# The sign-off's rtl check pairs registers by name and can follow neither merged registers nor
# registers that hold the complement of their source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources of the file list
set list $::env(RTL_FILE_LIST)
set base [file dirname $list]
set sources {}
set includes {}
set handle [open $list]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        foreach d [split [string trimright $dir +] +] { lappend includes -include $d }
        continue
    }
    if {![file exists $line] && [file exists [file join $base $line]]} {
        set line [file join $base $line]
    }
    lappend sources $line
}
close $handle

# Keep hardened blocks as black boxes
# Each is declared by its own RTL and timed by its Liberty view, where that view is among the
# libraries. The view then stands in for the text (SV-003).
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $module }
    lappend sources {*}$::env(SYNTH_BLACKBOX_FILES)
}
puts "synth: $top from [llength $sources] files, [expr {[llength $boxes] / 2}] black boxes"
read_rtl -top $top {*}$includes {*}$boxes {*}$sources

# Apply the layout constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Map for the core clock
synthesize -effort $::env(SYNTH_EFFORT)

# Write the netlist and the reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 10 -format end > $out/checks.rpt
write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"
