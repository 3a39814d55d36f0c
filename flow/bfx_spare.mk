# ============================================================================
# bfx_spare.mk : release 2.1, both levels with spare cell islands
# ============================================================================

.PHONY: spare spare-carrier spare-place spare-pictures

# The partition is bfx_carrier laid out again with its islands, and the top
# is the compact top laid out again with its own, on the new partition's
# views. Both take the netlists of release 1.1.
SPARE_CARRIER = $(BUILD)/bfx_carrier_spare
SPARE_TOP     = $(BUILD)/bfx_top_spare

bfx_carrier_spare_DESIGN   := bfx_carrier
bfx_carrier_spare_SDC      := constraints/bfx_carrier_spare.flow.sdc
bfx_carrier_spare_BOXES    :=
bfx_carrier_spare_SCAN_OUT := $(bfx_carrier_SCAN_OUT)
bfx_carrier_spare_BLOCKS   :=
bfx_carrier_spare_CLOCKS   := $(bfx_carrier_CLOCKS)
bfx_carrier_spare_SETTINGS := flow/bfx_carrier.cfg.tcl flow/bfx_carrier.finish.cfg.tcl flow/spares.tcl flow/spare_mix.tcl \
                              constraints/bfx_carrier.flow.sdc constraints/bfx_carrier.common.tcl \
                              constraints/bfx_carrier_spare.clock.tcl

bfx_top_spare_DESIGN       := bfx_top
bfx_top_spare_SDC          := constraints/bfx_top_spare.flow.sdc
bfx_top_spare_BOXES        := $(bfx_top_BOXES)
bfx_top_spare_SCAN_OUT     := $(bfx_top_SCAN_OUT)
bfx_top_spare_BLOCKS       := $(bfx_top_BLOCKS)
bfx_top_spare_BLOCK_LEVEL  := bfx_carrier_spare
bfx_top_spare_CLOCKS       := $(bfx_top_CLOCKS)
bfx_top_spare_SETTINGS     := $(bfx_top_compact_SETTINGS) flow/bfx_top_compact.cfg.tcl \
                              flow/bfx_top_compact.finish.cfg.tcl constraints/bfx_top_compact.flow.sdc \
                              flow/spares.tcl flow/spare_mix.tcl

spare-carrier: $(SPARE_CARRIER)/final.gds $(SPARE_CARRIER)/views/bfx_carrier.lef
spare: spare-carrier $(call block_lefs,bfx_top_spare) $(SPARE_TOP)/final.gds
spare-place: $(SPARE_CARRIER)/place.odb $(call block_lefs,bfx_top_spare) $(SPARE_TOP)/place.odb

# ---------------------------------------------------------------- netlists

# Synthesis does not read the clock-path slew limit, so the netlists and
# references are those of release 1.1.
$(SPARE_CARRIER)/synth.v: $(BUILD)/bfx_carrier/synth.v
	mkdir -p $(SPARE_CARRIER)/logs
	rm -rf $(SPARE_CARRIER)/synth_stages
	cp -r $(BUILD)/bfx_carrier/synth_stages $(SPARE_CARRIER)/synth_stages
	cp $< $@

$(SPARE_CARRIER)/reference.v: $(BUILD)/bfx_carrier/reference.v
	mkdir -p $(SPARE_CARRIER)/logs
	cp $<.boxes $@.boxes
	cp $< $@

$(SPARE_TOP)/synth.v: $(ECO_BUILD)/synth.v
	mkdir -p $(SPARE_TOP)/logs
	rm -rf $(SPARE_TOP)/synth_stages
	cp -r $(ECO_BUILD)/synth_stages $(SPARE_TOP)/synth_stages
	cp $< $@

$(SPARE_TOP)/reference.v: $(ECO_BUILD)/reference.v
	mkdir -p $(SPARE_TOP)/logs
	cp $<.boxes $@.boxes
	cp $< $@

# ---------------------------------------------------------------- sign-off

signoff-level-bfx_top_spare: eco-sources

# ---------------------------------------------------------------- pictures

