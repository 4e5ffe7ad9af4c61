# Checks run by continuous integration

.PHONY: ci model-test own-checks bench-tile bench-top early-tile early-top

SIGNOFF ?= signoff
CHECKS := $(BUILD)/checks

# The test command runs two makes side by side, each one target at a time: the benches, which read
# only the sources, and the layouts with the checks on them. They share no target and no stamp. The
# benches' output goes to a log, printed when both are done.
.PHONY: ci-benches ci-layout
ci:
	@mkdir -p $(CHECKS)
	@status=0; \
	$(MAKE) --no-print-directory -j1 ci-benches > $(CHECKS)/ci_benches.log 2>&1 & benches=$$!; \
	$(MAKE) --no-print-directory -j1 ci-layout || status=1; \
	wait $$benches || status=1; \
	echo "ci: output of the benches"; cat $(CHECKS)/ci_benches.log; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL"; exit 1; fi; \
	echo "ci: PASS"

ci-benches: model-test own-checks poweron skew bench-tile bench-top

ci-layout: tile top early-tile early-top flow-tile flow-top top-first-cells hold-chains

# Model and vectors
model-test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# Own checks against known inputs
own-checks:
	sh scripts/check_own_checks.sh

# Testbenches and mutants
bench-tile:
	$(SIGNOFF) run signoff/attn_tile.toml --only lock,design,bench,coverage,mutants --out $(CHECKS)/bench_tile

bench-top:
	$(SIGNOFF) run signoff/attn_top.toml --only lock,design,bench,coverage,mutants --out $(CHECKS)/bench_top

# Constraints and taps on the placed layouts
early-tile: $(TILE)/3_place.def
	$(SIGNOFF) run signoff/attn_tile.toml --early $< --out $(CHECKS)/early_tile

early-top: $(TOP)/3_place.def
	$(SIGNOFF) run signoff/attn_top.toml --early $< --out $(CHECKS)/early_top

# Goals of release 1.4 that sign-off gives no figure for
# Each is 1.3's figure less the specification's saving: the busy window's standard-cell power of the
# idle-power run (241.3 mW in 1.3) and the top's hold buffers (3,213 in 1.3).
POWER_BUSY_GOAL_MW := 229.2
HOLD_BUFFER_GOAL := 1600

include tools/equiv.mk
include tools/own_checks.mk
include tools/bench.mk

# Routed flow of each level against the open items
.PHONY: flow-tile flow-top
flow-tile: $(TILE)/6_final.gds $(TOP_TILE_VIEWS)
	python3 scripts/check_flow.py --level attn_tile --setup $(TILE)/views/attn_tile_slow.rpt:setup_wns_ps \
	    --hold $(TILE)/views/attn_tile_fast.rpt:hold_wns_ps --drc $(TILE)/5_route_drc.rpt

# The top's figures are given by capturing clock, and each clock is judged.
TOP_FLOW_CLOCKS := clk hclk

flow-top: $(TOP)/6_final.gds
	python3 scripts/check_flow.py --level attn_top \
	    $(foreach clock,$(TOP_FLOW_CLOCKS),--setup $(TOP)/6_final_figures.rpt:setup_wns_$(clock)_ps) \
	    $(foreach clock,$(TOP_FLOW_CLOCKS),--hold $(TOP)/6_final_figures.rpt:hold_wns_$(clock)_ps) \
	    --drc $(TOP)/5_route_drc.rpt

# First cells of the top's south inputs
# The floorplan check of the placed top holds them already. This adds the routed top, where repair
# may have put a cell in front of a boundary buffer, and the routed length of each listed net.
FIRST_CELLS := $(CHECKS)/first_cells
FIRST_CELLS_RUN = python3 scripts/check_floorplan.py --level top --only first-cells \
    --config flow/attn_top/config.mk --floorplan $(TOP)/2_floorplan.def --lef $(TOP_LEFS)
FIRST_CELLS_SELFTEST_PORT ?= rst_n

.PHONY: top-first-cells top-floorplan-selftest
top-first-cells: $(TOP)/6_final.gds
	@mkdir -p $(FIRST_CELLS)
	$(FIRST_CELLS_RUN) --placed $(TOP)/3_place.def --routed $(TOP)/6_final.def | tee $(FIRST_CELLS)/first_cells.log

# The placed top with the first cell of one listed input moved 20 um north must fail the wire rule
# at that input. The unmoved top is checked first, so that the failure is known to come from the move.
top-floorplan-selftest: $(TOP)/3_place.def
	@mkdir -p $(FIRST_CELLS)/selftest
	awk -v port='$(FIRST_CELLS_SELFTEST_PORT)' -v shift=20 -f tests/cases/checks/move_first_cell.awk $< $< \
	    > $(FIRST_CELLS)/selftest/3_place.def
	$(FIRST_CELLS_RUN) --placed $< > $(FIRST_CELLS)/selftest/unmoved.log || true
	@grep -q "^check_floorplan: [0-9]* failed" $(FIRST_CELLS)/selftest/unmoved.log || \
	    { tail -5 $(FIRST_CELLS)/selftest/unmoved.log; echo "top-floorplan-selftest: FAIL, the check did not finish"; exit 1; }
	@! grep -F "      $(FIRST_CELLS_SELFTEST_PORT): " $(FIRST_CELLS)/selftest/unmoved.log | grep "um of wire" || \
	    { echo "top-floorplan-selftest: FAIL, $(FIRST_CELLS_SELFTEST_PORT) is too far before the move"; exit 1; }
	@echo "top-floorplan-selftest: expecting a failure"
	@status=0; $(FIRST_CELLS_RUN) --placed $(FIRST_CELLS)/selftest/3_place.def > $(FIRST_CELLS)/selftest/moved.log \
	    || status=$$?; \
	if [ $$status -eq 0 ]; then echo "top-floorplan-selftest: FAIL, the check passed"; exit 1; fi; \
	grep -F "      $(FIRST_CELLS_SELFTEST_PORT): " $(FIRST_CELLS)/selftest/moved.log | grep "um of wire from the pin" || \
	    { tail -5 $(FIRST_CELLS)/selftest/moved.log; echo "top-floorplan-selftest: FAIL, it failed for another reason"; \
	    exit 1; }; \
	echo "top-floorplan-selftest: failed as expected at $(FIRST_CELLS_SELFTEST_PORT)"

# Timing models of the top against its layout
# The bound is the largest difference in ps between the model's port slack and the layout's. With
# sharp edges at the ports the two agree to 0.13 ps, so 1 ps leaves room for rounding alone.
MODEL_CHECK := $(BUILD)/model_check
MODEL_CHECK_BOUND ?= 1
MODEL_CHECK_JOBS ?= 4
MODEL_CHECK_MODEL ?= $(TOP_VIEWS)/attn_top_{corner}.lib
MODEL_CHECK_CORNERS ?= --corner "slow=$(call tile_view_libs,SS)" --corner "typical=$(call tile_view_libs,TT)" \
    --corner "fast=$(call tile_view_libs,FF)"
MODEL_CHECK_RUN = python3 scripts/model_check.py --command "$(PNR_CMD)" --netlist $(TOP)/6_final.v \
    --spef $(TOP_VIEWS)/attn_top_{corner}.spef --macro-lib $(TILE_VIEWS)/attn_tile_{corner}.lib \
    --macro-lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib --bound $(MODEL_CHECK_BOUND) --jobs $(MODEL_CHECK_JOBS)

.PHONY: model-check model-check-selftest model-check-clock-selftest
model-check: top-views
	$(MODEL_CHECK_RUN) $(MODEL_CHECK_CORNERS) --model "$(MODEL_CHECK_MODEL)" --out $(MODEL_CHECK)

# The slow model with the setup of one stream input 50 ps earlier must fail at that input.
model-check-selftest: top-views
	@mkdir -p $(MODEL_CHECK)/selftest
	awk -v port='s_axis_tdata[17]' -v shift=-50 -f tests/cases/checks/shift_setup.awk \
	    $(TOP_VIEWS)/attn_top_slow.lib > $(MODEL_CHECK)/selftest/attn_top_slow.lib
	@echo "model-check-selftest: expecting a failure"
	@status=0; $(MODEL_CHECK_RUN) --corner "slow=$(call tile_view_libs,SS)" \
	    --model $(MODEL_CHECK)/selftest/attn_top_{corner}.lib --out $(MODEL_CHECK)/selftest \
	    > $(MODEL_CHECK)/selftest/model_check.log 2>&1 || status=$$?; \
	grep "^model_check: verdict\|^model_check: FAIL" $(MODEL_CHECK)/selftest/model_check.log || \
	    tail -5 $(MODEL_CHECK)/selftest/model_check.log; \
	if [ $$status -eq 0 ]; then echo "model-check-selftest: FAIL, the check passed"; exit 1; fi; \
	grep -q "verdict slow  *stream  *FAIL  *+[0-9.]* ps  setup at s_axis_tdata\[17\]," $(MODEL_CHECK)/selftest/model_check.log || \
	    { echo "model-check-selftest: FAIL, it failed for another reason"; exit 1; }; \
	echo "model-check-selftest: failed as expected at s_axis_tdata[17]"

# The slow model timed against itself must pass. With 2 fF more on its clk pin, which only a
# driven clock charges, it must fail at the clk row and pass every other row.
CLOCK_SELFTEST := $(MODEL_CHECK)/clock_selftest
CLOCK_SELFTEST_RUN = $(MODEL_CHECK_RUN) --corner "slow=$(call tile_view_libs,SS)" \
    --reference-model $(TOP_VIEWS)/attn_top_{corner}.lib

model-check-clock-selftest: top-views
	@mkdir -p $(CLOCK_SELFTEST)
	awk -v port=clk -v add=2 -f tests/cases/checks/add_pin_cap.awk \
	    $(TOP_VIEWS)/attn_top_slow.lib > $(CLOCK_SELFTEST)/attn_top_slow.lib
	@echo "model-check-clock-selftest: the model against itself, expecting a pass"
	@$(CLOCK_SELFTEST_RUN) --model $(TOP_VIEWS)/attn_top_{corner}.lib --out $(CLOCK_SELFTEST)/same \
	    > $(CLOCK_SELFTEST)/same.log 2>&1 || \
	    { grep "^model_check: verdict\|^model_check: FAIL" $(CLOCK_SELFTEST)/same.log || tail -5 $(CLOCK_SELFTEST)/same.log; \
	      echo "model-check-clock-selftest: FAIL, the model differs from itself"; exit 1; }
	@grep "^model_check: verdict\|^model_check: PASS" $(CLOCK_SELFTEST)/same.log
	@echo "model-check-clock-selftest: 2 fF more on the clk pin, expecting a failure at clk alone"
	@status=0; $(CLOCK_SELFTEST_RUN) --model $(CLOCK_SELFTEST)/attn_top_{corner}.lib --out $(CLOCK_SELFTEST)/added \
	    > $(CLOCK_SELFTEST)/added.log 2>&1 || status=$$?; \
	grep "^model_check: verdict\|^model_check: FAIL" $(CLOCK_SELFTEST)/added.log || tail -5 $(CLOCK_SELFTEST)/added.log; \
	if [ $$status -eq 0 ]; then echo "model-check-clock-selftest: FAIL, the check passed"; exit 1; fi; \
	grep -q "verdict slow  *clk  *FAIL " $(CLOCK_SELFTEST)/added.log || \
	    { echo "model-check-clock-selftest: FAIL, the clk row passed"; exit 1; }; \
	if grep "verdict slow " $(CLOCK_SELFTEST)/added.log | grep -v " clk " | grep -q " FAIL "; then \
	    echo "model-check-clock-selftest: FAIL, another row failed too"; exit 1; fi; \
	echo "model-check-clock-selftest: failed as expected at the clk row alone"

# Tile drop by part of the grid
# The cells draw the power that sign-off gave them for the workload, so sign-off runs first.
DROP_SPLIT := $(BUILD)/drop_split/tile
DROP_POWER ?= $(BUILD)/signoff/attn_tile/power/instances.tsv

.PHONY: tile-drop-split
tile-drop-split: $(TILE)/6_final.gds
	@mkdir -p $(DROP_SPLIT)
	DROP_LEFS="$(CELL_LEFS)" DROP_LIBS="$(call tile_view_libs,TT)" DROP_DEF=$(TILE)/6_final.def \
	DROP_RC=$(PLATFORM_DIR)/setRC.tcl DROP_POWER=$(DROP_POWER) DROP_VOLTS=0.7 DROP_OUT=$(DROP_SPLIT) \
	    $(PNR_CMD) -threads $(PNR_THREADS) scripts/drop_split.tcl > $(DROP_SPLIT)/drop_split.log 2>&1 || \
	    { tail -5 $(DROP_SPLIT)/drop_split.log; exit 1; }
	grep "^drop_split: [a-z]* *V" $(DROP_SPLIT)/drop_split.log | tee $(DROP_SPLIT)/drop_split.rpt
