# ============================================================================
# eco2_bench.mk : delay-wait cases of the RTL testbench, both releases
# ============================================================================

.PHONY: eco2-q9-pass eco2-q9-case

# The sos_errors run holds the Q9 and Q10 cases. It must pass on release
# 2.2's sources, and on release 2.1's RTL with the same bench it must end in
# the Q9 refusal. Everything is written below ECO2_BENCH.
ECO2_BENCH          = $(ECO2_DIR)/bench
ECO2_BENCH_TEST     = sos_errors
ECO2_BENCH_WALL_S   = 900
ECO2_BENCH_FILES    = bfx_tb_pkg.sv bfx_tb_probe_pkg.sv bfx_tb_slope_probe.sv bfx_tb_table_probe.sv bfx_tb.sv
ECO2_BENCH_REFUSAL  = ^BENCH FAIL at .*: q9: read-back of DELAY\[[0-9]+\]\[[0-9]+\] not returned within [0-9]+ reg_clk cycles$$
ECO2_BENCH_WAIT     = ^FIGURE table_wait_max [0-7]$$

# ---------------------------------------------------------------- file lists

# RTL, macro models, and the bench with its probes, of one patched copy
eco2_bench_files = $(1)/rtl/bfx_pkg.sv $(filter-out $(1)/rtl/bfx_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv))) \
                   tb/macros/bfx_sram_model.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram7_256x32.sv \
                   $(addprefix $(1)/tb/,$(ECO2_BENCH_FILES))

$(ECO2_BENCH)/pass.f: $(ECO2_SOURCE_DIR)/.patched
	@mkdir -p $(@D)
	printf '%s\n' $(call eco2_bench_files,$(ECO2_SOURCE_DIR)) > $@

$(ECO2_BENCH)/case.f: $(ECO2_CASE_SOURCE_DIR)/.patched
	@mkdir -p $(@D)
	printf '%s\n' $(call eco2_bench_files,$(ECO2_CASE_SOURCE_DIR)) > $@

# ---------------------------------------------------------------- runs

# The run is held to a wall-clock limit, so a hang ends as a time-out and
# never as a pass or a refusal: $(1) file list, $(2) log
eco2_bench_run = timeout $(ECO2_BENCH_WALL_S) $(call sim_activity,bfx_tb,$(1)) $(GATE_KIT_CELLS) \
                   +test=$(ECO2_BENCH_TEST) > $(2) 2>&1

# Release 2.2 passes, and the probes reported, so the bind took effect.
eco2-q9-pass: $(ECO2_BENCH)/pass.f
	$(call eco2_bench_run,$<,$(ECO2_BENCH)/pass.log); \
	  status=$$?; grep -v "^CHECK" $(ECO2_BENCH)/pass.log | tail -8; test $$status -eq 0
	test "$$(grep -E '^BENCH (PASS|FAIL)$$' $(ECO2_BENCH)/pass.log | tail -1)" = "BENCH PASS"
	! grep -q "^BENCH FAIL" $(ECO2_BENCH)/pass.log
	grep -Eq "$(ECO2_BENCH_WAIT)" $(ECO2_BENCH)/pass.log

# Release 2.1 must reach its verdict and fail on the Q9 read-back, with the
# simulator's error status. A crash or a time-out gives another status and
# does not count as a refusal.
eco2-q9-case: $(ECO2_BENCH)/case.f
	$(call eco2_bench_run,$<,$(ECO2_BENCH)/case.log); \
	  status=$$?; grep -v "^CHECK" $(ECO2_BENCH)/case.log | tail -8; test $$status -eq $(SIM_ERROR_STATUS)
	test "$$(grep -E '^BENCH (PASS|FAIL)$$' $(ECO2_BENCH)/case.log | tail -1)" = "BENCH FAIL"
	grep -Eq "$(ECO2_BENCH_REFUSAL)" $(ECO2_BENCH)/case.log
	grep -E "$(ECO2_BENCH_REFUSAL)" $(ECO2_BENCH)/case.log | head -1
