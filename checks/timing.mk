# ============================================================================
# timing.mk : flat timing, clock tree, clock slew and SLVT checks
# ============================================================================

# The checks read the final netlists that stand in $(BUILD), with
# parasitics that OpenROAD extracts from the final DEF as sign-off does, and
# never start the layout flow. Each session loads one corner only. The
# clock-path slew limit holds at every corner, so the typical one is timed
# too.
TIMING_DIR     := $(BUILD)/own/timing
TIMING_THREADS ?= 4
TIMING_CORNERS := ss tt ff
TIMING_MODES   := func shift mbist capture

# ---------------------------------------------------------------- limits

# the specification's limits, with the planned budgets beside them
INSERTION_LIMIT_PS  := 595
INSERTION_BUDGET_PS := 510
SKEW_LIMIT_PS       := 100
SKEW_BUDGET_PS      := 60
SLVT_LIMIT_PCT      := 28

# ASAP7's clock-pin slew limit, shown where the constraints set none
CLOCK_SLEW_INFO_PS  := 60

# A level whose tree was built to a clock-path slew limit of its own names
# it here, and every clock of each mode must then carry it.
TIMING_SLEW_PS         ?=
TIMING_CARRIER_SLEW_PS ?=

# ---------------------------------------------------------------- mode pins

# Each session checks that its constraints hold these values at the ports
# and at every load.
timing_case_func    := test_mode=0 scan_en=0
timing_case_shift   := test_mode=1 scan_en=1
timing_case_mbist   := test_mode=0 scan_en=0
timing_case_capture := test_mode=1 scan_en=0

# ---------------------------------------------------------------- sessions

timing_libs_ss := $(LIB_FILES)
timing_libs_tt := $(TYPICAL_LIB_FILES)
timing_libs_ff := $(FAST_LIB_FILES)

# ---------------------------------------------------------------- parasitics

# The router's extraction gave a long clock wire of the compact top a
# far-end slew 12 ps under the one that sign-off reads, so the checks read
# OpenROAD's extraction with the kit's rules and via resistances. The top
# reads the LEF of the partition that the checks take.
EXTRACT_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)

check_spef_lefs = $(if $(filter $(TIMING_TOP),$(BUILD)/$(1)),$(TIMING_CARRIER)/views/bfx_carrier.lef)

$(BUILD)/%/check_spef.stamp: FORCE | $(BUILD)/%/final.def $$(call check_spef_lefs,$$*)
	@$(STAMP) $@ $(BUILD)/$*/final.def checks/extract.tcl $(call check_spef_lefs,$*) $(TECH_LEF) \
	  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules --word "$(EXTRACT_VERSION)"

$(BUILD)/%/check.spef: $(BUILD)/%/check_spef.stamp
	BLOCK_LEFS="$(call check_spef_lefs,$*)" EXTRACT_DEF=$(BUILD)/$*/final.def EXTRACT_SPEF=$@.part \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(TIMING_THREADS) checks/extract.tcl \
	  > $(BUILD)/$*/logs/check_spef.log 2>&1 || (tail -20 $(BUILD)/$*/logs/check_spef.log; exit 1)
	mv $@.part $@

# the top's layout that the checks read: the release's, the ECO's or the
# compact top's, with the mode constraints of its level
TIMING_TOP     ?= $(BUILD)/bfx_top
TIMING_LEVEL   ?= bfx_top

# the partition's layout, which a release may lay out again
TIMING_CARRIER ?= $(BUILD)/bfx_carrier

TIMING_LAYOUT  := $(TIMING_TOP)/final.v $(TIMING_TOP)/check.spef \
                  $(TIMING_CARRIER)/final.v $(TIMING_CARRIER)/check.spef
TIMING_SCRIPTS := checks/flat_timing.tcl checks/clock_tree.tcl checks/clock_slew.tcl \
                  $(addprefix constraints/bfx_top.,$(addsuffix .sdc,$(TIMING_MODES)) common.tcl scan.tcl) \
                  $(SIGNOFF_HOME)/sdc.tcl $(if $(filter-out bfx_top,$(TIMING_LEVEL)),$(wildcard constraints/$(TIMING_LEVEL).*))
TIMING_LIMITS  := $(INSERTION_LIMIT_PS) $(INSERTION_BUDGET_PS) $(SKEW_LIMIT_PS) $(SKEW_BUDGET_PS) \
                  $(CLOCK_SLEW_INFO_PS)

