# ============================================================================
# bfx_top_spare.flow.sdc : top with spares, placement and repair
# ============================================================================

source [file join [file dirname [info script]] bfx_top_compact.flow.sdc]

# ---------------------------------------------------------------- scan inputs

# In functional mode the partitions' scan inputs still reach their first
# scan flops, and sign-off holds them to the core clock's 400 ps port
# budget. The release constraints above give them the scan clock's budget
# alone, so repair never saw them: release 2.0's flat timing read +20.3 ps
# there, and release 2.1's partition, whose chains start at other flops,
# read -62.1 ps. Repair now sees both budgets.
set_input_delay {*}$core_reference -add_delay -max 400 [get_ports scan_in*]
set_input_delay {*}$core_reference -add_delay -min 0   [get_ports scan_in*]
