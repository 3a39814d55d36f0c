# ============================================================================
# bfx_spare.mk : own checks and hand-off of release 2.1
# ============================================================================

.PHONY: own-spare own-spare-timing own-spare-ir own-spare-scan own-spare-reset own-spare-mbist \
        own-spare-floorplan own-spare-gates own-spare-bumps own-spare-equivalence \
        own-spare-carrier-floorplan own-spare-carrier-gates own-spare-carrier-equivalence \
        own-spare-cases own-spare-case-timing own-spare-case-slew own-spare-case-ir own-spare-case-netlist \
        own-spare-case-floorplan check-floorplan-spare-case activity-spare handoff-spare

# The checks read both levels of release 2.1 as their layouts left them and
# never start a layout. Everything is written below SPARE_OWN and
# SPARE_HANDOFF.
SPARE_OWN         = $(BUILD)/own_spare
SPARE_HANDOFF     = $(BUILD)/handoff_spare
SPARE_CARRIER_RUN = $(BUILD)/signoff/bfx_carrier_spare
SPARE_TOP_RUN     = $(BUILD)/signoff/bfx_top_spare

# Both levels' trees are built to this clock-path slew limit of their
# constraints, at the slow corner.
SPARE_CLOCK_SLEW_PS := 66

# ---------------------------------------------------------------- release checks on both levels

# The release's makefiles take both levels' files from these variables, on
# the command line of a recursive make. The top's mode constraints are
# those of the compact top, and the partition is also timed alone with its
# own.
spare_timing_settings   = TIMING_TOP=$(SPARE_TOP) TIMING_CARRIER=$(SPARE_CARRIER) TIMING_DIR=$(SPARE_OWN)/timing \
                          TIMING_LEVEL=bfx_top_compact TIMING_SLEW_PS=$(SPARE_CLOCK_SLEW_PS) \
                          TIMING_CARRIER_LEVEL=bfx_carrier_spare TIMING_CARRIER_SLEW_PS=$(SPARE_CLOCK_SLEW_PS)

# Each level takes the power of its own sign-off run. The top has the
# compact top's bump grid.
spare_own_ir_bumps      = $(SPARE_TOP)/reports/bumps.txt flow/bfx_top_spare.cfg.tcl

spare_ir_settings       = IR_DIR=$(SPARE_OWN)/ir IR_CARRIER_RUN=$(SPARE_CARRIER_RUN) IR_TOP_RUN=$(SPARE_TOP_RUN) \
                          IR_CARRIER_LEVEL=bfx_carrier_spare IR_TOP_LEVEL=bfx_top_spare \
                          ir_def_bfx_carrier=$(SPARE_CARRIER)/final.def ir_def_bfx_top=$(SPARE_TOP)/final.def \
                          ir_bumps_bfx_top="$(spare_own_ir_bumps)"

# The netlist simulations are those of the ECO top, which has the same
# function and benches, on both levels' netlists and chains.
spare_gate_settings     = ECO_OWN=$(SPARE_OWN) ECO_GATE_TOP=$(SPARE_TOP)/final.v \
                          ECO_GATE_CHAINS=$(SPARE_TOP)/reports/scan_chains.txt \
                          GATE_CARRIER=$(SPARE_CARRIER)/final.v \
                          GATE_CARRIER_CHAINS=$(SPARE_CARRIER)/reports/scan_chains.txt

spare_activity_settings = ACTIVITY_DIR=$(SPARE_OWN)/activity bfx_top_RTL="$(eco_top_rtl)" \
                          ACTIVITY_NAMES="$(PYTHON) $(ECO_BENCH_DIR)/activity_names.py" \
                          ACTIVITY_SOURCES="$(eco_activity_sources)" \
                          ACTIVITY_NETLISTS="$(SPARE_TOP)/final.v $(SPARE_TOP)/synth.v \
                            $(SPARE_CARRIER)/final.v $(SPARE_CARRIER)/synth.v" \
                          activity_netlists="--top-netlist $(SPARE_TOP)/final.v --top-synth $(SPARE_TOP)/synth.v \
                            --partition bfx_carrier --partition-netlist $(SPARE_CARRIER)/final.v \
                            --partition-synth $(SPARE_CARRIER)/synth.v"

spare_handoff_settings  = HANDOFF_DIR=$(SPARE_HANDOFF) HANDOFF_TOP=$(SPARE_TOP) HANDOFF_TOP_FINAL=flow/final.tcl \
                          HANDOFF_TOP_CONSTRAINTS=bfx_top_compact HANDOFF_TOP_LEVEL=bfx_top_spare \
                          HANDOFF_CARRIER=$(SPARE_CARRIER) HANDOFF_CARRIER_CONSTRAINTS=bfx_carrier_spare \
                          HANDOFF_CARRIER_LEVEL=bfx_carrier_spare HANDOFF_SPARES=1 \
                          HANDOFF_ACTIVITY=$(SPARE_OWN)/activity/peak.vcd.gz \
                          HANDOFF_ACTIVITY_NAMES=$(SPARE_OWN)/activity/peak_names.tsv

own-spare-timing:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-timing $(spare_timing_settings)

own-spare-ir:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-ir $(spare_ir_settings)

