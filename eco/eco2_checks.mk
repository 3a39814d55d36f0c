# ============================================================================
# eco2_checks.mk : own checks and bad cases of release 2.2
# ============================================================================

.PHONY: own-eco2 own-eco2-cases eco2-mask-case eco2-equivalence-case eco2-spare-case own-eco2-traces \
        eco2-wait-proof eco2-wait-proof-case own-eco2-wait-proof own-eco2-case-wait-proof \
        own-eco2-timing own-eco2-ir own-eco2-scan own-eco2-reset own-eco2-mbist \
        own-eco2-floorplan own-eco2-gates own-eco2-bumps own-eco2-equivalence own-eco2-spares \
        own-eco2-masks own-eco2-delay-wait eco2-picture

# The checks read release 2.2's top as eco/eco2_layout.mk left it, on release
# 2.1's partition, and never start a layout. Everything is written below
# ECO2_OWN.
ECO2_OWN     = $(BUILD)/own_eco2
ECO2_TOP_RUN = $(BUILD)/signoff/bfx_top_eco2

# ---------------------------------------------------------------- release checks on the ECO

# Release 2.1's checks take the ECO's top in place of release 2.1's, by the
# same variables on the command line of a recursive make.
eco2_timing_settings = TIMING_TOP=$(ECO2_BUILD) TIMING_CARRIER=$(SPARE_CARRIER) TIMING_DIR=$(ECO2_OWN)/timing \
                       TIMING_LEVEL=bfx_top_compact TIMING_SLEW_PS=$(SPARE_CLOCK_SLEW_PS) \
                       TIMING_CARRIER_LEVEL=bfx_carrier_spare TIMING_CARRIER_SLEW_PS=$(SPARE_CLOCK_SLEW_PS)

eco2_ir_settings     = IR_DIR=$(ECO2_OWN)/ir IR_CARRIER_RUN=$(SPARE_CARRIER_RUN) IR_TOP_RUN=$(ECO2_TOP_RUN) \
                       IR_CARRIER_LEVEL=bfx_carrier_spare IR_TOP_LEVEL=bfx_top_eco2 \
                       ir_def_bfx_carrier=$(SPARE_CARRIER)/final.def ir_def_bfx_top=$(ECO2_BUILD)/final.def \
                       ir_bumps_bfx_top="$(ECO2_BUILD)/reports/bumps.txt flow/bfx_top_eco2.cfg.tcl"

eco2_gate_settings   = ECO_OWN=$(ECO2_OWN) ECO_GATE_TOP=$(ECO2_BUILD)/final.v \
                       ECO_GATE_CHAINS=$(ECO2_BUILD)/reports/scan_chains.txt \
                       GATE_CARRIER=$(SPARE_CARRIER)/final.v \
                       GATE_CARRIER_CHAINS=$(SPARE_CARRIER)/reports/scan_chains.txt

own-eco2-timing:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-timing $(eco2_timing_settings)

own-eco2-ir: $(ECO2_BUILD)/reports/bumps.txt
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-ir $(eco2_ir_settings)

