# Unit size synthesis

# Keep every module, optimised across its borders
# The cells are then those of the flat synthesis, each grouped into the module it came from, so
# the units add up to the level's own count.
set_keep_hierarchy -all -across
source tools/synth.tcl

# Report the cells of each module
report_cell_usage > $::env(SYNTH_DIR)/modules.rpt
puts "unit size: wrote $::env(SYNTH_DIR)/modules.rpt"