# Placed and routed pictures with the islands marked in red, drawn from
# the DEF with every cell at its size, since the grid hides them in a
# layout picture. The top's corner box is outlined.
spare_boxes = $(foreach box,$(shell sed -n 's/^set corner_box *{\(.*\)}/\1/p' flow/$(1).cfg.tcl),$(box))
spare_map   = $(PYTHON) flow/spare_map.py --def $(1) --lef $(CELL_LEFS) $(MACRO_LEFS) $(call block_lefs,$(2)) \
                $(if $(call spare_boxes,$(2)),--box $(call spare_boxes,$(2))) --output $(3)

$(BUILD)/%/place_spares.png: $(BUILD)/%/place.def flow/spare_map.py
	$(call spare_map,$<,$*,$@)

$(BUILD)/%/route_spares.png: $(BUILD)/%/route.def flow/spare_map.py
	$(call spare_map,$<,$*,$@)

spare-pictures: $(foreach level,$(SPARE_CARRIER) $(SPARE_TOP),$(level)/place_spares.png $(level)/route_spares.png \
                  $(level)/route.png)

# ---------------------------------------------------------------- placement review

# Both levels are judged at placement: placed timing, global-route overflow
# and, at the top, the static drop on the placed grid and bumps. The
# partition's drop is that of release 1.1's partition, whose logic and grid
# the new one keeps.
SPARE_REVIEW = place_review

.PHONY: spare-place-review

spare-place-review: $(SPARE_CARRIER)/$(SPARE_REVIEW)/paths.txt $(SPARE_TOP)/$(SPARE_REVIEW)/paths.txt \
                    $(SPARE_TOP)/$(SPARE_REVIEW)/ir/report.txt \
                    $(SPARE_CARRIER)/place_spares.png $(SPARE_TOP)/place_spares.png

$(BUILD)/%/$(SPARE_REVIEW)/paths.txt: $(BUILD)/%/place.odb flow/place_review.tcl
	mkdir -p $(dir $@)
	$(call layout_env,$*) REVIEW_DIR=$(dir $@) \
	  $(call pnr_run,flow/place_review.tcl,$(dir $@)review.log) > /dev/null 2>&1 \
	  || (tail -30 $(dir $@)review.log; exit 1)
	cat $@
	awk '/GRT-0096/ { final = 1 } final && /^Total/ { print "global-route overflow, final congestion report:", $$NF, "tracks"; found = 1; exit } \
	  END { exit !found }' $(dir $@)review.log

$(SPARE_TOP)/$(SPARE_REVIEW)/ir/power.tsv: $(SPARE_TOP)/place.def $(COMPACT_REVIEW_POWER) checks/ir_place_power.py
	mkdir -p $(dir $@)
	set -o pipefail; $(PYTHON) checks/ir_place_power.py --def $< --table $(COMPACT_REVIEW_POWER) --output $@ | tee $(dir $@)power.log

spare_ir_bumps = $(SPARE_TOP)/reports/bumps.txt flow/bfx_top_compact.cfg.tcl

$(SPARE_TOP)/$(SPARE_REVIEW)/ir/report.txt: ir_bumps_bfx_top = $(spare_ir_bumps)
$(SPARE_TOP)/$(SPARE_REVIEW)/ir/report.txt: $(SPARE_TOP)/$(SPARE_REVIEW)/ir/power.tsv $(SPARE_TOP)/place.def \
                                            $(IR_SCRIPTS) $(IR_DIR)/bfx_carrier/VDD.csv
	$(call ir_analysis,bfx_top,$(SPARE_TOP)/place.def,$<,$(dir $@))
	$(PYTHON_EXE) checks/ir_report.py verdict --scale $(IR_SCALE) --limits signoff --maps $(dir $@) \
	  --level bfx_carrier=$(IR_DIR)/bfx_carrier --level bfx_top=$(dir $@) --title bfx_top=bfx_top_spare \
	  --report $@ > $(dir $@)verdict.log 2>&1; \
	  status=$$?; cat $(dir $@)verdict.log; test $$status -eq 0 || { rm -f $@; exit 1; }

$(SPARE_TOP)/reports/bumps.txt: $(SPARE_TOP)/pdn.odb
	@test -f $@
