# ============================================================================
# ir.mk : static IR drop of both levels at 1.25 times peak power
# ============================================================================

# The checks read the final databases in $(BUILD) and the per-instance power
# that the sign-off runs measured on the testbench's workload, and never
# start the layout flow.
IR_DIR         := $(BUILD)/own/ir
IR_THREADS     ?= 4
IR_SCALE       := 1.25
IR_SUPPLY_V    := 0.63

# sign-off runs whose power tables hold the peak run
IR_CARRIER_RUN ?= $(BUILD)/signoff/bfx_carrier
IR_TOP_RUN     ?= $(BUILD)/signoff/bfx_top

# the levels that were laid out, which can differ from the designs' names;
# maps and verdict lines are titled with them
IR_CARRIER_LEVEL ?= bfx_carrier
IR_TOP_LEVEL     ?= bfx_top

ir_title_bfx_carrier = $(IR_CARRIER_LEVEL)
ir_title_bfx_top     = $(IR_TOP_LEVEL)

# A verdict is given the titles that differ from the names: $(1) the
# designs that it judges. The options come with a leading space.
ir_title_options = $(strip $(foreach design,$(1),\
                     $(if $(filter-out $(design),$(ir_title_$(design))),--title $(design)=$(ir_title_$(design)))))
ir_titles        = $(if $(call ir_title_options,$(1)), $(call ir_title_options,$(1)))

IR_SCRIPTS     := checks/ir_drop.tcl checks/ir_report.py checks/ir_map.py
IR_LIMITS      := signoff/bfx_carrier.limits.toml signoff/bfx_top.limits.toml

# The analysis runs in OpenROAD on the final DEF. The layout tool's own
# solver put an SRAM's whole current on one node (6.8 mV of drop there
# against 0.5 mV at cells 6 um away) and so cannot judge the grid.
ir_blocks_bfx_top = $(call block_lefs,$(IR_TOP_LEVEL))

# ---------------------------------------------------------------- power

$(IR_DIR)/bfx_carrier/power.stamp: FORCE
	@$(STAMP) $@ $(IR_CARRIER_RUN)/power/instances.tsv $(IR_CARRIER_RUN)/report.json \
	  signoff/bfx_carrier.limits.toml checks/ir_report.py

$(IR_DIR)/bfx_carrier/power.tsv: $(IR_DIR)/bfx_carrier/power.stamp
	$(PYTHON_EXE) checks/ir_report.py power --table $(IR_CARRIER_RUN)/power/instances.tsv \
	  --run-report $(IR_CARRIER_RUN)/report.json --limits signoff/bfx_carrier.limits.toml --output $@

# The top's own cells take the power of the top's run, and each partition
# the sum of its own table. Both tables must add up to their run's total.
$(IR_DIR)/bfx_top/power.stamp: FORCE | $(IR_DIR)/bfx_carrier/power.tsv
	@$(STAMP) $@ $(IR_TOP_RUN)/power/instances.tsv $(IR_TOP_RUN)/report.json $(IR_DIR)/bfx_carrier/power.tsv \
	  signoff/bfx_top.limits.toml checks/ir_report.py

$(IR_DIR)/bfx_top/power.tsv: $(IR_DIR)/bfx_top/power.stamp
	$(PYTHON_EXE) checks/ir_report.py power --table $(IR_TOP_RUN)/power/instances.tsv \
	  --run-report $(IR_TOP_RUN)/report.json \
	  --block bfx_carrier=$(IR_DIR)/bfx_carrier/power.tsv --limits signoff/bfx_top.limits.toml --output $@

# ---------------------------------------------------------------- analysis

# The partition is fed at its supply pins, the top at its bumps alone.
ir_bumps_bfx_top := $(BUILD)/bfx_top/reports/bumps.txt flow/bfx_top.cfg.tcl

# final layouts; the ECO's top has the release's grid and bumps
ir_def_bfx_carrier ?= $(BUILD)/bfx_carrier/final.def
ir_def_bfx_top     ?= $(BUILD)/bfx_top/final.def

# environment of one level's analysis: $(1) level, $(2) DEF, $(3) power, $(4) output
ir_env = IR_LEVEL=$(1) IR_DEF=$(2) IR_BLOCK_LEFS="$(ir_blocks_$(1))" IR_POWER=$(3) IR_OUTPUT=$(4) IR_SCALE=$(IR_SCALE) \
         IR_SUPPLY=$(IR_SUPPLY_V) $(if $(ir_bumps_$(1)),IR_BUMPS=$(word 1,$(ir_bumps_$(1))) \
         IR_CONFIG=$(word 2,$(ir_bumps_$(1))))

# one level's analysis: $(1) level, $(2) DEF, $(3) power, $(4) output
ir_analysis = mkdir -p $(4) && $(call ir_env,$(1),$(2),$(3),$(4)) \
              $(OPENROAD) -exit -no_init -no_splash -threads $(IR_THREADS) -log $(4)/analysis.log \
              checks/ir_drop.tcl > /dev/null 2>&1 || (tail -20 $(4)/analysis.log; exit 1)

