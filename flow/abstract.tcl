# ============================================================================
# abstract.tcl : LEF and slow-corner timing view of a placed partition
# ============================================================================

source flow/session.tcl

open_stage place

file mkdir $build/abstract

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
write_timing_model -library_name ${design}_ss -cell_name $design $build/abstract/${design}_ss.lib
