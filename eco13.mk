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