$(IR_DIR)/%/analysis.stamp: FORCE | $(IR_DIR)/%/power.tsv
	@$(STAMP) $@ $(ir_def_$*) $(IR_DIR)/$*/power.tsv checks/ir_drop.tcl $(ir_bumps_$*) \
	  $(ir_blocks_$*) --word "$(IR_SCALE) $(IR_SUPPLY_V)"

$(IR_DIR)/%/VDD.csv $(IR_DIR)/%/VSS.csv $(IR_DIR)/%/layout.tsv &: $(IR_DIR)/%/analysis.stamp
	$(call ir_analysis,$*,$(ir_def_$*),$(IR_DIR)/$*/power.tsv,$(IR_DIR)/$*)

# ---------------------------------------------------------------- verdict

IR_RESULTS := $(foreach level,bfx_carrier bfx_top,$(addprefix $(IR_DIR)/$(level)/,VDD.csv VSS.csv layout.tsv))

# maps are drawn before the limits are judged, so a failing grid keeps them
$(IR_DIR)/ir.pass: $(IR_RESULTS) $(IR_SCRIPTS) $(IR_LIMITS)
	rm -f $@
	$(PYTHON_EXE) checks/ir_report.py verdict --scale $(IR_SCALE) --limits signoff --maps $(IR_DIR) \
	  --level bfx_carrier=$(IR_DIR)/bfx_carrier --level bfx_top=$(IR_DIR)/bfx_top$(call ir_titles,bfx_carrier bfx_top) \
	  --report $(IR_DIR)/report.txt > $(IR_DIR)/verdict.log 2>&1; \
	  status=$$?; cat $(IR_DIR)/verdict.log; test $$status -eq 0
	tail -1 $(IR_DIR)/report.txt > $@

.PHONY: own-ir own-ir-cases
own-ir: $(IR_DIR)/ir.pass

# ---------------------------------------------------------------- bad inputs

# The check must refuse a partition with three supply straps cut away over the
# phasor SRAMs, on its drop, and a top with the bumps of its east half
# lost, on its bumps. A crash does not count as a refusal.
IR_CASES := $(IR_DIR)/cases

# the partition whose straps are cut and the top whose east bumps are lost:
# the release's, or those of another level
IR_CASE_CARRIER ?= $(BUILD)/bfx_carrier/final.odb
IR_CASE_TOP     ?= $(BUILD)/bfx_top/final.odb

own-ir-cases: PNR_THREADS = $(IR_THREADS)
own-ir-cases: $(IR_DIR)/bfx_carrier/power.tsv $(IR_DIR)/bfx_top/power.tsv $(IR_DIR)/bfx_carrier/VDD.csv
	mkdir -p $(IR_CASES)/strap $(IR_CASES)/bumps
	CASE_INPUT=$(IR_CASE_CARRIER) CASE_OUTPUT=$(IR_CASES)/strap/final.def \
	  $(call pnr_run,tests/cases/ir_strap/cut_strap.tcl,$(IR_CASES)/strap/cut.log) > /dev/null 2>&1 \
	  || (tail -20 $(IR_CASES)/strap/cut.log; exit 1)
	$(call ir_analysis,bfx_carrier,$(IR_CASES)/strap/final.def,$(IR_DIR)/bfx_carrier/power.tsv,$(IR_CASES)/strap)
	$(PYTHON_EXE) checks/ir_report.py verdict --scale $(IR_SCALE) --limits signoff --maps $(IR_CASES)/strap \
	  --level bfx_carrier=$(IR_CASES)/strap$(call ir_titles,bfx_carrier) --report $(IR_CASES)/strap/report.txt > /dev/null 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(IR_CASES)/strap/report.txt; test $$status -eq 1
	grep -q "^FAIL drop/$(IR_CARRIER_LEVEL)/VDD " $(IR_CASES)/strap/report.txt || { echo "not refused: strap"; exit 1; }
	grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(IR_CASES)/strap/report.txt
	CASE_INPUT=$(IR_CASE_TOP) CASE_OUTPUT=$(IR_CASES)/bumps/final.def \
	  $(call pnr_run,tests/cases/ir_bumps/cut_bumps.tcl,$(IR_CASES)/bumps/cut.log) > /dev/null 2>&1 \
	  || (tail -20 $(IR_CASES)/bumps/cut.log; exit 1)
	$(call ir_analysis,bfx_top,$(IR_CASES)/bumps/final.def,$(IR_DIR)/bfx_top/power.tsv,$(IR_CASES)/bumps)
	$(PYTHON_EXE) checks/ir_report.py verdict --scale $(IR_SCALE) --limits signoff --maps $(IR_CASES)/bumps \
	  --level bfx_carrier=$(IR_DIR)/bfx_carrier --level bfx_top=$(IR_CASES)/bumps$(call ir_titles,bfx_carrier bfx_top) \
	  --report $(IR_CASES)/bumps/report.txt > /dev/null 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(IR_CASES)/bumps/report.txt; test $$status -eq 1
	grep -q "^FAIL $(IR_TOP_LEVEL)/bumps " $(IR_CASES)/bumps/report.txt || { echo "not refused: bumps"; exit 1; }
	grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(IR_CASES)/bumps/report.txt
