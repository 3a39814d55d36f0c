# ============================================================================
# eco2_layout.mk : ECO 2 synthesis and metal-only layout of release 2.2
# ============================================================================

.PHONY: eco2-synth eco2-changes eco2-layout eco2-equivalence

# The ECO starts from release 2.1's final top and writes only below
# ECO2_BUILD. The partition is release 2.1's, unchanged.
ECO2_BUILD      = $(BUILD)/bfx_top_eco2
ECO2_START      = $(SPARE_TOP)
ECO2_THREADS    = 4

bfx_top_eco2_DESIGN      := bfx_top
bfx_top_eco2_SDC         := $(bfx_top_spare_SDC)
bfx_top_eco2_BOXES       := $(bfx_top_BOXES)
bfx_top_eco2_SCAN_OUT    := $(bfx_top_SCAN_OUT)
bfx_top_eco2_BLOCKS      := $(bfx_top_BLOCKS)
bfx_top_eco2_BLOCK_LEVEL := bfx_carrier_spare
bfx_top_eco2_CLOCKS      := $(bfx_top_CLOCKS)
bfx_top_eco2_SETTINGS    := $(bfx_top_spare_SETTINGS) flow/bfx_top_spare.cfg.tcl flow/bfx_top_spare.finish.cfg.tcl

eco2-synth: $(ECO2_BUILD)/synth.v
eco2-changes: $(ECO2_BUILD)/reports/eco2_changes.tsv
eco2-layout: $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/reports/eco2_paths_before.txt $(ECO2_BUILD)/reports/eco2_wires.txt
eco2-equivalence: $(ECO2_BUILD)/equivalence.pass

$(ECO2_BUILD)/%: PNR_THREADS = $(ECO2_THREADS)
$(ECO2_BUILD)/%: SYNTH_THREADS = $(ECO2_THREADS)
$(ECO2_BUILD)/%: EQUIV_THREADS = $(ECO2_THREADS)

