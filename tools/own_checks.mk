# Scan flush, flat timing and idle power

OWN := $(BUILD)/own
OWN_CASES := tests/cases/checks
OWN_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef
OWN_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
OWN_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

.PHONY: scan-tile scan-top scan-flush scan-selftest flat-timing flat-timing-selftest idle-power \
    idle-power-selftest own-selftest

# Simulation models
# Register outputs get 20 ps, so that a zero-delay clock tree never races the data it clocks.
OWN_SIM = $(POPPY) sim --timescale 1ns/1ps -nospecify
OWN_CELL_MODELS := $(OWN)/cells/asap7_cells.v

$(OWN_CELL_MODELS): scripts/scan_flush.py
	@mkdir -p $(@D)
	python3 scripts/scan_flush.py models --out $@ --register-delay 0.02 \
	    $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

# Top netlist and parasitics
# The checks read the routed top. With OWN_TOP_SPEF set empty they read the placed top instead,
# whose netlist and estimated parasitics are written from one database, so that their names agree.
OWN_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
OWN_ROUTED_TOP := yes
OWN_TOP_BUILT = $(TOP)/6_final.gds
OWN_TOP_NETLIST ?= $(if $(OWN_ROUTED_TOP),$(TOP)/6_final.v)
OWN_TOP_SPEF ?= $(if $(OWN_ROUTED_TOP),$(TOP_RESULTS)/6_final.spef)
OWN_ESTIMATE := $(OWN)/top_estimate
OWN_ESTIMATE_LIBS = $(call tile_view_libs,SS) $(OWN_SRAM_LIB)

ifeq ($(OWN_TOP_SPEF),)
OWN_TOP_V := $(OWN_ESTIMATE)/attn_top.v
OWN_TOP_PARASITICS := $(OWN_ESTIMATE)/attn_top.spef
OWN_TOP_KIND := estimated
else
OWN_TOP_V := $(OWN_TOP_NETLIST)
OWN_TOP_PARASITICS := $(OWN_TOP_SPEF)
OWN_TOP_KIND := extracted
endif

$(OWN_ESTIMATE)/attn_top.v $(OWN_ESTIMATE)/attn_top.spef &: $(OWN_TOP_ODB) scripts/flat_timing.tcl flow/wire_rc.tcl
	@mkdir -p $(@D)
	@echo "own checks: top netlist and estimated parasitics from $(OWN_TOP_ODB)"
	FLAT_LIBS="$(OWN_ESTIMATE_LIBS)" FLAT_ESTIMATE_FROM=$(OWN_TOP_ODB) FLAT_WIRE_RC=flow/wire_rc.tcl \
	FLAT_TOP_NETLIST=$(OWN_ESTIMATE)/attn_top.v FLAT_TOP_SPEF=$(OWN_ESTIMATE)/attn_top.spef \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_CMD) -threads $(PNR_THREADS) scripts/flat_timing.tcl \
	    > $(OWN_ESTIMATE)/estimate.log 2>&1 || { tail -5 $(OWN_ESTIMATE)/estimate.log; exit 1; }
	@grep "^flat_timing" $(OWN_ESTIMATE)/estimate.log

# Scan flush
# Each level is traced from its netlist, then every chain is shifted in the simulator with
# scan_en held at 1. The tile's final netlist stands in every tile of the top.
SCAN_TILE_NETLIST ?= $(TILE)/6_final.v
SCAN_TOP_NETLIST ?= $(OWN_TOP_V)
SCAN_TOP_TILE_NETLIST ?= $(SCAN_TILE_NETLIST)
SCAN_FILTER := grep -v "ifnone takes a simple path\|more like \[row 1148\]"

SCAN_DIR ?= $(OWN)

scan-flush: $(OWN_CELL_MODELS)
	@mkdir -p $(SCAN_DIR)/$(SCAN_NAME)
	python3 scripts/scan_flush.py trace --netlist $(SCAN_NETLIST) --top $(SCAN_MODULE) $(SCAN_BLOCKS) \
	    --lef "$(OWN_CELL_LEFS)" $(OWN_SRAM_LEF) $(SCAN_OPTIONS) --out $(SCAN_DIR)/$(SCAN_NAME)
	$(OWN_SIM) --threads $(SIM_THREADS) $(OWN_CELL_MODELS) $(SCAN_SOURCES) $(SCAN_DIR)/$(SCAN_NAME)/scan_flush_bench.sv \
	    --top scan_flush_bench 2>&1 | $(SCAN_FILTER) | tee $(SCAN_DIR)/$(SCAN_NAME)/sim.log
	python3 scripts/scan_flush.py judge --chains $(SCAN_DIR)/$(SCAN_NAME)/chains.json --log $(SCAN_DIR)/$(SCAN_NAME)/sim.log

