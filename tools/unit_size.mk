# Size of each unit

UNIT_SIZE := $(BUILD)/unit_size
UNIT_SIZE_CMD = $(GATESYN) tools/unit_size.tcl

.PHONY: unit-size

unit-size: $(UNIT_SIZE)/units.rst

# Tile with its modules kept
$(UNIT_SIZE)/attn_tile/modules.rpt: $(TILE_SYNTH_INPUTS) tools/unit_size.tcl tools/unit_size.mk
	@echo "unit size: tile synthesis"
	@mkdir -p $(@D)
	DESIGN_NAME=attn_tile SYNTH_DIR=$(@D) RTL_FILE_LIST=$(TILE_FILE_LIST) \
	SDC_FILE=constraints/attn_tile.flow.sdc SYNTH_LIBS="$(TILE_SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(TILE_SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(UNIT_SIZE_CMD) 2>&1 | tee $(@D)/synth.log

# Top with its modules kept
$(UNIT_SIZE)/attn_top/modules.rpt: $(TOP_SYNTH_INPUTS) tools/unit_size.tcl tools/unit_size.mk
	@echo "unit size: top synthesis"
	@mkdir -p $(@D)
	DESIGN_NAME=attn_top SYNTH_DIR=$(@D) RTL_FILE_LIST=$(TOP_FILE_LIST) \
	SDC_FILE=constraints/attn_top.edge.sdc SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" SYNTH_BLACKBOXES=attn_tile SYNTH_BLACKBOX_FILES="$(TOP_BLACKBOX_FILES)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(UNIT_SIZE_CMD) 2>&1 | tee $(@D)/synth.log

# Table of units against the netlists of record
$(UNIT_SIZE)/units.rst: $(UNIT_SIZE)/attn_tile/modules.rpt $(UNIT_SIZE)/attn_top/modules.rpt scripts/unit_size.py
	python3 scripts/unit_size.py --out $@ \
	    --level attn_tile $(UNIT_SIZE)/attn_tile $(TILE)/synth/cells.rpt \
	    --level attn_top $(UNIT_SIZE)/attn_top $(TOP)/synth/cells.rpt
