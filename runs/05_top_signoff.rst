..
   ==========================================================================
   05_top_signoff.rst : first whole sign-off run of the top level
   ==========================================================================

=================================
Run 05: first whole top sign-off
=================================

1. Run
======

The top was laid out on the routed partition's views (SS, TT and FF, each
written in a session of its own) through clock tree, routing with SS and FF
repaired together, fill and the GDS merge with the partition's GDS, and the
sign-off command was run on it with every check. The layout is that of
commit 8e88595 with the GDS merge of commit 269b3bb.

.. image:: 05_bfx_top_final.png
   :width: 600

2. Verdict
==========

The verdict was SIGNOFF FAIL: 24 checks passed and six failed. Every miss
now stands in ``signoff/pending``. The main figures are listed below.

==========================  ======================  ==================
Figure                      Measured                Limit
==========================  ======================  ==================
setup slack, func SS        -297 ps (scan ports)    0
hold slack                  +1.7 ps                 0
clock latency (SS)          433 ps, top registers   595 ps
clock skew                  48.2 ps, top registers  100 ps
clock slew                  51.0 ps                 60 ps
lines and branches covered  97.5% and 94.1%         90%
mutants caught              86.7% and 95%           85% and 70%
placed cells                37,306                  none
router violations           0                       0
DRC markers                 402 (M4.S.2, M9.W.5)    0 beyond stock blocks
==========================  ======================  ==================

3. Misses and their causes
==========================

Every setup miss is a scan port in the func and mbist modes. The project
holds scan_in and scan_out to the adjacent-block budgets (400 ps in, 500 ps
out) against clk outside shift mode, and the chain ends inside the
partitions are far from the south edge. The longest is
``u_carrier2/scan_out[2]`` to ``scan_out[10]`` at -297 ps. The functional
ports all meet their budgets.

The DRC deck finds 372 markers of M4.S.2 at the pin edges of the FIFO
SRAMs, the fault already seen in the partition, and 30 of M9.W.5 on the
bump pads, which are 16 um wide on a layer whose maximum width is 2 um.

Power and IR drop did not run. The locked limits give ``fakeram7_256x32``
1.5 mW at the top, where no such macro is placed, and the check refuses a
power for a macro that the layout lacks.

The levels check failed because the partition's GDS was merged again after
run 04, and the run wrote no record yet.

4. Not checked
==============

The flat timing of both levels together, the skew across both levels, the
IR drop at 1.25 times the workload's power and the scan shift simulation
are the project's own scripts, which are not written yet.
