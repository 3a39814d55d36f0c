# ============================================================================
# eco2_gate.mk : netlist runs of the delay-wait cases, trace comparison
# ============================================================================

.PHONY: eco2-gate-delay-wait eco2-gate-q9-case eco2-traces eco2-traces-case

# The runs read the patched copies of ECO 2 and never remake a netlist.
# Everything is written below ECO2_GATE and ECO2_TRACES. Each run takes two
# threads of the simulator, so make -j 2 keeps to four.
ECO2_GATE          = $(ECO2_DIR)/gate
ECO2_TRACES        = $(ECO2_DIR)/traces
ECO2_GATE_BENCH    = bfx_gate_delay_wait_tb

# ---------------------------------------------------------------- netlists

# Release 2.2 keeps release 2.1's partition. The case runs release 2.1's
# final netlists.
ECO2_GATE_TOP      = $(BUILD)/bfx_top_eco2/final.v
ECO2_GATE_CARRIER  = $(BUILD)/bfx_carrier_spare/final.v
ECO2_CASE_TOP      = $(BUILD)/bfx_top_spare/final.v
ECO2_CASE_CARRIER  = $(BUILD)/bfx_carrier_spare/final.v

# The read bound of the interface plus 2 reg_clk cycles
ECO2_GATE_REFUSAL  = ^FAIL q9: read-back of DELAY.* not returned within 22 reg_clk cycles

# ---------------------------------------------------------------- file lists

# The bench's list names the frozen paths, so each copy's list is rewritten
# into that copy.
$(ECO2_GATE)/delay_wait.f: $(ECO2_SOURCE_DIR)/.patched
	@mkdir -p $(dir $@)
	sed 's|^tb/|$(ECO2_BENCH_DIR)/|' $(ECO2_BENCH_DIR)/gate/delay_wait.f > $@

$(ECO2_GATE)/case_delay_wait.f: $(ECO2_CASE_SOURCE_DIR)/.patched
	@mkdir -p $(dir $@)
	sed 's|^tb/|$(ECO2_CASE_SOURCE_DIR)/tb/|' $(ECO2_CASE_SOURCE_DIR)/tb/gate/delay_wait.f > $@

