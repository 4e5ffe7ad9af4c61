# Bagnolite-ATTN build

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PROJECT := $(CURDIR)
BUILD := build

# Release
# Releases 1.0 to 1.3 are rebuilt from their own commits by releases.mk.
RELEASE := 1.4

TOP_BENCH_FILES := $(addprefix tb/,attn_tb_pkg.sv attn_tb_cases.sv attn_top_tb.sv)

.PHONY: all tile tile-synth tile-floorplan tile-place tile-cts clean-tile FORCE
all: tile

# Content stamps
# A stage runs again only when the content of its inputs changes. Each stamp holds a hash of
# the stage's input files and settings, and is rewritten only when that hash differs, so the
# stage's result is never older than its stamp unless something it reads has changed. The hash is
# written to a file of its own and renamed, so that two make calls never read a half-written stamp.
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); \
	{ for file in $(1); do sha256sum "$$file"; done; echo "$(2)"; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "stamp: $(@F) changed"; fi
endef

# Layout pictures and DEF
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

define write_def
	LAYOUT_ODB=$(1) LAYOUT_DEF=$(2) $(PNR_CMD) flow/write_def.tcl > $(2).log
endef

define picture
	PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_GROUPS='$(3)' \
	    $(PICTURE_CMD) flow/picture.tcl > $(2).log 2>&1
endef

# attn_tile
TILE := $(BUILD)/attn_tile
TILE_CONFIG := $(PROJECT)/flow/attn_tile/config.mk
TILE_RESULTS := $(TILE)/results/asap7/attn_tile/base
TILE_REPORTS := $(TILE)/reports/asap7/attn_tile/base
TILE_NETLIST := $(TILE)/synth/attn_tile.v
TILE_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(PROJECT)/$(TILE) \
    SYNTH_NETLIST_FILES=$(PROJECT)/$(TILE_NETLIST)

tile: tile-place $(TILE)/check_floorplan.log
tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE)/2_floorplan.def
tile-place: $(TILE)/3_place.def
tile-cts: $(TILE)/4_cts.def
tile-grt: $(TILE)/5_1_grt.def
tile-route: $(TILE)/5_route.def
tile-final: $(TILE)/6_final.gds

.PHONY: tile-grt tile-route tile-final tile-views

# Synthesis
# Map the slow corner's RVT and LVT cells. SLVT is left to repair, and scan flops to the swap.
TILE_FILE_LIST := rtl/tile/files.f
TILE_SOURCES = $(foreach file,$(shell sed -e 's://.*::' -e 's:#.*::' -e '/^+/d' $(TILE_FILE_LIST)),\
    $(firstword $(wildcard $(file) $(dir $(TILE_FILE_LIST))$(file)) $(file)))
TILE_SYNTH_LIBS := $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
TILE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

TILE_SYNTH_INPUTS = $(TILE_FILE_LIST) $(TILE_SOURCES) tools/synth.tcl tools/tools.mk constraints/attn_tile.flow.sdc
TILE_SYNTH_SETTINGS = $(TILE_SYNTH_LIBS) $(TILE_SYNTH_DONT_USE) $(SYNTH_EFFORT)

$(TILE)/stamps/synth: FORCE
	$(call stamp,$(TILE_SYNTH_INPUTS),$(TILE_SYNTH_SETTINGS))

$(TILE_NETLIST): $(TILE)/stamps/synth
	@echo "tile: synthesis"
	@mkdir -p $(TILE)/synth
	DESIGN_NAME=attn_tile SYNTH_DIR=$(TILE)/synth RTL_FILE_LIST=$(TILE_FILE_LIST) \
	SDC_FILE=constraints/attn_tile.flow.sdc SYNTH_LIBS="$(TILE_SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(TILE_SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_CMD) 2>&1 | tee $(TILE)/synth/synth.log

# Floorplan, scan swap, taps and power grid
TILE_FLOORPLAN_INPUTS := flow/attn_tile/config.mk flow/attn_tile/die.tcl flow/attn_tile/floorplan.tcl \
    flow/attn_tile/pdn.tcl flow/scan_swap.tcl flow/write_def.tcl constraints/attn_tile.flow.sdc tools/tools.mk

