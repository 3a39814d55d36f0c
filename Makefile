# ============================================================================
# Makefile : vinita-bfx from RTL to GDS of partition and top
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDEXPANSION:
.SECONDARY:

include tools/tools.mk

BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF      ?= signoff

# function checks in CI, coverage from the RTL freeze on
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_HOME ?= /opt/signoff
OPENROAD     ?= openroad
PYTHON       ?= python3
PYTHON_EXE   ?= python3
STAMP        := $(PYTHON) flow/stamp.py

# ---------------------------------------------------------------- kit

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

VT_FLAVOURS  := R L SL
CELL_GROUPS  := AO INVBUF OA SIMPLE SEQ

TECH_LEF        := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS       := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LIB_FILES       := $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),\
                     $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*)))
MACRO_LEFS      := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x32.lef
MACRO_LIB_FILES := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib

# fast corner of the same cells, for the partition's hold view
FAST_LIB_FILES  := $(subst _SS_,_FF_,$(LIB_FILES))

# typical corner, for the partition's typical view that sign-off reads
TYPICAL_LIB_FILES := $(subst _SS_,_TT_,$(LIB_FILES))

KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# DFFHQx4 has no scan twin, and scan flops come in only by the swap after
# the floorplan.
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQx4*

export PLATFORM_DIR TECH_LEF CELL_LEFS LIB_FILES MACRO_LEFS MACRO_LIB_FILES

# ---------------------------------------------------------------- levels

LEVELS := bfx_carrier bfx_top

bfx_carrier_RTL       := rtl/bfx_pkg.sv \
                         $(wildcard rtl/bfx_sram_*.sv) \
                         rtl/bfx_clock_gate.sv \
                         $(wildcard rtl/bfx_mbist.sv) \
                         $(wildcard rtl/bfx_lane*.sv) \
                         $(wildcard rtl/bfx_carrier*.sv)
bfx_carrier_SDC       := constraints/bfx_carrier.flow.sdc
bfx_carrier_BOXES     :=
bfx_carrier_SCAN_OUT  := scan_out
bfx_carrier_BLOCKS    :=
bfx_carrier_CLOCKS    := clk

