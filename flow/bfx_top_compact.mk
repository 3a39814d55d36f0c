# ============================================================================
# bfx_top_compact.mk : release 2.0, the top on the compact outline
# ============================================================================

.PHONY: compact compact-place

# The compact top is bfx_top with release 1.1's function, laid out again on
# its own outline around the partition as make builds it for release 1.1.
COMPACT_BUILD              = $(BUILD)/bfx_top_compact

bfx_top_compact_DESIGN    := bfx_top
bfx_top_compact_SDC       := constraints/bfx_top_compact.flow.sdc
bfx_top_compact_BOXES     := $(bfx_top_BOXES)
bfx_top_compact_SCAN_OUT  := $(bfx_top_SCAN_OUT)
bfx_top_compact_BLOCKS    := $(bfx_top_BLOCKS)
bfx_top_compact_CLOCKS    := $(bfx_top_CLOCKS)

# the release settings and constraints that the compact top's own start from
bfx_top_compact_SETTINGS  := flow/bfx_top.cfg.tcl flow/bfx_top.finish.cfg.tcl constraints/bfx_top.flow.sdc \
                             constraints/bfx_top.common.tcl constraints/bfx_top.scan.tcl \
                             constraints/bfx_top_compact.clock.tcl

# The routed top's final stage reads the database of the clock ECO, which
# moves two clock buffers whose input wires broke the clock-path slew limit
# on sign-off's extraction.
bfx_top_compact_final_INPUT := clock_eco.odb

compact: $(call block_lefs,bfx_top_compact) $(COMPACT_BUILD)/final.gds

# the clock ECO's buffers and their nets, over the south-west of the core
COMPACT_ECO_CELLS := clock_trunk_buffer_3 clkbuf_1_0_0_clock_registers
COMPACT_ECO_AREA  := 40 0 240 160

$(COMPACT_BUILD)/clock_eco.png: $(COMPACT_BUILD)/final.def flow/clock_eco_picture.tcl
	$(call layout_env,bfx_top_compact) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_CELLS="$(COMPACT_ECO_CELLS)" \
	  PICTURE_AREA="$(COMPACT_ECO_AREA)" QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash \
	  flow/clock_eco_picture.tcl > $(COMPACT_BUILD)/logs/clock_eco_picture.log 2>&1 \
	  || (tail -20 $(COMPACT_BUILD)/logs/clock_eco_picture.log; exit 1)
compact-place: $(call block_lefs,bfx_top_compact) $(COMPACT_BUILD)/place.odb

# ---------------------------------------------------------------- synthesis

# The netlist is release 1.1's synthesis of the patched RTL. The compact
# flow constraints add only the clock-path slew limit, which synthesis does
# not use. The reference for equivalence is that of the patched RTL.
$(COMPACT_BUILD)/synth.v: $(ECO_BUILD)/synth.v
	mkdir -p $(COMPACT_BUILD)/logs
	rm -rf $(COMPACT_BUILD)/synth_stages
	cp -r $(ECO_BUILD)/synth_stages $(COMPACT_BUILD)/synth_stages
	cp $< $@

$(COMPACT_BUILD)/reference.v: $(ECO_BUILD)/reference.v
	mkdir -p $(COMPACT_BUILD)/logs
	cp $<.boxes $@.boxes
	cp $< $@

# ---------------------------------------------------------------- placement review

# The floorplan is judged at placement, before the tree and routing: the
# top's static drop on the placed grid and bumps, the placed timing of the
# FIFO, partition and egress paths, and global-route overflow.
COMPACT_REVIEW  = $(COMPACT_BUILD)/place_review

# Release 1.1's routed top gives the power of every instance that keeps
# its name and cell. The compact top's own synthesis names its cells
# otherwise, so the rest take their cell's mean from the same table.
COMPACT_REVIEW_POWER = $(BUILD)/own_eco/ir/bfx_top/power.tsv

.PHONY: compact-place-review

compact-place-review: $(COMPACT_REVIEW)/ir/report.txt $(COMPACT_REVIEW)/paths.txt $(COMPACT_BUILD)/place.png

$(COMPACT_REVIEW)/ir/power.tsv: $(COMPACT_BUILD)/place.def $(COMPACT_REVIEW_POWER) checks/ir_place_power.py
	mkdir -p $(dir $@)
	set -o pipefail; $(PYTHON) checks/ir_place_power.py --def $< --table $(COMPACT_REVIEW_POWER) --output $@ | tee $(dir $@)power.log

# the compact grid's bumps, which its settings place
compact_ir_bumps = $(COMPACT_BUILD)/reports/bumps.txt flow/bfx_top_compact.cfg.tcl

$(COMPACT_REVIEW)/ir/report.txt: ir_bumps_bfx_top = $(compact_ir_bumps)
$(COMPACT_REVIEW)/ir/report.txt: $(COMPACT_REVIEW)/ir/power.tsv $(COMPACT_BUILD)/place.def $(IR_SCRIPTS) \
                                 $(IR_DIR)/bfx_carrier/VDD.csv
	$(call ir_analysis,bfx_top,$(COMPACT_BUILD)/place.def,$<,$(COMPACT_REVIEW)/ir)
	$(PYTHON_EXE) checks/ir_report.py verdict --scale $(IR_SCALE) --limits signoff --maps $(COMPACT_REVIEW)/ir \
	  --level bfx_carrier=$(IR_DIR)/bfx_carrier --level bfx_top=$(COMPACT_REVIEW)/ir --title bfx_top=bfx_top_compact \
	  --report $@ > $(COMPACT_REVIEW)/ir/verdict.log 2>&1; \
	  status=$$?; cat $(COMPACT_REVIEW)/ir/verdict.log; test $$status -eq 0 || { rm -f $@; exit 1; }

$(COMPACT_REVIEW)/paths.txt: $(COMPACT_BUILD)/place.odb flow/place_review.tcl
	mkdir -p $(COMPACT_REVIEW)
	$(call layout_env,bfx_top_compact) REVIEW_DIR=$(COMPACT_REVIEW) \
	  $(call pnr_run,flow/place_review.tcl,$(COMPACT_REVIEW)/review.log) > /dev/null 2>&1 \
	  || (tail -30 $(COMPACT_REVIEW)/review.log; exit 1)
	cat $@

# ---------------------------------------------------------------- sign-off

# The sign-off reads the patched sources of the design description.
signoff-level-bfx_top_compact: eco-sources
