# ============================================================================
# spare_check.mk : spare cell islands of the release 2.1 layouts
# ============================================================================

.PHONY: spare-check spare-check-cases

# The check reads the final layout that stands in $(BUILD) and never starts
# the layout flow.
SPARE_LEVELS  := bfx_carrier_spare bfx_top_spare

# Release 2.2's and release 2.3's tops are checked by their own targets.
SPARE_CHECK_LEVELS := $(SPARE_LEVELS) bfx_top_eco2 bfx_top_r23
SPARE_THREADS ?= 4
SPARE_SCRIPTS := checks/spare_check.tcl checks/spare_check.py

# ---------------------------------------------------------------- constraints

# Flop clocks are judged in functional mode. The top's modes are those of
# the compact top.
spare_sdc_bfx_carrier_spare       := constraints/bfx_carrier_spare.func.sdc
spare_sdc_bfx_top_spare           := constraints/bfx_top_compact.func.sdc

spare_sdc_files_bfx_carrier_spare := $(spare_sdc_bfx_carrier_spare) constraints/bfx_carrier_spare.clock.tcl \
                                     $(addprefix constraints/bfx_carrier.,func.sdc common.tcl outfifo.tcl)
spare_sdc_files_bfx_top_spare     := $(spare_sdc_bfx_top_spare) constraints/bfx_top_compact.clock.tcl \
                                     $(addprefix constraints/bfx_top.,func.sdc common.tcl)

# Release 2.2 keeps release 2.1's islands and constraints.
spare_sdc_bfx_top_eco2            := $(spare_sdc_bfx_top_spare)
spare_sdc_files_bfx_top_eco2      := $(spare_sdc_files_bfx_top_spare)

# Release 2.3 lays out its top again on release 2.1's islands and
# constraints.
spare_sdc_bfx_top_r23             := $(spare_sdc_bfx_top_spare)
spare_sdc_files_bfx_top_r23       := $(spare_sdc_files_bfx_top_spare)

# The spares that a metal-only change used, from its change list.
spare_used_bfx_top_eco2           = $(BUILD)/bfx_top_eco2/reports/eco2_spares.txt

# ---------------------------------------------------------------- session

# The layout tool reads the check's layouts, as it reads them in the flow.

# one check: $(1) level, $(2) layout, $(3) work folder, $(4) report, $(5) log
spare_session = $(call layout_env,$(1)) SPARE_SDC=$(spare_sdc_$(1)) SPARE_DEF=$(strip $(2)) SPARE_USED=$(spare_used_$(1)) \
                SPARE_WORK=$(strip $(3)) SPARE_REPORT=$(strip $(4)) PYTHON="$(PYTHON)" \
                $(call pnr_run,checks/spare_check.tcl,$(strip $(5))) > /dev/null 2>&1

# A crash also exits with 1, so only a log that ends on its count line has
# judged the layout.
spare_counted = tail -1 $(1) | grep -Eq "^[0-9]+ passed, [0-9]+ failed$$" \
                  || { echo "FAIL spare_check ended without its count line, in $(1)"; tail -5 $(1); exit 1; }

spare_layout  = test -f $(1) || { echo "FAIL spare_check has no layout $(1)"; exit 1; }

# ---------------------------------------------------------------- levels

$(SPARE_CHECK_LEVELS:%=$(BUILD)/%/spare_check.stamp): $(BUILD)/%/spare_check.stamp: FORCE
	@$(call spare_layout,$(BUILD)/$*/final.def)
	@$(STAMP) $@ $(BUILD)/$*/final.def flow/$*.cfg.tcl $($*_SETTINGS) $(spare_sdc_files_$*) $(spare_used_$*) \
	  $(SIGNOFF_HOME)/sdc.tcl $(SPARE_SCRIPTS) $(call block_lefs,$*) $(call block_libs,$*) \
	  --word "$(LIB_FILES) $(MACRO_LIB_FILES)"

spare_report = $(BUILD)/$*/reports/spare_check.txt
spare_log    = $(BUILD)/$*/logs/spare_check.log

$(SPARE_CHECK_LEVELS:%=$(BUILD)/%/spare_check.pass): $(BUILD)/%/spare_check.pass: $(BUILD)/%/spare_check.stamp
	@rm -f $@
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports $(BUILD)/$*/spare_check
	@$(call spare_session,$*,$(BUILD)/$*/final.def,$(BUILD)/$*/spare_check,$(spare_report),$(spare_log)); \
	  status=$$?; grep -E "^(PASS|FAIL|distance|used) |passed" $(spare_log); \
	  $(call spare_counted,$(spare_log)); test $$status -eq 0
	@tail -1 $(spare_log) > $@

spare-check: $(SPARE_LEVELS:%=$(BUILD)/%/spare_check.pass)

$(SPARE_CHECK_LEVELS:%=$(BUILD)/%/spare_check.pass) spare-check-cases: PNR_THREADS = $(SPARE_THREADS)

# ---------------------------------------------------------------- bad layouts

# Copies of the partition's final layout, one without the island below and
# one with a tie input cut from its island's low net, must each be refused
# for its own reason.
SPARE_CASE_LEVEL  ?= bfx_carrier_spare
SPARE_CASE_ISLAND ?= b3
SPARE_CASES        = $(BUILD)/$(SPARE_CASE_LEVEL)/spare_cases

# one refused case: $(1) name, $(2) verdict, $(3) text that its FAIL line must hold
spare_refused = $(call spare_session,$(SPARE_CASE_LEVEL),$(SPARE_CASES)/$(1).def,$(SPARE_CASES)/$(1),\
                  $(SPARE_CASES)/$(1)/report.txt,$(SPARE_CASES)/$(1).log); \
                status=$$?; grep -E "^(PASS|FAIL) |passed" $(SPARE_CASES)/$(1).log; \
                $(call spare_counted,$(SPARE_CASES)/$(1).log); \
                test $$status -eq 1 || { echo "not refused: $(1)"; exit 1; }; \
                grep "^FAIL $(2) " $(SPARE_CASES)/$(1).log | grep -qF "$(3)" || { echo "not refused: $(1)"; exit 1; }

spare-check-cases:
	@$(call spare_layout,$(BUILD)/$(SPARE_CASE_LEVEL)/final.def)
	@mkdir -p $(SPARE_CASES)/island_removed $(SPARE_CASES)/tie_cut
	$(PYTHON) checks/spare_check.py remove-island --input $(BUILD)/$(SPARE_CASE_LEVEL)/final.def \
	  --island $(SPARE_CASE_ISLAND) --output $(SPARE_CASES)/island_removed.def
	@$(call spare_refused,island_removed,islands_complete,missing $(SPARE_CASE_ISLAND))
	$(PYTHON) checks/spare_check.py cut-tie --input $(BUILD)/$(SPARE_CASE_LEVEL)/final.def \
	  --island $(SPARE_CASE_ISLAND) --output $(SPARE_CASES)/tie_cut.def > $(SPARE_CASES)/tie_cut.pin
	@echo "cut $$(cat $(SPARE_CASES)/tie_cut.pin)"
	@$(call spare_refused,tie_cut,inputs_tied,on no net ($$(cat $(SPARE_CASES)/tie_cut.pin)))
