# Release 1.3 change: the START handshake without hazards, as a functional change on the routed 1.2 top

ECO13 := $(BUILD)/eco13
ECO13_SRC := $(ECO13)/src
ECO13_PATCHES := eco/1.3/rtl.patch $(wildcard eco/1.3/tb.patch) $(wildcard eco/1.3/model.patch)

.PHONY: eco13-sources

# Patched copy of the sources
# The 1.2 patched copy is copied again, and the patches of 1.3 are applied to it. The file lists of
# the copy name the copy's files.
$(ECO13)/stamps/sources: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO13_PATCHES) $(shell find $(ECO_FROZEN_TREES) -type f | sort) $(ECO_PATCHES))

$(ECO13_SRC)/applied: $(ECO13)/stamps/sources
	@echo "eco13: patching a copy of the 1.2 sources"
	rm -rf $(ECO13_SRC)
	@mkdir -p $(ECO13_SRC)
	cd $(ECO_SRC) && cp -r --parents $(ECO_FROZEN_TREES) $(abspath $(ECO13_SRC))/
	for patch in $(ECO13_PATCHES); do \
	    echo "eco13: applying $$patch"; \
	    patch -p1 -s -d $(ECO13_SRC) --no-backup-if-mismatch < $$patch; \
	done
	for list in rtl/top/files.f rtl/tile/files.f; do \
	    sed -e 's|^$(ECO_SRC)/rtl/|$(ECO13_SRC)/rtl/|' $(ECO13_SRC)/$$list > $(ECO13_SRC)/$$list.new; \
	    mv $(ECO13_SRC)/$$list.new $(ECO13_SRC)/$$list; \
	done
	@touch $@

eco13-sources: $(ECO13_SRC)/applied

# Synthesis of the patched RTL
# The same script, libraries and settings as the top's own synthesis and that of release 1.2.
ECO13_NETLIST := $(ECO13)/synth/attn_top.v
ECO13_FILE_LIST := $(ECO13_SRC)/rtl/top/files.f

