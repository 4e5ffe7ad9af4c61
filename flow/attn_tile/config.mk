# attn_tile layout settings

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = attn_tile
export DESIGN_NICKNAME = attn_tile
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/attn_tile.flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries and corners
# Repair may reach for SLVT, synthesis maps RVT and LVT only. The slow corner binds setup and the
# fast one hold.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# Replace the platform's list, which it sets after this file. DFFHQx4 has no scan twin, and
# the clock gates are instantiated in the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Floorplan
export TILE_HEIGHT = 70
export TILE_WIDTH = 113.616
export TILE_UTILIZATION = 0.68
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/attn_tile/die.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/attn_tile/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/attn_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.76
export SCAN_CHAINS = clk {0 1 2 3}
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/attn_tile/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl

# Clock tree
# LVT buffers up to x12 keep the insertion delay short. A leaf slew of 60 ps, against the
# builder's own 37.5 ps, lets each leaf drive more registers for one level less. The RVT scan
# flops, nine in ten of the sinks, draw no more clock power at that slew.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 5

# Global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/attn_tile/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill_cells.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl

# The flow clears HOLD_SLACK_MARGIN in the routing stages, so the repair after detailed routing
# gets the margin under a name of its own.
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Power recovery after routing (1 on, 0 off), and its bars in ps on the flow's extraction: setup
# at the slow corner and hold at the fast corner.
export ROUTED_RECOVER_POWER = 1
export RECOVER_SETUP_MARGIN = 10
export RECOVER_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# The pass may step down into the fractional drives (xp) of the logic cells, which synthesis and the
# tree do not use. Delay cells, the clock inverters, the flops without a scan twin and the clock
# gates stay out.
export RECOVER_DONT_USE = *x1p*_ASAP7* HB*_ASAP7* CKINVDC*_ASAP7* ICG* DFFHQx4*