scan-tile:
	$(MAKE) --no-print-directory scan-flush SCAN_NAME=scan_tile SCAN_NETLIST=$(SCAN_TILE_NETLIST) \
	    SCAN_MODULE=attn_tile SCAN_OPTIONS="--clock clk --chains 4" SCAN_SOURCES="$(SCAN_TILE_NETLIST)"

scan-top: $(OWN_TOP_BUILT)
	$(MAKE) --no-print-directory scan-flush SCAN_DIR=$(OWN) SCAN_NAME=scan_top SCAN_NETLIST=$(SCAN_TOP_NETLIST) \
	    SCAN_MODULE=attn_top SCAN_BLOCKS="--block attn_tile=$(SCAN_TOP_TILE_NETLIST)" \
	    SCAN_OPTIONS="--clock clk --clock hclk --chains 37" \
	    SCAN_SOURCES="tb/fakeram_256x128.sv $(SCAN_TOP_TILE_NETLIST) $(SCAN_TOP_NETLIST)"

# Flat timing
# Every mode is timed at the slow and the fast corner, one corner a session.
FLAT_TILE_NETLIST ?= $(TILE)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_VIEWS)/attn_tile_{corner}.spef
FLAT_FUNC_SDC ?= constraints/attn_top.func.sdc
FLAT_SHIFT_SDC ?= constraints/attn_top.shift.sdc
FLAT_MODES ?= --mode func=$(FLAT_FUNC_SDC) --mode shift=$(FLAT_SHIFT_SDC)
FLAT_CORNERS ?= --corner "slow=$(call tile_view_libs,SS) $(OWN_SRAM_LIB)" \
    --corner "fast=$(call tile_view_libs,FF) $(OWN_SRAM_LIB)"
FLAT_OUT ?= $(OWN)/flat_timing
FLAT_CMD = $(PNR_CMD) -threads $(PNR_THREADS)

flat-timing: $(OWN_TOP_BUILT)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/flat_timing.py --command "$(FLAT_CMD)" $(FLAT_MODES) $(FLAT_CORNERS) \
	    --top-netlist $(OWN_TOP_V) --top-spef $(OWN_TOP_PARASITICS) --top-spef-kind $(OWN_TOP_KIND) \
	    --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef "$(FLAT_TILE_SPEF)" --out $(FLAT_OUT)

# Idle power
# The workload runs once on the netlists for its windows, then once for each window with activity.
# The simulator exits 1 when -timeout ends a run, which the script allows for.
POWER_SIM_SOURCES = $(OWN_CELL_MODELS) tb/fakeram_256x128.sv $(FLAT_TILE_NETLIST) $(OWN_TOP_V) \
    $(TOP_BENCH_FILES)
POWER_SIM = $(OWN_SIM) --threads 2 -initreg random:1 $(POWER_SIM_SOURCES) --top attn_top_tb +test=workload
POWER_ACTIVITY = --activity {saif} --activity-from {start_ps} -timeout {end_ps} --activity-scope attn_top_tb.dut
POWER_OUT ?= $(OWN)/idle_power
POWER_OPTIONS ?=

idle-power: $(OWN_CELL_MODELS) $(OWN_TOP_BUILT)
	python3 scripts/idle_power.py --simulate "$(POWER_SIM)" --activity-options "$(POWER_ACTIVITY)" \
	    --power "$(PNR_CMD) -threads $(PNR_THREADS)" --libs "$(call tile_view_libs,TT) $(OWN_SRAM_LIB)" \
	    --lef "$(OWN_CELL_LEFS)" $(OWN_SRAM_LEF) --top-netlist $(OWN_TOP_V) --top-spef $(OWN_TOP_PARASITICS) \
	    --top-spef-kind $(OWN_TOP_KIND) --tile-netlist $(FLAT_TILE_NETLIST) \
	    --tile-spef $(TILE_VIEWS)/attn_tile_typical.spef --sdc $(FLAT_FUNC_SDC) --max-busy-mw $(POWER_BUSY_GOAL_MW) \
	    $(POWER_OPTIONS) --out $(POWER_OUT)

# Bad inputs
# Each target passes only when the check fails on its bad input for the stated reason.
define own_expect_fail
	@mkdir -p $(OWN)/selftest
	@echo "$(1): expecting a failure"
	@status=0; $(2) > $(OWN)/selftest/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then tail -5 $(OWN)/selftest/$(1).log; echo "$(1): FAIL, the check passed"; exit 1; fi; \
	if ! grep -q "$(3)" $(OWN)/selftest/$(1).log; then \
	    tail -5 $(OWN)/selftest/$(1).log; echo "$(1): FAIL, it failed for another reason"; exit 1; fi; \
	grep -m1 "$(3)" $(OWN)/selftest/$(1).log | sed 's/^/$(1): failed as expected: /'
