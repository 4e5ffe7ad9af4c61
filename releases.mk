# Earlier releases

# Rebuild from each release's commit
# Each release is checked out from its own commit into a clone of its own and built there by its
# own make signoff, with a build folder inside that clone. The clone keeps its history, because
# sign-off tells committed files from built ones by it. The manifest of its hand-off views is then
# compared, file by file, with the release notes of this checkout.
RELEASE_COMMITS := 1.0=c734d0883cc46480090cb9033c93c8a05b08f91c 1.1=91d2fea35a69e3fb36f07bff1099d487a801c56b \
    1.2=0456160092392601e6064507bc52d1e7623d5c3e 1.3=52619ee699762225ad39be3902c96471b3668c8d
RELEASE_VERSIONS := $(foreach pair,$(RELEASE_COMMITS),$(firstword $(subst =, ,$(pair))))
release_commit = $(lastword $(subst =, ,$(filter $(1)=%,$(RELEASE_COMMITS))))
RELEASE_MAKE_FLAGS ?=

.PHONY: $(addprefix release-,$(RELEASE_VERSIONS)) $(addprefix release-manifest-,$(RELEASE_VERSIONS))

$(addprefix release-,$(RELEASE_VERSIONS)): release-%:
	@echo "release $*: checking out commit $(call release_commit,$*)"
	rm -rf $(BUILD)/release-$*/src
	@mkdir -p $(BUILD)/release-$*
	git clone --quiet --no-checkout $(PROJECT) $(BUILD)/release-$*/src
	git -C $(BUILD)/release-$*/src checkout --quiet --detach $(call release_commit,$*)
	@echo "release $*: make signoff in $(BUILD)/release-$*/src"
	status=0; cd $(BUILD)/release-$*/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
	    signoff $(RELEASE_MAKE_FLAGS) \
	    > ../signoff.log 2>&1 || status=$$?; cd $(PROJECT); \
	grep -h "^SIGNOFF" $(BUILD)/release-$*/signoff.log || true; \
	echo "release $*: make signoff exited with $$status"; \
	$(MAKE) --no-print-directory release-manifest-$*; \
	exit $$status

$(addprefix release-manifest-,$(RELEASE_VERSIONS)): release-manifest-%:
	python3 scripts/release_manifest.py --notes doc/release.rst --release $* \
	    --manifest $(BUILD)/release-$*/src/build/handoff/MANIFEST
