# ============================================================================
# handoff.mk : hand-off views of both levels for chip integration
# ============================================================================

# The views are read from the final layouts in $(BUILD). Each copy or
# session is redone when the content of one of its inputs changes. The
# layouts are order-only prerequisites, so the hand-off starts the layout
# flow only where its content-stamped stages are out of date.
HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_THREADS  ?= 4
HANDOFF_LEVELS   := bfx_carrier bfx_top
HANDOFF_CORNERS  := ss ff tt
HANDOFF_MODES    := func shift mbist
HANDOFF_RAILS    := VDD VSS
HANDOFF_VIEW_SDC := constraints/bfx_top.views.sdc

# The top's layout folder, and the script that wrote its netlist and
# parasitics, can be set to those of an ECO.
HANDOFF_TOP       ?= $(BUILD)/bfx_top
HANDOFF_TOP_FINAL ?= flow/final.tcl

# The mode constraints of the top can be those of another level.
HANDOFF_TOP_CONSTRAINTS ?= bfx_top

# A release that lays the partition out again gives its folder and
# constraints, and the levels whose settings both layouts were made with.
HANDOFF_CARRIER             ?= $(BUILD)/bfx_carrier
HANDOFF_CARRIER_CONSTRAINTS ?= bfx_carrier
HANDOFF_CARRIER_LEVEL       ?= bfx_carrier
HANDOFF_TOP_LEVEL           ?= bfx_top

handoff_build = $(if $(filter bfx_top,$(1)),$(HANDOFF_TOP),$(HANDOFF_CARRIER))
handoff_final = $(if $(filter bfx_top,$(1)),$(HANDOFF_TOP_FINAL),flow/final.tcl)
handoff_constraints = $(if $(filter bfx_top,$(1)),$(HANDOFF_TOP_CONSTRAINTS),$(HANDOFF_CARRIER_CONSTRAINTS))
handoff_level = $(if $(filter bfx_top,$(1)),$(HANDOFF_TOP_LEVEL),$(HANDOFF_CARRIER_LEVEL))

# environment of a layout session on level $(1)'s layout
handoff_env = $(call layout_env,$(call handoff_level,$(1))) BUILD_DIR=$(call handoff_build,$(1))

handoff_libs_ss := $(LIB_FILES)
handoff_libs_ff := $(FAST_LIB_FILES)
handoff_libs_tt := $(TYPICAL_LIB_FILES)

$(HANDOFF_DIR)/%: PNR_THREADS = $(HANDOFF_THREADS)

# The rules of the merged GDS and of the IR maps compare file dates, and a
# fresh checkout dates every script after them. These are built here only
# where they are missing.
# $(1) file, $(2) the target that builds it, if not the file itself
handoff_if_missing = $(if $(wildcard $(1)),,$(or $(2),$(1)))

# one session of the layout tool: $(1) script, $(2) log
handoff_session = $(call pnr_run,$(1),$(2)) > /dev/null 2>&1 || (tail -30 $(2); exit 1)

# ---------------------------------------------------------------- copies

# copy by content: $(1) hand-off file, $(2) source, $(3) order-only prerequisites
define handoff_copy
$(HANDOFF_WORK)/stamps/$(notdir $(1)).stamp: FORCE | $(3)
	@$$(STAMP) $$@ $(2)

$(1): $(HANDOFF_WORK)/stamps/$(notdir $(1)).stamp
	@mkdir -p $$(dir $$@)
	cp $(2) $$@
endef

$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).gds,$(call handoff_build,$(level))/final.gds,\
    $(call handoff_if_missing,$(call handoff_build,$(level))/final.gds)))\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).v,$(call handoff_build,$(level))/final.v,\
    $(call handoff_build,$(level))/final.odb))\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).spef,$(call handoff_build,$(level))/final.spef,\
    $(call handoff_build,$(level))/final.odb)))