$(ECO13)/stamps/synth: $(ECO13_SRC)/applied $(TOP_TILE_VIEWS) FORCE
	$(call stamp,$(ECO13_FILE_LIST) $(wildcard $(ECO13_SRC)/rtl/*/*.sv) $(TOP_BLACKBOX_FILES) \
	    $(TILE_VIEWS)/attn_tile_slow.lib tools/synth.tcl tools/tools.mk constraints/attn_top.edge.sdc \
	    constraints/attn_top.flow.sdc,$(TOP_SYNTH_SETTINGS))

$(ECO13_NETLIST): $(ECO13)/stamps/synth
	@echo "eco13: synthesis of the patched RTL"
	@mkdir -p $(ECO13)/synth
	DESIGN_NAME=attn_top SYNTH_DIR=$(ECO13)/synth RTL_FILE_LIST=$(ECO13_FILE_LIST) \
	SDC_FILE=constraints/attn_top.edge.sdc SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" SYNTH_BLACKBOXES=attn_tile SYNTH_BLACKBOX_FILES="$(TOP_BLACKBOX_FILES)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_CMD) 2>&1 | tee $(ECO13)/synth/synth.log

.PHONY: eco13-synth
eco13-synth: $(ECO13_NETLIST)

# Functional patch
# The patch is found from the routed 1.2 netlist and the 1.3 patched RTL's netlist, as for release 1.2,
# and first looks for base nets whose new function mends several changed next states at once. The new
# names start with eco13, because the 1.2 cells already take eco.
ECO13_TOP := $(BUILD)/attn_top_eco13
ECO13_PATCH := $(ECO13)/patch/patch.tcl
ECO13_BESIDE := u_ahb_regs.busy_previous=u_ahb_regs.u_busy_sync.data_out
ECO13_PATCH_OPTIONS := --prefix eco13 --substitute

$(ECO13)/stamps/patch: $(ECO13_NETLIST) $(ECO_TOP)/6_final.gds FORCE
	$(call stamp,$(ECO13_NETLIST) $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.def scripts/eco_patch.py,\
	    $(ECO13_BESIDE) $(ECO_REGISTER_CELL) $(ECO13_PATCH_OPTIONS))

$(ECO13_PATCH): $(ECO13)/stamps/patch
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --base $(ECO_TOP)/6_final.v --changed $(ECO13_NETLIST) --liberty $(ECO_PATCH_LIBS) \
	    --def $(ECO_TOP)/6_final.def $(addprefix --beside ,$(ECO13_BESIDE)) --register-cell $(ECO_REGISTER_CELL) \
	    $(ECO13_PATCH_OPTIONS) --out $@.new | tee $(ECO13)/patch/patch.log
	mv $@.new $@

.PHONY: eco13-patch
eco13-patch: $(ECO13_PATCH)

# Functional change on the routed 1.2 top
# The change runs as a variant of the top's flow in a work folder of its own, from the 1.2 final
# database, and the flow's final report extracts the result.
ECO13_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(PROJECT)/$(ECO13_TOP) \
    SYNTH_NETLIST_FILES=$(PROJECT)/$(TOP_NETLIST) TILE_VIEWS=$(abspath $(TILE_VIEWS))
ECO13_CHANGE_RESULTS := $(ECO13_TOP)/results/asap7/attn_top/change
ECO13_CHANGE_REPORTS := $(ECO13_TOP)/reports/asap7/attn_top/change

$(ECO13_TOP)/stamps/change: $(ECO13_PATCH) FORCE
	$(call stamp,$(ECO13_PATCH) $(ECO_RESULTS)/6_final.odb flow/attn_top/functional_eco.tcl flow/net_wires.tcl \
	    $(TOP_FLOORPLAN_INPUTS) $(TOP_FINAL_INPUTS))

$(ECO13_TOP)/7_change.def: $(ECO13_TOP)/stamps/change
	@echo "eco13: functional change on the routed 1.2 top"
	rm -rf $(ECO13_CHANGE_RESULTS) $(ECO13_CHANGE_REPORTS) $(ECO13_TOP)/logs/asap7/attn_top/change
	ECO_SOURCE=$(abspath $(ECO_RESULTS)) ECO_PATCH=$(abspath $(ECO13_PATCH)) $(ECO13_ORFS) FLOW_VARIANT=change run \
	    RUN_SCRIPT=$(PROJECT)/flow/attn_top/functional_eco.tcl RUN_LOG_NAME_STEM=7_change
	$(ECO13_ORFS) FLOW_VARIANT=change do-6_report
	$(call write_def,$(ECO13_CHANGE_RESULTS)/6_final.odb,$@)

.PHONY: eco13-change
eco13-change: $(ECO13_TOP)/7_change.def

# Repair on the extracted change, final report and GDS
# The top's own repair stage runs on the changed database with its extracted wires, and the flow's
# final report and GDS merge then run on the result. The final views of release 1.3 are copied to
# the work folder's top, under the names that the 1.1 and 1.2 tops use.
ECO13_RESULTS := $(ECO13_TOP)/results/asap7/attn_top/repair
ECO13_REPORTS := $(ECO13_TOP)/reports/asap7/attn_top/repair

$(ECO13_TOP)/stamps/repair: $(ECO13_TOP)/7_change.def FORCE
	$(call stamp,$(ECO13_TOP)/7_change.def $(TOP_ECO_INPUTS) $(TOP_FLOORPLAN_INPUTS) $(TOP_FINAL_INPUTS))

$(ECO13_TOP)/6_final.gds: $(ECO13_TOP)/stamps/repair
	@echo "eco13: repair on the extracted change"
	rm -rf $(ECO13_RESULTS) $(ECO13_REPORTS) $(ECO13_TOP)/logs/asap7/attn_top/repair
	ECO_SOURCE=$(abspath $(ECO13_CHANGE_RESULTS)) $(ECO13_ORFS) FLOW_VARIANT=repair run \
	    RUN_SCRIPT=$(PROJECT)/flow/attn_top/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$(ECO13_ORFS) FLOW_VARIANT=repair do-6_report do-gds
	cp $(ECO13_RESULTS)/6_final.def $(ECO13_RESULTS)/6_final.v $(ECO13_TOP)/
	cp $(ECO13_REPORTS)/6_final_figures.rpt $(ECO13_REPORTS)/6_final_setup_paths.rpt \
	    $(ECO13_REPORTS)/6_final_hold_paths.rpt $(ECO13_REPORTS)/6_final_clock_tree.rpt $(ECO13_TOP)/
	cp $(ECO13_RESULTS)/6_final.gds $@
	python3 scripts/gds_stream.py clear-dates $@
	python3 scripts/vt_share.py $(ECO13_TOP)/6_final.def | tee $(ECO13_TOP)/6_final_vt.rpt
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(ECO13_TOP)/6_final.def PICTURE_PNG=$(ECO13_TOP)/6_final.png \
	    $(PICTURE_CMD) flow/attn_top/routed_picture.tcl > $(ECO13_TOP)/6_final.png.log 2>&1

.PHONY: eco13-final
eco13-final: $(ECO13_TOP)/6_final.gds

# Routed flow of the change against the open items
# The repair stage runs the router only when it changed a net, and then its report is the last one.
.PHONY: flow-eco13
flow-eco13: $(ECO13_TOP)/6_final.gds
	drc=$(ECO13_CHANGE_REPORTS)/7_functional_eco_drc.rpt; \
	if [ -f $(ECO13_REPORTS)/7_eco_drc.rpt ]; then drc=$(ECO13_REPORTS)/7_eco_drc.rpt; fi; \
	python3 scripts/check_flow.py --level attn_top-eco13 --setup $(ECO13_TOP)/6_final_figures.rpt:setup_wns_clk_ps \
	    --hold $(ECO13_TOP)/6_final_figures.rpt:hold_wns_clk_ps --drc $$drc

# The changed cells of the routed 1.3 top, for the documents
.PHONY: eco13-picture
eco13-picture:
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(ECO13_TOP)/6_final.def PICTURE_PNG=doc/images/attn_top_eco13.png \
	PICTURE_MARGIN=3 $(PICTURE_CMD) flow/attn_top/eco13_picture.tcl > $(ECO13_TOP)/eco13_picture.log 2>&1 || \
	    { tail -5 $(ECO13_TOP)/eco13_picture.log; exit 1; }
	grep "^picture:" $(ECO13_TOP)/eco13_picture.log

# Slack of the changed paths before and after the change, one corner a session
# The 1.2 top is timed at the pins that the change moves, from a copy of the patch that keeps only its
# rewiring, and the 1.3 top at every new register, moved pin and new gate. Each session checks the
# database against the DEF of its results folder and prints the hashes of its inputs.
ECO13_PATHS_LAYOUTS := 1.2=$(ECO_RESULTS) 1.3=$(ECO13_RESULTS)
ECO13_PATHS_BEFORE := $(ECO13)/paths/rewired_only.tcl

$(ECO13_PATHS_BEFORE): $(ECO13_PATCH)
	@mkdir -p $(@D)
	awk '/^set eco_(registers|gates) \{$$/ { print $$1, $$2, "{}"; skip = 1; next } \
	    skip { if ($$0 == "}") skip = 0; next } { print }' $< > $@

.PHONY: eco13-paths
eco13-paths: $(ECO13_TOP)/6_final.gds $(ECO13_PATHS_BEFORE)
	@for layout in $(ECO13_PATHS_LAYOUTS); do \
	    release=$${layout%%=*}; results=$${layout#*=}; patch=$(ECO13_PATHS_BEFORE); \
	    if [ $$release = 1.3 ]; then patch=$(ECO13_PATCH); fi; \
	    for corner in slow fast; do \
	        echo "eco13-paths: timing $$release at the $$corner corner from $$results" >&2; \
	        libs="$(call ECO_PATHS_LIBS,SS,slow)"; \
	        if [ $$corner = fast ]; then libs="$(call ECO_PATHS_LIBS,FF,fast)"; fi; \
	        log=$(ECO13_TOP)/eco_paths_$${release}_$$corner.log; \
	        PATHS_LIBS="$$libs" PATHS_ODB=$$results/6_final.odb PATHS_SPEF=$$results/6_final.spef \
	        PATHS_DEF=$$results/6_final.def PATHS_CORNER=$$corner PATHS_LABEL=$$release PATHS_PATCH=$$patch \
	            $(ECO_PATHS_RUN) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	        grep "^eco_paths:" $$log; \
	    done; \
	done | tee $(ECO13_TOP)/eco_paths.rpt
