# ============================================================================
# bfx_top_compact.mk : own checks and hand-off of the compact top
# ============================================================================

.PHONY: check-floorplan-compact-case own-compact own-compact-timing own-compact-ir own-compact-scan own-compact-reset \
        own-compact-mbist own-compact-floorplan own-compact-gates own-compact-equivalence \
        own-compact-bumps own-compact-cases activity-compact handoff-compact

# The checks read the compact top as its layout left it, with the partition
# of release 1.1, and never start a layout. Everything is written below
# COMPACT_OWN and COMPACT_HANDOFF.
COMPACT_OWN     = $(BUILD)/own_compact
COMPACT_HANDOFF = $(BUILD)/handoff_compact
COMPACT_TOP_RUN = $(BUILD)/signoff/bfx_top_compact

# ---------------------------------------------------------------- release checks on the compact top

# The release's makefiles take the compact top's files from these
# variables, on the command line of a recursive make.
compact_timing_settings   = TIMING_TOP=$(COMPACT_BUILD) TIMING_DIR=$(COMPACT_OWN)/timing \
                            TIMING_LEVEL=bfx_top_compact

compact_ir_settings       = IR_DIR=$(COMPACT_OWN)/ir IR_TOP_RUN=$(COMPACT_TOP_RUN) IR_TOP_LEVEL=bfx_top_compact \
                            ir_def_bfx_top=$(COMPACT_BUILD)/final.def ir_bumps_bfx_top="$(compact_ir_bumps)"

# The netlist simulations are those of the ECO top, which has the same
# function and benches, on the compact top's netlist and chains.
compact_gate_settings     = ECO_OWN=$(COMPACT_OWN) ECO_GATE_TOP=$(COMPACT_BUILD)/final.v \
                            ECO_GATE_CHAINS=$(COMPACT_BUILD)/reports/scan_chains.txt

compact_activity_settings = ACTIVITY_DIR=$(COMPACT_OWN)/activity bfx_top_RTL="$(eco_top_rtl)" \
                            ACTIVITY_NAMES="$(PYTHON) $(ECO_BENCH_DIR)/activity_names.py" \
                            ACTIVITY_SOURCES="$(eco_activity_sources)" \
                            ACTIVITY_NETLISTS="$(COMPACT_BUILD)/final.v $(COMPACT_BUILD)/synth.v \
                              $(BUILD)/bfx_carrier/final.v $(BUILD)/bfx_carrier/synth.v" \
                            activity_netlists="--top-netlist $(COMPACT_BUILD)/final.v --top-synth $(COMPACT_BUILD)/synth.v \
                              --partition bfx_carrier --partition-netlist $(BUILD)/bfx_carrier/final.v \
                              --partition-synth $(BUILD)/bfx_carrier/synth.v"

compact_handoff_settings  = HANDOFF_DIR=$(COMPACT_HANDOFF) HANDOFF_TOP=$(COMPACT_BUILD) \
                            HANDOFF_TOP_FINAL=flow/final.tcl HANDOFF_TOP_CONSTRAINTS=bfx_top_compact \
                            HANDOFF_ACTIVITY=$(COMPACT_OWN)/activity/peak.vcd.gz \
                            HANDOFF_ACTIVITY_NAMES=$(COMPACT_OWN)/activity/peak_names.tsv

own-compact-timing:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-timing $(compact_timing_settings)

own-compact-ir:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-ir $(compact_ir_settings)

