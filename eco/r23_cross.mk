# ============================================================================
# r23_cross.mk : register queue crossing bench, both releases
# ============================================================================

.PHONY: r23-flush-pass r23-flush-case

# The crossing bench runs the register front end, drain and engine alone,
# with a wire delay of 0 to 1 ns on every crossing bit. It must pass on
# release 2.3's sources, and on release 2.2's RTL it must end in the refusal
# of the queue flush case. Everything is written below R23_CROSS.
R23_CROSS          = $(R23_DIR)/cross
R23_CROSS_TOP      = bfx_reg_cross_tb
R23_CROSS_WALL_S   = 600
R23_CROSS_RTL      = bfx_pkg.sv bfx_sync.sv bfx_reg_front.sv bfx_reg_drain.sv bfx_reg_engine.sv
R23_CROSS_RAN      = ^FIGURE flush_combinations [1-9][0-9]*$$
R23_CROSS_CLEAN    = ^FIGURE flush_failures 0$$
R23_CROSS_REFUSAL  = ^BENCH FAIL at [0-9.]+ ns: queue_flush: stale access carried out after both resets together: \
                     ROT_MAX read [0-9]+, [1-9][0-9]* accesses, first (write|read) [0-9a-fx]{4} data [0-9a-fx]{8} \(.*\)$$

# ---------------------------------------------------------------- file lists

# the three units of one patched copy and the bench
r23_cross_files = $(addprefix $(1)/rtl/,$(R23_CROSS_RTL)) $(1)/tb/bfx_reg_cross_tb.sv

$(R23_CROSS)/pass.f: $(R23_SOURCE_DIR)/.patched
	@mkdir -p $(@D)
	printf '%s\n' $(call r23_cross_files,$(R23_SOURCE_DIR)) > $@

$(R23_CROSS)/case.f: $(R23_CASE_SOURCE_DIR)/.patched
	@mkdir -p $(@D)
	printf '%s\n' $(call r23_cross_files,$(R23_CASE_SOURCE_DIR)) > $@

# ---------------------------------------------------------------- runs

# The run is held to a wall-clock limit, so a hang ends as a time-out and
# never as a pass or a refusal: $(1) file list, $(2) log
r23_cross_run = timeout $(R23_CROSS_WALL_S) $(call sim_activity,$(R23_CROSS_TOP),$(1)) > $(2) 2>&1

# Release 2.3 passes, with the flush case swept and no combination failing.
r23-flush-pass: $(R23_CROSS)/pass.f
	$(call r23_cross_run,$<,$(R23_CROSS)/pass.log); \
	  status=$$?; grep -E "^(FIGURE|RUN|BENCH)" $(R23_CROSS)/pass.log | tail -16; test $$status -eq 0
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(R23_CROSS)/pass.log | tail -1)" = "BENCH PASS"
	! grep -q "^BENCH FAIL" $(R23_CROSS)/pass.log
	grep -Eq "$(R23_CROSS_RAN)" $(R23_CROSS)/pass.log
	grep -Eq "$(R23_CROSS_CLEAN)" $(R23_CROSS)/pass.log

# Release 2.2 must reach its verdict and fail on a stale access carried out
# after both resets, with the simulator's error status. A crash or a
# time-out gives another status and does not count as a refusal.
r23-flush-case: $(R23_CROSS)/case.f
	$(call r23_cross_run,$<,$(R23_CROSS)/case.log); \
	  status=$$?; grep -E "^(FIGURE|RUN)" $(R23_CROSS)/case.log | tail -12; test $$status -eq $(SIM_ERROR_STATUS)
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(R23_CROSS)/case.log | tail -1 | cut -c1-13)" = "BENCH FAIL at"
	grep -Eq "$(R23_CROSS_RAN)" $(R23_CROSS)/case.log
	grep -Eq "$(R23_CROSS_REFUSAL)" $(R23_CROSS)/case.log
	grep -E "$(R23_CROSS_REFUSAL)" $(R23_CROSS)/case.log | head -4
