# Extracted parasitics for the hand-off

# Read the final layout
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

# Give the vias the platform's resistances
# The technology LEF has none, so the database holds 0 ohm for every cut layer. The platform's RC
# settings give them in kohm, and sign-off extracts with the same values.
set handle [open $::env(HANDOFF_RC)]
set settings [read $handle]
close $handle
foreach {line layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
    set ohms [expr {round($kohms * 1e6) / 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "handoff_spef: $layer $ohms ohm"
}

# Extract and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)

# Clear the header's date
# The writer stamps the time of writing, so without this a rebuild of the same layout gives
# other bytes and the manifest's checksum changes.
set handle [open $::env(HANDOFF_SPEF)]
set text [read $handle]
close $handle
if {![regsub -line {^\*DATE ".*"$} $text {*DATE ""} text]} { error "handoff_spef: no *DATE line" }
set handle [open $::env(HANDOFF_SPEF) w]
puts -nonewline $handle $text
close $handle
puts "handoff_spef: wrote $::env(HANDOFF_SPEF)"
