# Release 1.2 change: EARLY_LAST in STATUS, as a functional change on the routed 1.1 top

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) $(wildcard eco/model.patch)
ECO_FROZEN_TREES := rtl tb model tests/cases

.PHONY: eco-sources

# Patched copy of the sources
# The frozen RTL, testbench, model and vectors are copied, and the patches are applied to the copy.
# The file lists of the copy name the copy's files.
$(ECO)/stamps/sources: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_FROZEN_TREES) -type f | sort))

$(ECO_SRC)/applied: $(ECO)/stamps/sources
	@echo "eco: patching a copy of the sources"
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_FROZEN_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; \
	done
	for list in rtl/top/files.f rtl/tile/files.f; do \
	    sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/$$list > $(ECO_SRC)/$$list.new; \
	    mv $(ECO_SRC)/$$list.new $(ECO_SRC)/$$list; \
	done
	@touch $@

eco-sources: $(ECO_SRC)/applied

# Synthesis of the patched RTL
# The same script, libraries and settings as the top's own synthesis. Its netlist is the reference
# for the change and for the equivalence of the changed layout.
ECO_NETLIST := $(ECO)/synth/attn_top.v
ECO_FILE_LIST := $(ECO_SRC)/rtl/top/files.f

$(ECO)/stamps/synth: $(ECO_SRC)/applied $(TOP_TILE_VIEWS) FORCE
	$(call stamp,$(ECO_FILE_LIST) $(wildcard $(ECO_SRC)/rtl/*/*.sv) $(TOP_BLACKBOX_FILES) $(TILE_VIEWS)/attn_tile_slow.lib \
	    tools/synth.tcl tools/tools.mk constraints/attn_top.edge.sdc constraints/attn_top.flow.sdc,$(TOP_SYNTH_SETTINGS))

$(ECO_NETLIST): $(ECO)/stamps/synth
	@echo "eco: synthesis of the patched RTL"
	@mkdir -p $(ECO)/synth
	DESIGN_NAME=attn_top SYNTH_DIR=$(ECO)/synth RTL_FILE_LIST=$(ECO_FILE_LIST) \
	SDC_FILE=constraints/attn_top.edge.sdc SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" SYNTH_BLACKBOXES=attn_tile SYNTH_BLACKBOX_FILES="$(TOP_BLACKBOX_FILES)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_CMD) 2>&1 | tee $(ECO)/synth/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# Functional patch
# The patch is found from the routed 1.1 netlist and the patched RTL's netlist: new registers, changed
# next states, and the gates that the base does not already compute, each proved by the solver.
ECO_TOP := $(BUILD)/attn_top_eco
ECO_PATCH := $(ECO)/patch/patch.tcl
ECO_PATCH_LIBS = $(call tile_view_libs,SS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/attn_tile_slow.lib
ECO_BESIDE := u_job_ctrl.frame_early=u_job_ctrl.frame_error \
    u_ahb_regs.u_frame_early_sync.first_stage=u_ahb_regs.u_frame_error_sync.first_stage \
    u_ahb_regs.u_frame_early_sync.data_out=u_ahb_regs.u_frame_error_sync.data_out
ECO_REGISTER_CELL := SDFHx1_ASAP7_75t_R

$(ECO)/stamps/patch: $(ECO_NETLIST) $(TOP)/6_final.gds FORCE
	$(call stamp,$(ECO_NETLIST) $(TOP)/6_final.v $(TOP)/6_final.def scripts/eco_patch.py,$(ECO_BESIDE) $(ECO_REGISTER_CELL))

$(ECO_PATCH): $(ECO)/stamps/patch
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --base $(TOP)/6_final.v --changed $(ECO_NETLIST) --liberty $(ECO_PATCH_LIBS) \
	    --def $(TOP)/6_final.def $(addprefix --beside ,$(ECO_BESIDE)) --register-cell $(ECO_REGISTER_CELL) \
	    --out $@.new | tee $(ECO)/patch/patch.log
	mv $@.new $@

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)

# Functional change on the routed 1.1 top
# The change runs as a variant of the top's flow in a work folder of its own, from the 1.1 final
# database, and the flow's final report extracts the result.
ECO_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(PROJECT)/$(ECO_TOP) \
    SYNTH_NETLIST_FILES=$(PROJECT)/$(TOP_NETLIST) TILE_VIEWS=$(abspath $(TILE_VIEWS))
ECO_CHANGE_RESULTS := $(ECO_TOP)/results/asap7/attn_top/change
ECO_CHANGE_REPORTS := $(ECO_TOP)/reports/asap7/attn_top/change

$(ECO_TOP)/stamps/change: $(ECO_PATCH) FORCE
	$(call stamp,$(ECO_PATCH) $(TOP_RESULTS)/6_final.odb flow/attn_top/functional_eco.tcl flow/net_wires.tcl \
	    $(TOP_FLOORPLAN_INPUTS) $(TOP_FINAL_INPUTS))

$(ECO_TOP)/7_change.def: $(ECO_TOP)/stamps/change
	@echo "eco: functional change on the routed top"
	rm -rf $(ECO_CHANGE_RESULTS) $(ECO_CHANGE_REPORTS) $(ECO_TOP)/logs/asap7/attn_top/change
	ECO_SOURCE=$(abspath $(TOP_RESULTS)) ECO_PATCH=$(abspath $(ECO_PATCH)) $(ECO_ORFS) FLOW_VARIANT=change run \
	    RUN_SCRIPT=$(PROJECT)/flow/attn_top/functional_eco.tcl RUN_LOG_NAME_STEM=7_change
	$(ECO_ORFS) FLOW_VARIANT=change do-6_report
	$(call write_def,$(ECO_CHANGE_RESULTS)/6_final.odb,$@)

.PHONY: eco-change
eco-change: $(ECO_TOP)/7_change.def

# Repair on the extracted change, final report and GDS
# The top's own repair stage runs on the changed database with its extracted wires, and the flow's
# final report and GDS merge then run on the result. The final views of release 1.2 are copied to
# the work folder's top, under the names that the 1.1 top uses.
ECO_RESULTS := $(ECO_TOP)/results/asap7/attn_top/repair
ECO_REPORTS := $(ECO_TOP)/reports/asap7/attn_top/repair

$(ECO_TOP)/stamps/repair: $(ECO_TOP)/7_change.def FORCE
	$(call stamp,$(ECO_TOP)/7_change.def $(TOP_ECO_INPUTS) $(TOP_FLOORPLAN_INPUTS) $(TOP_FINAL_INPUTS))

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/stamps/repair
	@echo "eco: repair on the extracted change"
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_TOP)/logs/asap7/attn_top/repair
	ECO_SOURCE=$(abspath $(ECO_CHANGE_RESULTS)) $(ECO_ORFS) FLOW_VARIANT=repair run \
	    RUN_SCRIPT=$(PROJECT)/flow/attn_top/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$(ECO_ORFS) FLOW_VARIANT=repair do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_TOP)/
	cp $(ECO_REPORTS)/6_final_figures.rpt $(ECO_REPORTS)/6_final_setup_paths.rpt $(ECO_REPORTS)/6_final_hold_paths.rpt \
	    $(ECO_REPORTS)/6_final_clock_tree.rpt $(ECO_TOP)/
	cp $(ECO_RESULTS)/6_final.gds $@
	python3 scripts/gds_stream.py clear-dates $@
	python3 scripts/vt_share.py $(ECO_TOP)/6_final.def | tee $(ECO_TOP)/6_final_vt.rpt
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(ECO_TOP)/6_final.def PICTURE_PNG=$(ECO_TOP)/6_final.png \
	    $(PICTURE_CMD) flow/attn_top/routed_picture.tcl > $(ECO_TOP)/6_final.png.log 2>&1

.PHONY: eco-final
eco-final: $(ECO_TOP)/6_final.gds

# The changed cells of the routed 1.2 top, for the documents
.PHONY: eco-picture
eco-picture:
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(ECO_TOP)/6_final.def PICTURE_PNG=doc/images/attn_top_eco.png PICTURE_MARGIN=3 \
	    $(PICTURE_CMD) flow/attn_top/eco_picture.tcl > $(ECO_TOP)/eco_picture.log 2>&1 || { tail -5 $(ECO_TOP)/eco_picture.log; exit 1; }
	grep "^picture:" $(ECO_TOP)/eco_picture.log

# Slack of the changed paths on the extracted top, and of each clock before and after the change,
# one corner a session, with the sign-off constraints of the functional mode
ECO_PATHS_LIBS = $(call tile_view_libs,$(1)) $(TILE_VIEWS)/attn_tile_$(2).lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ECO_PATHS_RUN = PATHS_SDC=constraints/attn_top.func.sdc $(PNR_CMD) -threads $(PNR_THREADS) scripts/eco_paths.tcl
ECO_PATHS_LAYOUTS := 1.1=$(TOP_RESULTS) 1.2=$(ECO_RESULTS)

# Time each layout at both corners into one folder
# $(1) is the folder and $(2) the list of release=results pairs. Each session checks the database
# against the DEF of its results folder and prints the hashes of every file it read, so the report
# names the layout behind its figures.
define eco_paths_report
	@mkdir -p $(1)
	@for layout in $(2); do \
	    release=$${layout%%=*}; results=$${layout#*=}; patch=; \
	    if [ $$release = 1.2 ]; then patch=$(ECO_PATCH); fi; \
	    for corner in slow fast; do \
	        echo "eco-paths: timing $$release at the $$corner corner from $$results" >&2; \
	        libs="$(call ECO_PATHS_LIBS,SS,slow)"; \
	        if [ $$corner = fast ]; then libs="$(call ECO_PATHS_LIBS,FF,fast)"; fi; \
	        log=$(1)/eco_paths_$${release}_$$corner.log; \
	        PATHS_LIBS="$$libs" PATHS_ODB=$$results/6_final.odb PATHS_SPEF=$$results/6_final.spef \
	        PATHS_DEF=$$results/6_final.def PATHS_CORNER=$$corner PATHS_LABEL=$$release PATHS_PATCH=$$patch \
	            $(ECO_PATHS_RUN) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	        grep "^eco_paths:" $$log; \
	    done; \
	done | tee $(1)/eco_paths.rpt
endef

.PHONY: eco-paths
eco-paths: $(ECO_TOP)/6_final.gds
	$(call eco_paths_report,$(ECO_TOP),$(ECO_PATHS_LAYOUTS))

# Two runs of the changed paths' timing on one build
# The two reports must agree line for line, the hashes of the inputs included. Give the second run
# other layouts with ECO_PATHS_REPEAT_LAYOUTS to see the comparison fail.
ECO_PATHS_REPEAT := $(BUILD)/eco_paths_repeat
ECO_PATHS_REPEAT_LAYOUTS = $(ECO_PATHS_LAYOUTS)

.PHONY: eco-paths-repeat
eco-paths-repeat: $(ECO_TOP)/6_final.gds
	rm -rf $(ECO_PATHS_REPEAT)/first $(ECO_PATHS_REPEAT)/second
	$(call eco_paths_report,$(ECO_PATHS_REPEAT)/first,$(ECO_PATHS_LAYOUTS))
	$(call eco_paths_report,$(ECO_PATHS_REPEAT)/second,$(ECO_PATHS_REPEAT_LAYOUTS))
	@for run in first:$(words $(ECO_PATHS_LAYOUTS)) second:$(words $(ECO_PATHS_REPEAT_LAYOUTS)); do \
	    sessions=$$((2 * $${run#*:})); report=$(ECO_PATHS_REPEAT)/$${run%%:*}/eco_paths.rpt; \
	    timed=$$(grep -c " inputs def " $$report || true); \
	    if [ $$sessions -eq 0 ] || [ "$$timed" -ne $$sessions ]; then \
	        echo "eco-paths-repeat: FAIL, $$report holds $$timed of $$sessions sessions"; exit 1; \
	    fi; \
	done
	@if ! diff $(ECO_PATHS_REPEAT)/first/eco_paths.rpt $(ECO_PATHS_REPEAT)/second/eco_paths.rpt; then \
	    echo "eco-paths-repeat: FAIL, the two runs differ"; exit 1; \
	fi
	@echo "eco-paths-repeat: PASS, both runs gave the same $$(wc -l < $(ECO_PATHS_REPEAT)/first/eco_paths.rpt) lines"

# Testbench of the change

# Synchronizer skew in the patched top bench
# The simulator runs the early_last run with a model of the synchronizer that takes a changed input
# one edge late at random, so that the two framing flags and READY can resolve a cycle apart around
# each core reset. The busy synchronizer keeps its two cycles. With one more cycle on busy alone, the
# slave reads 00 during a START's wait and answers ERROR for a job that the core has committed, and
# the run would stop there.
ECO_JITTER := $(ECO)/sync_jitter
ECO_JITTER_ROUNDS := 100
ECO_JITTER_FILES = $(ECO_SRC)/tb/fakeram_256x128.sv \
    $$(awk '!seen[$$0]++' $(ECO_SRC)/rtl/tile/files.f $(ECO_SRC)/rtl/top/files.f | grep -v '/attn_sync\.sv$$') \
    $(ECO_SRC)/tb/attn_sync_jitter.sv $(ECO_SRC)/tb/attn_tb_pkg.sv $(ECO_SRC)/tb/attn_tb_cases.sv \
    $(ECO_SRC)/tb/attn_top_tb.sv

.PHONY: eco-sync-jitter
eco-sync-jitter: $(ECO_SRC)/applied
	@mkdir -p $(ECO_JITTER)
	@echo "eco-sync-jitter: top bench with synchronizer skew, $(ECO_JITTER_ROUNDS) core resets with both flags set"
	@status=0; \
	$(SIM_CMD) $(SIM_CELL_MODELS) $(ECO_JITTER_FILES) --top attn_top_tb --seed 1 \
	    +test=early_last +rounds=$(ECO_JITTER_ROUNDS) +sync_steady=u_busy_sync 2>&1 | tee $(ECO_JITTER)/sim.log \
	    | grep -E "^(ERROR|round|sync jitter|BENCH)" || status=$$?; \
	if grep -q "EARLY_LAST 1 with FRAME_ERROR 0" $(ECO_JITTER)/sim.log; then \
	    echo "eco-sync-jitter: FAIL, a STATUS read gave EARLY_LAST 1 with FRAME_ERROR 0"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^sync jitter:' $(ECO_JITTER)/sim.log | tail -1)" != "BENCH PASS" ]; then \
	    echo "eco-sync-jitter: FAIL, the bench did not pass, see $(ECO_JITTER)/sim.log"; exit 1; \
	fi; \
	skews=$$(sed -n 's/^sync jitter: .*, \([0-9]*\) resolved in different cycles$$/\1/p' $(ECO_JITTER)/sim.log); \
	if [ -z "$$skews" ]; then \
	    echo "eco-sync-jitter: FAIL, the model printed no skew count"; exit 1; \
	elif [ "$$skews" -eq 0 ]; then \
	    echo "eco-sync-jitter: FAIL, the framing synchronizers never resolved in different cycles"; exit 1; \
	fi; \
	echo "eco-sync-jitter: PASS, the framing synchronizers resolved in different cycles $$skews times"