# release 2.2's RTL in place of the netlists, package first
eco2_gate_rtl = $(ECO2_RTL_DIR)/bfx_pkg.sv $(filter-out $(ECO2_RTL_DIR)/bfx_pkg.sv,$(wildcard $(ECO2_RTL_DIR)/*.sv))

$(ECO2_GATE)/rtl.f: $(ECO2_GATE)/delay_wait.f
	printf '%s\n' $(eco2_gate_rtl) > $@
	cat $< >> $@

# ---------------------------------------------------------------- RTL offset of the W1C sweep

# The ports do not show the cycle in which the ERROR write lands. The bench
# on release 2.2's RTL finds the first offset of the sweep at which the bit
# is kept, where the write and the set meet, and both netlists must keep it
# from the same offset.
ECO2_GATE_OFFSET   = $(ECO2_GATE)/q10_first_set.txt
eco2_gate_offset   = +q10_first_set=$$(cat $(ECO2_GATE_OFFSET))

$(ECO2_GATE)/rtl.stamp: FORCE | $(GATE_FLAVOURS) $(ECO2_GATE)/rtl.f
	@$(call gate_stamp,$(ECO2_GATE)/rtl.f,eco/eco2_gate.mk)

$(ECO2_GATE)/rtl.pass: $(ECO2_GATE)/rtl.stamp
	rm -f $@ $(ECO2_GATE_OFFSET)
	@$(call gate_run,$(ECO2_GATE_BENCH),$(ECO2_GATE)/rtl.f,,$(basename $@).log); \
	$(call gate_pass,$(basename $@).log)
	sed -n 's/^q10: first kept at offset \([0-9][0-9]*\)$$/\1/p' $(basename $@).log > $(ECO2_GATE_OFFSET)
	@test -s $(ECO2_GATE_OFFSET) || { rm -f $@; echo "FAIL no offset of the W1C sweep in $(basename $@).log"; exit 1; }

# ---------------------------------------------------------------- release 2.2

$(ECO2_GATE)/delay_wait.stamp: FORCE | $(GATE_FLAVOURS) $(ECO2_GATE)/delay_wait.f $(ECO2_GATE)/rtl.pass
	@$(call gate_stamp,$(ECO2_GATE)/delay_wait.f,$(ECO2_GATE_TOP) $(ECO2_GATE_CARRIER) $(ECO2_GATE_OFFSET))

$(ECO2_GATE)/delay_wait.pass: $(ECO2_GATE)/delay_wait.stamp
	rm -f $@
	@$(call gate_run,$(ECO2_GATE_BENCH),$(ECO2_GATE)/delay_wait.f,$(ECO2_GATE_TOP) $(ECO2_GATE_CARRIER) \
	  $(eco2_gate_offset),$(basename $@).log); \
	$(call gate_pass,$(basename $@).log)

eco2-gate-delay-wait: $(ECO2_GATE)/delay_wait.pass
	@cat $<

# ---------------------------------------------------------------- release 2.1, refused

# Release 2.1's table write never lands under a blocking stream, so every
# read-back must miss the window and nothing else may fail.
$(ECO2_GATE)/case_q9.stamp: FORCE | $(GATE_FLAVOURS) $(ECO2_GATE)/case_delay_wait.f $(ECO2_GATE)/rtl.pass
	@$(call gate_stamp,$(ECO2_GATE)/case_delay_wait.f,$(ECO2_CASE_TOP) $(ECO2_CASE_CARRIER) $(ECO2_GATE_OFFSET)) \
	  --word '$(ECO2_GATE_REFUSAL)'

$(ECO2_GATE)/case_q9.pass: $(ECO2_GATE)/case_q9.stamp
	rm -f $@
	@$(call gate_run,$(ECO2_GATE_BENCH),$(ECO2_GATE)/case_delay_wait.f,$(ECO2_CASE_TOP) $(ECO2_CASE_CARRIER) \
	  $(eco2_gate_offset),$(basename $@).log); \
	$(call gate_refused,$(basename $@).log,$(ECO2_GATE_REFUSAL))
	@! grep "^FAIL" $(basename $@).log | grep -v "$(ECO2_GATE_REFUSAL)" || { echo "failed on more than Q9"; exit 1; }

eco2-gate-q9-case: $(ECO2_GATE)/case_q9.pass
	@cat $<

# ---------------------------------------------------------------- RTL traces of both releases

# Every bench run of the release's design file, on release 2.1's sources
# (ECO 1's copy, as its design file lists them) and on release 2.2's. The
# dump module is compiled beside the bench as a second top.
ECO2_TRACE_DESIGN    = designs/bfx_top_eco2.json
ECO2_TRACE_REFERENCE = designs/bfx_top_spare.json
ECO2_TRACE_RUNS      = $(shell $(PYTHON) eco/trace_compare.py runs $(ECO2_TRACE_DESIGN))
ECO2_TRACE_TOPS      = bfx_tb bfx_trace_dump
ECO2_TRACE_DUMP      = $(ECO2_BENCH_DIR)/bfx_trace_dump.sv
ECO2_TRACE_WALL_S    = 900
TRACE_COMPARE        = $(PYTHON) eco/trace_compare.py

# In release 2.2's bench the Q9 and Q10 cases follow the existing checks of
# sos_errors and start after the cycle at which release 2.1's run ends, so
# that run is compared up to that cycle.
ECO2_TRACE_CUT       = sos_errors

# RTL and bench of a design file in a copy, $(1) design file, $(2) copy
eco2_trace_list      = printf '%s\n' $(2)/tb/macros/bfx_sram_model.sv $(2)/tb/macros/fakeram_256x128.sv \
                         $(2)/tb/macros/fakeram7_256x32.sv > $@ && \
                       $(TRACE_COMPARE) sources $(1) --build $(BUILD) >> $@ && \
                       echo $(ECO2_TRACE_DUMP) >> $@

$(ECO2_TRACES)/release21.f: $(ECO_SOURCE_DIR)/.patched $(ECO2_SOURCE_DIR)/.patched $(ECO2_TRACE_REFERENCE)
	@mkdir -p $(dir $@)
	$(call eco2_trace_list,$(ECO2_TRACE_REFERENCE),$(ECO_SOURCE_DIR))

# Release 2.2's runs also carry the probes of eco/eco2_bench.mk, which hold
# every delay-table wait to 7 core cycles.
ECO2_TRACE_PROBES    = $(addprefix $(ECO2_BENCH_DIR)/,bfx_tb_probe_pkg.sv bfx_tb_slope_probe.sv bfx_tb_table_probe.sv)

$(ECO2_TRACES)/release22.f: $(ECO2_SOURCE_DIR)/.patched $(ECO2_TRACE_DESIGN)
	@mkdir -p $(dir $@)
	$(call eco2_trace_list,$(ECO2_TRACE_DESIGN),$(ECO2_SOURCE_DIR))
	printf '%s\n' $(ECO2_TRACE_PROBES) >> $@

$(ECO2_TRACES)/%/sources.stamp: FORCE | $(ECO2_TRACES)/%.f
	@$(STAMP) $@ $(ECO2_TRACES)/$*.f $(call gate_sources,$(ECO2_TRACES)/$*.f) $(GATE_KIT_CELLS) tools/tools.mk \
	  $(ECO2_TRACE_DESIGN) --word "$(SIM_VERSION)" --word "$(SIM_SEED)"

# A run passes with status 0 and the bench's own verdict, and a run past
# the wall limit leaves no trace.
$(ECO2_TRACES)/%.trace: $$(@D)/sources.stamp
	rm -f $@ $@.part
	@start=$$SECONDS; \
	timeout $(ECO2_TRACE_WALL_S) $(call sim_activity,$(ECO2_TRACE_TOPS),$(@D).f) $(GATE_KIT_CELLS) \
	  $$($(TRACE_COMPARE) plusargs $(ECO2_TRACE_DESIGN) --run $(notdir $*)) +trace_file=$@.part \
	  > $(basename $@).log 2>&1; \
	status=$$?; \
	echo "$(notdir $(@D)) $(notdir $*): $$((SECONDS - start)) s, status $$status" > $(basename $@).time; \
	test $$status -eq 0 && grep -q "^BENCH PASS$$" $(basename $@).log \
	  || { tail -5 $(basename $@).log; echo "FAIL $(notdir $*) of $(notdir $(@D)), status $$status"; exit 1; }
	mv $@.part $@

$(ECO2_TRACES)/%.compare: $(ECO2_TRACES)/release21/%.trace $(ECO2_TRACES)/release22/%.trace eco/trace_compare.py
	rm -f $@
	$(TRACE_COMPARE) compare --name $* --reference $(word 1,$^) --candidate $(word 2,$^) \
	  $(if $(filter $*,$(ECO2_TRACE_CUT)),--cut-at-reference-end) > $@.log; \
	  status=$$?; cat $@.log; test $$status -eq 0
	mv $@.log $@

# Both design files must name the same runs, or a run would go unchecked.
eco2-traces: $$(foreach run,$$(ECO2_TRACE_RUNS),$(ECO2_TRACES)/$$(run).compare)
	@test -n "$(ECO2_TRACE_RUNS)" || { echo "FAIL no bench runs in $(ECO2_TRACE_DESIGN)"; exit 1; }
	@test "$(ECO2_TRACE_RUNS)" = "$$($(TRACE_COMPARE) runs $(ECO2_TRACE_REFERENCE))" \
	  || { echo "FAIL $(ECO2_TRACE_REFERENCE) and $(ECO2_TRACE_DESIGN) name other runs"; exit 1; }
	@cat $^ $(foreach run,$(ECO2_TRACE_RUNS),$(ECO2_TRACES)/release21/$(run).time $(ECO2_TRACES)/release22/$(run).time)

# ---------------------------------------------------------------- bad trace

# One egress sample of release 2.2's latency run gets other data, and the
# comparison must refuse it. A crash does not count as a refusal.
ECO2_TRACE_CASE        = latency
ECO2_TRACE_CASE_SAMPLE = 1000
ECO2_TRACE_CASE_DIR    = $(ECO2_TRACES)/case

eco2-traces-case: $(ECO2_TRACES)/release21/$(ECO2_TRACE_CASE).trace $(ECO2_TRACES)/release22/$(ECO2_TRACE_CASE).trace
	mkdir -p $(ECO2_TRACE_CASE_DIR)
	awk '$$1 == "eg" && ++count == $(ECO2_TRACE_CASE_SAMPLE) { $$6 = ($$6 == "00000000") ? "00000001" : "00000000" } \
	  { print }' $(word 2,$^) > $(ECO2_TRACE_CASE_DIR)/$(ECO2_TRACE_CASE).trace
	! cmp -s $(word 2,$^) $(ECO2_TRACE_CASE_DIR)/$(ECO2_TRACE_CASE).trace
	$(TRACE_COMPARE) compare --name $(ECO2_TRACE_CASE) --reference $< \
	  --candidate $(ECO2_TRACE_CASE_DIR)/$(ECO2_TRACE_CASE).trace > $(ECO2_TRACE_CASE_DIR)/compare.log; \
	  status=$$?; cat $(ECO2_TRACE_CASE_DIR)/compare.log; test $$status -eq 1
	grep -q "^FAIL $(ECO2_TRACE_CASE): sample [0-9]* differs" $(ECO2_TRACE_CASE_DIR)/compare.log
