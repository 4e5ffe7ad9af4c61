# attn_top
TOP := $(BUILD)/attn_top
TOP_CONFIG := $(PROJECT)/flow/attn_top/config.mk
TOP_RESULTS := $(TOP)/results/asap7/attn_top/base
TOP_REPORTS := $(TOP)/reports/asap7/attn_top/base
TOP_NETLIST := $(TOP)/synth/attn_top.v

# Tile views
# The tile's flow writes them (tile-views). TILE_VIEWS may point at other views of the same tile,
# such as views written from an earlier stage of it.
TILE_VIEWS ?= $(TILE)/views
TOP_TILE_VIEWS := $(addprefix $(TILE_VIEWS)/,attn_tile.lef attn_tile_slow.lib attn_tile_fast.lib)
TOP_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_VIEWS)/attn_tile.lef

TOP_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(PROJECT)/$(TOP) \
    SYNTH_NETLIST_FILES=$(PROJECT)/$(TOP_NETLIST) TILE_VIEWS=$(abspath $(TILE_VIEWS))

.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-sources clean-top

top: top-place $(TOP)/check_floorplan.log
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP)/2_floorplan.def
top-place: $(TOP)/3_place.def
top-cts: $(TOP)/4_cts.def
top-grt: $(TOP)/5_1_grt.def
top-route: $(TOP)/5_route.def
top-final: $(TOP)/6_final.gds
top-eco: $(TOP)/7_eco.gds

$(TOP_TILE_VIEWS) &:
	$(MAKE) tile-views

# Synthesis
# The tiles stay black boxes, declared by their RTL and timed by the tile's slow view. The SRAM view
# comes last, because the first library sets the units.
TOP_FILE_LIST ?= rtl/top/files.f
TOP_SOURCES = $(foreach file,$(shell sed -e 's://.*::' -e 's:#.*::' -e '/^+/d' $(TOP_FILE_LIST)),\
    $(firstword $(wildcard $(file) $(dir $(TOP_FILE_LIST))$(file)) $(file)))
TOP_BLACKBOX_FILES := rtl/tile/attn_tile.sv
TOP_SYNTH_LIBS = $(TILE_SYNTH_LIBS) $(TILE_VIEWS)/attn_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

TOP_SYNTH_INPUTS = $(TOP_FILE_LIST) $(TOP_SOURCES) $(TOP_BLACKBOX_FILES) $(TILE_VIEWS)/attn_tile_slow.lib \
    tools/synth.tcl tools/tools.mk constraints/attn_top.edge.sdc constraints/attn_top.flow.sdc
TOP_SYNTH_SETTINGS = $(TOP_SYNTH_LIBS) $(TOP_SYNTH_DONT_USE) $(SYNTH_EFFORT)

$(TOP)/stamps/synth: $(TOP_TILE_VIEWS) FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_SETTINGS))

$(TOP_NETLIST): $(TOP)/stamps/synth
	@echo "top: synthesis"
	@mkdir -p $(TOP)/synth
	DESIGN_NAME=attn_top SYNTH_DIR=$(TOP)/synth RTL_FILE_LIST=$(TOP_FILE_LIST) \
	SDC_FILE=constraints/attn_top.edge.sdc SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" SYNTH_BLACKBOXES=attn_tile SYNTH_BLACKBOX_FILES="$(TOP_BLACKBOX_FILES)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_CMD) 2>&1 | tee $(TOP)/synth/synth.log

# Floorplan, scan swap, macros, pins, taps and power grid
TOP_FLOORPLAN_INPUTS := flow/attn_top/config.mk flow/attn_top/floorplan.tcl flow/attn_top/macro_place.tcl \
    flow/attn_top/pins.tcl flow/attn_top/pdn.tcl flow/scan_swap.tcl flow/write_def.tcl flow/wire_rc.tcl \
    constraints/attn_top.flow.sdc tools/tools.mk

$(TOP)/stamps/floorplan: $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_FLOORPLAN_INPUTS) $(TOP_TILE_VIEWS))

$(TOP)/2_floorplan.def: $(TOP)/stamps/floorplan
	@echo "top: floorplan"
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan
	$(call write_def,$(TOP_RESULTS)/2_floorplan.odb,$@)

# Bump sources for the drop analysis
top-sources: $(TOP)/2_floorplan.def
	python3 flow/attn_top/sources.py $<

# Placement and scan stitch
# The picture colours the AHB slave, the feeders and the beat distribution.
TOP_PLACE_INPUTS := flow/attn_top/boundary_buffers.tcl flow/attn_top/pin_buffers.tcl flow/attn_top/scan_stitch.tcl \
    flow/attn_top/scan_stitch_procs.tcl flow/attn_top/spare_cells.tcl flow/scan_chain.tcl flow/attn_top/report_place.tcl \
    flow/attn_top/report_stage.tcl flow/attn_top/hold_chains.tcl
TOP_PICTURE_GROUPS := {u_ahb_regs.*} {u_feeder.*} {u_beat_dist.*}