# The patched file list is read when a recipe runs, after the copy is made.
eco2_rtl_files  = $$(ls $(ECO2_RTL_DIR)/bfx_pkg.sv; ls $(ECO2_RTL_DIR)/*.sv | grep -v '/bfx_pkg\.sv$$')

# ---------------------------------------------------------------- synthesis

# the patched top, as the release synthesizes it, for equivalence
$(ECO2_BUILD)/synth.stamp: FORCE | $(ECO2_SOURCE_DIR)/.rtl_patched
	@mkdir -p $(ECO2_BUILD)
	@$(STAMP) $@ $(ECO2_RTL_DIR) $(bfx_top_SDC) $(SYNTH_SCRIPT) tools/tools.mk eco/eco2_layout.mk \
	  --word "$(SYNTH_VERSION)" --word "$(SYNTH_DONT_USE)" --word "$(LIB_FILES)" \
	  --word "$(bfx_top_BOXES)"

$(ECO2_BUILD)/synth.v: $(ECO2_BUILD)/synth.stamp
	mkdir -p $(ECO2_BUILD)/logs
	DESIGN=bfx_top RESULTS_DIR=$(ECO2_BUILD) RTL_FILES="$(eco2_rtl_files)" SDC_FILE=$(bfx_top_SDC) \
	SYNTH_BLACKBOXES="$(bfx_top_BOXES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" SDC_INCLUDE_DIR=$(SIGNOFF_HOME) \
	  $(synth_run) > $(ECO2_BUILD)/logs/synth.log 2>&1 || (tail -20 $(ECO2_BUILD)/logs/synth.log; exit 1)

$(ECO2_BUILD)/reference.stamp: FORCE | $(ECO2_SOURCE_DIR)/.rtl_patched
	@mkdir -p $(ECO2_BUILD)
	@$(STAMP) $@ $(ECO2_RTL_DIR) tools/tools.mk eco/eco2_layout.mk --word "$(SYNTH_VERSION)" \
	  --word "$(bfx_top_SCAN_OUT)" --word "$(LIB_FILES) $(MACRO_LIB_FILES)" --word "$(bfx_top_BOXES)"

$(ECO2_BUILD)/reference.v: $(ECO2_BUILD)/reference.stamp
	mkdir -p $(ECO2_BUILD)/logs
	$(call synth_reference,bfx_top,$@,$(bfx_top_SCAN_OUT),$(bfx_top_BOXES)) $(eco2_rtl_files) \
	  > $(ECO2_BUILD)/logs/reference.log 2>&1 || (tail -20 $(ECO2_BUILD)/logs/reference.log; exit 1)

# ---------------------------------------------------------------- change list

# The change is found by query in release 2.1's final netlist and layout:
# the loads of each carrier's busy register in the table's write cone, the
# carrier's next_pair == 0 decode, and a spare inverter from the islands
# beside the delay tables only where the decode has the wrong polarity.
ECO2_ISLANDS    = south11 corner1
ECO2_WRITE_CONE = ^(u_delay_table\.delay\[|g_slope\[[0-9]\]\.u_slope\.slope_lane[01]\[|u_reg_engine\.)

$(ECO2_BUILD)/reports/eco2_changes.tsv: $(ECO2_START)/final.v $(ECO2_START)/final.def flow/eco2_change.py
	mkdir -p $(dir $@) $(ECO2_BUILD)/logs
	set -o pipefail; $(PYTHON) flow/eco2_change.py --netlist $(ECO2_START)/final.v --def $(ECO2_START)/final.def \
	  --lib $(LIB_FILES) --islands $(ECO2_ISLANDS) --write-cone '$(ECO2_WRITE_CONE)' --output $@ \
	  | tee $(ECO2_BUILD)/logs/eco2_change.log

# the spares that the change uses, for the spare check
$(ECO2_BUILD)/reports/eco2_spares.txt: $(ECO2_BUILD)/reports/eco2_changes.tsv
	{ echo "# spares used by ECO 2, from its change list"; \
	  awk -F '\t' '$$2 == "spare" { print $$3 }' $< | sort -u; } > $@

# ---------------------------------------------------------------- layout

# The connections are made on the release database, the nets that lost
# pins lose the vias on them, the nets that gained pins are routed in a
# scratch session with every other wire held, their wiring is spliced into
# the edited DEF, and the final stage extracts it. Each step is redone when
# its inputs change.
eco2_env = $(call layout_env,bfx_top_eco2)

$(ECO2_BUILD)/eco2_edit.stamp: FORCE | $(ECO2_START)/final.odb $(ECO2_BUILD)/reports/eco2_changes.tsv
	@$(STAMP) $@ $(ECO2_START)/final.odb $(ECO2_BUILD)/reports/eco2_changes.tsv flow/eco2_edit.tcl \
	  flow/session.tcl flow/bfx_top_eco2.cfg.tcl $(bfx_top_eco2_SETTINGS) --word "$(PNR_VERSION)"

$(ECO2_BUILD)/eco2_edit.def: $(ECO2_BUILD)/eco2_edit.stamp
	$(eco2_env) ECO2_START=$(ECO2_START)/final.odb ECO2_CHANGES=$(ECO2_BUILD)/reports/eco2_changes.tsv \
	  $(call pnr_run,flow/eco2_edit.tcl,$(ECO2_BUILD)/logs/eco2_edit.log) \
	  > /dev/null 2>&1 || (tail -30 $(ECO2_BUILD)/logs/eco2_edit.log; exit 1)
	grep -E "^(carrier|nets)" $(ECO2_BUILD)/logs/eco2_edit.log

$(ECO2_BUILD)/eco2_trim.def: $(ECO2_BUILD)/eco2_edit.def flow/eco2_trim.py
	$(PYTHON) flow/eco2_trim.py --edited $< --pins $(ECO2_BUILD)/reports/eco2_lost_pins.txt \
	  --nets $(ECO2_BUILD)/reports/eco2_lost_nets.txt --output $@

$(ECO2_BUILD)/eco2_scratch.def: $(ECO2_BUILD)/eco2_trim.def flow/eco2_route.tcl $(call block_lefs,bfx_top_eco2)
	$(eco2_env) $(call pnr_run,flow/eco2_route.tcl,$(ECO2_BUILD)/logs/eco2_route.log) \
	  > /dev/null 2>&1 || (tail -30 $(ECO2_BUILD)/logs/eco2_route.log; exit 1)
	grep -E "^held nets|Routed nets|Number of violations|^Total wire length =" $(ECO2_BUILD)/logs/eco2_route.log | tail -4
	grep "Number of violations" $(ECO2_BUILD)/logs/eco2_route.log | tail -1 | grep -q "= 0\.$$"

$(ECO2_BUILD)/eco2_route.def: $(ECO2_BUILD)/eco2_scratch.def flow/eco2_splice.py
	$(PYTHON) flow/eco2_splice.py --edited $(ECO2_BUILD)/eco2_trim.def --routed $< \
	  --nets $(ECO2_BUILD)/reports/eco2_nets.txt --tech-lef $(TECH_LEF) --output $@

$(ECO2_BUILD)/final.stamp: FORCE | $(ECO2_BUILD)/eco2_route.def
	@$(STAMP) $@ $(ECO2_BUILD)/eco2_route.def flow/eco2_final.tcl flow/session.tcl flow/reports.tcl \
	  flow/corners.tcl flow/eco2_paths.tcl flow/bfx_top_eco2.finish.cfg.tcl $(bfx_top_eco2_SETTINGS) $(bfx_top_eco2_SDC) \
	  $(call block_lefs,bfx_top_eco2) $(call block_libs,bfx_top_eco2) $(call block_fast_libs,bfx_top_eco2) \
	  --word "$(PNR_VERSION)" --word "$(FAST_LIB_FILES)"

$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/final.stamp
	$(eco2_env) $(call pnr_run,flow/eco2_final.tcl,$(ECO2_BUILD)/logs/final.log) \
	  > /dev/null 2>&1 || (tail -30 $(ECO2_BUILD)/logs/final.log; exit 1)
	cat $(ECO2_BUILD)/reports/eco2_paths.txt

$(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v $(ECO2_BUILD)/final_power.v $(ECO2_BUILD)/final.spef \
  $(ECO2_BUILD)/final.sdc: $(ECO2_BUILD)/final.odb
	@test -f $@

# wire length and vias of the changed nets in both releases
$(ECO2_BUILD)/reports/eco2_wires.txt: $(ECO2_BUILD)/final.def $(ECO2_START)/final.def flow/eco2_wires.py
	set -o pipefail; $(PYTHON) flow/eco2_wires.py --before $(ECO2_START)/final.def --after $< \
	  --nets $(addprefix $(ECO2_BUILD)/reports/,eco2_nets.txt eco2_lost_nets.txt eco2_removed_nets.txt) > $@.new
	mv $@.new $@
	grep "^all" $@

# the same nets timed in release 2.1's top, for the record of the change
$(ECO2_BUILD)/reports/eco2_paths_before.txt: $(ECO2_BUILD)/eco2_edit.def flow/eco2_before.tcl flow/eco2_paths.tcl
	$(eco2_env) ECO2_START=$(ECO2_START)/final.odb ECO2_START_SPEF=$(ECO2_START)/final.spef \
	  $(call pnr_run,flow/eco2_before.tcl,$(ECO2_BUILD)/logs/eco2_before.log) \
	  > /dev/null 2>&1 || (tail -30 $(ECO2_BUILD)/logs/eco2_before.log; exit 1)
	cat $@

# The release's scan chains and bumps are the ECO's: no cell moved.
$(ECO2_BUILD)/reports/scan_chains.txt $(ECO2_BUILD)/reports/bumps.txt $(ECO2_BUILD)/reports/bump_fingers.txt: \
  $(ECO2_BUILD)/reports/%: $(ECO2_START)/reports/%
	mkdir -p $(dir $@)
	cp $< $@

# ---------------------------------------------------------------- equivalence

# As for ECO 1, the proof goes in two steps with scan held off: the patched
# RTL against its synthesis, and that synthesis, read as a reference,
# against the ECO netlist.
$(ECO2_BUILD)/synth_reference.v: $(ECO2_BUILD)/synth.v $(ECO2_BUILD)/reference.v
	$(call synth_reference,bfx_top,$@,$(bfx_top_SCAN_OUT),$(bfx_top_BOXES)) \
	  $(ECO2_BUILD)/reference.v.boxes $(ECO2_BUILD)/synth.v \
	  > $(ECO2_BUILD)/logs/synth_reference.log 2>&1 || (tail -20 $(ECO2_BUILD)/logs/synth_reference.log; exit 1)

$(ECO2_BUILD)/equivalence_synth.stamp: FORCE | $(ECO2_BUILD)/synth.v $(ECO2_BUILD)/reference.v
	@$(STAMP) $@ $(ECO2_BUILD)/synth.v $(ECO2_BUILD)/reference.v $(ECO2_BUILD)/synth_stages \
	  $(EQUIV_JOB) tools/tools.mk --word "$(EQUIV_VERSION)" --word "$(bfx_top_CLOCKS) $(bfx_top_SCAN_OUT)" \
	  --word "$(LIB_FILES) $(MACRO_LIB_FILES)"

$(ECO2_BUILD)/equivalence_synth.pass: $(ECO2_BUILD)/equivalence_synth.stamp
	rm -f $@
	$(equiv_run) --design bfx_top --reference $(ECO2_BUILD)/reference.v --netlist $(ECO2_BUILD)/synth.v \
	  --stages $(ECO2_BUILD)/synth_stages $(equiv_top_args) --work $(ECO2_BUILD)/equivalence_synth \
	  > $(ECO2_BUILD)/logs/equivalence_synth.log 2>&1 || (tail -30 $(ECO2_BUILD)/logs/equivalence_synth.log; exit 1)
	tail -1 $(ECO2_BUILD)/logs/equivalence_synth.log > $@

$(ECO2_BUILD)/equivalence.stamp: FORCE | $(ECO2_BUILD)/final.v $(ECO2_BUILD)/synth_reference.v
	@$(STAMP) $@ $(ECO2_BUILD)/final.v $(ECO2_BUILD)/synth_reference.v \
	  $(EQUIV_JOB) tools/tools.mk --word "$(EQUIV_VERSION)" --word "$(bfx_top_CLOCKS) $(bfx_top_SCAN_OUT)" \
	  --word "$(LIB_FILES) $(MACRO_LIB_FILES)"

$(ECO2_BUILD)/equivalence.pass: $(ECO2_BUILD)/equivalence.stamp $(ECO2_BUILD)/equivalence_synth.pass
	rm -f $@
	$(equiv_run) --design bfx_top --reference $(ECO2_BUILD)/synth_reference.v --netlist $(ECO2_BUILD)/final.v \
	  $(equiv_top_args) --work $(ECO2_BUILD)/equivalence \
	  > $(ECO2_BUILD)/logs/equivalence.log 2>&1 || (tail -30 $(ECO2_BUILD)/logs/equivalence.log; exit 1)
	tail -1 $(ECO2_BUILD)/logs/equivalence.log > $@