# The partition's abstract and timing views are those that the top was laid
# out on. One rule writes them all, and only its abstract is named as a
# prerequisite, as the top's stages do: make remakes such a group again
# when a second member is reached after its stamp was checked.
handoff_carrier_views := $(HANDOFF_CARRIER)/views

$(foreach file,bfx_carrier.lef $(foreach corner,$(HANDOFF_CORNERS),bfx_carrier_$(corner).lib),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/bfx_carrier/$(file),$(handoff_carrier_views)/$(file),$(handoff_carrier_views)/bfx_carrier.lef)))

# ---------------------------------------------------------------- top abstract

$(HANDOFF_WORK)/stamps/bfx_top_lef.stamp: FORCE | $(HANDOFF_TOP)/final.odb $(call block_lefs,$(HANDOFF_TOP_LEVEL))
	@$(STAMP) $@ $(HANDOFF_TOP)/final.odb flow/handoff.tcl flow/session.tcl flow/$(HANDOFF_TOP_LEVEL).cfg.tcl \
	  $(call block_lefs,$(HANDOFF_TOP_LEVEL)) --word "$(PNR_VERSION)"

$(HANDOFF_DIR)/bfx_top/bfx_top.lef: $(HANDOFF_WORK)/stamps/bfx_top_lef.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	$(call handoff_env,bfx_top) HANDOFF_VIEW=lef HANDOFF_DIR=$(dir $@) \
	  $(call handoff_session,flow/handoff.tcl,$(HANDOFF_WORK)/logs/bfx_top_lef.log)

# ---------------------------------------------------------------- top timing views

# Each corner's view is written in a session of its own, with the cells and
# the partition's view of that corner only. The SRAMs have a typical view,
# which stands in at every corner.
define handoff_top_view
$(HANDOFF_WORK)/stamps/bfx_top_$(1).stamp: FORCE | $(HANDOFF_TOP)/final.odb $(handoff_carrier_views)/bfx_carrier.lef
	@$$(STAMP) $$@ $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef flow/top_views.tcl flow/session.tcl \
	  flow/$(HANDOFF_TOP_LEVEL).cfg.tcl $(HANDOFF_VIEW_SDC) $(handoff_carrier_views)/bfx_carrier.lef $(handoff_carrier_views)/bfx_carrier_$(1).lib \
	  --word "$$(PNR_VERSION)" --word "$(handoff_libs_$(1)) $(MACRO_LIB_FILES)"

$(HANDOFF_DIR)/bfx_top/bfx_top_$(1).lib: $(HANDOFF_WORK)/stamps/bfx_top_$(1).stamp
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/reports
	$$(call handoff_env,bfx_top) LIB_FILES="$(handoff_libs_$(1))" \
	  BLOCK_LIB_FILES=$(handoff_carrier_views)/bfx_carrier_$(1).lib VIEW_CORNER=$(1) VIEW_SDC=$(HANDOFF_VIEW_SDC) \
	  VIEW_DIR=$$(dir $$@) VIEW_REPORT=$(HANDOFF_WORK)/reports/bfx_top_$(1)_latency.txt \
	  $$(call handoff_session,flow/top_views.tcl,$(HANDOFF_WORK)/logs/bfx_top_$(1).log)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(corner))))

# ---------------------------------------------------------------- netlists and constraints

# The netlist without physical-only cells, and each mode's constraints
# written out whole, at both levels.
define handoff_level_views
$(HANDOFF_WORK)/stamps/$(1)_logical.stamp: FORCE | $(call handoff_build,$(1))/final.odb $(call block_lefs,$(call handoff_level,$(1)))
	@$$(STAMP) $$@ $(call handoff_build,$(1))/final.odb flow/handoff.tcl flow/session.tcl flow/$(call handoff_level,$(1)).cfg.tcl \
	  $(call block_lefs,$(call handoff_level,$(1))) --word "$$(PNR_VERSION)"

