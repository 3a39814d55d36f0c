# ============================================================================
# r23_checks.mk : own checks and hand-off of release 2.3
# ============================================================================

.PHONY: own-r23 own-r23-cases own-r23-timing own-r23-ir own-r23-scan own-r23-reset own-r23-mbist \
        own-r23-floorplan own-r23-gates own-r23-bumps own-r23-equivalence own-r23-spares \
        own-r23-starts own-r23-flush own-r23-hold-proof \
        own-r23-case-timing own-r23-case-ir own-r23-case-netlist own-r23-case-equivalence \
        own-r23-case-starts own-r23-case-flush own-r23-case-hold-proof \
        own-r23-wait-proof own-r23-case-wait-proof \
        r23-hold-proof r23-hold-proof-case r23-equivalence-case activity-r23 handoff-r23

# The checks read release 2.3's top as flow/bfx_top_r23.mk left it, on
# release 2.1's partition, and never start a layout. Everything is written
# below R23_OWN and R23_HANDOFF.
R23_OWN     = $(BUILD)/own_r23
R23_HANDOFF = $(BUILD)/handoff_r23
R23_TOP_RUN = $(BUILD)/signoff/bfx_top_r23

# ---------------------------------------------------------------- release checks on the new top

# Release 2.1's checks take the new top in place of release 2.1's, by the
# same variables on the command line of a recursive make.
r23_timing_settings = TIMING_TOP=$(R23_TOP) TIMING_CARRIER=$(SPARE_CARRIER) TIMING_DIR=$(R23_OWN)/timing \
                      TIMING_LEVEL=bfx_top_compact TIMING_SLEW_PS=$(SPARE_CLOCK_SLEW_PS) \
                      TIMING_CARRIER_LEVEL=bfx_carrier_spare TIMING_CARRIER_SLEW_PS=$(SPARE_CLOCK_SLEW_PS)

r23_ir_settings     = IR_DIR=$(R23_OWN)/ir IR_CARRIER_RUN=$(SPARE_CARRIER_RUN) IR_TOP_RUN=$(R23_TOP_RUN) \
                      IR_CARRIER_LEVEL=bfx_carrier_spare IR_TOP_LEVEL=bfx_top_r23 \
                      ir_def_bfx_carrier=$(SPARE_CARRIER)/final.def ir_def_bfx_top=$(R23_TOP)/final.def \
                      ir_bumps_bfx_top="$(R23_TOP)/reports/bumps.txt flow/bfx_top_r23.cfg.tcl"

r23_gate_settings   = ECO_OWN=$(R23_OWN) ECO_GATE_TOP=$(R23_TOP)/final.v \
                      ECO_GATE_CHAINS=$(R23_TOP)/reports/scan_chains.txt \
                      GATE_CARRIER=$(SPARE_CARRIER)/final.v \
                      GATE_CARRIER_CHAINS=$(SPARE_CARRIER)/reports/scan_chains.txt

own-r23-timing:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-timing $(r23_timing_settings)

own-r23-ir: $(R23_TOP)/reports/bumps.txt
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-ir $(r23_ir_settings)