bfx_top_RTL           := rtl/bfx_pkg.sv \
                         $(filter-out rtl/bfx_pkg.sv,$(wildcard rtl/*.sv))
bfx_top_SDC           := constraints/bfx_top.flow.sdc
bfx_top_BOXES         := bfx_carrier
bfx_top_SCAN_OUT      := scan_out
bfx_top_BLOCKS        := bfx_carrier
bfx_top_CLOCKS        := clk reg_clk tck scan_clk

# views of the routed partition, on which the top is laid out; abstract
# takes those of the placed partition instead, for an early start
BLOCK_VIEWS ?= views
# A level may take its partition from a level of another name.
block_dir   = $(BUILD)/$(or $($(1)_BLOCK_LEVEL),$(2))
block_lefs  = $(foreach block,$($(1)_BLOCKS),$(call block_dir,$(1),$(block))/$(BLOCK_VIEWS)/$(block).lef)
block_libs  = $(foreach block,$($(1)_BLOCKS),$(call block_dir,$(1),$(block))/$(BLOCK_VIEWS)/$(block)_ss.lib)
block_gds   = $(foreach block,$($(1)_BLOCKS),$(call block_dir,$(1),$(block))/final.gds)

# the placed partition's abstract has a slow view only, which then stands in
# at the fast corner too
block_fast_libs = $(foreach block,$($(1)_BLOCKS),$(call block_dir,$(1),$(block))/$(BLOCK_VIEWS)/$(block)_$(if $(filter views,$(BLOCK_VIEWS)),ff,ss).lib)

# A level is laid out from the design of its own name, unless it names
# another (the compact top is bfx_top on another outline).
level_design = $(or $($(1)_DESIGN),$(1))

# environment of a layout stage of level $(1)
layout_env  = DESIGN=$(call level_design,$(1)) BUILD_DIR=$(BUILD)/$(1) LEVEL_CONFIG=flow/$(1).cfg.tcl \
              FINISH_CONFIG=flow/$(1).finish.cfg.tcl FAST_LIB_FILES="$(FAST_LIB_FILES)" \
              BLOCK_FAST_LIB_FILES="$(call block_fast_libs,$(1))" \
              SDC_FILE=$($(1)_SDC) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
              BLOCK_LEFS="$(call block_lefs,$(1))" BLOCK_LIB_FILES="$(call block_libs,$(1))"

# ---------------------------------------------------------------- targets

.PHONY: all carrier top carrier-place top-place ci ci-model ci-lock ci-flow check-floorplan-case check-gates-case \
        bump-sources-case signoff handoff clean FORCE
FORCE:

all: carrier top

carrier: $(BUILD)/bfx_carrier/final.gds $(BUILD)/bfx_carrier/views/bfx_carrier.lef
# The partition's views come first, because make takes no pattern rule twice
# in one chain and the top's stages share theirs with the partition's.
top: $(call block_lefs,bfx_top) $(BUILD)/bfx_top/final.gds

carrier-place: $(BUILD)/bfx_carrier/place.odb $(BUILD)/bfx_carrier/abstract/bfx_carrier.lef
top-place: $(call block_lefs,bfx_top) $(BUILD)/bfx_top/place.odb

# ---------------------------------------------------------------- synthesis

$(BUILD)/%/synth.stamp: FORCE
	@$(STAMP) $@ $($*_RTL) $($*_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	  --word "$(SYNTH_VERSION)" --word "$(SYNTH_DONT_USE)" --word "$(LIB_FILES)" \
	  --word "$($*_BOXES)"

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	mkdir -p $(BUILD)/$*/logs
	DESIGN=$* RESULTS_DIR=$(BUILD)/$* RTL_FILES="$($*_RTL)" SDC_FILE=$($*_SDC) \
	SYNTH_BLACKBOXES="$($*_BOXES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" SDC_INCLUDE_DIR=$(SIGNOFF_HOME) \
	  $(synth_run) > $(BUILD)/$*/logs/synth.log 2>&1 || (tail -20 $(BUILD)/$*/logs/synth.log; exit 1)

# reference of the RTL, without the scan outputs that the stitched netlist drives
$(BUILD)/%/reference.stamp: FORCE
	@$(STAMP) $@ $($*_RTL) tools/tools.mk --word "$(SYNTH_VERSION)" --word "$($*_SCAN_OUT)" \
	  --word "$(LIB_FILES) $(MACRO_LIB_FILES)" --word "$($*_BOXES)"

$(BUILD)/%/reference.v: $(BUILD)/%/reference.stamp
	mkdir -p $(BUILD)/$*/logs
	$(call synth_reference,$*,$@,$($*_SCAN_OUT),$($*_BOXES)) $($*_RTL) \
	  > $(BUILD)/$*/logs/reference.log 2>&1 || (tail -20 $(BUILD)/$*/logs/reference.log; exit 1)

# ---------------------------------------------------------------- layout stages

# Each stage reads the checkpoint of the one before it. A stage is redone
# when the content of one of its inputs changes, not when only a date does.
floorplan_INPUT     := synth.v
pdn_INPUT           := floorplan.odb
scan_swap_INPUT     := pdn.odb
global_place_INPUT  := scan_swap.odb
scan_stitch_INPUT   := global_place.odb
place_INPUT         := scan_stitch.odb
cts_INPUT           := place.odb
route_INPUT         := cts.odb
final_INPUT         := route.odb
clock_eco_INPUT     := route.odb

# files that only the stages from the clock tree on read
cts_EXTRA           := flow/reports.tcl flow/corners.tcl flow/LEVEL.finish.cfg.tcl
route_EXTRA         := $(cts_EXTRA)
final_EXTRA         := $(cts_EXTRA)
clock_eco_EXTRA     := $(cts_EXTRA) flow/LEVEL.clock_eco.cfg.tcl

# The stage clock_eco moves clock buffers on the routed database. Only a
# level that names it as the input of its final stage has it.
STAGES := floorplan pdn scan_swap global_place scan_stitch place cts route clock_eco final

# the checkpoint that stage $(2) of level $(1) reads: the level's own, else the stage's
stage_input = $(or $($(1)_$(2)_INPUT),$($(2)_INPUT))

define layout_stage
$(BUILD)/%/$(1).stamp: FORCE | $(BUILD)/%/$$$$(call stage_input,$$$$*,$(1)) $$$$(call block_lefs,$$$$*)
	@$$(STAMP) $$@ $(BUILD)/$$*/$$(call stage_input,$$*,$(1)) flow/$(1).tcl flow/session.tcl \
	  flow/$$*.cfg.tcl $$($$*_SETTINGS) $$($$*_SDC) $$(call block_lefs,$$*) $$(call block_libs,$$*) \
	  $$(subst LEVEL,$$*,$$($(1)_EXTRA)) $$(if $$($(1)_EXTRA),$$(call block_fast_libs,$$*)) \
	  --word "$$(PNR_VERSION)" --word "$$(LAYOUT_DONT_USE)" $$(if $$($(1)_EXTRA),--word "$$(FAST_LIB_FILES)")

$(BUILD)/%/$(1).odb: $(BUILD)/%/$(1).stamp
	$$(call layout_env,$$*) STAGE_INPUT=$$(basename $$(call stage_input,$$*,$(1))) \
	  $$(call pnr_run,flow/$(1).tcl,$(BUILD)/$$*/logs/$(1).log) \
	  > /dev/null 2>&1 || (tail -30 $(BUILD)/$$*/logs/$(1).log; exit 1)
endef

$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# views of the placed partition for the top
$(BUILD)/%/abstract.stamp: FORCE | $(BUILD)/%/place.odb
	@$(STAMP) $@ $(BUILD)/$*/place.odb flow/abstract.tcl flow/session.tcl flow/$*.cfg.tcl \
	  $($*_SDC) --word "$(PNR_VERSION)"

$(BUILD)/%/abstract/bfx_carrier.lef $(BUILD)/%/abstract/bfx_carrier_ss.lib &: $(BUILD)/%/abstract.stamp
	$(call layout_env,$*) $(call pnr_run,flow/abstract.tcl,$(BUILD)/$*/logs/abstract.log) \
	  > /dev/null 2>&1 || (tail -30 $(BUILD)/$*/logs/abstract.log; exit 1)

$(BUILD)/%/place.def $(BUILD)/%/place.v: $(BUILD)/%/place.odb
	@test -f $@

# the routing stage also keeps its global routes, to start experiments from
$(BUILD)/%/route.def $(BUILD)/%/global_route.odb $(BUILD)/%/global_route.def: $(BUILD)/%/route.odb
	@test -f $@

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb
	@test -f $@

# layout pictures, drawn by OpenROAD without a display
$(BUILD)/%/place.png: $(BUILD)/%/place.def flow/picture.tcl
	$(call layout_env,$*) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/logs/picture.log; exit 1)

$(BUILD)/%/route.png: $(BUILD)/%/route.def flow/picture.tcl
	$(call layout_env,$*) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/$*/logs/route_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/logs/route_picture.log; exit 1)

