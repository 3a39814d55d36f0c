# ============================================================================
# eco2_before.tcl : paths through ECO 2's nets in release 2.1's top
# ============================================================================

source flow/session.tcl
source flow/reports.tcl
source flow/corners.tcl
source $::env(FINISH_CONFIG)
source flow/eco2_paths.tcl

# The nets of the change are timed as release 2.1 left them, with its own
# parasitics.
set ::clock_tree_built 1
read_corners
read_db $::env(ECO2_START)
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(ECO2_START_SPEF)

report_changed_paths [concat [read_names $reports/eco2_nets.txt] [read_names $reports/eco2_lost_nets.txt] \
  [read_names $reports/eco2_removed_nets.txt]] $reports/eco2_paths_before.txt
