# attn_tile power grid

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Make the M6 straps the tile's supply pins, where the top's M7 straps land
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Follow the rows on M1 and M2
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Strap the rails on M5 and M6
# A pair every 5.4 um (20 rows) takes about a tenth of the M5 and M6 tracks. Sign-off reads a
# worst drop of 0.46% against the tile's 0.5% share, and most of it lies on the M1 and M2 rails,
# which carry a row's current up to 2.7 um to the nearest M2-to-M5 stack. Halving the M5 pitch is
# the remedy if the share is ever at risk.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Join the layers
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