# the final layout, where an ECO stage changed the routed one
$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/picture.tcl
	$(call layout_env,$*) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/$*/logs/final_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/logs/final_picture.log; exit 1)

# ---------------------------------------------------------------- hand-off views

# Each corner's timing view is written in a session of its own, from the
# final database and parasitics, with the constraints of the views.
VIEW_SDC := constraints/bfx_carrier.views.sdc

$(BUILD)/%/views.stamp: FORCE | $(BUILD)/%/final.odb
	@$(STAMP) $@ $(BUILD)/$*/final.odb $(BUILD)/$*/final.spef flow/views.tcl flow/session.tcl \
	  flow/$*.cfg.tcl $(VIEW_SDC) --word "$(PNR_VERSION)" --word "$(FAST_LIB_FILES)" \
	  --word "$(TYPICAL_LIB_FILES)"

$(BUILD)/%/views/bfx_carrier.lef $(BUILD)/%/views/bfx_carrier_ss.lib $(BUILD)/%/views/bfx_carrier_ff.lib \
  $(BUILD)/%/views/bfx_carrier_tt.lib &: $(BUILD)/%/views.stamp
	$(call layout_env,$*) VIEW_SDC=$(VIEW_SDC) VIEW_CORNER=ss VIEW_LEF=1 \
	  $(call pnr_run,flow/views.tcl,$(BUILD)/$*/logs/views_ss.log) \
	  > /dev/null 2>&1 || (tail -30 $(BUILD)/$*/logs/views_ss.log; exit 1)
	$(call layout_env,$*) VIEW_SDC=$(VIEW_SDC) VIEW_CORNER=ff LIB_FILES="$(FAST_LIB_FILES)" \
	  $(call pnr_run,flow/views.tcl,$(BUILD)/$*/logs/views_ff.log) \
	  > /dev/null 2>&1 || (tail -30 $(BUILD)/$*/logs/views_ff.log; exit 1)
	$(call layout_env,$*) VIEW_SDC=$(VIEW_SDC) VIEW_CORNER=tt LIB_FILES="$(TYPICAL_LIB_FILES)" \
	  $(call pnr_run,flow/views.tcl,$(BUILD)/$*/logs/views_tt.log) \
	  > /dev/null 2>&1 || (tail -30 $(BUILD)/$*/logs/views_tt.log; exit 1)