endef

scan-selftest: $(OWN_CELL_MODELS)
	$(MAKE) --no-print-directory scan-flush SCAN_NAME=selftest/scan_small SCAN_NETLIST=$(OWN_CASES)/scan_small.v \
	    SCAN_MODULE=scan_small SCAN_OPTIONS="--clock clk --chains 2" SCAN_SOURCES=$(OWN_CASES)/scan_small.v
	$(call own_expect_fail,scan_skip,$(MAKE) --no-print-directory scan-flush SCAN_NAME=selftest/scan_skip \
	    SCAN_NETLIST=$(OWN_CASES)/scan_skip.v SCAN_MODULE=scan_small SCAN_OPTIONS="--clock clk --chains 2" \
	    SCAN_SOURCES=$(OWN_CASES)/scan_skip.v,is on no chain)
	$(call own_expect_fail,scan_tied,$(MAKE) --no-print-directory scan-flush SCAN_NAME=selftest/scan_tied \
	    SCAN_NETLIST=$(OWN_CASES)/scan_tied.v SCAN_MODULE=scan_small SCAN_OPTIONS="--clock clk --chains 2" \
	    SCAN_SOURCES=$(OWN_CASES)/scan_tied.v,tied to)
	$(call own_expect_fail,scan_gated,$(MAKE) --no-print-directory scan-flush SCAN_NAME=selftest/scan_gated \
	    SCAN_NETLIST=$(OWN_CASES)/scan_gated.v SCAN_MODULE=scan_small SCAN_OPTIONS="--clock clk --chains 2" \
	    SCAN_SOURCES=$(OWN_CASES)/scan_gated.v,bits wrong)
	@mkdir -p $(OWN)/selftest
	awk -f $(OWN_CASES)/skip_flop.awk $(SCAN_TILE_NETLIST) $(SCAN_TILE_NETLIST) > $(OWN)/selftest/tile_skip.v
	$(call own_expect_fail,scan_tile_skip,$(MAKE) --no-print-directory scan-flush SCAN_NAME=selftest/scan_tile_skip \
	    SCAN_NETLIST=$(OWN)/selftest/tile_skip.v SCAN_MODULE=attn_tile SCAN_OPTIONS="--clock clk --chains 4" \
	    SCAN_SOURCES=$(OWN)/selftest/tile_skip.v,is on no chain)

# The small case passes at its own period and must fail at half of it. The real top must fail
# without the tile's parasitics.
FLAT_SMALL = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/flat_timing.py --command "$(FLAT_CMD)" \
    --corner "slow=$(call tile_view_libs,SS)" --top flat_top --tile flat_tile \
    --top-netlist $(OWN_CASES)/flat_top.v --top-spef $(OWN_CASES)/flat_top.spef --top-spef-kind extracted \
    --tile-netlist $(OWN_CASES)/flat_tile.v --tile-spef $(OWN_CASES)/flat_tile.spef

flat-timing-selftest: $(OWN_TOP_BUILT)
	$(FLAT_SMALL) --mode func=$(OWN_CASES)/flat_pass.sdc --out $(OWN)/selftest/flat_pass
	$(call own_expect_fail,flat_half_period,$(FLAT_SMALL) --mode func=$(OWN_CASES)/flat_half_period.sdc \
	    --out $(OWN)/selftest/flat_half_period,func_slow: setup WNS)
	$(call own_expect_fail,flat_no_spef,$(MAKE) --no-print-directory flat-timing \
	    FLAT_TILE_SPEF=$(OWN_CASES)/missing_{corner}.spef FLAT_OUT=$(OWN)/selftest/flat_no_spef,tile SPEF is missing)

idle-power-selftest: $(OWN_CELL_MODELS) $(OWN_TOP_BUILT)
	$(call own_expect_fail,idle_swapped,$(MAKE) --no-print-directory idle-power \
	    POWER_OPTIONS="--windows $(OWN_CASES)/idle_power_swapped.txt --reuse-activity",idle_power: FAIL idle power is)
	$(call own_expect_fail,busy_over_goal,$(MAKE) --no-print-directory idle-power \
	    POWER_OPTIONS="--reuse-activity" POWER_BUSY_GOAL_MW=1,idle_power: FAIL busy power is)

own-selftest: scan-selftest flat-timing-selftest idle-power-selftest
