# ============================================================================
# global_place.tcl : first global placement, for scan stitching
# ============================================================================

source flow/session.tcl

open_stage scan_swap

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -density $first_density

save_stage global_place
