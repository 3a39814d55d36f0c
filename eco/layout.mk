# ============================================================================
# layout.mk : ECO 1 synthesis and layout on the routed release top
# ============================================================================

.PHONY: eco-synth eco-units eco-layout eco-equivalence

# The ECO starts from the release's final top, which make top builds, and
# from the patched copy of eco-sources. It writes only below ECO_BUILD.
ECO_BUILD       = $(BUILD)/bfx_top_eco
ECO_UNIT_DIR    = $(ECO_BUILD)/units
ECO_START       = $(BUILD)/bfx_top/final.odb
ECO_RTL_DIR     = $(ECO_SOURCE_DIR)/rtl
ECO_THREADS     = 4

# modules of the patch that replace the register front end
ECO_UNITS       = bfx_reg_front bfx_reg_drain

# Each unit is synthesized alone against the clock that it runs on.
eco_unit_sdc    = $(patsubst bfx_%,constraints/bfx_top_eco.%.sdc,$(1))

# The patched file list is read when a recipe runs, because make parses
# this file before eco-sources has made the copy. The package comes first.
eco_rtl_files   = $$(ls $(ECO_RTL_DIR)/bfx_pkg.sv; ls $(ECO_RTL_DIR)/*.sv | grep -v '/bfx_pkg\.sv$$')

eco-synth: $(ECO_BUILD)/synth.v
eco-units: $(ECO_UNIT_DIR)/units.tcl
eco-layout: $(ECO_BUILD)/final.gds
eco-equivalence: $(ECO_BUILD)/equivalence.pass

$(ECO_BUILD)/%: PNR_THREADS = $(ECO_THREADS)
$(ECO_BUILD)/%: SYNTH_THREADS = $(ECO_THREADS)
$(ECO_BUILD)/%: EQUIV_THREADS = $(ECO_THREADS)

# ---------------------------------------------------------------- synthesis

# the patched top, as the release synthesizes it, for equivalence
$(ECO_BUILD)/synth.stamp: FORCE | $(ECO_SOURCE_DIR)/.patched
	@$(STAMP) $@ $(ECO_RTL_DIR) $(bfx_top_SDC) $(SYNTH_SCRIPT) tools/tools.mk eco/layout.mk \
	  --word "$(SYNTH_VERSION)" --word "$(SYNTH_DONT_USE)" --word "$(LIB_FILES)" \
	  --word "$(bfx_top_BOXES)"

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	mkdir -p $(ECO_BUILD)/logs
	DESIGN=bfx_top RESULTS_DIR=$(ECO_BUILD) RTL_FILES="$(eco_rtl_files)" SDC_FILE=$(bfx_top_SDC) \
	SYNTH_BLACKBOXES="$(bfx_top_BOXES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" SDC_INCLUDE_DIR=$(SIGNOFF_HOME) \
	  $(synth_run) > $(ECO_BUILD)/logs/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/synth.log; exit 1)

# each changed unit alone, with the same script and cells
$(ECO_UNIT_DIR)/%/synth.stamp: FORCE | $(ECO_SOURCE_DIR)/.patched
	@$(STAMP) $@ $(ECO_RTL_DIR) $(call eco_unit_sdc,$*) $(SYNTH_SCRIPT) tools/tools.mk eco/layout.mk \
	  --word "$(SYNTH_VERSION)" --word "$(SYNTH_DONT_USE)" --word "$(LIB_FILES)"

$(ECO_UNIT_DIR)/%/synth.v: $(ECO_UNIT_DIR)/%/synth.stamp
	mkdir -p $(ECO_UNIT_DIR)/$*
	DESIGN=$* RESULTS_DIR=$(ECO_UNIT_DIR)/$* RTL_FILES="$(eco_rtl_files)" SDC_FILE=$(call eco_unit_sdc,$*) \
	SYNTH_BLACKBOXES="" SYNTH_THREADS=$(SYNTH_THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" SDC_INCLUDE_DIR=$(SIGNOFF_HOME) \
	  $(synth_run) > $(ECO_UNIT_DIR)/$*/synth.log 2>&1 || (tail -20 $(ECO_UNIT_DIR)/$*/synth.log; exit 1)

# cells and boundary of the units, with the names of the flat netlist
$(ECO_UNIT_DIR)/units.tcl: $(foreach unit,$(ECO_UNITS),$(ECO_UNIT_DIR)/$(unit)/synth.v) flow/eco_netlist.py
	$(PYTHON) flow/eco_netlist.py --top $(ECO_RTL_DIR)/bfx_top.sv \
	  $(foreach unit,$(ECO_UNITS),--unit $(unit)=$(ECO_UNIT_DIR)/$(unit)/synth.v) --output $@

# reference of the patched RTL, as the release's equivalence takes it
$(ECO_BUILD)/reference.stamp: FORCE | $(ECO_SOURCE_DIR)/.patched
	@$(STAMP) $@ $(ECO_RTL_DIR) tools/tools.mk eco/layout.mk --word "$(SYNTH_VERSION)" \
	  --word "$(bfx_top_SCAN_OUT)" --word "$(LIB_FILES) $(MACRO_LIB_FILES)" --word "$(bfx_top_BOXES)"

$(ECO_BUILD)/reference.v: $(ECO_BUILD)/reference.stamp
	mkdir -p $(ECO_BUILD)/logs
	$(call synth_reference,bfx_top,$@,$(bfx_top_SCAN_OUT),$(bfx_top_BOXES)) $(eco_rtl_files) \
	  > $(ECO_BUILD)/logs/reference.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/reference.log; exit 1)

# ---------------------------------------------------------------- layout

