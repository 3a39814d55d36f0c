# ============================================================================
# r23_bench.mk : symbol-start hold cases of the RTL testbench, both releases
# ============================================================================

.PHONY: r23-start-pass r23-start-case r23-start-probes r23-start-probes-case

# The sos_errors run holds the symbol-start hold cases. It must pass on
# release 2.3's sources, and on release 2.2's RTL with the same bench it must
# end in one of their refusals. Everything is written below R23_BENCH.
R23_BENCH          = $(R23_DIR)/bench
R23_BENCH_TEST     = sos_errors
R23_BENCH_WALL_S   = 600
R23_BENCH_FILES    = bfx_tb_pkg.sv bfx_tb_probe_pkg.sv bfx_tb_slope_probe.sv bfx_tb_table_probe.sv \
                     bfx_tb_start_probe.sv bfx_tb.sv
R23_START_CASES    = one tone|four carriers|256 tones|257 tones
R23_START_RAN      = ^CHECK start hold ($(R23_START_CASES)): [1-9][0-9]*$$
R23_START_REFUSAL  = ^BENCH FAIL at [0-9.]+ ns: start hold ($(R23_START_CASES)): carrier [0-3]: \
                     ([0-9]+ rotation words for [0-9]+ symbols|symbol [A-DP]: (rotation word at cycle [0-9]+(, first egress| has subarray)|[1-9][0-9]* of [0-9]+ (tone-0 )?samples differ))

# ---------------------------------------------------------------- file lists

# RTL, macro models, and the bench with its probes, of one patched copy
r23_bench_files = $(1)/rtl/bfx_pkg.sv $(filter-out $(1)/rtl/bfx_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv))) \
                  tb/macros/bfx_sram_model.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram7_256x32.sv \
                  $(addprefix $(1)/tb/,$(R23_BENCH_FILES))

$(R23_BENCH)/pass.f: $(R23_SOURCE_DIR)/.patched
	@mkdir -p $(@D)
	printf '%s\n' $(call r23_bench_files,$(R23_SOURCE_DIR)) > $@

$(R23_BENCH)/case.f: $(R23_CASE_SOURCE_DIR)/.patched
	@mkdir -p $(@D)
	printf '%s\n' $(call r23_bench_files,$(R23_CASE_SOURCE_DIR)) > $@

# ---------------------------------------------------------------- runs

# The run is held to a wall-clock limit, so a hang ends as a time-out and
# never as a pass or a refusal: $(1) file list, $(2) log
r23_bench_run = timeout $(R23_BENCH_WALL_S) $(call sim_activity,bfx_tb,$(1)) $(GATE_KIT_CELLS) \
                  +test=$(R23_BENCH_TEST) > $(2) 2>&1

# Release 2.3 passes, and every one of the four cases reported its checks.
r23-start-pass: $(R23_BENCH)/pass.f
	$(call r23_bench_run,$<,$(R23_BENCH)/pass.log); \
	  status=$$?; grep -v "^CHECK" $(R23_BENCH)/pass.log | tail -8; test $$status -eq 0
	test "$$(grep -E '^BENCH (PASS|FAIL)$$' $(R23_BENCH)/pass.log | tail -1)" = "BENCH PASS"
	! grep -q "^BENCH FAIL" $(R23_BENCH)/pass.log
	test "$$(grep -Ec "$(R23_START_RAN)" $(R23_BENCH)/pass.log)" -eq 4

# Release 2.2 must reach its verdict and fail on a rotation word or on the
# samples of a held case, with the simulator's error status. A crash or a
# time-out gives another status and does not count as a refusal.
r23-start-case: $(R23_BENCH)/case.f
	$(call r23_bench_run,$<,$(R23_BENCH)/case.log); \
	  status=$$?; grep -v "^CHECK" $(R23_BENCH)/case.log | tail -8; test $$status -eq $(SIM_ERROR_STATUS)
	test "$$(grep -E '^BENCH (PASS|FAIL)$$' $(R23_BENCH)/case.log | tail -1)" = "BENCH FAIL"
	grep -Eq "$(R23_START_REFUSAL)" $(R23_BENCH)/case.log
	grep -E "$(R23_START_REFUSAL)" $(R23_BENCH)/case.log | head -4

# ---------------------------------------------------------------- start probe

# The start probe, bound into the top in these RTL runs alone, holds in
# every cycle of all 12 runs that a slope send begins only once every tone 0
# written into the FIFO has had its subarray 7 visit, and that no rotation
# word is captured and no tone 0 leaves while the carrier's word is due. It
# must see sends, and on release 2.2's RTL the sos_errors run must end in
# its refusal.
R23_PROBE_TESTS    = workload reload latency vectors config bank_swap delay_split sos_errors backpressure \
                     reset_alone reset_all mbist
R23_PROBE_FAULT    = +sram_fault=u_psram1.u_macro
R23_PROBE_CLEAN    = ^FIGURE start_probe sends [0-9]+ captures [0-9]+ violations 0$$
R23_PROBE_REFUSAL  = ^ERROR: .*bfx_tb_start_probe.sv:[0-9]+: start probe: carrier [0-3]: slope send begins with \
                     [0-9]+ written tone 0s and [0-9]+ visited$$

r23-start-probes: $(R23_BENCH)/pass.f
	@mkdir -p $(R23_BENCH)/probes
	@for test in $(R23_PROBE_TESTS); do \
	  args=""; if [ $$test = mbist ]; then args="$(R23_PROBE_FAULT)"; fi; \
	  ( timeout $(R23_BENCH_WALL_S) $(call sim_activity,bfx_tb,$<) $(GATE_KIT_CELLS) +test=$$test \
	      $$args > $(R23_BENCH)/probes/$$test.log 2>&1; \
	    echo $$? > $(R23_BENCH)/probes/$$test.status ) & \
	done; wait
	@failed=0; sends=0; \
	for test in $(R23_PROBE_TESTS); do \
	  log=$(R23_BENCH)/probes/$$test.log; \
	  line=$$(grep -E "^FIGURE start_probe " $$log | tail -1); \
	  if [ "$$(cat $(R23_BENCH)/probes/$$test.status)" = 0 ] && \
	     [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH PASS" ] && \
	     echo "$$line" | grep -Eq "$(R23_PROBE_CLEAN)"; then \
	    echo "PASS $$test: $$line"; sends=$$((sends + $$(echo "$$line" | awk '{print $$4}'))); \
	  else \
	    echo "FAIL $$test: status $$(cat $(R23_BENCH)/probes/$$test.status), $${line:-no probe figure}"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$sends sends seen, $$failed runs failed"; test $$failed -eq 0 && test $$sends -gt 0

r23-start-probes-case: $(R23_BENCH)/case.f
	timeout $(R23_BENCH_WALL_S) $(call sim_activity,bfx_tb,$<) $(GATE_KIT_CELLS) +test=sos_errors \
	  > $(R23_BENCH)/probes_case.log 2>&1; status=$$?; grep -E "^FIGURE start_probe " $(R23_BENCH)/probes_case.log; \
	  test $$status -eq $(SIM_ERROR_STATUS)
	grep -Eq "$(R23_PROBE_REFUSAL)" $(R23_BENCH)/probes_case.log
	grep -E "$(R23_PROBE_REFUSAL)" $(R23_BENCH)/probes_case.log | head -2
