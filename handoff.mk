# Hand-off views and the full sign-off

.PHONY: top-views views handoff-check handoff-check-selftest signoff signoff-tile signoff-top own-signoff

# Top abstract and timing models
# Each corner is written in a session of its own, as for the tile. The macros' views of that
# corner are read with the cells, and the SRAM has only its typical view. The top's models then
# get the port checks of paths through output-to-output arcs, which the model writer leaves out.
# They are written from the final database of the release's top.
TOP_VIEWS := $(TOP)/views
top_view_libs = $(call tile_view_libs,$(2)) $(TILE_VIEWS)/attn_tile_$(1).lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

define top_view
	VIEW_CORNER=$(1) VIEW_LIBS="$(call top_view_libs,$(1),$(2))" \
	VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=constraints/attn_top.edge.sdc VIEW_DIR=$(TOP_VIEWS) \
	VIEW_DESIGN=attn_top VIEW_EXTRACT=1 VIEW_LEF=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) -threads $(PNR_THREADS) flow/write_top_views.tcl > $(TOP_VIEWS)/$(1).log 2>&1 || \
	    { tail -20 $(TOP_VIEWS)/$(1).log; exit 1; }
endef

TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,attn_top.lef \
    $(foreach corner,slow typical fast,attn_top_$(corner).lib attn_top_$(corner).spef))
TOP_VIEW_INPUTS = $(TOP_RESULTS)/6_final.odb flow/write_top_views.tcl flow/write_views.tcl flow/model_output_arcs.tcl \
    constraints/attn_top.edge.sdc constraints/attn_top.flow.sdc tools/tools.mk \
    $(foreach corner,slow typical fast,$(TILE_VIEWS)/attn_tile_$(corner).lib)

$(TOP)/stamps/views: $(TOP)/6_final.gds $(TILE_VIEWS)/source_stage FORCE
	$(call stamp,$(TOP_VIEW_INPUTS),$(foreach corner,SS TT FF,$(call tile_view_libs,$(corner))))

$(TOP_VIEW_FILES) &: $(TOP)/stamps/views
	@echo "top: views of release $(RELEASE) from 6_final"
	@mkdir -p $(TOP_VIEWS)
	$(call top_view,slow,SS,1)
	$(call top_view,typical,TT,0)
	$(call top_view,fast,FF,0)
	grep -h "^views" $(TOP_VIEWS)/slow.log $(TOP_VIEWS)/typical.log $(TOP_VIEWS)/fast.log

top-views: $(TOP_VIEW_FILES)

# Hand-off views of both levels
# Each level's folder holds its layout, netlist, abstract, a timing model and parasitics for each
# corner, and constraints for each mode and corner. The manifest gives every file's SHA-256 and
# size. Every view is written again only when the content of what it is made from changes. The
# set of release 1.1 holds the same tile and is written under build/release-1.1.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# Timing sessions in OpenROAD and OpenSTA
# Parasitics and constraints are made in OpenROAD, which sign-off runs, and checked in OpenSTA. The
# place-and-route tool's extraction takes no via resistance, and its timer counts a reference pin's
# arrival otherwise than OpenSTA.
STA ?= sta
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit
HANDOFF_STA = $(STA) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Cell libraries with open clock gates
# The kit's clock gates pass no rising edge to their registers in OpenSTA when scan_en is held
# at 1, so the sessions read copies of the sequential libraries in which the open gate's arc has
# no condition, as sign-off times them.
HANDOFF_LIBERTY := $(HANDOFF_WORK)/liberty
handoff_cell_libs = $(foreach lib,$(call tile_view_libs,$(1)),\
    $(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))

