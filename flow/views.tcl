# ============================================================================
# views.tcl : abstract and one corner's timing view of a partition
# ============================================================================

# Each corner is written in a session of its own, with only its libraries
# loaded. With several corners loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
source flow/session.tcl

set corner $::env(VIEW_CORNER)
set views  $build/views
file mkdir $views

read_kit
read_db $build/final.odb
read_sdc $::env(VIEW_SDC)
read_spef $build/final.spef
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- views

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# clock latency of the view, for the top's tree
report_clock_latency -digits 1 > $reports/views_${corner}_latency.txt
