# Hand-off views and the full sign-off

.PHONY: top-views views signoff signoff-tile signoff-top own-signoff

# Top abstract and timing models
# Each corner is written in a session of its own, as for the tile. The macros' views of that
# corner are read with the cells, and the SRAM has only its typical view.
TOP_VIEWS := $(TOP)/views
top_view_libs = $(call tile_view_libs,$(2)) $(TILE_VIEWS)/attn_tile_$(1).lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

define top_view
	VIEW_CORNER=$(1) VIEW_LIBS="$(call top_view_libs,$(1),$(2))" \
	VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=constraints/attn_top.flow.sdc VIEW_DIR=$(TOP_VIEWS) \
	VIEW_DESIGN=attn_top VIEW_EXTRACT=1 VIEW_LEF=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) flow/write_views.tcl > $(TOP_VIEWS)/$(1).log 2>&1
endef

top-views: $(TOP)/6_final.gds flow/write_views.tcl
	@echo "top: views from 6_final"
	@mkdir -p $(TOP_VIEWS)
	$(call top_view,slow,SS,1)
	$(call top_view,typical,TT,0)
	$(call top_view,fast,FF,0)
	grep -h "^views" $(TOP_VIEWS)/slow.log $(TOP_VIEWS)/typical.log $(TOP_VIEWS)/fast.log

# Collect the hand-off views of both levels
HANDOFF := $(BUILD)/handoff

views: tile-views top-views
	@for level in attn_tile attn_top; do \
	    mkdir -p $(HANDOFF)/$$level; \
	    cp $(BUILD)/$$level/6_final.gds $(BUILD)/$$level/6_final.v $(HANDOFF)/$$level/; \
	    cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib \
	        $(BUILD)/$$level/views/$${level}_*.spef $(HANDOFF)/$$level/; \
	    cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	    echo "views: $$level"; ls $(HANDOFF)/$$level; \
	done

# Whole sign-off of both levels, tile first, then the own checks
signoff-tile: tile-final tile-views
	$(SIGNOFF) run signoff/attn_tile.toml

signoff-top: top-final signoff-tile
	$(SIGNOFF) run signoff/attn_top.toml

signoff: signoff-top views own-signoff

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

own-signoff: fanout vt-share scan-tile scan-top flat-timing idle-power