# ---------------------------------------------------------------- GDS

# Cells and partitions take their drawn layouts. The fakeram macros have
# none in the kit and stay empty black boxes.
GDS_BLACK_BOXES := fakeram_256x128 fakeram7_256x32

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds.py $$(call block_gds,$$*)
	$(PYTHON_EXE) flow/gds.py --def $< --top $(call level_design,$*) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(call block_lefs,$*) \
	  --gds $(CELL_GDS) $(call block_gds,$*) --black-box $(GDS_BLACK_BOXES) \
	  --output $@ > $(BUILD)/$*/logs/gds.log 2>&1 || (tail -20 $(BUILD)/$*/logs/gds.log; exit 1)
	grep "^gds:" $(BUILD)/$*/logs/gds.log

# ---------------------------------------------------------------- checks

# equivalence of the placed netlist with the RTL, scan held off
$(BUILD)/%/equivalence.stamp: FORCE | $(BUILD)/%/place.v $(BUILD)/%/reference.v
	@$(STAMP) $@ $(BUILD)/$*/place.v $(BUILD)/$*/reference.v $(BUILD)/$*/synth_stages \
	  $(EQUIV_JOB) tools/tools.mk --word "$(EQUIV_VERSION)" --word "$($*_CLOCKS)"

$(BUILD)/%/equivalence.pass: $(BUILD)/%/equivalence.stamp
	rm -f $@
	$(equiv_run) --design $(call level_design,$*) --reference $(BUILD)/$*/reference.v --netlist $(BUILD)/$*/place.v \
	  --stages $(BUILD)/$*/synth_stages --remove-ports "$($*_SCAN_OUT)" --constant scan_en=0 \
	  $(foreach clock,$($*_CLOCKS),--clock $(clock)) --libs "$(LIB_FILES) $(MACRO_LIB_FILES)" \
	  --work $(BUILD)/$*/equivalence > $(BUILD)/$*/logs/equivalence.log 2>&1 \
	  || (tail -30 $(BUILD)/$*/logs/equivalence.log; exit 1)
	tail -1 $(BUILD)/$*/logs/equivalence.log > $@

