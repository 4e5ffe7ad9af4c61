# attn_top layout settings

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
TILE_RESULTS_DIR ?= $(PROJECT_DIR)/build/attn_tile/results/asap7/attn_tile/base

# Design
export DESIGN_NAME = attn_top
export DESIGN_NICKNAME = attn_top
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/attn_top.flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Macros
# The tile's LEF, from its own flow, sets the tile outline that the floorplan is built around.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_RESULTS_DIR)/attn_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
export TOP_UTILIZATION = 0.62
export TILE_CHANNEL = 10
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/attn_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/attn_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/attn_top/macro_place.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/attn_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl
