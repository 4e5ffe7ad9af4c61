# Checks run by continuous integration

.PHONY: ci model-test own-checks bench-tile bench-top early-tile early-top

SIGNOFF ?= signoff
CHECKS := $(BUILD)/checks

ci: model-test own-checks poweron bench-tile bench-top tile top early-tile early-top flow-tile flow-top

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

# Four-state power-up run of the top
SIM_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_TOP_FILES := $(shell awk '!seen[$$0]++' rtl/tile/files.f rtl/top/files.f)

.PHONY: poweron
poweron:
	@mkdir -p $(CHECKS)
	$(SIM_CMD) $(SIM_CELL_MODELS) tb/fakeram_256x128.sv $(SIM_TOP_FILES) tb/attn_tb_pkg.sv \
	    tb/attn_top_poweron_tb.sv --top attn_top_poweron_tb --seed 1 2>&1 | tee $(CHECKS)/poweron.log
	@tail -1 $(CHECKS)/poweron.log | grep -q "BENCH PASS"

include tools/equiv.mk
include tools/own_checks.mk

# Routed flow of each level against the open items
.PHONY: flow-tile flow-top
flow-tile: $(TILE)/6_final.gds $(TOP_TILE_VIEWS)
	python3 scripts/check_flow.py --level attn_tile --setup $(TILE)/views/attn_tile_slow.rpt:setup_wns_ps \
	    --hold $(TILE)/views/attn_tile_fast.rpt:hold_wns_ps --drc $(TILE)/5_route_drc.rpt

flow-top: $(TOP)/6_final.gds
	python3 scripts/check_flow.py --level attn_top --setup $(TOP)/6_final_figures.rpt:setup_wns_clk_ps \
	    --hold $(TOP)/6_final_figures.rpt:hold_wns_clk_ps --drc $(TOP)/5_route_drc.rpt