own-spare-scan own-spare-reset own-spare-mbist: own-spare-%: | $(ECO_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-eco-$* $(spare_gate_settings)

activity-spare: | $(ECO_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	  $(SPARE_OWN)/activity/peak.vcd.gz $(SPARE_OWN)/activity/peak_names.tsv $(spare_activity_settings)

handoff-spare: | $(ECO_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff \
	  $(spare_handoff_settings) $(spare_ir_settings) $(spare_activity_settings)

# ---------------------------------------------------------------- floorplan, gates, bumps and equivalence

# Both levels' placed layouts are held to the targets of the levels that
# they were laid out from, and the gates and the equivalence check take
# them as they take the release's.
own-spare-floorplan: $(SPARE_TOP)/check_floorplan.pass
own-spare-gates: $(SPARE_TOP)/check_gates.pass
own-spare-equivalence: $(SPARE_TOP)/equivalence.pass
own-spare-carrier-floorplan: $(SPARE_CARRIER)/check_floorplan.pass
own-spare-carrier-gates: $(SPARE_CARRIER)/check_gates.pass
own-spare-carrier-equivalence: $(SPARE_CARRIER)/equivalence.pass

# The report is written apart and kept only when the sources match, so a
# refusal fails here.
$(SPARE_TOP)/bump_sources.pass: $(SPARE_TOP)/reports/bump_fingers.txt signoff/bfx_top_compact.bumps.toml \
                                flow/bump_sources.py flow/bfx_top.cfg.tcl
	rm -f $@
	$(call bump_sources,$<,signoff/bfx_top_compact.bumps.toml) > $(SPARE_TOP)/logs/bump_sources.log 2>&1; \
	  status=$$?; cat $(SPARE_TOP)/logs/bump_sources.log; test $$status -eq 0
	grep "PASS" $(SPARE_TOP)/logs/bump_sources.log > $@

# The grid stage writes the fingers. They are not remade from here.
$(SPARE_TOP)/reports/bump_fingers.txt:
	@test -f $@ || { echo "FAIL no bump fingers in $@"; exit 1; }

own-spare-bumps: $(SPARE_TOP)/bump_sources.pass

# ---------------------------------------------------------------- bad inputs

# The floorplan check must refuse release 1.0's bad partition against the
# new partition's targets, its missing islands included, and release 1.x's
# outline against the new top's. The release's layout is read as it stands.
SPARE_OWN_CASES = $(SPARE_OWN)/cases

check-floorplan-spare-case:
	test -f $(BUILD)/bfx_top/place.def && test -f $(BUILD)/bfx_top/floorplan.def
	mkdir -p $(SPARE_OWN_CASES)
	$(call check_env,bfx_carrier_spare) FLOORPLAN_DEF=tests/cases/floorplan_bad/floorplan.def \
	PLACED_DEF=tests/cases/floorplan_bad/placed.def \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl > $(SPARE_OWN_CASES)/check_floorplan_carrier.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(SPARE_OWN_CASES)/check_floorplan_carrier.log; test $$status -eq 1
	for name in start_utilization macro_orientation pin_sides scan_chains synchronizers_unscanned; do \
	  grep -q "^FAIL $$name " $(SPARE_OWN_CASES)/check_floorplan_carrier.log || { echo "not refused: $$name"; exit 1; }; \
	done
	grep -q "^FAIL start_utilization .* without the 0 spare cells" $(SPARE_OWN_CASES)/check_floorplan_carrier.log
	grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(SPARE_OWN_CASES)/check_floorplan_carrier.log
	$(call check_env,bfx_top_spare) FLOORPLAN_DEF=$(BUILD)/bfx_top/floorplan.def PLACED_DEF=$(BUILD)/bfx_top/place.def \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl > $(SPARE_OWN_CASES)/check_floorplan_top.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(SPARE_OWN_CASES)/check_floorplan_top.log; test $$status -eq 1
	grep -q "^FAIL outline .* 100000 um2" $(SPARE_OWN_CASES)/check_floorplan_top.log
	grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(SPARE_OWN_CASES)/check_floorplan_top.log

# The timing, IR and netlist checks must refuse their bad inputs on both
# levels of release 2.1 as on the release's, and the partition's own slew
# check its own.
own-spare-case-timing:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-timing-cases $(spare_timing_settings)

own-spare-case-slew:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-timing-partition-cases $(spare_timing_settings)

own-spare-case-ir:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-ir-cases $(spare_ir_settings) \
	  IR_CASE_CARRIER=$(SPARE_CARRIER)/final.odb IR_CASE_TOP=$(SPARE_TOP)/final.odb

own-spare-case-netlist: | $(ECO_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-eco-cases $(spare_gate_settings)

own-spare-case-floorplan: check-floorplan-spare-case

# ---------------------------------------------------------------- all checks

# Each check and each group of bad cases runs even when an earlier one
# failed, and the last line counts them.
SPARE_OWN_CHECKS := timing ir scan reset mbist floorplan gates bumps equivalence \
                    carrier-floorplan carrier-gates carrier-equivalence

SPARE_OWN_CASE_GROUPS := timing slew ir netlist floorplan

own-spare-cases:
	@passed=0; failed=0; \
	for group in $(SPARE_OWN_CASE_GROUPS); do \
	  echo "==== own-spare-cases $$group"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-spare-case-$$group; then \
	    passed=$$((passed + 1)); echo "PASS own-spare-cases $$group"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL own-spare-cases $$group"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-spare:
	@passed=0; failed=0; \
	for check in $(SPARE_OWN_CHECKS); do \
	  echo "==== own-spare $$check"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-spare-$$check; then \
	    passed=$$((passed + 1)); echo "PASS own-spare $$check"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL own-spare $$check"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
