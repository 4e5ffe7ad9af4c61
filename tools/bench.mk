# Testbench runs outside sign-off

SIM_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_TOP_FILES := $(shell awk '!seen[$$0]++' rtl/tile/files.f rtl/top/files.f)

.PHONY: poweron skew

# Four-state power-up run of the top
poweron:
	@mkdir -p $(CHECKS)
	@echo "poweron: four-state power-up run of the top"
	@status=0; \
	$(SIM_CMD) $(SIM_CELL_MODELS) tb/fakeram_256x128.sv $(SIM_TOP_FILES) tb/attn_tb_pkg.sv \
	    tb/attn_top_poweron_tb.sv --top attn_top_poweron_tb --seed 1 2>&1 \
	    | tee $(CHECKS)/poweron.log | grep -E "^(attn_top_poweron_tb|STATUS|ERROR|BENCH)" || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $(CHECKS)/poweron.log; then \
	    echo "poweron: FAIL, see $(CHECKS)/poweron.log"; exit 1; \
	fi; \
	echo "poweron: PASS"

# Synchronizer skew in the top bench
# Every attn_sync instance, the request synchronizer in the clk domain included, is replaced by a model
# that takes a changed input one edge late at random, each instance drawing on its own. The bench's
# skew test runs rounds of back-to-back jobs, STARTs in and just after the closing dwell, early TLASTs,
# and core and AHB resets in each dwell, with STATUS read in every free hclk cycle. The bench prints
# each failed check as "check failed: NAME: N times".
SKEW := $(CHECKS)/skew
SKEW_ROUNDS := 594
SKEW_WATCHDOG_US := 2000
SKEW_FILES = tb/fakeram_256x128.sv $(filter-out %/attn_sync.sv,$(SIM_TOP_FILES)) tb/attn_sync_skew.sv \
    tb/attn_tb_pkg.sv tb/attn_tb_cases.sv tb/attn_top_tb.sv
SKEW_PAIRS = ready and busy resolved apart $$ready times, frame_error and frame_early $$frame times

skew:
	@mkdir -p $(SKEW)
	@echo "skew: top bench with every synchronizer skewed, $(SKEW_ROUNDS) rounds"
	@status=0; \
	$(SIM_CMD) $(SIM_CELL_MODELS) $(SKEW_FILES) +define+ATTN_SYNC_SKEW --top attn_top_tb --seed 1 \
	    +test=skew +rounds=$(SKEW_ROUNDS) +watchdog_us=$(SKEW_WATCHDOG_US) 2>&1 | tee $(SKEW)/sim.log \
	    | grep -E "^(skew|check failed|BENCH)" || status=$$?; \
	checks=$$(sed -n 's/^check failed: \(.*\): [0-9]* times$$/\1/p' $(SKEW)/sim.log); \
	ready=$$(sed -n 's/^skew: ready and busy .* taken in different hclk cycles \([0-9]*\) times$$/\1/p' $(SKEW)/sim.log); \
	frame=$$(sed -n 's/^skew: frame_error and frame_early .* taken in different hclk cycles \([0-9]*\) times$$/\1/p' \
	    $(SKEW)/sim.log); \
	if [ -n "$$checks" ]; then \
	    echo "$$checks" | while read -r check; do echo "skew: FAIL, $$check"; done; \
	    exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $(SKEW)/sim.log || grep -q "BENCH FAIL" $(SKEW)/sim.log; then \
	    echo "skew: FAIL, the bench did not pass, see $(SKEW)/sim.log"; exit 1; \
	fi; \
	if [ -z "$$ready" ] || [ -z "$$frame" ]; then \
	    echo "skew: FAIL, the run printed no skew counts"; exit 1; \
	fi; \
	if [ "$$ready" -eq 0 ] || [ "$$frame" -eq 0 ]; then \
	    echo "skew: FAIL, a synchronizer pair never resolved apart: $(SKEW_PAIRS)"; exit 1; \
	fi; \
	echo "skew: PASS, $(SKEW_PAIRS)"
