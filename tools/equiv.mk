# Equivalence checks

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200
EQUIV := $(BUILD)/equiv

.PHONY: tile-equiv top-synth-equiv top-equiv equiv-selftest
ci-layout: tile-equiv top-equiv equiv-selftest

# Cell libraries
# Repair may place SLVT cells, so the job reads every Vt. Function is the same at each corner.
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2[12]*.lib*)))
EQUIV_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

equiv_comma := ,
equiv_yaml_list = $(subst ' ','$(equiv_comma) ',$(strip $(foreach file,$(1),'$(file)')))

define equiv_job
	@mkdir -p $(@D)
	sed -e "s|@LIBERTY@|$(call equiv_yaml_list,$(1))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" $< > $@
endef

# Placed netlists
define write_netlist
	@echo "equiv: netlist from $(1)"
	$(PNR_CMD) <(printf '%s\n' "read_db $(1)" "write_verilog $(2)") > $(2).log
endef

$(TILE)/3_place.v: $(TILE)/3_place.def
	$(call write_netlist,$(TILE_RESULTS)/3_place.odb,$@)

$(TOP)/3_place.v: $(TOP)/3_place.def
	$(call write_netlist,$(TOP_RESULTS)/3_place.odb,$@)

# Netlist copies without scan outputs
# The routed netlist is taken only when it is newer than the placed database. The scan output
# port is declared as a wire, so the last flop of each chain keeps its load. Tap cells are
# dropped because they hold no logic and have no Liberty view.
EQUIV_STRIP_SCAN := \
    $$1 ~ /^TAPCELL_/ { next } \
    header && $$0 ~ /^[ \t]*scan_out[,)]/ { if ($$0 ~ /\);/) sub(/,[ \t]*$$/, ");", held); next } \
    header && /;/ { header = 0 } \
    $$1 == "output" && $$NF == "scan_out;" { sub(/output/, "wire") } \
    NR > 1 { print held } \
    { held = $$0 } \
    END { print held }

define equiv_netlist
	@mkdir -p $(@D)
	@netlist=$(1)/3_place.v; \
	if [ $(1)/6_final.v -nt $(2)/3_place.odb ]; then netlist=$(1)/6_final.v; fi; \
	echo "equiv: checking $$netlist"; \
	echo "$$netlist" > $@.source; \
	awk -v header=1 '$(EQUIV_STRIP_SCAN)' "$$netlist" > $@
endef

$(EQUIV)/tile/in/net.v: $(TILE)/3_place.v FORCE
	$(call equiv_netlist,$(TILE),$(TILE_RESULTS))

$(EQUIV)/top/in/net.v: $(TOP)/3_place.v FORCE
	$(call equiv_netlist,$(TOP),$(TOP_RESULTS))

# References from the RTL
# At the top the tiles and the SRAM macros stay boxes and are compared at their pins.
$(EQUIV)/tile/in/ref.v: $(TILE_FILE_LIST) $(TILE_SOURCES) tools/equiv.mk
	@echo "equiv: tile reference"
	@mkdir -p $(@D)
	$(GATESYN) ref --top attn_tile $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $@.findings -o $@ $(TILE_SOURCES) > $@.log 2>&1 || { cat $@.log; exit 1; }

$(EQUIV)/top_synth/in/ref.v: $(TOP_FILE_LIST) $(TOP_SOURCES) $(TOP_BLACKBOX_FILES) tools/equiv.mk
	@echo "equiv: top reference"
	@mkdir -p $(@D)
	$(GATESYN) ref --top attn_top $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_SRAM_LIB)) \
	    --blackbox attn_tile --remove-port scan_out \
	    --findings $@.findings -o $@ $(TOP_SOURCES) $(TOP_BLACKBOX_FILES) > $@.log 2>&1 || { cat $@.log; exit 1; }

# Job files
$(EQUIV)/tile/job.yaml: tools/equiv_tile.yaml tools/equiv.mk
	$(call equiv_job,$(EQUIV_LIBS))