$(HANDOFF_DIR)/$(1)/$(1)_logical.v: $(HANDOFF_WORK)/stamps/$(1)_logical.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	$$(call handoff_env,$(1)) HANDOFF_VIEW=netlist HANDOFF_DIR=$$(dir $$@) \
	  $$(call handoff_session,flow/handoff.tcl,$(HANDOFF_WORK)/logs/$(1)_logical.log)

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_WORK)/stamps/$(1)_$(mode).stamp: FORCE | $(call handoff_build,$(1))/final.odb $(call block_lefs,$(call handoff_level,$(1)))
	@$$(STAMP) $$@ $(call handoff_build,$(1))/final.odb $(call handoff_build,$(1))/final.spef flow/handoff.tcl flow/session.tcl \
	  flow/$(call handoff_level,$(1)).cfg.tcl $(call block_lefs,$(call handoff_level,$(1))) $(call block_libs,$(call handoff_level,$(1))) $(wildcard constraints/$(1).*.sdc constraints/$(1).*.tcl \
	    constraints/$(call handoff_constraints,$(1)).*) \
	  $(SIGNOFF_HOME)/sdc.tcl --word "$$(PNR_VERSION)" --word "$(LIB_FILES) $(MACRO_LIB_FILES)"

$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc: $(HANDOFF_WORK)/stamps/$(1)_$(mode).stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	$$(call handoff_env,$(1)) HANDOFF_VIEW=sdc HANDOFF_MODE=$(mode) HANDOFF_SDC=constraints/$(call handoff_constraints,$(1)).$(mode).sdc \
	  HANDOFF_DIR=$$(dir $$@) $$(call handoff_session,flow/handoff.tcl,$(HANDOFF_WORK)/logs/$(1)_$(mode).log)
	@! grep -n "^ *source " $$@ || { echo "$$@ still sources a file"; exit 1; }
)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_views,$(level))))

# ---------------------------------------------------------------- IR maps

# The maps of checks/ir.mk, and the drop at each rail node as text.
define handoff_ir
$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(1)/ir/$(1)_$(2).png,$(IR_DIR)/$(1)_$(2).png,$(call handoff_if_missing,$(IR_DIR)/$(1)_$(2).png,$(IR_DIR)/ir.pass)))

$(HANDOFF_WORK)/stamps/$(1)_$(2)_drop.stamp: FORCE | $(call handoff_if_missing,$(IR_DIR)/$(1)/$(2).csv,$(IR_DIR)/ir.pass)
	@$$(STAMP) $$@ $(IR_DIR)/$(1)/$(2).csv $(IR_DIR)/$(1)/figures.tsv checks/ir_report.py

$(HANDOFF_DIR)/$(1)/ir/$(1)_$(2)_drop.tsv: $(HANDOFF_WORK)/stamps/$(1)_$(2)_drop.stamp
	@mkdir -p $$(dir $$@)
	$(PYTHON_EXE) checks/ir_report.py points --folder $(IR_DIR)/$(1) --level $(ir_title_$(1)) --rail $(2) --output $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach rail,$(HANDOFF_RAILS),$(eval $(call handoff_ir,$(level),$(rail)))))

# ---------------------------------------------------------------- activity

# The peak run's activity and the names that tie it to the netlists are
# built by tb/activity.mk and copied. With HANDOFF_ACTIVITY_REQUIRED = 0
# they are copied only when they already stand in $(BUILD), and the
# manifest does not count them as missing.
HANDOFF_ACTIVITY          ?= $(BUILD)/activity/peak.vcd.gz
HANDOFF_ACTIVITY_NAMES    ?= $(BUILD)/activity/peak_names.tsv
HANDOFF_ACTIVITY_REQUIRED ?= 1

handoff_activity        := $(foreach file,$(HANDOFF_ACTIVITY) $(HANDOFF_ACTIVITY_NAMES),activity/$(notdir $(file)))
handoff_activity_inputs := $(if $(filter 0,$(HANDOFF_ACTIVITY_REQUIRED)),\
                             $(wildcard $(HANDOFF_ACTIVITY) $(HANDOFF_ACTIVITY_NAMES)),\
                             $(HANDOFF_ACTIVITY) $(HANDOFF_ACTIVITY_NAMES))
