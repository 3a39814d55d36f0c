# ============================================================================
# bfx_top_r23.mk : release 2.3, the top laid out again from its own netlist
# ============================================================================

.PHONY: r23 r23-synth r23-place r23-pictures r23-place-review

# Release 2.3 changes only logic of the top (the symbol-start hold and the
# queue flush order), so the partition is release 2.1's, unchanged, and the
# top is laid out again from release 2.3's netlist on release 2.1's
# outline, grid, spare islands and settings. Everything is written below
# R23_TOP.
R23_TOP = $(BUILD)/bfx_top_r23

bfx_top_r23_DESIGN       := bfx_top
bfx_top_r23_SDC          := $(bfx_top_spare_SDC)
bfx_top_r23_BOXES        := $(bfx_top_BOXES)
bfx_top_r23_SCAN_OUT     := $(bfx_top_SCAN_OUT)
bfx_top_r23_BLOCKS       := $(bfx_top_BLOCKS)
bfx_top_r23_BLOCK_LEVEL  := bfx_carrier_spare
bfx_top_r23_CLOCKS       := $(bfx_top_CLOCKS)
bfx_top_r23_SETTINGS     := $(bfx_top_spare_SETTINGS) flow/bfx_top_spare.cfg.tcl flow/bfx_top_spare.finish.cfg.tcl

r23-synth: $(R23_TOP)/synth.v
r23: spare-carrier $(call block_lefs,bfx_top_r23) $(R23_TOP)/final.gds
r23-place: $(SPARE_CARRIER)/place.odb $(call block_lefs,bfx_top_r23) $(R23_TOP)/place.odb
r23-pictures: $(R23_TOP)/route.png $(R23_TOP)/route_spares.png $(R23_TOP)/place_spares.png

# The patched file list is read when a recipe runs, after the copy is made.
r23_rtl_files = $$(ls $(R23_RTL_DIR)/bfx_pkg.sv; ls $(R23_RTL_DIR)/*.sv | grep -v '/bfx_pkg\.sv$$')

# ---------------------------------------------------------------- synthesis

$(R23_TOP)/synth.stamp: FORCE | $(R23_SOURCE_DIR)/.rtl_patched
	@mkdir -p $(R23_TOP)
	@$(STAMP) $@ $(R23_RTL_DIR) $(bfx_top_r23_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/bfx_top_r23.mk \
	  --word "$(SYNTH_VERSION)" --word "$(SYNTH_DONT_USE)" --word "$(LIB_FILES)" \
	  --word "$(bfx_top_r23_BOXES)"

$(R23_TOP)/synth.v: $(R23_TOP)/synth.stamp
	mkdir -p $(R23_TOP)/logs
	DESIGN=bfx_top RESULTS_DIR=$(R23_TOP) RTL_FILES="$(r23_rtl_files)" SDC_FILE=$(bfx_top_r23_SDC) \
	SYNTH_BLACKBOXES="$(bfx_top_r23_BOXES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" SDC_INCLUDE_DIR=$(SIGNOFF_HOME) \
	  $(synth_run) > $(R23_TOP)/logs/synth.log 2>&1 || (tail -20 $(R23_TOP)/logs/synth.log; exit 1)

$(R23_TOP)/reference.stamp: FORCE | $(R23_SOURCE_DIR)/.rtl_patched
	@mkdir -p $(R23_TOP)
	@$(STAMP) $@ $(R23_RTL_DIR) tools/tools.mk flow/bfx_top_r23.mk --word "$(SYNTH_VERSION)" \
	  --word "$(bfx_top_r23_SCAN_OUT)" --word "$(LIB_FILES) $(MACRO_LIB_FILES)" --word "$(bfx_top_r23_BOXES)"

$(R23_TOP)/reference.v: $(R23_TOP)/reference.stamp
	mkdir -p $(R23_TOP)/logs
	$(call synth_reference,bfx_top,$@,$(bfx_top_r23_SCAN_OUT),$(bfx_top_r23_BOXES)) $(r23_rtl_files) \
	  > $(R23_TOP)/logs/reference.log 2>&1 || (tail -20 $(R23_TOP)/logs/reference.log; exit 1)

# ---------------------------------------------------------------- placement review

# Judged at placement as release 2.1's top was: placed timing, global-route
# overflow and the static drop on the placed grid and bumps.
r23-place-review: $(R23_TOP)/$(SPARE_REVIEW)/paths.txt $(R23_TOP)/$(SPARE_REVIEW)/ir/report.txt \
                  $(R23_TOP)/place_spares.png

$(R23_TOP)/$(SPARE_REVIEW)/ir/power.tsv: $(R23_TOP)/place.def $(COMPACT_REVIEW_POWER) checks/ir_place_power.py
	mkdir -p $(dir $@)
	set -o pipefail; $(PYTHON) checks/ir_place_power.py --def $< --table $(COMPACT_REVIEW_POWER) --output $@ | tee $(dir $@)power.log

$(R23_TOP)/$(SPARE_REVIEW)/ir/report.txt: ir_bumps_bfx_top = $(R23_TOP)/reports/bumps.txt flow/bfx_top_compact.cfg.tcl
$(R23_TOP)/$(SPARE_REVIEW)/ir/report.txt: $(R23_TOP)/$(SPARE_REVIEW)/ir/power.tsv $(R23_TOP)/place.def \
                                          $(IR_SCRIPTS) $(IR_DIR)/bfx_carrier/VDD.csv
	$(call ir_analysis,bfx_top,$(R23_TOP)/place.def,$<,$(dir $@))
	$(PYTHON_EXE) checks/ir_report.py verdict --scale $(IR_SCALE) --limits signoff --maps $(dir $@) \
	  --level bfx_carrier=$(IR_DIR)/bfx_carrier --level bfx_top=$(dir $@) --title bfx_top=bfx_top_r23 \
	  --report $@ > $(dir $@)verdict.log 2>&1; \
	  status=$$?; cat $(dir $@)verdict.log; test $$status -eq 0 || { rm -f $@; exit 1; }

$(R23_TOP)/reports/bumps.txt: $(R23_TOP)/pdn.odb
	@test -f $@
