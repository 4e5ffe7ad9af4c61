# attn_top power grid

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump model
# Each rail has a bump every 50 um both ways. The VDD lattice starts 9.375 um west of and 12.5 um below
# the die centre, and the VSS lattice is its mirror image through the centre. sources.py reads these
# two lines.
set bump_pitch 50.0
set pad_size 16.0

# Rails and spine straps
# M5 repeats every 2.7 um so that every strip, however narrow, holds a strap of each net.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Die-wide straps over tiles and spine
# M9 has VDD straps an eighth of the bump pitch apart with VSS halfway between, 1.5625 um either side
# of the die centre, so that every pad covers at least two straps of its own net. M8 repeats the
# pattern across. The tiles draw about 3.2 W/mm2 at full rate, twice the density the plan assumed,
# and straps a quarter bump pitch apart dropped 2.9% at the corner tiles against the top's 2.5%.
set wide_pitch [expr {$bump_pitch / 8}]
set wide_width 1.6
set wide_spacing [expr {$wide_pitch / 2 - $wide_width}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {5.4 - 0.544}] -pitch 10.8 -offset 2.0 \
    -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $wide_width -spacing $wide_spacing -pitch $wide_pitch \
    -offset [expr {fmod($die_height / 2 - $wide_pitch / 4, $wide_pitch)}] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $wide_width -spacing $wide_spacing -pitch $wide_pitch \
    -offset [expr {fmod($die_width / 2 - $wide_pitch / 4, $wide_pitch)}] -starts_with POWER -extend_to_boundary

# Join the layers
# The cut pitches keep V6, V7 and V8 arrays within the deck's spacing, which pdngen's default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the tiles' M6 supply pins from the M7 straps
define_pdn_grid -name tiles -macro -cells attn_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Reach the SRAMs' M4 supply pins from the M5 straps over them
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}


# Give M8 and M9 a resistance
# The platform leaves them at zero, which stops the flow's drop analysis (PSM-0021). The values are the
# extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
