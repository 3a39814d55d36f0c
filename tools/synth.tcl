# ============================================================================
# synth.tcl : synthesis of one level to a gate netlist
# ============================================================================

set design  $::env(DESIGN)
set results $::env(RESULTS_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries

# The standard cells come before the macros, because the first library read
# sets the units (ps and fF) and the fakeram views are in ns and pF.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}

read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEFS)
if {$::env(MACRO_LEFS) ne ""} {
  read_lef $::env(MACRO_LEFS)
}

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -per_port

flow_source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------- design rules

# Registers keep the names, count and polarity of the RTL, so that the
# equivalence check and the sign-off RTL check can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------- design

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $design -ignore_assertions {*}$boxes $::env(RTL_FILES)

read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FILE)

# ---------------------------------------------------------------- synthesis

synthesize -stages $results/synth_stages

# ---------------------------------------------------------------- results

report_results                > $results/synth_results.txt
report_cell_usage             > $results/synth_cells.txt
report_checks -path_count 20  > $results/synth_paths.txt
report_estimate -path_count 4 > $results/synth_estimate.txt
write_register_record $results/synth_registers.tsv
write_netlist $results/synth.v
