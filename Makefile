# Bagnolite-ATTN build

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PROJECT := $(CURDIR)
BUILD := build

.PHONY: all tile tile-synth tile-floorplan tile-place tile-cts clean-tile FORCE
all: tile

# Content stamps
# A stage runs again only when the content of its inputs changes. Each stamp holds a hash of
# the stage's input files and settings, and is rewritten only when that hash differs, so the
# stage's result is never older than its stamp unless something it reads has changed.
define stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum "$$file"; done; echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(@F) changed"; fi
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

# Clock tree
$(TILE)/stamps/cts: $(TILE)/3_place.def FORCE
	$(call stamp,$(TILE)/3_place.def flow/post_cts.tcl $(TILE_FLOORPLAN_INPUTS) $(TILE_PLACE_INPUTS))

$(TILE)/4_cts.def: $(TILE)/stamps/cts
	@echo "tile: clock tree"
	$(TILE_ORFS) do-cts
	$(call write_def,$(TILE_RESULTS)/4_cts.odb,$@)

clean-tile:
	rm -rf $(TILE)
