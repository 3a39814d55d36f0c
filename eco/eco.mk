# ============================================================================
# eco.mk : sources of ECO 1, patched copies of the frozen RTL and testbench
# ============================================================================

.PHONY: eco-sources

ECO_DIR          = $(BUILD)/eco
ECO_SOURCE_DIR   = $(ECO_DIR)/src
ECO_RTL_PATCH    = eco/posted_writes.patch
ECO_BENCH_PATCH  = eco/posted_writes_bench.patch
ECO_PATCHES      = $(wildcard $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))

eco-sources: $(ECO_SOURCE_DIR)/.patched

# ---------------------------------------------------------------- patched copy

# The copy is made afresh whenever a frozen source or a patch changes, and
# every hunk must apply exactly (no fuzz, no offset outside the patch).
$(ECO_DIR)/sources.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.py tb/*.mk tb/*/*.sv tb/*/*.f tb/*/*.py tb/*/*.mk)) \
	  $(ECO_PATCHES) eco/eco.mk

$(ECO_SOURCE_DIR)/.patched: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE_DIR) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