handoff_activity_copies := $(foreach file,$(handoff_activity_inputs),$(HANDOFF_DIR)/activity/$(notdir $(file)))

$(foreach file,$(handoff_activity_inputs),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/activity/$(notdir $(file)),$(file),$(file))))

# ---------------------------------------------------------------- spare cells

# A release with spare cell islands hands over each level's map of them,
# as its floorplan stage wrote it, beside the level's layout.
HANDOFF_SPARES ?=

handoff_spare_copies := $(if $(HANDOFF_SPARES),$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level)_spares.txt))

$(foreach level,$(if $(HANDOFF_SPARES),$(HANDOFF_LEVELS)),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level)_spares.txt,$(call handoff_build,$(level))/reports/spares.txt,\
    $(call handoff_build,$(level))/final.odb)))

# ---------------------------------------------------------------- view against flat timing

# The top's view is timed alone and the same ports are timed flat, with the
# netlists and parasitics of both levels, at one corner a session. Every
# figure must lie within 10 ps of flat timing. That is the hold uncertainty
# of the core clock, so a view that is further off could hide a hold miss
# that the chip's margin would not cover.
HANDOFF_COMPARE_CORNERS := ss ff
HANDOFF_TOLERANCE_PS    := 10
HANDOFF_COMPARE         := $(HANDOFF_WORK)/compare

handoff_compare_layout := $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef \
                  $(HANDOFF_CARRIER)/final.v $(HANDOFF_CARRIER)/final.spef

# environment of a comparison session: $(1) side, $(2) corner, $(3) output folder
handoff_compare_env = COMPARE_SIDE=$(1) COMPARE_CORNER=$(2) COMPARE_DIR=$(3) COMPARE_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
              CORNER_LIB_FILES="$(handoff_libs_$(2))" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
              VIEW_SDC=$(HANDOFF_VIEW_SDC) DESIGN=bfx_top TOP_NETLIST=$(HANDOFF_TOP)/final.v \
              TOP_SPEF=$(HANDOFF_TOP)/final.spef BLOCK=bfx_carrier BLOCK_NETLIST=$(HANDOFF_CARRIER)/final.v \
              BLOCK_SPEF=$(HANDOFF_CARRIER)/final.spef

$(HANDOFF_COMPARE)/flat_%.stamp: FORCE | $(HANDOFF_TOP)/final.odb $(HANDOFF_CARRIER)/final.odb
	@$(STAMP) $@ $(handoff_compare_layout) checks/view_compare.tcl $(HANDOFF_VIEW_SDC) --word "$(PNR_VERSION)" \
	  --word "$(handoff_libs_$*) $(MACRO_LIB_FILES)"

$(HANDOFF_COMPARE)/figures_flat_%.tsv: $(HANDOFF_COMPARE)/flat_%.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	$(call handoff_compare_env,flat,$*,$(HANDOFF_COMPARE)) \
	  $(call handoff_session,checks/view_compare.tcl,$(HANDOFF_WORK)/logs/compare_flat_$*.log)

$(HANDOFF_COMPARE)/compare_%.txt: $(HANDOFF_COMPARE)/figures_flat_%.tsv $(HANDOFF_DIR)/bfx_top/bfx_top_%.lib \
                                  checks/view_compare.tcl $(HANDOFF_VIEW_SDC)
	$(call handoff_compare_env,view,$*,$(HANDOFF_COMPARE)) VIEW_LIB=$(HANDOFF_DIR)/bfx_top/bfx_top_$*.lib \
	  FLAT_FIGURES=$< $(call handoff_session,checks/view_compare.tcl,$(HANDOFF_WORK)/logs/compare_view_$*.log)

# The report goes into the hand-off only when every interface agrees. A
# report without its count line never passes.
$(HANDOFF_DIR)/compare/view_compare_%.txt: $(HANDOFF_COMPARE)/compare_%.txt
	@mkdir -p $(dir $@)
	@cat $<
	@tail -1 $< | grep -Eq "^[0-9]+ passed, 0 failed$$"
	cp $< $@