$(TILE)/stamps/floorplan: $(TILE_NETLIST) FORCE
	$(call stamp,$(TILE_NETLIST) $(TILE_FLOORPLAN_INPUTS))

$(TILE)/2_floorplan.def: $(TILE)/stamps/floorplan
	@echo "tile: floorplan"
	$(TILE_ORFS) do-yosys do-1_synth do-floorplan
	$(call write_def,$(TILE_RESULTS)/2_floorplan.odb,$@)

# Placement and scan stitch
# The picture shows the element regions and colours the weight unit and the two skew triangles.
TILE_PICTURE_GROUPS := {u_weight.*} {u_key_skew.*} {u_value_skew.*}
TILE_PLACE_INPUTS := flow/attn_tile/post_global_place.tcl flow/scan_stitch.tcl flow/scan_chain.tcl flow/report_place.tcl

$(TILE)/stamps/place: $(TILE)/2_floorplan.def FORCE
	$(call stamp,$(TILE)/2_floorplan.def $(TILE_FLOORPLAN_INPUTS) $(TILE_PLACE_INPUTS))

$(TILE)/3_place.def: $(TILE)/stamps/place
	@echo "tile: placement"
	$(TILE_ORFS) do-place
	$(call write_def,$(TILE_RESULTS)/3_place.odb,$@)
	cp $(TILE_REPORTS)/3_figures.rpt $(TILE_REPORTS)/3_worst_setup.rpt $(TILE_REPORTS)/3_worst_hold.rpt $(TILE)/
	$(call picture,$@,$(TILE)/3_place.png,$(TILE_PICTURE_GROUPS))

$(TILE)/check_floorplan.log: $(TILE)/3_place.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --level tile --config flow/attn_tile/config.mk \
	    --floorplan $(TILE)/2_floorplan.def --placed $< --lef $(CELL_LEFS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Clock tree and timing repair
TILE_CTS_INPUTS := flow/wire_rc.tcl flow/post_cts.tcl flow/report_stage.tcl

$(TILE)/stamps/cts: $(TILE)/3_place.def FORCE
	$(call stamp,$(TILE)/3_place.def $(TILE_FLOORPLAN_INPUTS) $(TILE_CTS_INPUTS))

$(TILE)/4_cts.def: $(TILE)/stamps/cts
	@echo "tile: clock tree"
	$(TILE_ORFS) do-cts
	$(call write_def,$(TILE_RESULTS)/4_cts.odb,$@)
	cp $(TILE_REPORTS)/4_cts_*.rpt $(TILE)/
	python3 scripts/vt_share.py $@ | tee $(TILE)/4_cts_vt.rpt

# Global route
TILE_ROUTE_INPUTS := flow/attn_tile/route_layers.tcl flow/post_global_route.tcl flow/report_stage.tcl \
    flow/fill_cells.tcl flow/post_route.tcl flow/recover_power.tcl flow/net_wires.tcl

$(TILE)/stamps/grt: $(TILE)/4_cts.def FORCE
	$(call stamp,$(TILE)/4_cts.def $(TILE_FLOORPLAN_INPUTS) $(TILE_CTS_INPUTS) $(TILE_ROUTE_INPUTS))

$(TILE)/5_1_grt.def: $(TILE)/stamps/grt
	@echo "tile: global route"
	$(TILE_ORFS) do-5_1_grt
	$(call write_def,$(TILE_RESULTS)/5_1_grt.odb,$@)
	cp $(TILE_REPORTS)/5_1_grt_*.rpt $(TILE_REPORTS)/congestion*.rpt $(TILE)/
	python3 scripts/vt_share.py $@ | tee $(TILE)/5_1_grt_vt.rpt

# Fillers and detailed route
$(TILE)/5_route.def: $(TILE)/5_1_grt.def
	@echo "tile: detailed route"
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(TILE_RESULTS)/5_route.odb,$@)
	cp $(TILE_REPORTS)/5_route_drc.rpt $(TILE)/