$(TOP)/stamps/place: $(TOP)/2_floorplan.def FORCE
	$(call stamp,$(TOP)/2_floorplan.def $(TOP_FLOORPLAN_INPUTS) $(TOP_PLACE_INPUTS))

$(TOP)/3_place.def: $(TOP)/stamps/place
	@echo "top: placement"
	$(TOP_ORFS) do-place
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$@)
	cp $(TOP_REPORTS)/3_figures.rpt $(TOP_REPORTS)/3_setup_paths.rpt $(TOP_REPORTS)/3_hold_paths.rpt $(TOP)/
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$@ PICTURE_PNG=$(TOP)/3_place.png PICTURE_GROUPS='$(TOP_PICTURE_GROUPS)' \
	    $(PICTURE_CMD) flow/picture.tcl > $(TOP)/3_place.png.log 2>&1

$(TOP)/check_floorplan.log: $(TOP)/3_place.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --level top --config flow/attn_top/config.mk \
	    --floorplan $(TOP)/2_floorplan.def --placed $< --lef $(TOP_LEFS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Clock tree and timing repair
TOP_CTS_INPUTS := flow/attn_top/pre_cts.tcl flow/attn_top/post_cts.tcl flow/attn_top/report_stage.tcl \
    flow/attn_top/clock_taps.tcl flow/attn_top/clock_padding.tcl flow/attn_top/port_clocks.tcl flow/attn_top/scan_restitch.tcl

$(TOP)/stamps/cts: $(TOP)/3_place.def FORCE
	$(call stamp,$(TOP)/3_place.def $(TOP_FLOORPLAN_INPUTS) $(TOP_CTS_INPUTS))

$(TOP)/4_cts.def: $(TOP)/stamps/cts
	@echo "top: clock tree"
	$(TOP_ORFS) do-cts
	$(call write_def,$(TOP_RESULTS)/4_cts.odb,$@)
	cp $(TOP_REPORTS)/4_cts_figures.rpt $(TOP_REPORTS)/4_cts_setup_paths.rpt $(TOP_REPORTS)/4_cts_hold_paths.rpt \
	    $(TOP_REPORTS)/4_cts_clock_tree.rpt $(TOP)/
	python3 scripts/vt_share.py $@ | tee $(TOP)/4_cts_vt.rpt

# Global route
TOP_ROUTE_INPUTS := flow/attn_top/west_inputs.tcl tools/net_layers.tcl flow/attn_top/post_global_route.tcl tools/route_repair.tcl flow/fill_cells.tcl flow/post_route.tcl flow/net_wires.tcl \
    flow/attn_top/post_route.tcl flow/recover_power.tcl

$(TOP)/stamps/grt: $(TOP)/4_cts.def FORCE
	$(call stamp,$(TOP)/4_cts.def $(TOP_FLOORPLAN_INPUTS) $(TOP_CTS_INPUTS) $(TOP_ROUTE_INPUTS))

$(TOP)/5_1_grt.def: $(TOP)/stamps/grt
	@echo "top: global route"
	$(TOP_ORFS) do-5_1_grt
	$(call write_def,$(TOP_RESULTS)/5_1_grt.odb,$@)
	cp $(TOP_REPORTS)/5_1_grt_figures.rpt $(TOP_REPORTS)/5_1_grt_setup_paths.rpt $(TOP_REPORTS)/5_1_grt_hold_paths.rpt \
	    $(TOP_REPORTS)/5_1_grt_clock_tree.rpt $(TOP_REPORTS)/congestion*.rpt $(TOP)/
	python3 scripts/vt_share.py $@ | tee $(TOP)/5_1_grt_vt.rpt

# Fillers, detailed route and the repair on extracted wires
$(TOP)/stamps/route: $(TOP)/5_1_grt.def FORCE
	$(call stamp,$(TOP)/5_1_grt.def $(TOP_FLOORPLAN_INPUTS) $(TOP_ROUTE_INPUTS))

$(TOP)/5_route.def: $(TOP)/stamps/route
	@echo "top: detailed route"
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(TOP_RESULTS)/5_route.odb,$@)
	cp $(TOP_REPORTS)/5_route_drc.rpt $(TOP)/

# Final database, extraction and GDS
# The tile's routed GDS is merged as its macro, so a new tile layout makes a new top GDS. The
# stream's dates are cleared as in the tile's.
TOP_FINAL_INPUTS := flow/attn_top/pre_final_report.tcl flow/attn_top/post_final_report.tcl flow/attn_top/spare_report.tcl \
    flow/attn_top/report_stage.tcl flow/attn_top/routed_picture.tcl $(TILE)/6_final.gds

$(TOP)/stamps/final: $(TOP)/5_route.def FORCE
	$(call stamp,$(TOP)/5_route.def $(TOP_FLOORPLAN_INPUTS) $(TOP_FINAL_INPUTS))

