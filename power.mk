# Power breakdown and hold chains

.PHONY: power-breakdown hold-chains power-breakdown-selftest

ANALYSIS_OUT ?= $(BUILD)/analysis
ANALYSIS_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef
ANALYSIS_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Power by level and group
# The inputs default to the current build, and can be pointed at the files of another build.
BREAKDOWN_TOP_NETLIST ?= $(TOP)/6_final.v
BREAKDOWN_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
BREAKDOWN_TILE_NETLIST ?= $(TILE)/6_final.v
BREAKDOWN_TILE_SPEF ?= $(TILE_VIEWS)/attn_tile_typical.spef
BREAKDOWN_SAIF ?= $(BUILD)/own/idle_power/busy.pins.saif
BREAKDOWN_SCOPE ?= attn_top_tb/dut
BREAKDOWN_SDC ?= constraints/attn_top.func.sdc
BREAKDOWN_LIBS = $(call tile_view_libs,TT) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
BREAKDOWN_OUT ?= $(ANALYSIS_OUT)/power_breakdown
BREAKDOWN_CMD = $(PNR_CMD) -threads $(PNR_THREADS)

power-breakdown:
	@mkdir -p $(BREAKDOWN_OUT)
	python3 scripts/power_breakdown.py --power "$(BREAKDOWN_CMD)" --libs "$(BREAKDOWN_LIBS)" \
	    --lef "$(ANALYSIS_CELL_LEFS)" $(ANALYSIS_SRAM_LEF) --top-netlist $(BREAKDOWN_TOP_NETLIST) \
	    --top-spef $(BREAKDOWN_TOP_SPEF) --tile-netlist $(BREAKDOWN_TILE_NETLIST) \
	    --tile-spef $(BREAKDOWN_TILE_SPEF) --sdc $(BREAKDOWN_SDC) --saif $(BREAKDOWN_SAIF) \
	    --scope $(BREAKDOWN_SCOPE) --out $(BREAKDOWN_OUT) 2>&1 | tee $(BREAKDOWN_OUT)/breakdown.log

# Hold buffers of the top by chain end
HOLD_CHAINS_NETLIST ?= $(TOP)/6_final.v
HOLD_CHAINS_DEF ?= $(TOP)/6_final.def
HOLD_CHAINS_TILE_LEF ?= $(TILE_VIEWS)/attn_tile.lef
HOLD_CHAINS_OUT ?= $(ANALYSIS_OUT)/hold_chains
HOLD_CHAINS_LAYOUT ?= $(TOP)/6_final.gds

hold-chains: $(HOLD_CHAINS_LAYOUT)
	@mkdir -p $(HOLD_CHAINS_OUT)
	python3 scripts/hold_chains.py --netlist $(HOLD_CHAINS_NETLIST) --def $(HOLD_CHAINS_DEF) \
	    --lef "$(ANALYSIS_CELL_LEFS)" $(ANALYSIS_SRAM_LEF) $(HOLD_CHAINS_TILE_LEF) \
	    $(if $(HOLD_BUFFER_GOAL),--goal $(HOLD_BUFFER_GOAL)) --out $(HOLD_CHAINS_OUT) 2>&1 | tee $(HOLD_CHAINS_OUT)/hold_chains.log

# Small case of the breakdown
# The flat case must pass with its own activity and fail with a tile bench's activity, whose
# scope the top does not have.
BREAKDOWN_CASES := tests/cases/checks
BREAKDOWN_SMALL = python3 scripts/power_breakdown.py --power "$(BREAKDOWN_CMD)" --libs "$(BREAKDOWN_LIBS)" \
    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --top flat_top --tile flat_tile \
    --top-netlist $(BREAKDOWN_CASES)/flat_top.v --top-spef $(BREAKDOWN_CASES)/flat_top.spef \
    --tile-netlist $(BREAKDOWN_CASES)/flat_tile.v --tile-spef $(BREAKDOWN_CASES)/flat_tile.spef \
    --sdc $(BREAKDOWN_CASES)/flat_pass.sdc --scope flat_top_tb/dut --clocks clk

power-breakdown-selftest:
	@mkdir -p $(ANALYSIS_OUT)/selftest
	$(BREAKDOWN_SMALL) --saif $(BREAKDOWN_CASES)/power_flat.saif --out $(ANALYSIS_OUT)/selftest/flat_pass \
	    > $(ANALYSIS_OUT)/selftest/flat_pass.log 2>&1 || { tail -5 $(ANALYSIS_OUT)/selftest/flat_pass.log; exit 1; }
	@grep "PASS" $(ANALYSIS_OUT)/selftest/flat_pass.log
	@if $(BREAKDOWN_SMALL) --saif $(BREAKDOWN_CASES)/power_tile_scope.saif --out $(ANALYSIS_OUT)/selftest/flat_tile_scope \
	    > $(ANALYSIS_OUT)/selftest/flat_tile_scope.log 2>&1; then echo "power breakdown: FAIL the tile scope passed"; exit 1; fi
	@grep "has no scope flat_top_tb/dut" $(ANALYSIS_OUT)/selftest/flat_tile_scope.log