$(EQUIV)/top_synth/job.yaml: tools/equiv_top.yaml tools/equiv.mk
	$(call equiv_job,$(EQUIV_LIBS) $(EQUIV_SRAM_LIB))

$(EQUIV)/top/job.yaml: tools/equiv_top_layout.yaml tools/equiv.mk
	$(call equiv_job,$(EQUIV_LIBS) $(EQUIV_SRAM_LIB))

# Run one check
# The checker refuses a path through a symbolic link, so it runs in the resolved folder. Only
# exit 0 passes. Exit 2 means no answer and fails like a difference.
define equiv_run
	@echo "equiv: $(1) running the checker"
	@cd "$$(realpath $(EQUIV)/$(1))"; rm -f eqcheck.out report.json; status=0; \
	$(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -h "Verdict:" eqcheck.out | sed 's/^.*\] //' || true; \
	sed -n 's/.*"wall_s":\([0-9]*\)[0-9.]*,.*"peak_rss_mb":\([0-9]*\).*/equiv: $(1) took \1 s, peak \2 MB/p' \
	    report.json 2>/dev/null || true; \
	if [ $$status -ne $(2) ]; then \
	    grep -h "Found difference\|diagnosis" eqcheck.out | head -12 || true; \
	    echo "equiv: $(1) FAIL, exit $$status where $(2) is expected"; exit 1; \
	fi; \
	echo "equiv: $(1) PASS"
endef

tile-equiv: $(EQUIV)/tile/in/ref.v $(EQUIV)/tile/in/net.v $(EQUIV)/tile/job.yaml
	$(call equiv_run,tile,0)

# Top in two steps
# The RTL is proved against the top's synthesized netlist, and that netlist against the layout's.
# The layout adds registers that have no partner in either (the spare flops and the copies of the
# feed clock gate beside the SRAMs), which power up in any state, so the second step starts from
# both resets held for eight rounds of both clocks and compares from there on.
$(EQUIV)/top_synth/in/net.v: $(TOP_NETLIST)
	@mkdir -p $(@D)
	@echo "equiv: checking $<"
	awk -v header=1 '$(EQUIV_STRIP_SCAN)' $< > $@

$(EQUIV)/top/in/ref.v: $(EQUIV)/top_synth/in/net.v $(EQUIV)/top_synth/in/ref.v
	@mkdir -p $(@D)
	cp $< $@
	cp $(EQUIV)/top_synth/in/ref.v.boxes $@.boxes

top-synth-equiv: $(EQUIV)/top_synth/in/ref.v $(EQUIV)/top_synth/in/net.v $(EQUIV)/top_synth/job.yaml
	$(call equiv_run,top_synth,0)

top-equiv: top-synth-equiv $(EQUIV)/top/in/ref.v $(EQUIV)/top/in/net.v $(EQUIV)/top/job.yaml
	$(call equiv_run,top,0)

# Broken netlist
# The first two-input AND of the tile's netlist becomes an OR. The checker must find the
# difference and exit 1. A pass or an undecided proof fails this target.
equiv-selftest: $(EQUIV)/tile/in/ref.v $(EQUIV)/tile/in/net.v $(EQUIV)/tile/job.yaml
	@mkdir -p $(EQUIV)/selftest/in
	cp $(EQUIV)/tile/in/ref.v $(EQUIV)/tile/in/ref.v.boxes $(EQUIV)/selftest/in/
	cp $(EQUIV)/tile/job.yaml $(EQUIV)/selftest/
	sed '0,/^\( *\)AND2x2_ASAP7_75t_\([RLS]*\) /s//\1OR2x2_ASAP7_75t_\2 /' \
	    $(EQUIV)/tile/in/net.v > $(EQUIV)/selftest/in/net.v
	@if cmp -s $(EQUIV)/tile/in/net.v $(EQUIV)/selftest/in/net.v; then echo "equiv: no gate to change"; exit 1; fi
	@diff $(EQUIV)/tile/in/net.v $(EQUIV)/selftest/in/net.v | sed -n 's/^> */equiv: changed to /p' || true
	$(call equiv_run,selftest,1)
