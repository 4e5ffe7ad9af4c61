# attn_top layout settings

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
TILE_VIEWS ?= $(PROJECT_DIR)/build/attn_tile/views
SRAM_VIEW_DIR = $(PLATFORM_DIR)/lib/NLDM

# Design
export DESIGN_NAME = attn_top
export DESIGN_NICKNAME = attn_top
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/attn_top.flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries and corners
# Each corner reads the tile's view of that corner. The SRAM has a typical view only, which the
# constraints derate, and it comes last in both lists.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/attn_tile_slow.lib $(SRAM_VIEW_DIR)/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/attn_tile_fast.lib $(SRAM_VIEW_DIR)/fakeram_256x128.lib
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Macros
# The tile's LEF sets the tile outline that the floorplan is built around.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_VIEWS)/attn_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/attn_tile_slow.lib $(SRAM_VIEW_DIR)/fakeram_256x128.lib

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

# Boundary buffers
# Every south input drives one fixed buffer in the lowest rows beside its pin, and clk a clock
# buffer that becomes the root of its tree, before global placement.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/attn_top/boundary_buffers.tcl
export PIN_BUFFER_CELL = BUFx4_ASAP7_75t_L
export PIN_CLOCK_BUFFER_CELL = BUFx24_ASAP7_75t_L
export PIN_BUFFER_ROWS = 4

# Placement
# The tile chains are wired through the tiles in the netlist. The stitch builds the top's own
# chains, four on clk and one on hclk.
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = clk {32 33 34 35} hclk {36}
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/attn_top/scan_stitch.tcl

# Spare cells
# Four groups stand beside the AHB slave, job control, stream input and drain, placed with the
# scan stitch. Each holds the mix of the two functional ECOs (four flops in 40 cells) scaled to 56
# cells, with inputs tied low, eight cells to a tie cell. The AHB slave's flops are on hclk.
export SPARE_UNITS = u_ahb_regs hclk u_job_ctrl clk u_stream_in clk u_drain clk
export SPARE_MIX = SDFHx1_ASAP7_75t_R 6 INVx1_ASAP7_75t_R 10 AND2x2_ASAP7_75t_R 4 AND3x1_ASAP7_75t_R 2 \
    AND4x1_ASAP7_75t_R 1 AND5x1_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 4 OR3x1_ASAP7_75t_R 3 OR4x1_ASAP7_75t_R 1 \
    NOR2x1_ASAP7_75t_R 4 AO21x1_ASAP7_75t_R 5 AO221x1_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 5 AOI21x1_ASAP7_75t_R 2 \
    OA21x2_ASAP7_75t_R 2 OA331x1_ASAP7_75t_R 3 OA33x2_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_TIE_SHARE = 8
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/attn_top/report_place.tcl

# Clock tree
# The tree is built from LVT buffers up to x16 with an x24 root and a 40 ps skew bound. Its leaves
# aim at 60 ps of slew at the slow corner rather than the libraries' 37.5 ps, and drive up to 64
# registers, so that fewer leaves and levels drive the registers. At 75 ps the tree was no shorter
# and the hold buffers at register data grew from about 530 to 1,463. The tiles' clock pins count with the insertion delay of their views. The SRAM clock
# pins are taken off the tree before it is built and hung on it afterwards.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx24_ASAP7_75t_L -max_skew 40 -max_slew 60 -sink_clustering_size 64

# Mean clock arrival at the registers
# The die's tree and the router's registers are balanced against release 1.3's sign-off figures, so
# each tree is padded at its root towards them. The offset is what this stage's estimate read over
# sign-off's figures, on the first routed run of this flow for clk (425.0 against 430.3 ps at the
# slow corner) and, for hclk, on trial layouts of release 1.4 with a buffer at the mouth of hclk's
# channel (134.1 against about 129.7 ps slow, 78.6 against about 76.9 ps fast), where sign-off's
# figure was taken as the views' arrival plus what sign-off read over the views on the first 1.4
# layout. hclk's tree root stands at the mouth of its channel (CLOCK_ROOT_AT_MOUTH) and is sized
# there rather than padded.
export CLOCK_ARRIVAL_GOAL = clk {slow 422.9 fast 249.6} hclk {slow 136.5 fast 75.7}
export CLOCK_ARRIVAL_ESTIMATE_OFFSET = clk {slow -5.3 fast -3.1} hclk {slow 4.5 fast 1.7}
export CLOCK_PAD_CELLS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_PADS_MAX = clk 4 hclk 0
export CLOCK_ROOT_AT_MOUTH = hclk

# SRAM and input stream clocks
# Each SRAM is clocked ahead of the registers that write it, by about its input hold time at the
# fast corner, from the best of the eight tree nets nearest to it. The stream's data registers are clocked early by the hold margin of their inputs,
# within the port-skew rule of sign-off (30 ps of the mean at every corner).
export SRAM_CLOCK_LEAD = slow 30 fast 15
export SRAM_CLOCK_TAPS = 8
export SRAM_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_R
export PORT_DATA_INPUTS = s_axis_tdata*
export PORT_CLOCK_LEAD = slow 20 fast 12
export PORT_SKEW_LIMIT = 30
export PORT_CLOCK_CELLS = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/attn_top/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/attn_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 5

# Global and detailed routing
# The stock repair after global routing also buffers nets into and over the tiles against switching
# neighbours, which no limit asks for. Its 11,045 buffers overflowed the spine by 13,099 tracks, so it
# is skipped, and post_global_route.tcl repairs timing alone.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/attn_top/west_inputs.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/attn_top/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill_cells.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/attn_top/post_route.tcl
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Power recovery after routing
# The shared pass raises Vt and steps cells down in drive where setup keeps its bar at the slow
# corner, then pads hold to the flow's margin at the fast corner, both on the flow's extraction. The
# spares, the boundary buffers, the clock cells and the clock gates stay as they are. The tile's
# bar of 10 ps left the top at -3.7 ps once 10,537 changed nets were routed again, on the result
# paths from tile 4 into the drain, so the top keeps 25 ps.
export ROUTED_RECOVER_POWER = 1
export RECOVER_SETUP_MARGIN = 25
export RECOVER_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export RECOVER_DONT_USE = *x1p*_ASAP7* HB*_ASAP7* CKINVDC*_ASAP7* ICG* DFFHQx4*

# Final database and GDS
# The tile's GDS is merged as its macro. The SRAM has no GDS in the kit and stays an empty cell.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/attn_tile/6_final.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/attn_top/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/attn_top/post_final_report.tcl