own-r23-scan own-r23-reset own-r23-mbist: own-r23-%: $(R23_TOP)/reports/scan_chains.txt | $(ECO_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-eco-$* $(r23_gate_settings)

# ---------------------------------------------------------------- floorplan, gates, bumps and equivalence

$(R23_TOP)/bump_sources.pass: $(R23_TOP)/reports/bump_fingers.txt signoff/bfx_top_compact.bumps.toml \
                              flow/bump_sources.py flow/bfx_top.cfg.tcl
	rm -f $@
	$(call bump_sources,$<,signoff/bfx_top_compact.bumps.toml) > $(R23_TOP)/logs/bump_sources.log 2>&1; \
	  status=$$?; cat $(R23_TOP)/logs/bump_sources.log; test $$status -eq 0
	grep "PASS" $(R23_TOP)/logs/bump_sources.log > $@

$(R23_TOP)/reports/bump_fingers.txt $(R23_TOP)/reports/scan_chains.txt:
	@test -f $@ || { echo "FAIL no layout report $@"; exit 1; }

own-r23-floorplan: $(R23_TOP)/check_floorplan.pass
own-r23-gates: $(R23_TOP)/check_gates.pass
own-r23-bumps: $(R23_TOP)/bump_sources.pass
own-r23-equivalence: $(R23_TOP)/equivalence.pass
own-r23-spares: $(R23_TOP)/spare_check.pass

# ---------------------------------------------------------------- the repairs

# The cases of the symbol-start hold in the RTL testbench with the start
# probe in all 12 runs, and the queue flush with skewed crossings in its own
# bench, all passing on release 2.3's sources.
own-r23-starts: r23-start-pass r23-start-probes
own-r23-flush: r23-flush-pass
own-r23-hold-proof: r23-hold-proof

own-r23-case-starts: r23-start-case r23-start-probes-case
own-r23-case-flush: r23-flush-case
own-r23-case-hold-proof: r23-hold-proof-case

# Release 2.3 keeps release 2.2's slope engine, so the proof of its 7-cycle
# busy bound and its refusal of release 2.1's term still hold for it.
own-r23-wait-proof: eco2-wait-proof
own-r23-case-wait-proof: eco2-wait-proof-case

# The top ends a start's hold in the first cycle after the partition has
# taken the previous tone 0 in which the partition's tone_ready is high.
# That this cycle comes no earlier than the tone's last subarray visit is
# proved on the partition's sequencer with every input free, by k-induction.
# The sequencer's own assertions on its fetches are simulation checks of the
# partition and are left out of this proof. With the hold ended at the take
# itself, the proof must find a counterexample.
R23_PROOF     = $(R23_OWN)/proof
R23_PROOF_RTL = $(R23_RTL_DIR)/bfx_pkg.sv $(R23_RTL_DIR)/bfx_carrier_sequencer.sv checks/start_hold_proof.sv

# $(1) name, $(2) RELEASE_AT_TAKE
r23_proof = mkdir -p $(R23_PROOF) && rm -rf $(R23_PROOF)/$(1) && \
            printf '%s\n' "[options]" "mode prove" "depth 20" "" "[engines]" "smtbmc yices" "" "[script]" \
              "read_slang --top bfx_start_hold_proof -G RELEASE_AT_TAKE=$(2) $(notdir $(R23_PROOF_RTL))" \
              "prep -top bfx_start_hold_proof" \
              "chformal -remove t:\$$check a:src=*bfx_carrier_sequencer.sv* %i" "" \
              "[files]" $(abspath $(R23_PROOF_RTL)) > $(R23_PROOF)/$(1).sby && \
            (cd $(R23_PROOF) && timeout 600 sby -f $(1).sby > $(1).log 2>&1); status=$$?; \
            grep -E "summary: (engine|successful|failed)|DONE" $(R23_PROOF)/$(1).log

r23-hold-proof: $(R23_SOURCE_DIR)/.rtl_patched checks/start_hold_proof.sv
	@$(call r23_proof,hold,0); test $$status -eq 0
	grep -q "successful proof by k-induction" $(R23_PROOF)/hold.log
	grep -q "DONE (PASS, rc=0)" $(R23_PROOF)/hold.log

r23-hold-proof-case: $(R23_SOURCE_DIR)/.rtl_patched checks/start_hold_proof.sv
	@$(call r23_proof,hold_case,1); test $$status -eq 2
	grep -q "returned FAIL for basecase" $(R23_PROOF)/hold_case.log
	grep -q "DONE (FAIL, rc=2)" $(R23_PROOF)/hold_case.log

# ---------------------------------------------------------------- bad inputs

# The timing, IR and netlist checks must refuse their bad inputs on release
# 2.3's top as on release 2.1's.
own-r23-case-timing:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-timing-cases $(r23_timing_settings)

own-r23-case-ir:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-ir-cases $(r23_ir_settings) \
	  IR_CASE_CARRIER=$(SPARE_CARRIER)/final.odb IR_CASE_TOP=$(R23_TOP)/final.odb

own-r23-case-netlist: $(R23_TOP)/reports/scan_chains.txt | $(ECO_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-eco-cases $(r23_gate_settings)

# Release 2.1's final netlist, the last full layout before this one, must
# not prove equal to release 2.3's RTL, taken through its synthesis as for
# the ECOs.
$(R23_TOP)/synth_reference.v: $(R23_TOP)/synth.v $(R23_TOP)/reference.v
	$(call synth_reference,bfx_top,$@,$(bfx_top_SCAN_OUT),$(bfx_top_BOXES)) \
	  $(R23_TOP)/reference.v.boxes $(R23_TOP)/synth.v \
	  > $(R23_TOP)/logs/synth_reference.log 2>&1 || (tail -20 $(R23_TOP)/logs/synth_reference.log; exit 1)

r23-equivalence-case: $(R23_TOP)/synth_reference.v $(SPARE_TOP)/final.v
	mkdir -p $(R23_OWN)/cases
	rm -rf $(R23_TOP)/equivalence_case
	$(equiv_run) --design bfx_top --reference $(R23_TOP)/synth_reference.v --netlist $(SPARE_TOP)/final.v \
	  $(equiv_top_args) --work $(R23_TOP)/equivalence_case > $(R23_OWN)/cases/equivalence.log 2>&1; \
	  status=$$?; tail -1 $(R23_OWN)/cases/equivalence.log; test $$status -ne 0
	grep -q "Verdict: NOT-EQUIVALENT" $(R23_OWN)/cases/equivalence.log

own-r23-case-equivalence: r23-equivalence-case

# ---------------------------------------------------------------- all checks

# Each check and each group of bad cases runs even when an earlier one
# failed, and the last line counts them.
R23_OWN_CHECKS      := timing ir scan reset mbist floorplan gates bumps equivalence spares \
                       starts flush hold-proof wait-proof
R23_OWN_CASE_GROUPS := timing ir netlist equivalence starts flush hold-proof wait-proof

# $(1) items, $(2) target prefix, $(3) title
r23_all = passed=0; failed=0; \
          for item in $(1); do \
            echo "==== $(3) $$item"; \
            if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(2)-$$item; then \
              passed=$$((passed + 1)); echo "PASS $(3) $$item"; \
            else \
              failed=$$((failed + 1)); echo "FAIL $(3) $$item"; \
            fi; \
          done; \
          echo "$$passed passed, $$failed failed"; \
          test $$failed -eq 0

own-r23:
	@$(call r23_all,$(R23_OWN_CHECKS),own-r23,own-r23)

own-r23-cases:
	@$(call r23_all,$(R23_OWN_CASE_GROUPS),own-r23-case,own-r23-cases)

# ---------------------------------------------------------------- hand-off

# The power of the hand-off's activity file comes from release 2.3's
# sources and both netlists; the rest is release 2.1's hand-off on the new
# top.
r23_top_rtl          = $(R23_RTL_DIR)/bfx_pkg.sv $(filter-out $(R23_RTL_DIR)/bfx_pkg.sv,$(wildcard $(R23_RTL_DIR)/*.sv))
r23_activity_sources = $(r23_top_rtl) $(patsubst tb/%,$(R23_BENCH_DIR)/%,$(filter tb/%,$(ACTIVITY_SOURCES)))

r23_activity_settings = ACTIVITY_DIR=$(R23_OWN)/activity bfx_top_RTL="$(r23_top_rtl)" \
                        ACTIVITY_NAMES="$(PYTHON) $(R23_BENCH_DIR)/activity_names.py" \
                        ACTIVITY_SOURCES="$(r23_activity_sources)" \
                        ACTIVITY_NETLISTS="$(R23_TOP)/final.v $(R23_TOP)/synth.v \
                          $(SPARE_CARRIER)/final.v $(SPARE_CARRIER)/synth.v" \
                        activity_netlists="--top-netlist $(R23_TOP)/final.v --top-synth $(R23_TOP)/synth.v \
                          --partition bfx_carrier --partition-netlist $(SPARE_CARRIER)/final.v \
                          --partition-synth $(SPARE_CARRIER)/synth.v"

r23_handoff_settings  = HANDOFF_DIR=$(R23_HANDOFF) HANDOFF_TOP=$(R23_TOP) HANDOFF_TOP_FINAL=flow/final.tcl \
                        HANDOFF_TOP_CONSTRAINTS=bfx_top_compact HANDOFF_TOP_LEVEL=bfx_top_r23 \
                        HANDOFF_CARRIER=$(SPARE_CARRIER) HANDOFF_CARRIER_CONSTRAINTS=bfx_carrier_spare \
                        HANDOFF_CARRIER_LEVEL=bfx_carrier_spare HANDOFF_SPARES=1 \
                        HANDOFF_ACTIVITY=$(R23_OWN)/activity/peak.vcd.gz \
                        HANDOFF_ACTIVITY_NAMES=$(R23_OWN)/activity/peak_names.tsv

activity-r23: | $(R23_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	  $(R23_OWN)/activity/peak.vcd.gz $(R23_OWN)/activity/peak_names.tsv $(r23_activity_settings)

handoff-r23: | $(R23_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff \
	  $(r23_handoff_settings) $(r23_ir_settings) $(r23_activity_settings)