# floorplan and scan targets of the placed design
check_env = DESIGN=$(call level_design,$(1)) LEVEL=$(1) LEVEL_CONFIG=flow/$(1).cfg.tcl BLOCK_LEFS="$(call block_lefs,$(1))"

$(BUILD)/%/check_floorplan.stamp: FORCE | $(BUILD)/%/place.def $(BUILD)/%/floorplan.odb
	@$(STAMP) $@ $(BUILD)/$*/place.def $(BUILD)/$*/floorplan.def flow/check_floorplan.tcl \
	  flow/$*.cfg.tcl $(call block_lefs,$*)

$(BUILD)/%/check_floorplan.pass: $(BUILD)/%/check_floorplan.stamp
	rm -f $@
	$(call check_env,$*) FLOORPLAN_DEF=$(BUILD)/$*/floorplan.def PLACED_DEF=$(BUILD)/$*/place.def \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl > $(BUILD)/$*/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|passed" $(BUILD)/$*/logs/check_floorplan.log; test $$status -eq 0
	tail -1 $(BUILD)/$*/logs/check_floorplan.log > $@

# constraints, macros and supplies of the placed design
$(BUILD)/%/check_gates.stamp: FORCE | $(BUILD)/%/place.def
	@$(STAMP) $@ $(BUILD)/$*/place.def flow/check_gates.tcl flow/$*.cfg.tcl $($*_SDC) \
	  $(wildcard constraints/$*.*.tcl) $(call block_lefs,$*) $(call block_libs,$*)

$(BUILD)/%/check_gates.pass: $(BUILD)/%/check_gates.stamp
	rm -f $@
	$(call layout_env,$*) PLACED_DEF=$(BUILD)/$*/place.def \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_gates.tcl > $(BUILD)/$*/logs/check_gates.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|passed" $(BUILD)/$*/logs/check_gates.log; test $$status -eq 0
	tail -1 $(BUILD)/$*/logs/check_gates.log > $@

# The gates must refuse a name that matches nothing, free outputs, a macro
# outside the core and turned by 90 degrees, and cells off their supplies.
check-gates-case:
	mkdir -p $(BUILD)/gates_case/reports
	$(call layout_env,bfx_carrier) BUILD_DIR=$(BUILD)/gates_case SDC_FILE=tests/cases/gates_bad/bad.sdc \
	PLACED_DEF=tests/cases/floorplan_bad/placed.def \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_gates.tcl > $(BUILD)/check_gates_case.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(BUILD)/check_gates_case.log; test $$status -eq 1
	for name in constraints_match unconstrained_endpoints macros_legal supplies_connected; do \
	  grep -q "^FAIL $$name " $(BUILD)/check_gates_case.log || { echo "not refused: $$name"; exit 1; }; \
	done

# The check must refuse a floorplan that misses its targets: a pin on the
# wrong edge, a macro turned by 90 degrees, one chain of four, a scanned
# synchronizer. A crash does not count as a refusal.
check-floorplan-case:
	mkdir -p $(BUILD)
	$(call check_env,bfx_carrier) FLOORPLAN_DEF=tests/cases/floorplan_bad/floorplan.def \
	PLACED_DEF=tests/cases/floorplan_bad/placed.def \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl > $(BUILD)/check_floorplan_case.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(BUILD)/check_floorplan_case.log; test $$status -eq 1
	for name in start_utilization macro_orientation pin_sides scan_chains synchronizers_unscanned; do \
	  grep -q "^FAIL $$name " $(BUILD)/check_floorplan_case.log || { echo "not refused: $$name"; exit 1; }; \
	done
	grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(BUILD)/check_floorplan_case.log

# ---------------------------------------------------------------- own checks of the final layouts