$(TOP)/6_final.gds: $(TOP)/stamps/final
	@echo "top: final"
	$(TOP_ORFS) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP)/
	cp $(TOP_REPORTS)/6_final_figures.rpt $(TOP_REPORTS)/6_final_setup_paths.rpt $(TOP_REPORTS)/6_final_hold_paths.rpt \
	    $(TOP_REPORTS)/6_final_clock_tree.rpt $(TOP_REPORTS)/6_final_spares.rpt $(TOP)/
	cp $(TOP_RESULTS)/6_final.gds $@
	python3 scripts/gds_stream.py clear-dates $@
	python3 scripts/vt_share.py $(TOP)/6_final.def | tee $(TOP)/6_final_vt.rpt
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP)/6_final.def PICTURE_PNG=$(TOP)/6_final.png \
	    $(PICTURE_CMD) flow/attn_top/routed_picture.tcl > $(TOP)/6_final.png.log 2>&1

# Repair on the routed top
# The repair reads the final database with its extracted wires, and the flow's final report and GDS
# merge then run on the result as a variant of their own.
TOP_ECO_INPUTS := flow/attn_top/eco.tcl flow/net_wires.tcl
TOP_ECO_RESULTS := $(TOP)/results/asap7/attn_top/eco
TOP_ECO_REPORTS := $(TOP)/reports/asap7/attn_top/eco

$(TOP)/stamps/eco: $(TOP)/6_final.gds FORCE
	$(call stamp,$(TOP)/6_final.def $(TOP_FLOORPLAN_INPUTS) $(TOP_FINAL_INPUTS) $(TOP_ECO_INPUTS))

$(TOP)/7_eco.gds: $(TOP)/stamps/eco
	@echo "top: eco"
	ECO_SOURCE=$(abspath $(TOP_RESULTS)) $(TOP_ORFS) FLOW_VARIANT=eco run \
	    RUN_SCRIPT=$(PROJECT)/flow/attn_top/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP)/7_eco.def
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP)/7_eco.v
	cp $(TOP_ECO_REPORTS)/6_final_figures.rpt $(TOP)/7_eco_figures.rpt
	cp $(TOP_ECO_REPORTS)/6_final_setup_paths.rpt $(TOP)/7_eco_setup_paths.rpt
	cp $(TOP_ECO_REPORTS)/6_final_hold_paths.rpt $(TOP)/7_eco_hold_paths.rpt
	cp $(TOP_ECO_RESULTS)/6_final.gds $@
	python3 scripts/gds_stream.py clear-dates $@

clean-top:
	rm -rf $(TOP)

# Labelled floorplan pictures of both levels for the documents
# The pictures are kept in doc/images and drawn only on request from the DEF files already built, so
# these targets never start the flow. Regions come from the floorplan DEF, because the tile releases its
# fence after global placement.
FLOORPLAN_PICTURE := flow/floorplan_picture.py

.PHONY: pictures top-floorplan-picture tile-floorplan-picture top-band-picture top-routed-picture top-spare-picture
pictures: top-floorplan-picture tile-floorplan-picture top-band-picture top-routed-picture top-spare-picture

top-floorplan-picture:
	python3 $(FLOORPLAN_PICTURE) --floorplan $(TOP)/2_floorplan.def --final $(TOP)/6_final.def \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_VIEWS)/attn_tile.lef --png doc/images/attn_top_floorplan.png

tile-floorplan-picture:
	python3 $(FLOORPLAN_PICTURE) --floorplan $(TILE)/2_floorplan.def --final $(TILE)/6_final.def \
	    --png doc/images/attn_tile_floorplan.png

# The routed south edge with its boundary buffers highlighted, 4 um high
top-band-picture:
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP)/6_final.def PICTURE_PNG=doc/images/attn_top_band.png PICTURE_HEIGHT=4 \
	    $(PICTURE_CMD) flow/attn_top/band_picture.tcl > $(TOP)/band_picture.log 2>&1 || { tail -5 $(TOP)/band_picture.log; exit 1; }

# The routed top at the README's size
top-routed-picture:
	convert $(TOP)/6_final.png -resize 480x480 doc/images/attn_top_routed.png

# Hold buffers of a top layout by cause
# HOLD_DEF may name the DEF of another build, such as a release's final top.
HOLD_DEF ?= $(TOP)/6_final.def

.PHONY: top-hold-causes
top-hold-causes:
	HOLD_LEFS="$(TOP_LEFS)" HOLD_DEF=$(HOLD_DEF) $(PNR_CMD) flow/attn_top/hold_report.tcl 2>&1 | grep "^hold buffers"

# The routed spine with its spare cells highlighted over the four units they stand beside
top-spare-picture:
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP)/6_final.def PICTURE_PNG=doc/images/attn_top_spares.png \
	    $(PICTURE_CMD) flow/attn_top/spare_picture.tcl > $(TOP)/spare_picture.log 2>&1 || { tail -5 $(TOP)/spare_picture.log; exit 1; }
