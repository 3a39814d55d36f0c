# ============================================================================
# checks.mk : own checks and hand-off of the ECO 1 top
# ============================================================================

.PHONY: own-eco own-eco-timing own-eco-ir own-eco-scan own-eco-reset own-eco-mbist own-eco-floorplan \
        own-eco-gates own-eco-cases activity-eco handoff-eco

# The checks read the ECO's top as eco/layout.mk left it, with the release's
# partition, and never start a layout. Only the hand-off, as the release's
# does, remakes a layout whose stamps are out of date. Everything is written
# below ECO_OWN and ECO_HANDOFF.
ECO_OWN        = $(BUILD)/own_eco
ECO_HANDOFF    = $(BUILD)/handoff_eco
ECO_BENCH_DIR  = $(ECO_SOURCE_DIR)/tb
ECO_TOP_RUN    = $(BUILD)/signoff/bfx_top_eco

# ---------------------------------------------------------------- release checks on the ECO

# The release's makefiles take the ECO's files from these variables, on the
# command line of a recursive make.
eco_timing_settings = TIMING_TOP=$(ECO_BUILD) TIMING_DIR=$(ECO_OWN)/timing

# The partition keeps the power table of its own run. The top's table is
# that of the ECO's sign-off run, on the release's grid and bumps.
eco_ir_settings     = IR_DIR=$(ECO_OWN)/ir IR_TOP_RUN=$(ECO_TOP_RUN) ir_def_bfx_top=$(ECO_BUILD)/final.def

