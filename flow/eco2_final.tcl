# ============================================================================
# eco2_final.tcl : final database, netlist and parasitics of ECO 2
# ============================================================================

source flow/session.tcl
source flow/reports.tcl
source flow/corners.tcl
source $::env(FINISH_CONFIG)

set ::clock_tree_built 1
read_corners
read_def $build/eco2_route.def
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- checks

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ---------------------------------------------------------------- parasitics

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# ---------------------------------------------------------------- reports

report_stage_timing final
report_clock_tree final
report_cells final

source flow/eco2_paths.tcl
report_changed_paths [concat [read_names $reports/eco2_nets.txt] [read_names $reports/eco2_lost_nets.txt]] \
  $reports/eco2_paths.txt

# ---------------------------------------------------------------- views

save_stage final
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
write_sdc $build/final.sdc
