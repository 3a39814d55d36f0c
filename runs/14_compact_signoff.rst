..
   ==========================================================================
   14_compact_signoff.rst : compact top of release 2.0 routed and signed off
   ==========================================================================

=============================================
Run 14: compact top signed off
=============================================

1. Run
======

The compact top of run 13 went on through the clock tree, routing, repair,
fill, GDS and views on the files of commit 05a4565, in under two minutes
from the clock tree to the GDS. The sign-off command ran on it twice, the
second time with ``--record``, and both runs gave the same figures. The
second ended as below.

.. code-block:: text

   PASS  clocks       30 of 30 items passed, 447 s
   PASS  ir           2 of 2 items passed, 568 s
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bfx_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks of the final layout then passed: flat timing of
both levels in every mode with capture at SS and FF, the clock tree across
both levels, clock-path slew at every pin, SLVT share, IR drop at 1.25
times peak, scan shift through all 20 chains, the four-state reset run,
the BIST of the 20 SRAMs through the TAP on the final netlist, the
floorplan and gate checks, the bump sources and the equivalence of the
placed netlist with the patched RTL.

.. image:: 14_bfx_top_compact_final.png
   :width: 700

2. Against release 1.1
======================

The compact top is compared below with release 1.1's top (run 11), on the
same partition, RTL and testbench. Timing is sign-off's unless marked
flat, and the drop is sign-off's at 1x unless marked own.

=========================================  ======================  ======================
Figure                                     Release 1.1 (run 11)    Release 2.0 (run 14)
=========================================  ======================  ======================
die                                        400 x 250 um, 100,000   375 x 230 um, 86,250
                                           um^2                    um^2
utilization of the core                    64.9%                   75.4%
bumps                                      40                      35
top placed cells, of them logic            35,965, 18,989          37,651, 18,989
top cell area                              4,551 um^2              4,662 um^2
top wire length                            412,025 um              415,446 um
setup at SS, every mode                    +26.2 ps                +32.8 ps
hold at FF, every mode                     +15.3 ps                +13.4 ps (shift)
hold at SS, shift                          +45.1 ps                +9.7 ps
flat setup at SS, both levels              +11.7 ps                +12.1 ps
flat hold at FF, both levels               +12.8 ps                +8.4 ps (shift)
partition egress, flat setup at SS         +94.4 ps                +117.2 ps
clock insertion, both levels (own, SS)     490.3 ps                541.1 ps
clock skew, both levels (own, SS)          45.1 ps                 53.3 ps
clock slew at TT (sign-off)                47.9 ps                 44.9 ps
clock-path slew at SS, worst pin (own)     114.3 ps                63.5 ps, limit 66 ps
peak-run power                             160.1 mW                160.0 mW
top drop at 1x, VDD and VSS                1.50%, 1.52%            1.60%, 1.57%
drop at 1.25x, both levels (own)           2.41%, 2.38%            2.54%, 2.43%
=========================================  ======================  ======================

The worst setup path at SS runs from the scan input ``scan_in[10]`` to
carrier 2 in the functional mode. The worst hold path is a shift path
from the core's ``u_reg_engine.rot_max[5]`` to the register front end's
``u_reg_front.reg_rdata[6]``. In shift mode ``scan_clk`` reaches the front
end through its own delay chain, which the clock stage balanced to 11 ps
after the core's registers, where release 1.1's chain stood before them.
That is why the shift hold at SS fell from 45.1 to 9.7 ps.

3. Clock
========

The trunk ran 316 um on five repeaters to the cross at (199.8, 121.4) um,
and each branch and the way down to the test multiplexer took one
repeater of its own. Three delay buffers balanced the east branch against
the west, and one the branches against the top's registers. The top's
registers arrive 43 ps later than in release 1.x, because the tree built
to the 66 ps limit has more levels, so the insertion is 541.1 ps, over
the planned 490 ps and within the 595 ps limit.

Every pin of every clock tree met the limit at SS and FF in every mode.
The worst pins are inside the partition, whose tree is release 1.1's.

.. code-block:: text

   highest slews
        63.5  66     clk              u_carrier2/u_lane1.stage7_lower_im[7]$_DFF_P_/CLK
   PASS clock_slew       ss func: 0 pins over the -clock_path limit

The first clock-stage script named each new repeater and its output net
alike. The layout tool accepted that, but sign-off's netlist reader did
not (``Cannot add cell `\clock_branch_repeater_east_1' because a signal
with the same name was already created``), so the nets took names of
their own.

4. Routing and drop
===================

Global routing ended with 20 tracks of overflow on 17 gcell edges, at the
southeast corner of carrier 3 and at the foot of the vertical channel, as
in run 13. Detailed routing cleared them with no marker, and sign-off's
DRC and routing checks passed. The drop of the routed top is within 0.02
points of the estimate of run 13.

.. image:: 14_ir_bfx_top_compact_VDD.png
   :width: 600

.. image:: 14_ir_bfx_top_compact_VSS.png
   :width: 600

5. Not checked
==============

The hand-off views of the compact top and ``signoff run --release`` were
not part of this run. Q9 and Q10 of release 1.1 stay untested, because
the testbench is locked. The overflow of section 4 is left standing.