# Final database, extraction and GDS
# The stream writer stamps each structure with the time of writing. Those dates are cleared, so
# that a rebuild of the same database gives the same bytes.
$(TILE)/6_final.gds: $(TILE)/5_route.def
	@echo "tile: final"
	$(TILE_ORFS) do-finish do-gds
	cp $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v $(TILE)/
	cp $(TILE_RESULTS)/6_final.gds $@
	python3 scripts/gds_stream.py clear-dates $@
	python3 scripts/vt_share.py $(TILE)/6_final.def | tee $(TILE)/6_final_vt.rpt
	PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(TILE)/6_final.def PICTURE_PNG=$(TILE)/6_final.png \
	    $(PICTURE_CMD) flow/attn_tile/routed_picture.tcl > $(TILE)/6_final.png.log 2>&1

# Abstracts for the top
# Each corner's timing model is written in a session of its own. TILE_VIEWS_SOURCE names the
# stage, so the top can start from the clock tree stage before the routed views exist. Routed
# stages are extracted, earlier ones estimated.
TILE_VIEWS := $(TILE)/views
TILE_VIEWS_SOURCE ?= 6_final
TILE_VIEWS_AFTER = $(TILE)/$(TILE_VIEWS_SOURCE)$(if $(filter 6_final,$(TILE_VIEWS_SOURCE)),.gds,.def)
tile_view_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[12]*.lib*)))

define tile_view
	VIEW_CORNER=$(1) VIEW_LIBS="$(call tile_view_libs,$(2))" VIEW_LEF=$(3) \
	VIEW_ODB=$(TILE_RESULTS)/$(TILE_VIEWS_SOURCE).odb VIEW_SDC=constraints/attn_tile.flow.sdc \
	VIEW_DIR=$(TILE_VIEWS) VIEW_DESIGN=attn_tile PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_EXTRACT=$(if $(filter 5_route 6_final,$(TILE_VIEWS_SOURCE)),1,0) \
	    $(PNR_CMD) -threads $(PNR_THREADS) flow/write_views.tcl > $(TILE_VIEWS)/$(1).log 2>&1 || \
	    { tail -20 $(TILE_VIEWS)/$(1).log; exit 1; }
endef

# The views are written again when the source stage's database, the scripts or the constraints
# change, or when one of them is missing.
TILE_VIEW_FILES = $(addprefix $(TILE_VIEWS)/,attn_tile.lef $(foreach corner,slow typical fast,attn_tile_$(corner).lib \
    $(if $(filter 5_route 6_final,$(TILE_VIEWS_SOURCE)),attn_tile_$(corner).spef)))
TILE_VIEW_INPUTS = $(TILE_RESULTS)/$(TILE_VIEWS_SOURCE).odb flow/write_views.tcl flow/wire_rc.tcl \
    constraints/attn_tile.flow.sdc tools/tools.mk

$(TILE)/stamps/views: $(TILE_VIEWS_AFTER) FORCE
	$(call stamp,$(TILE_VIEW_INPUTS),$(TILE_VIEWS) $(TILE_VIEWS_SOURCE) $(foreach corner,SS TT FF,$(call tile_view_libs,$(corner))))

$(TILE_VIEWS)/source_stage: $(TILE)/stamps/views $(if $(filter-out $(wildcard $(TILE_VIEW_FILES)),$(TILE_VIEW_FILES)),FORCE)
	@echo "tile: views from $(TILE_VIEWS_SOURCE)"
	@mkdir -p $(TILE_VIEWS)
	$(call tile_view,slow,SS,1)
	$(call tile_view,typical,TT,0)
	$(call tile_view,fast,FF,0)
	echo "$(TILE_VIEWS_SOURCE)" > $@
	grep -h "^views" $(TILE_VIEWS)/slow.log $(TILE_VIEWS)/typical.log $(TILE_VIEWS)/fast.log

tile-views: $(TILE_VIEWS)/source_stage

clean-tile:
	rm -rf $(TILE)
include flow/attn_top/rules.mk
include checks.mk
include handoff.mk
include releases.mk
include power.mk
include tools/unit_size.mk
