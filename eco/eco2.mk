# ============================================================================
# eco2.mk : sources of ECO 2 (release 2.2), patched copies after ECO 1's
# ============================================================================

.PHONY: eco2-rtl eco2-sources eco2-case-sources

# Release 2.2's sources are ECO 1's patched copy with ECO 2's RTL patch and
# bench patches on top. The Q9 case also runs the new bench on release
# 2.1's RTL, ECO 1's patched copy with only ECO 2's bench patches, where it
# must fail.
ECO2_DIR              = $(BUILD)/eco2
ECO2_SOURCE_DIR       = $(ECO2_DIR)/src
ECO2_CASE_SOURCE_DIR  = $(ECO2_DIR)/case_src
ECO2_RTL_PATCH        = eco/delay_wait.patch
ECO2_BENCH_PATCH      = eco/delay_wait_bench.patch
ECO2_GATE_PATCH       = eco/delay_wait_gate.patch
ECO2_BENCH_PATCHES    = $(ECO2_BENCH_PATCH) $(wildcard $(ECO2_GATE_PATCH))
ECO2_RTL_DIR          = $(ECO2_SOURCE_DIR)/rtl
ECO2_BENCH_DIR        = $(ECO2_SOURCE_DIR)/tb

eco2-rtl: $(ECO2_SOURCE_DIR)/.rtl_patched
eco2-sources: $(ECO2_SOURCE_DIR)/.patched
eco2-case-sources: $(ECO2_CASE_SOURCE_DIR)/.patched

# ---------------------------------------------------------------- patched copies

# A copy is made afresh whenever ECO 1's copy or a patch changes, and every
# hunk must apply exactly. The RTL is copied first, so that synthesis does
# not wait for the bench. The bench patch must exist, since a copy without it
# would hold no Q9 case. The netlist benches that the second patch adds are
# named by their own rules, which fail without them.
$(ECO2_DIR)/rtl.stamp: FORCE | $(ECO_SOURCE_DIR)/.patched
	@mkdir -p $(ECO2_DIR)
	@$(STAMP) $@ $(ECO_DIR)/sources.stamp $(ECO2_RTL_PATCH) eco/eco2.mk

$(ECO2_DIR)/sources.stamp: FORCE | $(ECO_SOURCE_DIR)/.patched
	@mkdir -p $(ECO2_DIR)
	@test -f $(ECO2_BENCH_PATCH) || { echo "FAIL no bench patch $(ECO2_BENCH_PATCH)"; exit 1; }
	@$(STAMP) $@ $(ECO_DIR)/sources.stamp $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCHES) eco/eco2.mk

# $(1) folder, $(2) what to copy, $(3) patches
eco2_copy = rm -rf $(addprefix $(1)/,$(2)) && mkdir -p $(1) && cp -r $(addprefix $(ECO_SOURCE_DIR)/,$(2)) $(1)/ && \
            for patch in $(3); do \
              patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
            done

$(ECO2_SOURCE_DIR)/.rtl_patched: $(ECO2_DIR)/rtl.stamp
	rm -f $@ $(ECO2_SOURCE_DIR)/.patched
	$(call eco2_copy,$(ECO2_SOURCE_DIR),rtl,$(ECO2_RTL_PATCH))
	touch $@

$(ECO2_SOURCE_DIR)/.patched: $(ECO2_DIR)/sources.stamp $(ECO2_SOURCE_DIR)/.rtl_patched
	rm -f $@
	$(call eco2_copy,$(ECO2_SOURCE_DIR),tb,$(ECO2_BENCH_PATCHES))
	touch $@

$(ECO2_CASE_SOURCE_DIR)/.patched: $(ECO2_DIR)/sources.stamp
	rm -f $@
	$(call eco2_copy,$(ECO2_CASE_SOURCE_DIR),rtl tb,$(ECO2_BENCH_PATCHES))
	touch $@