# environment of a flat session: $(1) corner, $(2) mode, $(3) constraints, $(4) reports
timing_env = TIMING_CORNER=$(1) TIMING_MODE=$(2) SDC_FILE=$(3) REPORT_DIR=$(4) \
             MODE_CASE="$(timing_case_$(2))" \
             CORNER_LIB_FILES="$(timing_libs_$(1))" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
             DESIGN=bfx_top TOP_NETLIST=$(TIMING_TOP)/final.v TOP_SPEF=$(TIMING_TOP)/check.spef \
             BLOCK=bfx_carrier BLOCK_NETLIST=$(TIMING_CARRIER)/final.v \
             BLOCK_SPEF=$(TIMING_CARRIER)/check.spef \
             CLOCK_TREE_MODE=func TREE_CLOCK=clk TREE_BLOCK_PIN=clk \
             INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) INSERTION_BUDGET_PS=$(INSERTION_BUDGET_PS) \
             SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_BUDGET_PS=$(SKEW_BUDGET_PS) \
             CLOCK_SLEW_INFO_PS=$(CLOCK_SLEW_INFO_PS)$(if $(TIMING_SLEW_PS), CLOCK_SLEW_REQUIRED_PS=$(TIMING_SLEW_PS))

# one flat session: $(1) corner, $(2) mode, $(3) constraints, $(4) reports, $(5) log
timing_session = $(call timing_env,$(1),$(2),$(3),$(4)) $(call pnr_run,checks/flat_timing.tcl,$(5)) \
                 > /dev/null 2>&1 || (tail -20 $(5); exit 1)

timing_corner = $(word 1,$(subst _, ,$(1)))
timing_mode   = $(word 2,$(subst _, ,$(1)))

$(TIMING_DIR)/flat_%.stamp: FORCE | $(TIMING_TOP)/check.spef $(TIMING_CARRIER)/check.spef
	@$(STAMP) $@ $(TIMING_LAYOUT) $(TIMING_SCRIPTS) --word "$(PNR_VERSION)" \
	  --word "$(timing_libs_$(call timing_corner,$*)) $(MACRO_LIB_FILES)" --word "$(TIMING_LIMITS)" \
	  --word "$(timing_case_$(call timing_mode,$*))"$(if $(TIMING_SLEW_PS), --word "$(TIMING_SLEW_PS)")

# Each session of the functional mode also writes the clock tree report,
# and every session its clock slew report.
$(TIMING_DIR)/flat_%.txt: PNR_THREADS = $(TIMING_THREADS)
$(TIMING_DIR)/flat_%.txt: $(TIMING_DIR)/flat_%.stamp
	@mkdir -p $(TIMING_DIR)/logs
	@echo "flat session, corner $(call timing_corner,$*), mode $(call timing_mode,$*)"
	@$(call timing_session,$(call timing_corner,$*),$(call timing_mode,$*),constraints/$(TIMING_LEVEL).$(call timing_mode,$*).sdc,$(TIMING_DIR),$(TIMING_DIR)/logs/flat_$*.log)

# ---------------------------------------------------------------- verdicts

# Each report ends with its count line, so a report cut short never passes.
timing_judge = grep -hE "^(PASS|FAIL)" $(1); \
               for report in $(1); do \
                 tail -1 $$report | grep -Eq "^[0-9]+ passed, 0 failed$$" || exit 1; \
               done; \
               grep -h "^PASS" $(1) > $@

$(TIMING_DIR)/flat_timing_%.pass: $(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/flat_%_$(mode).txt)
	@rm -f $@
	@$(call timing_judge,$^)

$(TIMING_DIR)/clock_tree_%.pass: $(TIMING_DIR)/flat_%_func.txt
	@rm -f $@
	@$(call timing_judge,$(TIMING_DIR)/clock_$*.txt)

$(TIMING_DIR)/clock_slew_%.pass: $(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/flat_%_$(mode).txt)
	@rm -f $@
	@$(call timing_judge,$(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/slew_$*_$(mode).txt))

# ---------------------------------------------------------------- partition alone

# A partition laid out again to a clock-path slew limit of its own
# constraints is also timed alone, with those constraints and its own
# parasitics, at every corner and mode, for the slew of its trees.
TIMING_CARRIER_LEVEL ?=
TIMING_CARRIER_MODES := func shift mbist
TIMING_CARRIER_DIR    = $(TIMING_DIR)/$(TIMING_CARRIER_LEVEL)

# environment of a partition session: $(1) corner, $(2) mode, $(3) constraints, $(4) reports
timing_carrier_env = TIMING_SCOPE=partition TIMING_CORNER=$(1) TIMING_MODE=$(2) SDC_FILE=$(3) REPORT_DIR=$(4) \
                     CORNER_LIB_FILES="$(timing_libs_$(1))" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
                     BLOCK=bfx_carrier BLOCK_NETLIST=$(TIMING_CARRIER)/final.v \
                     BLOCK_SPEF=$(TIMING_CARRIER)/check.spef CLOCK_SLEW_INFO_PS=$(CLOCK_SLEW_INFO_PS) \
                     $(if $(TIMING_CARRIER_SLEW_PS),CLOCK_SLEW_REQUIRED_PS=$(TIMING_CARRIER_SLEW_PS))

