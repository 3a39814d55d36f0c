# ============================================================================
# r23.mk : sources of release 2.3, patched copies after ECO 2's
# ============================================================================

.PHONY: r23-rtl r23-sources r23-case-sources

# Release 2.3's sources are release 2.2's patched copy with two RTL patches
# and their bench patches on top: the symbol-start hold (a start acts only
# once the previous symbol's tone 0 has been issued to the lanes) and the
# queue flush order (the flush and the queue pointers never change at one
# edge). The bench cases also run on release 2.2's RTL, release 2.2's copy
# with only the new bench patches, where each must fail.
R23_DIR              = $(BUILD)/r23
R23_SOURCE_DIR       = $(R23_DIR)/src
R23_CASE_SOURCE_DIR  = $(R23_DIR)/case_src
R23_RTL_PATCHES      = eco/start_hold.patch eco/queue_flush.patch
R23_BENCH_PATCHES    = eco/start_hold_bench.patch eco/queue_flush_bench.patch
R23_RTL_DIR          = $(R23_SOURCE_DIR)/rtl
R23_BENCH_DIR        = $(R23_SOURCE_DIR)/tb

r23-rtl: $(R23_SOURCE_DIR)/.rtl_patched
r23-sources: $(R23_SOURCE_DIR)/.patched
r23-case-sources: $(R23_CASE_SOURCE_DIR)/.patched

# ---------------------------------------------------------------- patched copies

# A copy is made afresh whenever release 2.2's copy or a patch changes, and
# every hunk must apply exactly. The RTL is copied first, so that synthesis
# does not wait for the bench. Every bench patch must exist, since a copy
# without one would hold none of its cases.
$(R23_DIR)/rtl.stamp: FORCE | $(ECO2_SOURCE_DIR)/.patched
	@mkdir -p $(R23_DIR)
	@$(STAMP) $@ $(ECO2_DIR)/sources.stamp $(R23_RTL_PATCHES) eco/r23.mk

$(R23_DIR)/sources.stamp: FORCE | $(ECO2_SOURCE_DIR)/.patched
	@mkdir -p $(R23_DIR)
	@for patch in $(R23_BENCH_PATCHES); do \
	  test -f $$patch || { echo "FAIL no bench patch $$patch"; exit 1; }; \
	done
	@$(STAMP) $@ $(ECO2_DIR)/sources.stamp $(R23_RTL_PATCHES) $(R23_BENCH_PATCHES) eco/r23.mk

# $(1) folder, $(2) what to copy, $(3) patches
r23_copy = rm -rf $(addprefix $(1)/,$(2)) && mkdir -p $(1) && cp -r $(addprefix $(ECO2_SOURCE_DIR)/,$(2)) $(1)/ && \
           for patch in $(3); do \
             patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
           done

$(R23_SOURCE_DIR)/.rtl_patched: $(R23_DIR)/rtl.stamp
	rm -f $@ $(R23_SOURCE_DIR)/.patched
	$(call r23_copy,$(R23_SOURCE_DIR),rtl,$(R23_RTL_PATCHES))
	touch $@

$(R23_SOURCE_DIR)/.patched: $(R23_DIR)/sources.stamp $(R23_SOURCE_DIR)/.rtl_patched
	rm -f $@
	$(call r23_copy,$(R23_SOURCE_DIR),tb,$(R23_BENCH_PATCHES))
	touch $@

$(R23_CASE_SOURCE_DIR)/.patched: $(R23_DIR)/sources.stamp
	rm -f $@
	$(call r23_copy,$(R23_CASE_SOURCE_DIR),rtl tb,$(R23_BENCH_PATCHES))
	touch $@
