# ============================================================================
# activity.mk : peak window activity of the RTL for the hand-off
# ============================================================================

.PHONY: activity activity-case

activity: $(BUILD)/activity/peak.vcd.gz $(BUILD)/activity/peak_names.tsv

# ---------------------------------------------------------------- inputs

ACTIVITY_DIR      = $(BUILD)/activity
ACTIVITY_TEST     = workload
ACTIVITY_FROM     = peak_from_ns
ACTIVITY_TO       = peak_to_ns
ACTIVITY_TOPS     = bfx_tb bfx_activity_dump
ACTIVITY_SOURCES  = $(bfx_top_RTL) tb/macros/bfx_sram_model.sv tb/macros/fakeram_256x128.sv \
                    tb/macros/fakeram7_256x32.sv tb/bfx_tb_pkg.sv tb/bfx_tb.sv tb/bfx_activity_dump.sv
ACTIVITY_MACROS   = fakeram_256x128 fakeram7_256x32
ACTIVITY_NAMES    = $(PYTHON) tb/activity_names.py

# The netlists are read as they stand and never remade from here.
ACTIVITY_NETLISTS = $(BUILD)/bfx_top/final.v $(BUILD)/bfx_top/synth.v \
                    $(BUILD)/bfx_carrier/final.v $(BUILD)/bfx_carrier/synth.v

# the design as the names script finds it in the dump
activity_design   = --rtl $(bfx_top_RTL) --top bfx_top --scope bfx_tb.dut \
                    $(foreach macro,$(ACTIVITY_MACROS),--macro $(macro)) --cells '\w+_ASAP7_75t_[RLS]+' \
                    --clock-module bfx_clock_gate --clock-module bfx_clock_mux

# netlists of both levels: $(1) top, $(2) partition
activity_netlists = --top-netlist $(1)/final.v --top-synth $(1)/synth.v --partition bfx_carrier \
                    --partition-netlist $(2)/final.v --partition-synth $(2)/synth.v

# ---------------------------------------------------------------- workload run

$(ACTIVITY_DIR)/run.stamp: FORCE
	@$(STAMP) $@ $(ACTIVITY_SOURCES) $(GATE_KIT_CELLS) tb/activity_names.py tb/activity.mk tools/tools.mk \
	  --word "$(SIM_VERSION)" --word "$(SIM_SEED) $(ACTIVITY_TEST)" --word "$$(git rev-parse HEAD)" \
	  --word "$$(git status --porcelain -- $(ACTIVITY_SOURCES) tb/activity_names.py)"

# The whole design is dumped from the start of the FIFO fill. The window is
# then cut from that dump with the run's own figures. Only registers, clock
# gate and mux outputs, macro ports and top ports are kept, because every
# signal over the window takes about 2 GB.
$(ACTIVITY_DIR)/peak.vcd.gz: $(ACTIVITY_DIR)/run.stamp
	rm -f $(ACTIVITY_DIR)/raw.vcd
	printf '%s\n' $(ACTIVITY_SOURCES) > $(ACTIVITY_DIR)/sources.f
	$(call sim_activity,$(ACTIVITY_TOPS),$(ACTIVITY_DIR)/sources.f) $(GATE_KIT_CELLS) \
	  +test=$(ACTIVITY_TEST) +activity_vcd=$(ACTIVITY_DIR)/raw.vcd > $(ACTIVITY_DIR)/run.log 2>&1 \
	  || (tail -20 $(ACTIVITY_DIR)/run.log; exit 1)
	grep -q "^BENCH PASS$$" $(ACTIVITY_DIR)/run.log && ! grep -q "^BENCH FAIL" $(ACTIVITY_DIR)/run.log \
	  || (tail -20 $(ACTIVITY_DIR)/run.log; exit 1)
	$(ACTIVITY_NAMES) cut $(activity_design) --raw $(ACTIVITY_DIR)/raw.vcd --log $(ACTIVITY_DIR)/run.log \
	  --from-figure $(ACTIVITY_FROM) --to-figure $(ACTIVITY_TO) --test $(ACTIVITY_TEST) --seed $(SIM_SEED) \
	  --commit "$$(git rev-parse HEAD)" \
	  --changed "$$(git status --porcelain -- $(ACTIVITY_SOURCES) tb/activity_names.py | cut -c4- | xargs)" \
	  --output $@ --note $(ACTIVITY_DIR)/peak.txt
	rm -f $(ACTIVITY_DIR)/raw.vcd

# ---------------------------------------------------------------- names

$(ACTIVITY_DIR)/names.stamp: FORCE
	@$(STAMP) $@ $(ACTIVITY_NETLISTS) tb/activity_names.py

$(ACTIVITY_DIR)/peak_names.tsv: $(ACTIVITY_DIR)/peak.vcd.gz $(ACTIVITY_DIR)/names.stamp
	$(ACTIVITY_NAMES) map $(activity_design) --vcd $< \
	  $(call activity_netlists,$(BUILD)/bfx_top,$(BUILD)/bfx_carrier) --output $@ \
	  > $(ACTIVITY_DIR)/names.log 2>&1 || (cat $(ACTIVITY_DIR)/names.log; exit 1)
	cat $(ACTIVITY_DIR)/names.log

# The names must refuse the levels' netlists given the other way round. A
# crash does not count as a refusal.
activity-case: $(ACTIVITY_DIR)/peak.vcd.gz
	$(ACTIVITY_NAMES) map $(activity_design) --vcd $< \
	  $(call activity_netlists,$(BUILD)/bfx_carrier,$(BUILD)/bfx_top) --output $(ACTIVITY_DIR)/case_names.tsv \
	  > $(ACTIVITY_DIR)/case_names.log 2>&1; \
	  status=$$?; cat $(ACTIVITY_DIR)/case_names.log; test $$status -eq 1
	grep -q "FAIL .*holds bfx_carrier, not bfx_top" $(ACTIVITY_DIR)/case_names.log
