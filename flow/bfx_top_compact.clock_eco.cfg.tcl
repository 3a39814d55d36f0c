# ============================================================================
# bfx_top_compact.clock_eco.cfg.tcl : clock buffers moved on the routed top
# ============================================================================

# On the routed top, two clock buffers were driven over long single wires:
# clock_trunk_buffer_4 over 127 um from the third trunk repeater, which
# legalization had left in the south strip below the vertical channel, and
# clkbuf_2_0_0_clock_registers over 141 um along the horizontal channel
# from clkbuf_1_0_0_clock_registers beside the cross. Sign-off's extraction
# keeps such a wire as one resistor between two halves of its capacitance,
# and read the slew at their inputs as 72.5 and 68.0 ps at SS, over the
# constraints' clock-path limit of 66 ps.
#
# Each driver moves along its wire, so that every wire of the two paths is
# 93 um or shorter: the third trunk repeater up the vertical channel,
# which splits the way from the second repeater to the fourth into 90 and
# 93 um, and the register tree's west branch buffer west along the
# horizontal channel, which leaves it 90 um from its load and 69 um from
# its driver. On sign-off's extraction at SS, the trunk delays every sink
# of clk alike by 2 ps, the west half of the register tree keeps its
# arrival, and the east half comes 6 ps later, since its branch buffer now
# shares a longer wire with the west one.

# instance, target x and y in um
set clock_eco_moves {
  clock_trunk_buffer_3          198.8  55.0
  clkbuf_1_0_0_clock_registers  157.0 120.6
}