include tb/gate/gate.mk
include tb/activity.mk
include checks/ir.mk
include checks/timing.mk
include flow/handoff.mk
include eco/eco.mk
include eco/layout.mk
include eco/checks.mk
include flow/bfx_top_compact.mk
include checks/bfx_top_compact.mk
include flow/bfx_spare.mk
include checks/spare_check.mk
include checks/bfx_spare.mk
include eco/eco2.mk
include eco/eco2_layout.mk
include eco/eco2_checks.mk
include eco/eco2_bench.mk
include eco/eco2_gate.mk
include eco/r23.mk
include eco/r23_bench.mk
include eco/r23_cross.mk
include flow/bfx_top_r23.mk
include eco/r23_checks.mk

# The top's sign-off sources must be the fingers of the bumps that the grid
# stage placed, and a moved bump must be refused.
bump_setting   = $(shell sed -n 's/^set $(1)  *//p' flow/bfx_top.cfg.tcl)
bump_sources   = $(PYTHON) flow/bump_sources.py $(1) --pad $(call bump_setting,bump_pad) \
                   --points $(call bump_setting,bump_feed_points) \
                   --size $(call bump_setting,bump_feed_size) --check $(or $(2),signoff/bfx_top.bumps.toml)

$(BUILD)/bfx_top/bump_sources.pass: $(BUILD)/bfx_top/reports/bump_fingers.txt signoff/bfx_top.bumps.toml \
                                    flow/bump_sources.py flow/bfx_top.cfg.tcl
	set -o pipefail; $(call bump_sources,$<) | tee $@ || { rm -f $@; exit 1; }

bump-sources-case:
	$(call bump_sources,tests/cases/bump_moved/bump_fingers.txt) > $(BUILD)/bump_sources_case.log 2>&1; \
	  status=$$?; cat $(BUILD)/bump_sources_case.log; test $$status -eq 1
	grep -q "FAIL the sources" $(BUILD)/bump_sources_case.log

$(BUILD)/bfx_top/reports/bumps.txt $(BUILD)/bfx_top/reports/bump_fingers.txt: $(BUILD)/bfx_top/pdn.odb
	@test -f $@

# ---------------------------------------------------------------- sign-off

# Both levels of release 1.0 from RTL to GDS and their views, the sign-off
# command at each level, partition first, and the project's own checks of
# the final layouts; then ECO 1 on the release's top, its sign-off and the
# own checks of its layout; then the compact top of release 2.0 on the same
# partition, both levels of release 2.1 and ECO 2 on release 2.1's top,
# likewise. Every step runs even when an earlier one failed, and
# each prints its time. Only SIGNOFF PASS at every level and every own
# check passing let the target pass.
SIGNOFF_STEPS := layout level-bfx_carrier level-bfx_top own own-cases \
                 eco level-bfx_top_eco eco-own eco-own-cases \
                 compact level-bfx_top_compact compact-own compact-own-cases \
                 spare level-bfx_carrier_spare level-bfx_top_spare spare-own spare-own-cases \
                 r23 level-bfx_top_r23 r23-own r23-own-cases

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== signoff-$$step"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory signoff-$$step; then \
	    passed=$$((passed + 1)); echo "PASS signoff-$$step, $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL signoff-$$step, $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-layout: carrier top $(BUILD)/bfx_carrier/route.png $(BUILD)/bfx_top/route.png

signoff-level-%:
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/$*.toml --out $(BUILD)/signoff/$* 2>&1 | tee $(BUILD)/signoff/$*.log
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$*.log

signoff-own: $(foreach level,$(LEVELS),$(BUILD)/$(level)/equivalence.pass \
               $(BUILD)/$(level)/check_floorplan.pass $(BUILD)/$(level)/check_gates.pass) \
             $(BUILD)/bfx_top/bump_sources.pass gate own-timing own-ir

signoff-own-cases: check-floorplan-case check-gates-case bump-sources-case gate-cases \
                   own-timing-cases own-ir-cases

# ECO 1 on the release's routed top, with its picture and frozen table, and
# the synthesis of the patched RTL that its sign-off proves it against
signoff-eco: eco-layout eco-synth $(BUILD)/bfx_top_eco/eco_area.png $(BUILD)/bfx_top_eco/frozen.pass

