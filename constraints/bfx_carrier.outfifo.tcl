# ============================================================================
# bfx_carrier.outfifo.tcl : output FIFO port budget of every sign-off mode
# ============================================================================

# ---------------------------------------------------------------- output FIFO ports

# The lanes' FIFO outputs reach the egress strip through the top's channel
# repeaters, so the top takes 600 ps of the period there and the partition
# 400 ps. The ready inputs keep the equal split, because the partition's
# FIFO count logic behind them needs more than 400 ps. The layout flow
# keeps the equal split everywhere, so that its layout does not change.
set outfifo_outputs [get_ports {out0_valid out0_tag* out0_data* out1_valid out1_tag* out1_data*}]

set_output_delay {*}$core_reference -max 600 $outfifo_outputs
