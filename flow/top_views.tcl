# ============================================================================
# top_views.tcl : one corner's timing view of the top
# ============================================================================

# Each corner is written in a session of its own, with only its cell
# libraries and the partition's view of the same corner loaded, because a
# view written with several corners loaded takes the slow clock-to-output.
source flow/session.tcl

set corner $::env(VIEW_CORNER)
set output $::env(VIEW_DIR)
file mkdir $output

read_kit
read_db $build/final.odb
read_sdc $::env(VIEW_SDC)
read_spef $build/final.spef
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- view

write_timing_model -library_name ${design}_$corner -cell_name $design $output/${design}_$corner.lib

# clock latency of the view, for the chip's tree
report_clock_latency -include_internal_latency -digits 1 > $::env(VIEW_REPORT)
