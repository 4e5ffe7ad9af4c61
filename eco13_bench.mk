# Release 1.3 change: testbench runs outside sign-off

# Synchronizer skew in the 1.3 top bench
# Every attn_sync instance, the request synchronizer in the clk domain included, is replaced by a model
# that takes a changed input one edge late at random, each instance drawing on its own. The bench's
# skew test runs rounds of back-to-back jobs, STARTs in and just after the closing dwell, early TLASTs,
# and core and AHB resets in each dwell, with STATUS read in every free hclk cycle. The bench prints
# each failed check as "check failed: NAME: N times".
ECO13_SKEW := $(ECO13)/skew
ECO13_SKEW_12 := $(ECO13)/skew-1.2
ECO13_SKEW_ROUNDS := 594
ECO13_SKEW_WATCHDOG_US := 2000
ECO13_SKEW_PAIRS = ready and busy resolved apart $$ready times, frame_error and frame_early $$frame times

eco13_skew_files = $(ECO13_SRC)/tb/fakeram_256x128.sv \
    $$(awk '!seen[$$0]++' $(1)/rtl/tile/files.f $(1)/rtl/top/files.f | grep -v '/attn_sync\.sv$$') \
    $(ECO13_SRC)/tb/attn_sync_skew.sv $(ECO13_SRC)/tb/attn_tb_pkg.sv $(ECO13_SRC)/tb/attn_tb_cases.sv \
    $(ECO13_SRC)/tb/attn_top_tb.sv

# Run the skew test on the RTL of a patched copy, logging to a folder, and keep the simulator's status
eco13_skew_run = status=0; \
    $(SIM_CMD) $(SIM_CELL_MODELS) $(call eco13_skew_files,$(1)) +define+ATTN_SYNC_SKEW --top attn_top_tb --seed 1 \
        +test=skew +rounds=$(ECO13_SKEW_ROUNDS) +watchdog_us=$(ECO13_SKEW_WATCHDOG_US) 2>&1 | tee $(2)/sim.log \
        | grep -E "^(skew|check failed|BENCH)" || status=$$?; \
    checks=$$(sed -n 's/^check failed: \(.*\): [0-9]* times$$/\1/p' $(2)/sim.log); \
    ready=$$(sed -n 's/^skew: ready and busy .* taken in different hclk cycles \([0-9]*\) times$$/\1/p' $(2)/sim.log); \
    frame=$$(sed -n 's/^skew: frame_error and frame_early .* taken in different hclk cycles \([0-9]*\) times$$/\1/p' $(2)/sim.log)

.PHONY: eco13-skew eco13-skew-1.2 eco13-poweron

eco13-skew: $(ECO13_SRC)/applied
	@mkdir -p $(ECO13_SKEW)
	@echo "eco13-skew: 1.3 top bench with every synchronizer skewed, $(ECO13_SKEW_ROUNDS) rounds"
	@$(call eco13_skew_run,$(ECO13_SRC),$(ECO13_SKEW)); \
	if [ -n "$$checks" ]; then \
	    echo "$$checks" | while read -r check; do echo "eco13-skew: FAIL, $$check"; done; \
	    exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $(ECO13_SKEW)/sim.log || grep -q "BENCH FAIL" $(ECO13_SKEW)/sim.log; then \
	    echo "eco13-skew: FAIL, the bench did not pass, see $(ECO13_SKEW)/sim.log"; exit 1; \
	fi; \
	if [ -z "$$ready" ] || [ -z "$$frame" ]; then \
	    echo "eco13-skew: FAIL, the run printed no skew counts"; exit 1; \
	fi; \
	if [ "$$ready" -eq 0 ] || [ "$$frame" -eq 0 ]; then \
	    echo "eco13-skew: FAIL, a synchronizer pair never resolved apart: $(ECO13_SKEW_PAIRS)"; exit 1; \
	fi; \
	echo "eco13-skew: PASS, $(ECO13_SKEW_PAIRS)"

# The same run on the 1.2 RTL, which must fail on E3 (a job runs after its START was answered ERROR)
# and on E4 (STATUS reads 00 at the end of a job)
ECO13_E3 := a job ran after a START answered ERROR
ECO13_E4 := STATUS read 00 outside a core reset

eco13-skew-1.2: $(ECO13_SRC)/applied
	@mkdir -p $(ECO13_SKEW_12)
	@echo "eco13-skew-1.2: 1.3 skew run on the 1.2 RTL, which must fail on E3 and E4"
	@$(call eco13_skew_run,$(ECO_SRC),$(ECO13_SKEW_12)); \
	echo "$$checks" | while read -r check; do \
	    [ -z "$$check" ] || echo "eco13-skew-1.2: the 1.2 RTL fails: $$(grep -m1 "^check failed: $$check:" $(ECO13_SKEW_12)/sim.log | cut -d' ' -f3-)"; \
	done; \
	if [ $$status -eq 0 ] && [ -z "$$checks" ]; then \
	    echo "eco13-skew-1.2: FAIL, the skew run passed on the 1.2 RTL"; exit 1; \
	fi; \
	if ! echo "$$checks" | grep -qx "$(ECO13_E3)" || ! echo "$$checks" | grep -qx "$(ECO13_E4)"; then \
	    echo "eco13-skew-1.2: FAIL, the 1.2 RTL did not fail on both E3 and E4, see $(ECO13_SKEW_12)/sim.log"; exit 1; \
	fi; \
	echo "eco13-skew-1.2: PASS, the 1.2 RTL fails on E3 ($(ECO13_E3)) and E4 ($(ECO13_E4))"

# Four-state power-up run of the 1.3 top
ECO13_CHECKS := $(ECO13)/checks

eco13-poweron: $(ECO13_SRC)/applied
	@mkdir -p $(ECO13_CHECKS)
	@echo "eco13-poweron: four-state power-up run of the 1.3 top"
	@status=0; \
	$(SIM_CMD) $(SIM_CELL_MODELS) $(ECO13_SRC)/tb/fakeram_256x128.sv \
	    $$(awk '!seen[$$0]++' $(ECO13_SRC)/rtl/tile/files.f $(ECO13_SRC)/rtl/top/files.f) \
	    $(ECO13_SRC)/tb/attn_tb_pkg.sv $(ECO13_SRC)/tb/attn_top_poweron_tb.sv --top attn_top_poweron_tb --seed 1 2>&1 \
	    | tee $(ECO13_CHECKS)/poweron.log | grep -E "^(attn_top_poweron_tb|STATUS|ERROR|BENCH)" || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $(ECO13_CHECKS)/poweron.log; then \
	    echo "eco13-poweron: FAIL, see $(ECO13_CHECKS)/poweron.log"; exit 1; \
	fi; \
	echo "eco13-poweron: PASS"