own-eco2-scan own-eco2-reset own-eco2-mbist: own-eco2-%: $(ECO2_BUILD)/reports/scan_chains.txt | $(ECO_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-eco-$* $(eco2_gate_settings)

# ---------------------------------------------------------------- floorplan, gates, bumps and equivalence

# The placement is release 2.1's, so the floorplan check compares release
# 2.1's floorplan with the ECO's final layout.
$(ECO2_BUILD)/check_floorplan.pass: $(ECO2_BUILD)/final.def $(SPARE_TOP)/floorplan.def flow/check_floorplan.tcl \
                                    flow/bfx_top_eco2.cfg.tcl $(bfx_top_eco2_SETTINGS)
	rm -f $@
	$(call check_env,bfx_top_eco2) FLOORPLAN_DEF=$(SPARE_TOP)/floorplan.def PLACED_DEF=$< \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl > $(ECO2_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|passed" $(ECO2_BUILD)/logs/check_floorplan.log; test $$status -eq 0
	tail -1 $(ECO2_BUILD)/logs/check_floorplan.log > $@

$(ECO2_BUILD)/check_gates.pass: $(ECO2_BUILD)/final.def flow/check_gates.tcl flow/bfx_top_eco2.cfg.tcl \
                                $(bfx_top_eco2_SDC) $(call block_lefs,bfx_top_eco2) $(call block_libs,bfx_top_eco2)
	rm -f $@
	mkdir -p $(ECO2_OWN)/gates/reports
	$(call layout_env,bfx_top_eco2) BUILD_DIR=$(ECO2_OWN)/gates PLACED_DEF=$< \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_gates.tcl > $(ECO2_BUILD)/logs/check_gates.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|passed" $(ECO2_BUILD)/logs/check_gates.log; test $$status -eq 0
	tail -1 $(ECO2_BUILD)/logs/check_gates.log > $@

$(ECO2_BUILD)/bump_sources.pass: $(ECO2_BUILD)/reports/bump_fingers.txt signoff/bfx_top_compact.bumps.toml \
                                 flow/bump_sources.py flow/bfx_top.cfg.tcl
	rm -f $@
	$(call bump_sources,$<,signoff/bfx_top_compact.bumps.toml) > $(ECO2_BUILD)/logs/bump_sources.log 2>&1; \
	  status=$$?; cat $(ECO2_BUILD)/logs/bump_sources.log; test $$status -eq 0
	grep "PASS" $(ECO2_BUILD)/logs/bump_sources.log > $@

own-eco2-floorplan: $(ECO2_BUILD)/check_floorplan.pass
own-eco2-gates: $(ECO2_BUILD)/check_gates.pass
own-eco2-bumps: $(ECO2_BUILD)/bump_sources.pass
own-eco2-equivalence: $(ECO2_BUILD)/equivalence.pass
own-eco2-spares: $(ECO2_BUILD)/spare_check.pass

$(ECO2_BUILD)/spare_check.stamp: | $(ECO2_BUILD)/reports/eco2_spares.txt

# ---------------------------------------------------------------- masks

# Release 2.2 may change only the wires and vias of M2 to M5 and V1 to V4.
# The two GDS are compared layer by layer, and the list of layers whose
# shapes differ is the mask list of the hand-off.
ECO2_MASK_LAYERS = M2,M3,M4,M5,V1,V2,V3,V4
ECO2_MASKS       = $(ECO2_OWN)/masks

# The placement blockages of the layout, which the kit names in its layer
# map but gives no number, come out on 31/0.
ECO2_MASK_NAMES = 31/0=PLACEMENT_BLK

# $(1) new GDS, $(2) report
mask_diff = $(PYTHON_EXE) flow/mask_diff.py --old $(SPARE_TOP)/final.gds --new $(1) --top bfx_top \
              --tech $(KLAYOUT_TECH) --name $(ECO2_MASK_NAMES) --allowed $(ECO2_MASK_LAYERS) --report $(2)

$(ECO2_MASKS)/layers.txt: $(ECO2_BUILD)/final.gds $(SPARE_TOP)/final.gds flow/mask_diff.py
	mkdir -p $(dir $@)
	$(call mask_diff,$(ECO2_BUILD)/final.gds,$@.new) > $(ECO2_MASKS)/mask_diff.log 2>&1; \
	  status=$$?; grep -E "differs|^(PASS|FAIL)" $(ECO2_MASKS)/mask_diff.log; test $$status -eq 0
	mv $@.new $@

own-eco2-masks: $(ECO2_MASKS)/layers.txt

# A copy of release 2.1's GDS with one M6 shape of the top moved must be
# refused on M6 alone.
ECO2_MASK_CASE_LAYER = 60/0

eco2-mask-case: $(SPARE_TOP)/final.gds flow/mask_diff.py flow/mask_case.py
	mkdir -p $(ECO2_MASKS)/cases
	$(PYTHON_EXE) flow/mask_case.py --input $(SPARE_TOP)/final.gds --top bfx_top --layer $(ECO2_MASK_CASE_LAYER) \
	  --output $(ECO2_MASKS)/cases/m6_moved.gds
	$(call mask_diff,$(ECO2_MASKS)/cases/m6_moved.gds,$(ECO2_MASKS)/cases/m6_moved.txt) \
	  > $(ECO2_MASKS)/cases/m6_moved.log 2>&1; status=$$?; tail -2 $(ECO2_MASKS)/cases/m6_moved.log; test $$status -eq 1
	grep -q "^FAIL differs outside .*: M6.drawing(60/0)$$" $(ECO2_MASKS)/cases/m6_moved.log

# ---------------------------------------------------------------- equivalence case

# Release 2.1's final netlist must not prove equal to the patched RTL.
eco2-equivalence-case: $(ECO2_BUILD)/synth_reference.v $(SPARE_TOP)/final.v
	mkdir -p $(ECO2_OWN)/cases
	rm -rf $(ECO2_BUILD)/equivalence_case
	$(equiv_run) --design bfx_top --reference $(ECO2_BUILD)/synth_reference.v --netlist $(SPARE_TOP)/final.v \
	  $(equiv_top_args) --work $(ECO2_BUILD)/equivalence_case > $(ECO2_OWN)/cases/equivalence.log 2>&1; \
	  status=$$?; tail -1 $(ECO2_OWN)/cases/equivalence.log; test $$status -ne 0
	grep -q "Verdict: NOT-EQUIVALENT" $(ECO2_OWN)/cases/equivalence.log

# ---------------------------------------------------------------- wait bound

# The busy term that a delay write waits on is proved never to stay high for
# more than 7 cycles, with every input of the slope engine free, by
# k-induction. The same proof on release 2.1's term, slope_valid, must find
# a counterexample.
ECO2_PROOF     = $(ECO2_OWN)/proof
ECO2_PROOF_RTL = $(ECO2_RTL_DIR)/bfx_pkg.sv $(ECO2_RTL_DIR)/bfx_delay_slope.sv checks/delay_wait_proof.sv

# $(1) name, $(2) value of BUSY_FROM_VALID
eco2_proof = mkdir -p $(ECO2_PROOF) && rm -rf $(ECO2_PROOF)/$(1) && \
             printf '%s\n' "[options]" "mode prove" "depth 12" "" "[engines]" "smtbmc yices" "" "[script]" \
               "read_slang --top bfx_delay_wait_proof -G BUSY_FROM_VALID=$(2) $(notdir $(ECO2_PROOF_RTL))" \
               "prep -top bfx_delay_wait_proof" "" "[files]" $(abspath $(ECO2_PROOF_RTL)) > $(ECO2_PROOF)/$(1).sby && \
             (cd $(ECO2_PROOF) && timeout 600 sby -f $(1).sby > $(1).log 2>&1); status=$$?; \
             grep -E "summary: (engine|successful|failed)|DONE" $(ECO2_PROOF)/$(1).log

eco2-wait-proof: $(ECO2_SOURCE_DIR)/.rtl_patched checks/delay_wait_proof.sv
	@$(call eco2_proof,wait,0); test $$status -eq 0
	grep -q "DONE (PASS, rc=0)" $(ECO2_PROOF)/wait.log

eco2-wait-proof-case: $(ECO2_SOURCE_DIR)/.rtl_patched checks/delay_wait_proof.sv
	@$(call eco2_proof,wait_case,1); test $$status -eq 2
	grep -q "returned FAIL for basecase" $(ECO2_PROOF)/wait_case.log
	grep -q "DONE (FAIL, rc=2)" $(ECO2_PROOF)/wait_case.log

# ---------------------------------------------------------------- spare case

# A used-spare list that names a spare still on its island's ties must be
# refused.
ECO2_SPARE_CASE = $(ECO2_OWN)/cases/spare_unused

eco2-spare-case: spare_used_bfx_top_eco2 = $(ECO2_SPARE_CASE)/used.txt
eco2-spare-case: PNR_THREADS = $(SPARE_THREADS)
eco2-spare-case: $(ECO2_BUILD)/final.def
	mkdir -p $(ECO2_SPARE_CASE)
	echo "spare_south11_0" > $(ECO2_SPARE_CASE)/used.txt
	$(call spare_session,bfx_top_eco2,$<,$(ECO2_SPARE_CASE),$(ECO2_SPARE_CASE)/report.txt,$(ECO2_SPARE_CASE).log); \
	  status=$$?; grep -E "^(PASS|FAIL) used" $(ECO2_SPARE_CASE).log; \
	  $(call spare_counted,$(ECO2_SPARE_CASE).log); test $$status -eq 1
	grep "^FAIL used_connected " $(ECO2_SPARE_CASE).log | grep -q "spare_south11_0/A not connected"

# ---------------------------------------------------------------- picture

# The east end of the south strip, with the changed nets and cells drawn.
ECO2_PICTURE_AREA = 235 0 375 45

$(ECO2_BUILD)/eco2_area.png: $(ECO2_BUILD)/final.def flow/eco2_picture.tcl
	$(call layout_env,bfx_top_eco2) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="$(ECO2_PICTURE_AREA)" \
	  PICTURE_GAINED=$(ECO2_BUILD)/reports/eco2_nets.txt PICTURE_LOST=$(ECO2_BUILD)/reports/eco2_lost_nets.txt \
	  PICTURE_CHANGES=$(ECO2_BUILD)/reports/eco2_changes.tsv \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash flow/eco2_picture.tcl \
	  > $(ECO2_BUILD)/logs/eco2_picture.log 2>&1 || (tail -20 $(ECO2_BUILD)/logs/eco2_picture.log; exit 1)

eco2-picture: $(ECO2_BUILD)/eco2_area.png

# ---------------------------------------------------------------- all checks

# Each check and each group of bad cases runs even when an earlier one
# failed, and the last line counts them.
ECO2_OWN_CHECKS      := timing ir scan reset mbist floorplan gates bumps equivalence spares masks delay-wait traces \
                        wait-proof
ECO2_OWN_CASE_GROUPS := masks equivalence spares delay-wait traces wait-proof

# Q9 and Q10 in the RTL testbench and on the final netlist, and the egress
# and rotation traces of the existing runs against release 2.1's
own-eco2-delay-wait: eco2-q9-pass eco2-gate-delay-wait
own-eco2-traces: eco2-traces
own-eco2-wait-proof: eco2-wait-proof

own-eco2-case-masks: eco2-mask-case
own-eco2-case-equivalence: eco2-equivalence-case
own-eco2-case-spares: eco2-spare-case
own-eco2-case-delay-wait: eco2-q9-case eco2-gate-q9-case
own-eco2-case-traces: eco2-traces-case
own-eco2-case-wait-proof: eco2-wait-proof-case

# $(1) items, $(2) target prefix, $(3) title
eco2_all = passed=0; failed=0; \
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

own-eco2:
	@$(call eco2_all,$(ECO2_OWN_CHECKS),own-eco2,own-eco2)

own-eco2-cases:
	@$(call eco2_all,$(ECO2_OWN_CASE_GROUPS),own-eco2-case,own-eco2-cases)

# ---------------------------------------------------------------- hand-off

.PHONY: activity-eco2 handoff-eco2

# The top's spare map is release 2.1's with a column that marks the spares
# that the change used.
$(ECO2_BUILD)/reports/spares.txt: $(SPARE_TOP)/reports/spares.txt $(ECO2_BUILD)/reports/eco2_spares.txt
	awk 'NR == FNR { if ($$0 !~ /^#/) used[$$1] = 1; next } \
	  FNR == 1 { print $$0 "  used"; next } { print $$0 "  " ($$1 in used ? "yes" : "no") }' \
	  $(ECO2_BUILD)/reports/eco2_spares.txt $< > $@

eco2_top_rtl          = $(ECO2_RTL_DIR)/bfx_pkg.sv $(filter-out $(ECO2_RTL_DIR)/bfx_pkg.sv,$(wildcard $(ECO2_RTL_DIR)/*.sv))
eco2_activity_sources = $(eco2_top_rtl) $(patsubst tb/%,$(ECO2_BENCH_DIR)/%,$(filter tb/%,$(ACTIVITY_SOURCES)))

eco2_activity_settings = ACTIVITY_DIR=$(ECO2_OWN)/activity bfx_top_RTL="$(eco2_top_rtl)" \
                         ACTIVITY_NAMES="$(PYTHON) $(ECO2_BENCH_DIR)/activity_names.py" \
                         ACTIVITY_SOURCES="$(eco2_activity_sources)" \
                         ACTIVITY_NETLISTS="$(ECO2_BUILD)/final.v $(ECO2_BUILD)/synth.v \
                           $(SPARE_CARRIER)/final.v $(SPARE_CARRIER)/synth.v" \
                         activity_netlists="--top-netlist $(ECO2_BUILD)/final.v --top-synth $(ECO2_BUILD)/synth.v \
                           --partition bfx_carrier --partition-netlist $(SPARE_CARRIER)/final.v \
                           --partition-synth $(SPARE_CARRIER)/synth.v"

eco2_handoff_settings  = HANDOFF_DIR=$(BUILD)/handoff_eco2 HANDOFF_TOP=$(ECO2_BUILD) HANDOFF_TOP_FINAL=flow/eco2_final.tcl \
                         HANDOFF_TOP_CONSTRAINTS=bfx_top_compact HANDOFF_TOP_LEVEL=bfx_top_eco2 \
                         HANDOFF_CARRIER=$(SPARE_CARRIER) HANDOFF_CARRIER_CONSTRAINTS=bfx_carrier_spare \
                         HANDOFF_CARRIER_LEVEL=bfx_carrier_spare HANDOFF_SPARES=1 \
                         HANDOFF_TOP_SPARE_GENERATOR="flow/spares.tcl and eco/eco2_checks.mk" \
                         HANDOFF_TOP_SPARE_NOTE=", and whether ECO 2 used it" \
                         HANDOFF_ECO_CHANGES=$(ECO2_BUILD)/reports/eco2_changes.tsv \
                         HANDOFF_ECO_MASKS=$(ECO2_MASKS)/layers.txt \
                         HANDOFF_ACTIVITY=$(ECO2_OWN)/activity/peak.vcd.gz \
                         HANDOFF_ACTIVITY_NAMES=$(ECO2_OWN)/activity/peak_names.tsv

activity-eco2: | $(ECO2_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	  $(ECO2_OWN)/activity/peak.vcd.gz $(ECO2_OWN)/activity/peak_names.tsv $(eco2_activity_settings)

handoff-eco2: $(ECO2_BUILD)/reports/spares.txt $(ECO2_MASKS)/layers.txt | $(ECO2_SOURCE_DIR)/.patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff \
	  $(eco2_handoff_settings) $(eco2_ir_settings) $(eco2_activity_settings)