.PHONY: handoff handoff-compare handoff-compare-case

handoff-compare: $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_DIR)/compare/view_compare_$(corner).txt)

# The comparison must refuse the slow view at the fast corner, on every
# interface. A crash is no refusal.
handoff-compare-case: PNR_THREADS = $(HANDOFF_THREADS)
handoff-compare-case: $(HANDOFF_COMPARE)/figures_flat_ff.tsv $(HANDOFF_DIR)/bfx_top/bfx_top_ss.lib
	rm -rf $(HANDOFF_WORK)/cases/wrong_corner
	mkdir -p $(HANDOFF_WORK)/cases/wrong_corner
	$(call handoff_compare_env,view,ff,$(HANDOFF_WORK)/cases/wrong_corner) VIEW_LIB=$(HANDOFF_DIR)/bfx_top/bfx_top_ss.lib \
	  FLAT_FIGURES=$< $(call handoff_session,checks/view_compare.tcl,$(HANDOFF_WORK)/cases/wrong_corner/compare.log)
	@cat $(HANDOFF_WORK)/cases/wrong_corner/compare_ff.txt
	@tail -1 $(HANDOFF_WORK)/cases/wrong_corner/compare_ff.txt | grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" \
	  || { echo "no complete report with failures"; exit 1; }
	@for interface in ingress egress rotation register tap clock; do \
	  grep -q "^FAIL view_$$interface " $(HANDOFF_WORK)/cases/wrong_corner/compare_ff.txt \
	    || { echo "not refused: $$interface"; exit 1; }; \
	done
	@echo "handoff-compare-case: the slow view was refused at the fast corner on every interface"

# ---------------------------------------------------------------- manifest

# path | generator | note, one line a file, relative to $(HANDOFF_DIR)
define handoff_common_list
$(1)/$(1).gds | $(call handoff_build,$(1))/final.gds of flow/gds.py, copied | the SRAM macros are empty black boxes, because the kit has no layout for them
$(1)/$(1).v | $(call handoff_build,$(1))/final.v of $(call handoff_final,$(1)), copied | with the physical-only cells (fill, decap, tap)
$(1)/$(1)_logical.v | flow/handoff.tcl (netlist) | without the physical-only cells, tie cells kept
$(1)/$(1).spef | $(call handoff_build,$(1))/final.spef of $(call handoff_final,$(1)), copied | the only extracted corner, because the kit has one rule set (rcx_patterns.rules)
$(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc | flow/handoff.tcl (sdc) from constraints/$(call handoff_constraints,$(1)).$(mode).sdc | self-contained, with port budgets against the register nearest the mean clock arrival at SS
)$(foreach rail,$(HANDOFF_RAILS),$(1)/ir/$(1)_$(rail).png | checks/ir_report.py verdict (checks/ir.mk), copied | static drop at 1.25 times peak power
$(1)/ir/$(1)_$(rail)_drop.tsv | checks/ir_report.py points | static drop at 1.25 times peak power at each rail node
)
endef

define HANDOFF_LIST
$(call handoff_common_list,bfx_carrier)
bfx_carrier/bfx_carrier.lef | $(handoff_carrier_views)/bfx_carrier.lef of flow/views.tcl, copied | abstract the top was laid out on
$(foreach corner,$(HANDOFF_CORNERS),bfx_carrier/bfx_carrier_$(corner).lib | $(handoff_carrier_views)/bfx_carrier_$(corner).lib of flow/views.tcl, copied | SRAM timing from the typical view at every corner
)
$(call handoff_common_list,bfx_top)
bfx_top/bfx_top.lef | flow/handoff.tcl (lef) | abstract
$(foreach corner,$(HANDOFF_CORNERS),bfx_top/bfx_top_$(corner).lib | flow/top_views.tcl | functional mode, SRAM timing from the typical view at every corner
)
$(foreach corner,$(HANDOFF_COMPARE_CORNERS),compare/view_compare_$(corner).txt | checks/view_compare.tcl | bfx_top_$(corner).lib against flat timing within $(HANDOFF_TOLERANCE_PS) ps
)
activity/$(notdir $(HANDOFF_ACTIVITY)) | $(HANDOFF_ACTIVITY), copied | activity of the peak run
activity/$(notdir $(HANDOFF_ACTIVITY_NAMES)) | $(HANDOFF_ACTIVITY_NAMES), copied | names of the activity's registers in the final netlists
endef