# one partition session: $(1) corner, $(2) mode, $(3) constraints, $(4) reports, $(5) log
timing_carrier_session = $(call timing_carrier_env,$(1),$(2),$(3),$(4)) $(call pnr_run,checks/flat_timing.tcl,$(5)) \
                         > /dev/null 2>&1 || (tail -20 $(5); exit 1)

ifneq ($(TIMING_CARRIER_LEVEL),)

TIMING_CHECKS_CARRIER := $(foreach corner,$(TIMING_CORNERS),partition_slew_$(corner))

$(TIMING_CARRIER_DIR)/slew_%.stamp: FORCE | $(TIMING_CARRIER)/check.spef
	@$(STAMP) $@ $(TIMING_CARRIER)/final.v $(TIMING_CARRIER)/check.spef checks/flat_timing.tcl checks/clock_slew.tcl \
	  $(wildcard constraints/bfx_carrier.* constraints/$(TIMING_CARRIER_LEVEL).*) $(SIGNOFF_HOME)/sdc.tcl \
	  --word "$(PNR_VERSION)" --word "$(timing_libs_$(call timing_corner,$*)) $(MACRO_LIB_FILES)" \
	  --word "$(CLOCK_SLEW_INFO_PS) $(TIMING_CARRIER_SLEW_PS)"

$(TIMING_CARRIER_DIR)/slew_%.txt: PNR_THREADS = $(TIMING_THREADS)
$(TIMING_CARRIER_DIR)/slew_%.txt: $(TIMING_CARRIER_DIR)/slew_%.stamp
	@mkdir -p $(TIMING_DIR)/logs
	@echo "partition session, $(TIMING_CARRIER_LEVEL), corner $(call timing_corner,$*), mode $(call timing_mode,$*)"
	@$(call timing_carrier_session,$(call timing_corner,$*),$(call timing_mode,$*),constraints/$(TIMING_CARRIER_LEVEL).$(call timing_mode,$*).sdc,$(TIMING_CARRIER_DIR),$(TIMING_DIR)/logs/partition_$*.log)
	@test -f $@ || { echo "no report $@"; exit 1; }

$(TIMING_DIR)/partition_slew_%.pass: $(foreach mode,$(TIMING_CARRIER_MODES),$(TIMING_CARRIER_DIR)/slew_%_$(mode).txt)
	@rm -f $@
	@$(call timing_judge,$^)

endif

# ---------------------------------------------------------------- SLVT share

$(TIMING_DIR)/vt_share.stamp: FORCE
	@$(STAMP) $@ $(TIMING_TOP)/final.v $(TIMING_CARRIER)/final.v checks/vt_share.py \
	  --word "$(SLVT_LIMIT_PCT)"

$(TIMING_DIR)/vt_share.pass: $(TIMING_DIR)/vt_share.stamp
	@rm -f $@
	@$(PYTHON) checks/vt_share.py --top $(TIMING_TOP)/final.v --partition $(TIMING_CARRIER)/final.v \
	  --limit $(SLVT_LIMIT_PCT) --report $(TIMING_DIR)/vt_share.txt
	@grep -h "^PASS" $(TIMING_DIR)/vt_share.txt > $@

# ---------------------------------------------------------------- all checks

# Each check runs even when an earlier one failed, and the last line counts
# them.
TIMING_CHECKS := $(foreach corner,$(TIMING_CORNERS),flat_timing_$(corner) clock_tree_$(corner) clock_slew_$(corner)) \
                 vt_share
TIMING_CHECKS += $(TIMING_CHECKS_CARRIER)

.PHONY: own-timing own-timing-cases

own-timing:
	@passed=0; failed=0; \
	for check in $(TIMING_CHECKS); do \
	  echo "==== $$check"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(TIMING_DIR)/$$check.pass; then \
	    passed=$$((passed + 1)); echo "PASS own-timing $$check"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL own-timing $$check"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- bad inputs

# Every check must refuse its bad input with a complete report. A crash is
# no refusal, and neither is a report without the named failures.
TIMING_CASES := $(TIMING_DIR)/cases

timing_refused = tail -1 $(1) | grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" \
                   || { echo "no complete report: $(1)"; exit 1; }; \
                 for name in $(2); do \
                   grep -q "^FAIL $$name " $(1) || { echo "not refused: $$name in $(1)"; exit 1; }; \
                   grep -h "^FAIL $$name " $(1); \
                 done