$(HANDOFF_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/icg_liberty.py
	@mkdir -p $(@D)
	python3 scripts/icg_liberty.py $< $@

handoff_layout = $(if $(filter attn_tile,$(1)),$(TILE),$(TOP))
handoff_view_dir = $(if $(filter attn_tile,$(1)),$(TILE_VIEWS),$(TOP_VIEWS))
handoff_view_target = $(if $(filter attn_tile,$(1)),$(TILE_VIEWS)/source_stage,$(TOP_VIEW_FILES))
handoff_lefs = $(CELL_LEFS) $(if $(filter attn_top,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_VIEWS)/attn_tile.lef)
handoff_libs = $(call handoff_cell_libs,$(call corner_code,$(2))) \
    $(if $(filter attn_top,$(1)),$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(HANDOFF)/attn_tile/attn_tile_$(2).lib)

define handoff_level
# $(1): layout, netlist, abstract and timing models
$(1)_HANDOFF_COPIES := $(addprefix $(HANDOFF)/$(1)/,6_final.gds 6_final.v $(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib))
$(1)_HANDOFF_SOURCES := $(call handoff_layout,$(1))/6_final.gds $(call handoff_layout,$(1))/6_final.v \
    $(addprefix $(call handoff_view_dir,$(1))/,$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib))

$(HANDOFF_WORK)/stamps/$(1).copies: $(call handoff_layout,$(1))/6_final.gds $(call handoff_view_target,$(1)) FORCE
	$$(call stamp,$$($(1)_HANDOFF_SOURCES))

$$($(1)_HANDOFF_COPIES) &: $(HANDOFF_WORK)/stamps/$(1).copies
	@mkdir -p $(HANDOFF)/$(1)
	cp $$($(1)_HANDOFF_SOURCES) $(HANDOFF)/$(1)/

# $(1): parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same parasitics.
$(1)_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
$(1)_SPEF_INPUTS := $(call handoff_layout,$(1))/6_final.def $(call handoff_lefs,$(1)) scripts/handoff_spef.tcl \
    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules

$(HANDOFF_WORK)/stamps/$(1).spef: $(call handoff_layout,$(1))/6_final.gds $(call handoff_view_target,attn_tile) FORCE
	$$(call stamp,$$($(1)_SPEF_INPUTS))

$$($(1)_HANDOFF_SPEF) &: $(HANDOFF_WORK)/stamps/$(1).spef
	@echo "$(1): hand-off parasitics"
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_DEF=$(call handoff_layout,$(1))/6_final.def \
	HANDOFF_RC=$(PLATFORM_DIR)/setRC.tcl HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef \
	    $(HANDOFF_OPENROAD) scripts/handoff_spef.tcl > $(HANDOFF_WORK)/$(1)/spef.log 2>&1 || \
	    { tail -20 $(HANDOFF_WORK)/$(1)/spef.log; exit 1; }
	grep "^handoff_spef" $(HANDOFF_WORK)/$(1)/spef.log
	cp $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_typical.spef
	cp $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef

$(1)_HANDOFF_FILES := $$($(1)_HANDOFF_COPIES) $$($(1)_HANDOFF_SPEF)
endef

$(eval $(call handoff_level,attn_tile))
$(eval $(call handoff_level,attn_top))

# Constraints of one level and mode
# Sign-off's SDC is read at each corner as sign-off reads it, and its constraint commands are
# written out as plain SDC, with the helper's reference register of that corner.
define handoff_sdc
$(1)_$(2)_HANDOFF_SDC := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(2).$(corner).sdc)
$(1)_$(2)_SDC_INPUTS := constraints/$(1).$(2).sdc /opt/signoff/sdc.tcl scripts/handoff_sdc.tcl scripts/handoff_sdc.py \
    $(call handoff_layout,$(1))/6_final.v $(HANDOFF)/$(1)/$(1)_slow.spef $(call handoff_lefs,$(1)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(1),$(corner)))

$(HANDOFF_WORK)/stamps/$(1).$(2).sdc: $$($(1)_HANDOFF_SPEF) $$(attn_tile_HANDOFF_COPIES) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(1),$(corner))) FORCE
	$$(call stamp,$$($(1)_$(2)_SDC_INPUTS))