# The patched file list is read when a recipe runs, after eco-sources has
# made the copy. The package comes first.
eco_top_rtl          = $(ECO_RTL_DIR)/bfx_pkg.sv $(filter-out $(ECO_RTL_DIR)/bfx_pkg.sv,$(wildcard $(ECO_RTL_DIR)/*.sv))
eco_activity_sources = $(eco_top_rtl) $(patsubst tb/%,$(ECO_BENCH_DIR)/%,$(filter tb/%,$(ACTIVITY_SOURCES)))

# The release's rule names the levels' folders, so the netlists that the
# names are tied to are given whole: the ECO's top and the release's
# partition.
eco_activity_settings = ACTIVITY_DIR=$(ECO_OWN)/activity bfx_top_RTL="$(eco_top_rtl)" \
                        ACTIVITY_NAMES="$(PYTHON) $(ECO_BENCH_DIR)/activity_names.py" \
                        ACTIVITY_SOURCES="$(eco_activity_sources)" \
                        ACTIVITY_NETLISTS="$(ECO_BUILD)/final.v $(ECO_BUILD)/synth.v \
                          $(BUILD)/bfx_carrier/final.v $(BUILD)/bfx_carrier/synth.v" \
                        activity_netlists="--top-netlist $(ECO_BUILD)/final.v --top-synth $(ECO_BUILD)/synth.v \
                          --partition bfx_carrier --partition-netlist $(BUILD)/bfx_carrier/final.v \
                          --partition-synth $(BUILD)/bfx_carrier/synth.v"

eco_handoff_settings  = HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_TOP=$(ECO_BUILD) HANDOFF_TOP_FINAL=flow/eco.tcl \
                        HANDOFF_ACTIVITY=$(ECO_OWN)/activity/peak.vcd.gz \
                        HANDOFF_ACTIVITY_NAMES=$(ECO_OWN)/activity/peak_names.tsv

own-eco-timing:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-timing $(eco_timing_settings)

own-eco-ir:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-ir $(eco_ir_settings)

activity-eco: | $(ECO_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	  $(ECO_OWN)/activity/peak.vcd.gz $(ECO_OWN)/activity/peak_names.tsv $(eco_activity_settings)

handoff-eco: | $(ECO_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff \
	  $(eco_handoff_settings) $(eco_ir_settings) $(eco_activity_settings)

# ---------------------------------------------------------------- netlist simulations

# The patched benches' file lists name the frozen paths, so each list is
# copied with its paths moved into the patched copy.
ECO_GATE        = $(ECO_OWN)/gate
ECO_GATE_TOP    = $(ECO_BUILD)/final.v
ECO_GATE_CHAINS = $(ECO_BUILD)/reports/scan_chains.txt
ECO_GATE_LISTS  = scan_top reset mbist

$(ECO_GATE)/%: GATE_FLAVOURS = $(ECO_GATE)/cell_flavours.v

$(ECO_GATE)/cells.stamp: FORCE
	@$(STAMP) $@ tb/gate/cell_flavours.py $(GATE_KIT_CELLS)

$(ECO_GATE)/cell_flavours.v: $(ECO_GATE)/cells.stamp
	$(PYTHON) tb/gate/cell_flavours.py --models $(GATE_KIT_CELLS) --output $@

$(foreach list,$(ECO_GATE_LISTS),$(ECO_GATE)/$(list).f): $(ECO_GATE)/%.f: $(ECO_SOURCE_DIR)/.patched
	@mkdir -p $(dir $@)
	sed 's|^tb/|$(ECO_BENCH_DIR)/|' $(ECO_BENCH_DIR)/gate/$*.f > $@

# scan shift through the four top chains and the sixteen of the partitions
ECO_SCAN_RUN = $(ECO_GATE_TOP) $(GATE_CARRIER) +scan_report=$(ECO_GATE_CHAINS) +partition_report=$(GATE_CARRIER_CHAINS)

$(ECO_GATE)/scan.stamp: FORCE | $(ECO_GATE)/cell_flavours.v $(ECO_GATE)/scan_top.f
	@$(call gate_stamp,$(ECO_GATE)/scan_top.f,$(ECO_GATE_TOP) $(GATE_CARRIER) $(ECO_GATE_CHAINS) $(GATE_CARRIER_CHAINS))

$(ECO_GATE)/scan.pass: $(ECO_GATE)/scan.stamp
	rm -f $@
	@$(call gate_run,bfx_gate_scan_top_tb,$(ECO_GATE)/scan_top.f,$(ECO_SCAN_RUN),$(basename $@).log); \
	$(call gate_pass,$(basename $@).log)

# four-state reset and the memory BIST through the TAP
$(ECO_GATE)/reset.stamp $(ECO_GATE)/mbist.stamp: $(ECO_GATE)/%.stamp: FORCE | $(ECO_GATE)/cell_flavours.v $(ECO_GATE)/%.f
	@$(call gate_stamp,$(ECO_GATE)/$*.f,$(ECO_GATE_TOP) $(GATE_CARRIER))

$(ECO_GATE)/reset.pass: $(ECO_GATE)/reset.stamp
	rm -f $@
	@$(call gate_run,bfx_gate_reset_tb,$(ECO_GATE)/reset.f,$(ECO_GATE_TOP) $(GATE_CARRIER),$(basename $@).log); \
	$(call gate_pass,$(basename $@).log)

$(ECO_GATE)/mbist.pass: $(ECO_GATE)/mbist.stamp
	rm -f $@
	@$(call gate_run,bfx_gate_mbist_tb,$(ECO_GATE)/mbist.f,$(ECO_GATE_TOP) $(GATE_CARRIER),$(basename $@).log); \
	$(call gate_pass,$(basename $@).log)

own-eco-scan own-eco-reset own-eco-mbist: own-eco-%: $(ECO_GATE)/%.pass
	@cat $<

# ---------------------------------------------------------------- floorplan, scan and gates

# The release holds its placed DEF to these checks. The ECO has no placed
# DEF, so its final DEF is read instead. Fill and decap cells then count in
# the floorplan check's SLVT share, which checks/vt_share.py gives over
# logic cells alone.
ECO_LAYOUT_CHECKS = $(ECO_OWN)/layout

$(ECO_LAYOUT_CHECKS)/check_floorplan.stamp: FORCE
	@$(STAMP) $@ $(ECO_BUILD)/final.def flow/check_floorplan.tcl flow/bfx_top.cfg.tcl $(call block_lefs,bfx_top)

$(ECO_LAYOUT_CHECKS)/check_floorplan.pass: $(ECO_LAYOUT_CHECKS)/check_floorplan.stamp
	rm -f $@
	$(call check_env,bfx_top) PLACED_DEF=$(ECO_BUILD)/final.def \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl > $(ECO_LAYOUT_CHECKS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|passed" $(ECO_LAYOUT_CHECKS)/check_floorplan.log; test $$status -eq 0
	tail -1 $(ECO_LAYOUT_CHECKS)/check_floorplan.log > $@

$(ECO_LAYOUT_CHECKS)/check_gates.stamp: FORCE
	@$(STAMP) $@ $(ECO_BUILD)/final.def flow/check_gates.tcl flow/bfx_top.cfg.tcl $(bfx_top_SDC) \
	  $(wildcard constraints/bfx_top.*.tcl) $(call block_lefs,bfx_top) $(call block_libs,bfx_top)

# The unconstrained endpoints are listed below this folder.
$(ECO_LAYOUT_CHECKS)/check_gates.pass: $(ECO_LAYOUT_CHECKS)/check_gates.stamp
	rm -f $@
	mkdir -p $(ECO_LAYOUT_CHECKS)/reports
	$(call layout_env,bfx_top) BUILD_DIR=$(ECO_LAYOUT_CHECKS) PLACED_DEF=$(ECO_BUILD)/final.def \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_gates.tcl > $(ECO_LAYOUT_CHECKS)/check_gates.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|passed" $(ECO_LAYOUT_CHECKS)/check_gates.log; test $$status -eq 0
	tail -1 $(ECO_LAYOUT_CHECKS)/check_gates.log > $@

own-eco-floorplan: $(ECO_LAYOUT_CHECKS)/check_floorplan.pass
own-eco-gates: $(ECO_LAYOUT_CHECKS)/check_gates.pass

# ---------------------------------------------------------------- bad inputs

# The patched reset bench must still refuse a partition whose enable
# register lost its reset, and the BIST an SRAM with a stuck bit, on the
# ECO's top.
$(ECO_GATE)/case_reset_cut.stamp: FORCE | $(ECO_GATE)/cell_flavours.v $(ECO_GATE)/reset.f
	@$(call gate_stamp,$(ECO_GATE)/reset.f,$(ECO_GATE_TOP) $(GATE_CARRIER) tb/gate/netlist_fault.py) \
	  --word '$(GATE_CUT_FLOP)'

$(ECO_GATE)/case_reset_cut.pass: $(ECO_GATE)/case_reset_cut.stamp
	rm -f $@
	$(PYTHON) tb/gate/netlist_fault.py $(GATE_CARRIER) $(basename $@).v --cut-reset '$(GATE_CUT_FLOP)'
	@$(call gate_run,bfx_gate_reset_tb,$(ECO_GATE)/reset.f,$(ECO_GATE_TOP) $(basename $@).v,$(basename $@).log); \
	$(call gate_refused,$(basename $@).log,$(GATE_CUT_REFUSAL))

$(ECO_GATE)/case_sram_fault.stamp: FORCE | $(ECO_GATE)/cell_flavours.v $(ECO_GATE)/mbist.f
	@$(call gate_stamp,$(ECO_GATE)/mbist.f,$(ECO_GATE_TOP) $(GATE_CARRIER)) --word "$(GATE_FAULT_SRAM)"

$(ECO_GATE)/case_sram_fault.pass: $(ECO_GATE)/case_sram_fault.stamp
	rm -f $@
	@$(call gate_run,bfx_gate_mbist_tb,$(ECO_GATE)/mbist.f,$(ECO_GATE_TOP) $(GATE_CARRIER) +sram_fault=$(GATE_FAULT_SRAM),$(basename $@).log); \
	$(call gate_refused,$(basename $@).log,$(GATE_FAULT_REFUSAL))

own-eco-cases: $(ECO_GATE)/case_reset_cut.pass $(ECO_GATE)/case_sram_fault.pass
	@cat $^

# ---------------------------------------------------------------- all checks

# Each check runs even when an earlier one failed, and the last line counts
# them.
ECO_CHECKS := timing ir scan reset mbist floorplan gates

own-eco:
	@passed=0; failed=0; \
	for check in $(ECO_CHECKS); do \
	  echo "==== own-eco $$check"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-eco-$$check; then \
	    passed=$$((passed + 1)); echo "PASS own-eco $$check"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL own-eco $$check"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