define handoff_newline


endef

# one line a level's spare map, each after a line break
handoff_spare_list = $(foreach level,$(if $(HANDOFF_SPARES),$(HANDOFF_LEVELS)),$(handoff_newline)$(level)/$(level)_spares.txt | \
                       $(call handoff_build,$(level))/reports/spares.txt of $(if $(filter bfx_top,$(level)),$(HANDOFF_TOP_SPARE_GENERATOR),flow/spares.tcl), copied | \
                       spare cell islands: every instance with its cell, island, place in um and clock$(if $(filter bfx_top,$(level)),$(HANDOFF_TOP_SPARE_NOTE)))

# ---------------------------------------------------------------- metal-only change

# A metal-only release also hands over its change list and the list of mask
# layers whose shapes differ from the release it changes, in eco/.
HANDOFF_TOP_SPARE_GENERATOR ?= flow/spares.tcl
HANDOFF_TOP_SPARE_NOTE      ?=
HANDOFF_ECO_CHANGES         ?=
HANDOFF_ECO_MASKS           ?=

handoff_eco_copies := $(if $(HANDOFF_ECO_CHANGES),$(HANDOFF_DIR)/eco/change_list.tsv $(HANDOFF_DIR)/eco/mask_layers.txt)

$(if $(HANDOFF_ECO_CHANGES),$(eval $(call handoff_copy,$(HANDOFF_DIR)/eco/change_list.tsv,$(HANDOFF_ECO_CHANGES),$(HANDOFF_ECO_CHANGES))))
$(if $(HANDOFF_ECO_MASKS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/eco/mask_layers.txt,$(HANDOFF_ECO_MASKS),$(HANDOFF_ECO_MASKS))))

define handoff_eco_lines

eco/change_list.tsv | $(HANDOFF_ECO_CHANGES) of flow/eco2_change.py, copied | each pin moved and each output left open, with its old and new net and the decode net's driver
eco/mask_layers.txt | $(HANDOFF_ECO_MASKS) of flow/mask_diff.py, copied | every GDS layer against the release before, with the layers whose shapes differ
endef

handoff_eco_list = $(if $(HANDOFF_ECO_CHANGES),$(handoff_eco_lines))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
                   $(addprefix $(HANDOFF_DIR)/$(level)/,$(level).gds $(level).lef $(level).v $(level)_logical.v \
                     $(level).spef $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib) \
                     $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc) \
                     $(foreach rail,$(HANDOFF_RAILS),ir/$(level)_$(rail).png ir/$(level)_$(rail)_drop.tsv))) \
                 $(handoff_activity_copies) $(handoff_spare_copies) $(handoff_eco_copies)

handoff: $(HANDOFF_FILES) handoff-compare
	$(file >$(HANDOFF_WORK)/list.txt,$(HANDOFF_LIST)$(handoff_spare_list)$(handoff_eco_list))
	$(PYTHON) flow/manifest.py --root $(HANDOFF_DIR) --list $(HANDOFF_WORK)/list.txt \
	  --folders $(HANDOFF_LEVELS) activity compare $(if $(HANDOFF_ECO_CHANGES),eco) --output $(HANDOFF_DIR)/MANIFEST.tsv \
	  $(if $(filter 0,$(HANDOFF_ACTIVITY_REQUIRED)),$(addprefix --optional ,$(handoff_activity)))