$$($(1)_$(2)_HANDOFF_SDC) &: $(HANDOFF_WORK)/stamps/$(1).$(2).sdc
	@echo "$(1): hand-off constraints, $(2)"
	@mkdir -p $(HANDOFF_WORK)/$(1)/$(2)
	$(foreach corner,$(HANDOFF_CORNERS),
	HANDOFF_DESIGN=$(1) HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_CORNER=$(corner) \
	HANDOFF_LIBS="$(call handoff_libs,$(1),$(corner))" HANDOFF_LEFS="$(call handoff_lefs,$(1))" \
	HANDOFF_NETLIST=$(call handoff_layout,$(1))/6_final.v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(corner).spef \
	HANDOFF_RECORD=$(HANDOFF_WORK)/$(1)/$(2)/$(corner).json \
	    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$(2)/$(corner).log 2>&1 || \
	    { tail -20 $(HANDOFF_WORK)/$(1)/$(2)/$(corner).log; exit 1; })
	python3 scripts/handoff_sdc.py --sdc constraints/$(1).$(2).sdc \
	    $(foreach corner,$(HANDOFF_CORNERS),--record $(corner)=$(HANDOFF_WORK)/$(1)/$(2)/$(corner).json) \
	    --out $(HANDOFF)/$(1)/$(1).$(2).{corner}.sdc

HANDOFF_FILES += $$($(1)_$(2)_HANDOFF_SDC)
endef

HANDOFF_FILES := $(attn_tile_HANDOFF_FILES) $(attn_top_HANDOFF_FILES)
$(foreach level,attn_tile attn_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Manifest
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	@echo "views: manifest"
	cd $(HANDOFF) && { echo "# SHA-256, size in bytes and file of each hand-off view"; \
	    for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); do \
	        printf "%s  %s  %s\n" "$$(sha256sum $$file | cut -d' ' -f1)" "$$(stat -c %s $$file)" "$$file"; \
	    done; } > MANIFEST.new
	mv $@.new $@

views: $(HANDOFF)/MANIFEST
	@head -4 $<
	@echo "views: $$(grep -vc '^#' $<) files in $(HANDOFF)"

# Agreement of the hand-off set with sign-off
# Each level, mode and corner is timed in a fresh session from the hand-off files alone (the top
# with the tile's hand-off timing model), and each port group's worst setup and hold slack is
# compared with sign-off's final timing of the same corner. HANDOFF_SIGNOFF is the sign-off run of
# the release's top. The script reads each level's run under the level's name, so links give it
# those names.
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/attn_top
HANDOFF_SIGNOFF_TILE ?= $(BUILD)/signoff/attn_tile
HANDOFF_SIGNOFF_LEVELS := $(HANDOFF_CHECK)/signoff
HANDOFF_BOUND ?= 1

define handoff_signoff_links
	@mkdir -p $(HANDOFF_SIGNOFF_LEVELS)
	ln -sfn $(abspath $(HANDOFF_SIGNOFF_TILE)) $(HANDOFF_SIGNOFF_LEVELS)/attn_tile
	ln -sfn $(abspath $(HANDOFF_SIGNOFF)) $(HANDOFF_SIGNOFF_LEVELS)/attn_top
endef

define handoff_timing
	@mkdir -p $(4)
	CHECK_DESIGN=$(1) CHECK_SDC=$(5) CHECK_LIBS="$(call handoff_libs,$(1),$(3))" \
	CHECK_NETLIST=$(HANDOFF)/$(1)/6_final.v CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef CHECK_OUT=$(4) \
	    $(HANDOFF_STA) scripts/handoff_check.tcl > $(4)/timing.log 2>&1 || { tail -20 $(4)/timing.log; exit 1; }
endef

define handoff_session
$(HANDOFF_CHECK)/$(1)/$(2)/$(3)/slack.tsv: $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF)/$(1)/6_final.v \
    $(HANDOFF)/$(1)/$(1)_$(3).spef $(call handoff_libs,$(1),$(3)) scripts/handoff_check.tcl
	@echo "handoff-check: timing $(1) $(2) $(3)"
	$$(call handoff_timing,$(1),$(2),$(3),$$(@D),$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc)

HANDOFF_SESSIONS += $(HANDOFF_CHECK)/$(1)/$(2)/$(3)/slack.tsv
endef

$(foreach level,attn_tile attn_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_session,$(level),$(mode),$(corner))))))

