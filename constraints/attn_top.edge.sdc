# attn_top, inputs at a fixed edge

# Give every input a 15 ps edge in place of the layout's driving cell
# Synthesis takes these constraints, so that its netlist stays that of release 1.0, and so do the
# timing views, because a timing model counts a driving cell into every arc.
set port_edge_only 1
source [file join [file dirname [info script]] attn_top.flow.sdc]