# the sign-off of the ECO reads the patched sources and their synthesis
signoff-level-bfx_top_eco: eco-sources eco-synth

signoff-eco-own: own-eco eco-equivalence

signoff-eco-own-cases: own-eco-cases eco-frozen-case

# the compact top from the patched RTL to GDS, with its pictures and its
# placement review
signoff-compact: compact $(COMPACT_BUILD)/final.png $(COMPACT_BUILD)/clock_eco.png compact-place-review

signoff-compact-own: own-compact

signoff-compact-own-cases: own-compact-cases check-floorplan-compact-case compact-clock-eco-case

# both levels of release 2.1 with their spare islands, from release 1.1's
# netlists to GDS, with their pictures and placement review
signoff-spare: spare spare-pictures spare-place-review

signoff-spare-own: own-spare spare-check

signoff-spare-own-cases: own-spare-cases spare-check-cases

# ECO 2 on release 2.1's routed top, with its picture, and the synthesis of
# the patched RTL that its sign-off proves it against. Release 2.3 lays the
# top out again with ECO 2's RTL patch, so these steps are no longer part
# of make signoff or CI; they stay runnable by hand.
signoff-eco2: eco2-layout eco2-synth eco2-picture

# the sign-off of ECO 2 reads the patched sources and their synthesis
signoff-level-bfx_top_eco2: eco2-sources eco2-synth

signoff-eco2-own: own-eco2

signoff-eco2-own-cases: own-eco2-cases

# release 2.3: the top laid out again from its patched RTL on release 2.1's
# partition, with its pictures and placement review
signoff-r23: r23 r23-pictures r23-place-review

# the sign-off of release 2.3 reads the patched sources and their synthesis
signoff-level-bfx_top_r23: r23-sources r23-synth

signoff-r23-own: own-r23

signoff-r23-own-cases: own-r23-cases

# ---------------------------------------------------------------- continuous integration

# The steps run in lanes side by side, the steps of a lane (joined by
# commas) one after another. The first lanes need nothing built; the
# others start once the step "shared" has made what several of them read
# (the patched sources of ECO 1 and of release 2.3, and the two netlists
# that releases 2.0 and 2.1 copy), so that no two lanes build the same
# file. The compact top's
# early sign-off reads the partition's views, which the flow step makes,
# so it follows that step. Each step writes a log of its own; once every
# lane has ended, the logs are printed in the order of CI_STEPS, each with
# its time and outcome, and the last line counts the steps that passed and
# failed. Every step runs even when another one failed.
CI_FIRST_LANES := model,lock,function-carrier function-top
CI_LANES       := function-top_eco flow,compact spare function-top_r23 r23
CI_STEPS       := model lock function-carrier function-top shared \
                  function-top_eco flow compact spare function-top_r23 r23
CI_LOGS        := $(BUILD)/ci

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	lane() { \
	  for step in $${1//,/ }; do \
	    start=$$SECONDS; outcome=FAIL; \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_LOGS)/$$step.log 2>&1; then outcome=PASS; fi; \
	    echo "$$outcome ci-$$step, $$((SECONDS - start)) s" > $(CI_LOGS)/$$step.outcome; \
	  done; \
	}; \
	for first in $(CI_FIRST_LANES); do lane $$first & done; \
	lane shared; \
	for later in $(CI_LANES); do lane $$later & done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== ci-$$step"; \
	  cat $(CI_LOGS)/$$step.log 2>/dev/null; \
	  if grep -q "^PASS" $(CI_LOGS)/$$step.outcome 2>/dev/null; then \
	    passed=$$((passed + 1)); cat $(CI_LOGS)/$$step.outcome; \
	  else \
	    failed=$$((failed + 1)); cat $(CI_LOGS)/$$step.outcome 2>/dev/null || echo "FAIL ci-$$step, no outcome"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$SECONDS s"; \
	test $$failed -eq 0