handoff-check: $(HANDOFF_SESSIONS)
	$(handoff_signoff_links)
	python3 scripts/handoff_check.py --check $(HANDOFF_CHECK) --signoff $(HANDOFF_SIGNOFF_LEVELS) \
	    --bound $(HANDOFF_BOUND) --rst $(HANDOFF_CHECK)/table.rst | tee $(HANDOFF_CHECK)/handoff_check.log

# The tile's functional constraints with the output budget 10 ps short must fail at the slow corner.
HANDOFF_SELFTEST := $(HANDOFF_CHECK)/selftest

handoff-check-selftest: $(HANDOFF)/attn_tile/attn_tile.func.slow.sdc $(HANDOFF)/attn_tile/6_final.v \
    $(HANDOFF)/attn_tile/attn_tile_slow.spef
	@mkdir -p $(HANDOFF_SELFTEST)
	awk -v command=set_output_delay -v side=-max -v from=296.28 -v to=286.28 -f tests/cases/checks/handoff_budget.awk \
	    $(HANDOFF)/attn_tile/attn_tile.func.slow.sdc > $(HANDOFF_SELFTEST)/attn_tile.func.slow.sdc
	$(call handoff_timing,attn_tile,func,slow,$(HANDOFF_SELFTEST)/attn_tile/func/slow,$(HANDOFF_SELFTEST)/attn_tile.func.slow.sdc)
	$(handoff_signoff_links)
	@echo "handoff-check-selftest: expecting a failure"
	@status=0; python3 scripts/handoff_check.py --check $(HANDOFF_SELFTEST) --signoff $(HANDOFF_SIGNOFF_LEVELS) \
	    --level attn_tile --mode func --corner slow --bound $(HANDOFF_BOUND) > $(HANDOFF_SELFTEST)/handoff_check.log 2>&1 \
	    || status=$$?; \
	grep "FAIL" $(HANDOFF_SELFTEST)/handoff_check.log; \
	if [ $$status -eq 0 ]; then echo "handoff-check-selftest: FAIL, the check passed"; exit 1; fi; \
	grep -q "FAIL attn_tile func slow outputs setup: hand-off +[0-9.]* ps, sign-off +[0-9.]* ps, +10.00 ps apart" \
	    $(HANDOFF_SELFTEST)/handoff_check.log || { echo "handoff-check-selftest: FAIL, it failed for another reason"; exit 1; }; \
	echo "handoff-check-selftest: failed as expected at the tile's outputs"

# Whole sign-off of both levels, tile first, then the own checks
# The top is that of RELEASE, and release-1.1 and release-1.2 run all of it for those releases.
# SIGNOFF_FLAGS passes --record or --release to both runs. The hand-off check waits in a make of its
# own for the top's run, whose timing it reads. The own checks run in a make of their own, because
# the choice between the routed and the placed top is made when make reads its files, before this
# make has built anything. The model check is last, because it is an open item and stops make.
SIGNOFF_FLAGS ?=

signoff-tile: tile-final tile-views
	$(SIGNOFF) run signoff/attn_tile.toml $(SIGNOFF_FLAGS)

signoff-top: $(TOP)/6_final.gds signoff-tile
	$(SIGNOFF) run signoff/attn_top.toml $(SIGNOFF_FLAGS)

signoff: signoff-top views tile top top-first-cells
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory own-signoff
	$(MAKE) --no-print-directory model-check

# Own checks on the final layouts
FANOUT_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_VIEWS)/attn_tile.lef

.PHONY: fanout vt-share
fanout: $(TOP)/6_final.gds
	@mkdir -p $(CHECKS)
	python3 scripts/fanout_rule.py $(TOP)/6_final.v --lef $(FANOUT_LEFS) | tee $(CHECKS)/fanout.log

vt-share: $(TILE)/6_final.gds $(TOP)/6_final.gds
	@mkdir -p $(CHECKS)
	python3 scripts/vt_share.py $(TILE)/6_final.def | tee $(CHECKS)/vt_share_tile.log
	python3 scripts/vt_share.py $(TOP)/6_final.def | tee $(CHECKS)/vt_share_top.log

own-signoff: fanout vt-share scan-tile scan-top flat-timing idle-power hold-chains
