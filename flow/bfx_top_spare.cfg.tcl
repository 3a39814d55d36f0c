# ============================================================================
# bfx_top_spare.cfg.tcl : compact top settings with spare cell islands
# ============================================================================

# Release 2.0's settings, with the corner box and the islands below.
source flow/bfx_top_compact.cfg.tcl

# ---------------------------------------------------------------- southeast corner

# Global routing overflowed at the southeast corner of carrier 3, in the
# delay tables and rotation. A partial blockage over the whole corner box
# emptied it and moved the overflow to its west edge, so the cells that the
# first placement puts in the south strip's east end are padded instead, and
# placement is thinned only at the mouth of the east strip beside the
# partition's corner. No island stands in the box.
set corner_box          {334.0 1.08 359.0 27.0}
set padding_boxes       {250.0 0.0 375.0 30.0 2}
set partial_blockages   {344.0 14.0 358.0 27.0 40.0}

# ---------------------------------------------------------------- spare cells

# The partition's island mix.
source flow/spare_mix.tcl

# Islands along the middles of the strips and channels. The south strip
# holds most of the control logic and has them closest, and the corner box
# has its nearest island east of it.
set spare_lines {
  south     1.08  11.5  334.0  11.5  11
  corner  359.0   11.5  373.9   11.5   1
  north     1.08 224.8  373.9  224.8   9
  east    362.7   27.0  362.7  220.7   5
  west     45.2   26.0   45.2  216.0   4
  fifo     20.8   26.0   20.8  216.0   4
  middle    1.08 121.4  340.0  121.4   8
  lower   199.8   22.0  199.8  118.0   3
  upper   199.8  125.0  199.8  220.7   3
}
# The channel cross holds the trunk's last repeater and the roots of the
# branches and of the register tree. An island there pushed the repeater
# 29 um up the channel, so the cross is kept free as well.
set cross_box           {193.0 115.0 207.0 128.0}
set spare_keep_out      [list $corner_box $cross_box]
set spare_distance      25.0

# Spare flops take the core clock after its multiplexer, the two islands
# beside the register front end take the register clock after its own, and
# the two beside the TAP also hold two of the TAP's flops each, on tck and
# reset by trst_n.
set spare_clocks {
  clk      {inst u_clk_mux.u_mux}
  reg_clk  {inst u_reg_clk_mux.u_mux}
  tck      {port tck}
}
set spare_default_clock clk
set spare_island_clocks {south8 reg_clk south9 reg_clk}
set spare_reset_islands {south6 south7}
set spare_reset_flop    DFFASRHQNx1_ASAP7_75t_R
set spare_reset_count   2
set spare_reset_clock   tck
set spare_reset_net     {port trst_n}

