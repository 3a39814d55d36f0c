# ============================================================================
# eco.mk : sources of ECO 1, patched copies of the frozen RTL and testbench
# ============================================================================

.PHONY: eco-sources

ECO_DIR          = $(BUILD)/eco
ECO_SOURCE_DIR   = $(ECO_DIR)/src
ECO_RTL_PATCH    = eco/posted_writes.patch
ECO_BENCH_PATCH  = eco/posted_writes_bench.patch
ECO_PATCHES      = $(wildcard $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))

eco-sources: $(ECO_SOURCE_DIR)/.patched

# ---------------------------------------------------------------- patched copy

# The copy is made afresh whenever a frozen source or a patch changes, and
# every hunk must apply exactly (no fuzz, no offset outside the patch).
$(ECO_DIR)/sources.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.py tb/*.mk tb/*/*.sv tb/*/*.f tb/*/*.py tb/*/*.mk)) \
	  $(ECO_PATCHES) eco/eco.mk

$(ECO_SOURCE_DIR)/.patched: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE_DIR) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------- frozen table

# The sign-off's frozen table names every release cell that the ECO stage
# removed. It is generated from the stage's cell report, committed, and
# must still equal what the stage reports.
ECO_FROZEN       = signoff/bfx_top_eco.frozen.toml
ECO_CELL_REPORT  = $(BUILD)/bfx_top_eco/reports/eco_cells.txt
eco_frozen       = $(PYTHON) flow/eco_frozen.py $(1) --start build/bfx_top/final.def \
                     --unit u_reg_front --unit u_reg_drain

.PHONY: eco-frozen eco-frozen-case

eco-frozen: $(BUILD)/bfx_top_eco/final.odb
	$(call eco_frozen,$(ECO_CELL_REPORT)) --output $(ECO_FROZEN)

$(BUILD)/bfx_top_eco/frozen.pass: $(BUILD)/bfx_top_eco/final.odb $(ECO_FROZEN) flow/eco_frozen.py
	set -o pipefail; $(call eco_frozen,$(ECO_CELL_REPORT)) --check $(ECO_FROZEN) | tee $@

# A report with one more removed release cell must be refused.
eco-frozen-case: $(BUILD)/bfx_top_eco/final.odb
	mkdir -p $(ECO_DIR)/cases
	cp $(ECO_CELL_REPORT) $(ECO_DIR)/cases/eco_cells.txt
	echo "removed  _99999_  INVx1_ASAP7_75t_R  1.0  1.0" >> $(ECO_DIR)/cases/eco_cells.txt
	$(call eco_frozen,$(ECO_DIR)/cases/eco_cells.txt) --check $(ECO_FROZEN) > $(ECO_DIR)/cases/frozen.log 2>&1; \
	  status=$$?; cat $(ECO_DIR)/cases/frozen.log; test $$status -eq 1
	grep -q "FAIL .* differs" $(ECO_DIR)/cases/frozen.log

# ---------------------------------------------------------------- picture

# The ECO's part of the south strip, with the new front end, the drain and
# the added buffers marked. Highlights are drawn only by the GUI build of
# OpenROAD, which runs here without a display.
ECO_PICTURE_AREA = 230 0 340 45

$(BUILD)/bfx_top_eco/eco_area.png: $(BUILD)/bfx_top_eco/final.def flow/eco_picture.tcl
	$(call layout_env,bfx_top) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash flow/eco_picture.tcl \
	  > $(BUILD)/bfx_top_eco/logs/eco_picture.log 2>&1 || (tail -20 $(BUILD)/bfx_top_eco/logs/eco_picture.log; exit 1)