# One session edits, places, repairs and routes the top. It is redone when
# the release database, the units or a script of the session changes.
$(ECO_BUILD)/layout.stamp: FORCE | $(ECO_UNIT_DIR)/units.tcl
	@$(STAMP) $@ $(ECO_START) $(ECO_UNIT_DIR)/units.tcl flow/eco.tcl flow/session.tcl \
	  flow/reports.tcl flow/corners.tcl flow/bfx_top.cfg.tcl flow/bfx_top.finish.cfg.tcl \
	  $(bfx_top_SDC) $(call block_lefs,bfx_top) $(call block_libs,bfx_top) \
	  $(call block_fast_libs,bfx_top) --word "$(PNR_VERSION)" --word "$(LAYOUT_DONT_USE)" \
	  --word "$(FAST_LIB_FILES)"

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/layout.stamp
	mkdir -p $(ECO_BUILD)/logs
	$(call layout_env,bfx_top) BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) \
	ECO_UNITS=$(ECO_UNIT_DIR)/units.tcl \
	  $(call pnr_run,flow/eco.tcl,$(ECO_BUILD)/logs/eco.log) \
	  > /dev/null 2>&1 || (tail -30 $(ECO_BUILD)/logs/eco.log; exit 1)
	grep -h "" $(ECO_BUILD)/reports/eco_route_markers.txt $(ECO_BUILD)/reports/eco_runtime.txt
	grep -q "^router markers 0$$" $(ECO_BUILD)/reports/eco_route_markers.txt

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final_power.v $(ECO_BUILD)/final.spef \
  $(ECO_BUILD)/final.sdc $(ECO_BUILD)/reports/scan_chains.txt: $(ECO_BUILD)/final.odb
	@test -f $@

# The design in the DEF keeps the top's name.
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py $(call block_gds,bfx_top)
	$(PYTHON_EXE) flow/gds.py --def $< --top bfx_top --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(call block_lefs,bfx_top) \
	  --gds $(CELL_GDS) $(call block_gds,bfx_top) --black-box $(GDS_BLACK_BOXES) \
	  --output $@ > $(ECO_BUILD)/logs/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/gds.log; exit 1)
	grep "^gds:" $(ECO_BUILD)/logs/gds.log

# ---------------------------------------------------------------- equivalence

# The proof goes in two steps, both with scan held off: the patched RTL
# against its synthesis, with the synthesis stages as hints, and that
# synthesis, read as a reference, against the ECO netlist. A direct proof
# from the RTL gave no answer within 600 s, because the stages of the
# patched synthesis do not describe the release's own cells, which make up
# most of the ECO netlist.
equiv_top_args = --remove-ports "$(bfx_top_SCAN_OUT)" --constant scan_en=0 \
                 $(foreach clock,$(bfx_top_CLOCKS),--clock $(clock)) --libs "$(LIB_FILES) $(MACRO_LIB_FILES)"

# the patched synthesis as a reference, with the box ports of the RTL's
$(ECO_BUILD)/synth_reference.v: $(ECO_BUILD)/synth.v $(ECO_BUILD)/reference.v
	$(call synth_reference,bfx_top,$@,$(bfx_top_SCAN_OUT),$(bfx_top_BOXES)) \
	  $(ECO_BUILD)/reference.v.boxes $(ECO_BUILD)/synth.v \
	  > $(ECO_BUILD)/logs/synth_reference.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/synth_reference.log; exit 1)

$(ECO_BUILD)/equivalence_synth.stamp: FORCE | $(ECO_BUILD)/synth.v $(ECO_BUILD)/reference.v
	@$(STAMP) $@ $(ECO_BUILD)/synth.v $(ECO_BUILD)/reference.v $(ECO_BUILD)/synth_stages \
	  $(EQUIV_JOB) tools/tools.mk --word "$(EQUIV_VERSION)" --word "$(bfx_top_CLOCKS) $(bfx_top_SCAN_OUT)" \
	  --word "$(LIB_FILES) $(MACRO_LIB_FILES)"

$(ECO_BUILD)/equivalence_synth.pass: $(ECO_BUILD)/equivalence_synth.stamp
	rm -f $@
	$(equiv_run) --design bfx_top --reference $(ECO_BUILD)/reference.v --netlist $(ECO_BUILD)/synth.v \
	  --stages $(ECO_BUILD)/synth_stages $(equiv_top_args) --work $(ECO_BUILD)/equivalence_synth \
	  > $(ECO_BUILD)/logs/equivalence_synth.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/equivalence_synth.log; exit 1)
	tail -1 $(ECO_BUILD)/logs/equivalence_synth.log > $@

$(ECO_BUILD)/equivalence.stamp: FORCE | $(ECO_BUILD)/final.v $(ECO_BUILD)/synth_reference.v
	@$(STAMP) $@ $(ECO_BUILD)/final.v $(ECO_BUILD)/synth_reference.v \
	  $(EQUIV_JOB) tools/tools.mk --word "$(EQUIV_VERSION)" --word "$(bfx_top_CLOCKS) $(bfx_top_SCAN_OUT)" \
	  --word "$(LIB_FILES) $(MACRO_LIB_FILES)"

$(ECO_BUILD)/equivalence.pass: $(ECO_BUILD)/equivalence.stamp $(ECO_BUILD)/equivalence_synth.pass
	rm -f $@
	$(equiv_run) --design bfx_top --reference $(ECO_BUILD)/synth_reference.v --netlist $(ECO_BUILD)/final.v \
	  $(equiv_top_args) --work $(ECO_BUILD)/equivalence \
	  > $(ECO_BUILD)/logs/equivalence.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/equivalence.log; exit 1)
	tail -1 $(ECO_BUILD)/logs/equivalence.log > $@