own-compact-scan own-compact-reset own-compact-mbist: own-compact-%: | $(ECO_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-eco-$* $(compact_gate_settings)

activity-compact: | $(ECO_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	  $(COMPACT_OWN)/activity/peak.vcd.gz $(COMPACT_OWN)/activity/peak_names.tsv $(compact_activity_settings)

handoff-compact: | $(ECO_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff \
	  $(compact_handoff_settings) $(compact_ir_settings) $(compact_activity_settings)

# ---------------------------------------------------------------- floorplan, gates, bumps and equivalence

# The floorplan check holds the placed layout to the compact outline, and
# the gates and the equivalence check take it as they take the release's.
own-compact-floorplan: $(COMPACT_BUILD)/check_floorplan.pass
own-compact-gates: $(COMPACT_BUILD)/check_gates.pass
own-compact-equivalence: $(COMPACT_BUILD)/equivalence.pass

$(COMPACT_BUILD)/bump_sources.pass: $(COMPACT_BUILD)/reports/bump_fingers.txt signoff/bfx_top_compact.bumps.toml \
                                    flow/bump_sources.py flow/bfx_top.cfg.tcl
	set -o pipefail; $(call bump_sources,$<,signoff/bfx_top_compact.bumps.toml) | tee $@ || { rm -f $@; exit 1; }

$(COMPACT_BUILD)/reports/bumps.txt $(COMPACT_BUILD)/reports/bump_fingers.txt: $(COMPACT_BUILD)/pdn.odb
	@test -f $@

own-compact-bumps: $(COMPACT_BUILD)/bump_sources.pass

# ---------------------------------------------------------------- bad inputs

# The timing, IR and netlist checks must refuse their bad inputs on the
# compact top as on the release's, and the floorplan check an outline over
# the compact top's area.
own-compact-cases: | $(ECO_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-timing-cases $(compact_timing_settings)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-ir-cases $(compact_ir_settings) \
	  IR_CASE_TOP=$(COMPACT_BUILD)/final.odb
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-eco-cases $(compact_gate_settings)

# The clock-path slew check must refuse the routed top as it stood before
# the clock ECO, whose trunk and register-tree wires broke the 66 ps limit
# on sign-off's extraction. The ECO moves cells only, so the final netlist
# serves that layout too.
COMPACT_BEFORE_ECO = $(COMPACT_OWN)/cases/before_clock_eco

.PHONY: compact-clock-eco-case

compact-clock-eco-case: TIMING_TOP = $(COMPACT_BEFORE_ECO)
compact-clock-eco-case: PNR_THREADS = $(TIMING_THREADS)
compact-clock-eco-case: $(COMPACT_BUILD)/route.def $(COMPACT_BUILD)/final.v $(BUILD)/bfx_carrier/check.spef \
                        $(call block_lefs,bfx_top_compact)
	rm -rf $(COMPACT_BEFORE_ECO)
	mkdir -p $(COMPACT_BEFORE_ECO)/logs
	cp $(COMPACT_BUILD)/route.def $(COMPACT_BEFORE_ECO)/final.def
	cp $(COMPACT_BUILD)/final.v $(COMPACT_BEFORE_ECO)/final.v
	BLOCK_LEFS="$(call block_lefs,bfx_top_compact)" EXTRACT_DEF=$(COMPACT_BEFORE_ECO)/final.def \
	  EXTRACT_SPEF=$(COMPACT_BEFORE_ECO)/check.spef \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(TIMING_THREADS) checks/extract.tcl \
	  > $(COMPACT_BEFORE_ECO)/logs/check_spef.log 2>&1 || (tail -20 $(COMPACT_BEFORE_ECO)/logs/check_spef.log; exit 1)
	@echo "==== the compact top before the clock ECO, slow corner"
	@$(call timing_session,ss,func,constraints/bfx_top_compact.func.sdc,$(COMPACT_BEFORE_ECO)/reports,$(COMPACT_BEFORE_ECO)/logs/flat.log)
	@$(call timing_refused,$(COMPACT_BEFORE_ECO)/reports/slew_ss_func.txt,clock_slew)
	@grep -q "^FAIL clock_slew .* at clock_trunk_buffer_4/A$$" $(COMPACT_BEFORE_ECO)/reports/slew_ss_func.txt \
	  || { echo "the trunk pin was not named"; exit 1; }
	@grep -E "^ +[0-9.]+ +66 .*clkbuf_2_0_0_clock_registers/A$$" $(COMPACT_BEFORE_ECO)/reports/slew_ss_func.txt \
	  || { echo "the register-tree pin was not listed"; exit 1; }
	@echo "compact-clock-eco-case: the slew check refused the layout before the clock ECO"

# ---------------------------------------------------------------- all checks

# Each check runs even when an earlier one failed, and the last line counts
# them.
COMPACT_CHECKS := timing ir scan reset mbist floorplan gates bumps equivalence

own-compact:
	@passed=0; failed=0; \
	for check in $(COMPACT_CHECKS); do \
	  echo "==== own-compact $$check"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-compact-$$check; then \
	    passed=$$((passed + 1)); echo "PASS own-compact $$check"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL own-compact $$check"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The floorplan check must refuse release 1.x's outline against the compact
# top's targets, on its area.
check-floorplan-compact-case: $(BUILD)/bfx_top/place.def $(BUILD)/bfx_top/floorplan.odb
	mkdir -p $(COMPACT_OWN)/cases
	$(call check_env,bfx_top_compact) FLOORPLAN_DEF=$(BUILD)/bfx_top/floorplan.def PLACED_DEF=$(BUILD)/bfx_top/place.def \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl > $(COMPACT_OWN)/cases/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(COMPACT_OWN)/cases/check_floorplan.log; test $$status -eq 1
	grep -q "^FAIL outline .* 100000 um2" $(COMPACT_OWN)/cases/check_floorplan.log
	grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(COMPACT_OWN)/cases/check_floorplan.log