# what several lanes read, made once before they start: release 2.3's two
# lanes both patch its sources, which two lanes side by side would copy
# over each other
ci-shared: eco-sources $(BUILD)/bfx_carrier/synth.v eco-synth r23-sources r23-case-sources

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

ci-lock:
	$(SIGNOFF) lock

ci-function-%:
	$(SIGNOFF) run signoff/bfx_$*.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_$*_function

# the ECO's function checks run on the patched copy of the RTL and bench
ci-function-top_eco: eco-sources

# Release 2.2's function checks on its sources, the refusal of its Q9 case
# on release 2.1's RTL, and the proof of the wait bound with its refusal of
# release 2.1's busy term (by hand since release 2.3)
ci-function-top_eco2: eco2-sources eco2-case-sources
	$(SIGNOFF) run signoff/bfx_top_eco2.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_top_eco2_function
	$(MAKE) --no-print-directory eco2-q9-case eco2-wait-proof eco2-wait-proof-case

# Release 2.3's function checks on its sources, the refusal of its start
# and flush cases on release 2.2's RTL, the proof of the hold's end with its
# refusal of a hold that ends at the partition's take, and the proof of the
# delay-table wait bound (release 2.2's, whose slope engine release 2.3
# keeps) with its refusal of release 2.1's busy term
ci-function-top_r23: r23-sources r23-case-sources
	$(SIGNOFF) run signoff/bfx_top_r23.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_top_r23_function
	$(MAKE) --no-print-directory r23-start-case r23-start-probes-case r23-flush-pass r23-flush-case \
	  r23-hold-proof r23-hold-proof-case eco2-wait-proof eco2-wait-proof-case

ci-flow: $(BUILD)/bfx_carrier/place.def $(BUILD)/bfx_carrier/equivalence.pass \
         $(BUILD)/bfx_carrier/check_floorplan.pass check-floorplan-case \
         $(BUILD)/bfx_carrier/check_gates.pass check-gates-case $(BUILD)/bfx_top/synth.v \
         $(BUILD)/bfx_carrier/views/bfx_carrier_tt.lib $(BUILD)/bfx_carrier/gate/scan.pass \
         $(BUILD)/bfx_carrier/gate/case_scan_links.pass bump-sources-case
	$(SIGNOFF) run signoff/bfx_carrier.toml --early $(BUILD)/bfx_carrier/place.def \
	  --out $(BUILD)/signoff/ci_carrier_early
	$(SIGNOFF) run signoff/bfx_top.toml --early $(BUILD)/bfx_top/synth.v \
	  --out $(BUILD)/signoff/ci_top_early

# the compact top's sign-off constraints on its synthesized netlist
ci-compact: eco-sources $(COMPACT_BUILD)/synth.v
	$(SIGNOFF) run signoff/bfx_top_compact.toml --early $(COMPACT_BUILD)/synth.v \
	  --out $(BUILD)/signoff/ci_compact_early

# release 2.1: the partition with its islands on its placed layout, and the
# top's constraints on its synthesized netlist
ci-spare: eco-sources $(SPARE_CARRIER)/place.def $(SPARE_TOP)/synth.v
	$(SIGNOFF) run signoff/bfx_carrier_spare.toml --early $(SPARE_CARRIER)/place.def \
	  --out $(BUILD)/signoff/ci_carrier_spare_early
	$(SIGNOFF) run signoff/bfx_top_spare.toml --early $(SPARE_TOP)/synth.v \
	  --out $(BUILD)/signoff/ci_top_spare_early

# release 2.3's top constraints on its synthesized netlist
ci-r23: r23-sources $(R23_TOP)/synth.v
	$(SIGNOFF) run signoff/bfx_top_r23.toml --early $(R23_TOP)/synth.v --out $(BUILD)/signoff/ci_top_r23_early

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) bfx_top_compact bfx_carrier_spare bfx_top_spare bfx_top_eco2 bfx_top_r23)
