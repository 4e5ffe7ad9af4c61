# Wire resistance and capacitance

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock value (51 ohm/um) is about that of M2, but the tree is routed on M4 and
# above and its trunks on M5 (19 ohm/um). The stock value makes the tree deeper than it needs.
set_wire_rc -clock -layer M5