own-timing-cases: PNR_THREADS = $(TIMING_THREADS)
own-timing-cases:
	rm -rf $(TIMING_CASES)
	mkdir -p $(TIMING_CASES)/logs
	@echo "==== one copy's clock held back by 700 ps, fast corner"
	@$(call timing_session,ff,func,tests/cases/timing_clock_delay/func.sdc,$(TIMING_CASES)/clock_delay,$(TIMING_CASES)/logs/clock_delay.log)
	@$(call timing_refused,$(TIMING_CASES)/clock_delay/flat_ff_func.txt,flat_setup flat_hold)
	@grep -Eq "^  u_carrier3 +out +setup +-[0-9.]+ +-[0-9.]+ +[1-9]" $(TIMING_CASES)/clock_delay/flat_ff_func.txt \
	  || { echo "not refused across the boundary of u_carrier3"; exit 1; }
	@$(call timing_refused,$(TIMING_CASES)/clock_delay/clock_ff.txt,clock_insertion clock_skew)
	@echo "==== clock-path slew limit of 60 ps, slow corner"
	@$(call timing_session,ss,func,tests/cases/timing_clock_slew/func.sdc,$(TIMING_CASES)/clock_slew,$(TIMING_CASES)/logs/clock_slew.log)
	@$(call timing_refused,$(TIMING_CASES)/clock_slew/slew_ss_func.txt,clock_slew)
	@echo "==== capture with test_mode low and one copy's scan enables high, fast corner"
	@$(call timing_session,ff,capture,tests/cases/timing_capture_case/capture.sdc,$(TIMING_CASES)/capture_case,$(TIMING_CASES)/logs/capture_case.log)
	@$(call timing_refused,$(TIMING_CASES)/capture_case/flat_ff_capture.txt,mode_case clocked)
	@grep -Eq "^  scan_en +0 +0 +[0-9]+ +[1-9]" $(TIMING_CASES)/capture_case/flat_ff_capture.txt \
	  || { echo "scan enables of u_carrier2 not refused"; exit 1; }
	@echo "==== SLVT over its share"
	@$(PYTHON) checks/vt_share.py --top tests/cases/timing_slvt/bfx_top.v \
	  --partition tests/cases/timing_slvt/bfx_carrier.v --limit $(SLVT_LIMIT_PCT) \
	  --report $(TIMING_CASES)/vt_share.txt > /dev/null; test $$? -eq 1
	@$(call timing_refused,$(TIMING_CASES)/vt_share.txt,slvt_share_partition slvt_share_design)
	@grep -q "^PASS slvt_share_top " $(TIMING_CASES)/vt_share.txt || { echo "top wrongly refused"; exit 1; }
	@echo "own-timing-cases: every check refused its bad input"

# The partition's session must refuse a clock-path limit that its tree
# misses, and constraints that have lost the limit that it was built to.
.PHONY: own-timing-partition-cases

TIMING_CARRIER_CASES     := $(TIMING_CASES)/partition
TIMING_CARRIER_CASE_PS   := 40

own-timing-partition-cases: PNR_THREADS = $(TIMING_THREADS)
own-timing-partition-cases:
	@test -n "$(TIMING_CARRIER_LEVEL)" || { echo "no partition level given"; exit 1; }
	rm -rf $(TIMING_CARRIER_CASES)
	mkdir -p $(TIMING_CARRIER_CASES)/logs $(TIMING_CARRIER_CASES)/tight
	printf 'source %s\nset_max_transition -clock_path %s [all_clocks]\n' \
	  $(CURDIR)/constraints/$(TIMING_CARRIER_LEVEL).func.sdc $(TIMING_CARRIER_CASE_PS) > $(TIMING_CARRIER_CASES)/tight/func.sdc
	@echo "==== partition clock-path limit of $(TIMING_CARRIER_CASE_PS) ps, slow corner"
	@$(call timing_carrier_session,ss,func,$(TIMING_CARRIER_CASES)/tight/func.sdc,$(TIMING_CARRIER_CASES)/tight,$(TIMING_CARRIER_CASES)/logs/tight.log)
	@$(call timing_refused,$(TIMING_CARRIER_CASES)/tight/slew_ss_func.txt,clock_slew)
	@echo "==== partition constraints without the clock-path limit, slow corner"
	@$(call timing_carrier_session,ss,func,constraints/bfx_carrier.func.sdc,$(TIMING_CARRIER_CASES)/unlimited,$(TIMING_CARRIER_CASES)/logs/unlimited.log)
	@$(call timing_refused,$(TIMING_CARRIER_CASES)/unlimited/slew_ss_func.txt,clock_slew_limit)
	@echo "own-timing-partition-cases: the partition's slew check refused both inputs"
