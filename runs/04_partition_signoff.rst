..
   ==========================================================================
   04_partition_signoff.rst : first whole sign-off run of the partition
   ==========================================================================

=======================================
Run 04: first whole partition sign-off
=======================================

1. Run
======

The partition was taken from synthesis through placement, clock tree,
routing with SS and FF repaired in one session, fill and the GDS merge,
and the sign-off command was run on it with every check, recording its
figures in ``runs/signoff.csv``. The layout is that of commit 8e88595 with
the RTL of commit aace075.

.. image:: 04_bfx_carrier_final.png
   :width: 600

2. Verdict
==========

The verdict was SIGNOFF OPEN: 27 checks passed and the one failure, DRC,
stands in ``signoff/pending``. The main figures are listed below.

==========================  ===================  ==========================
Figure                      Measured             Limit
==========================  ===================  ==========================
setup slack, func SS        +24.3 ps             0
hold slack, func FF         +9.0 ps              0
shift and mbist slack       met at SS, TT, FF    0
clock latency (SS)          160 ps               250 ps planned
clock skew                  19.9 ps              60 ps planned
clock slew                  46.0 ps              60 ps
static IR drop              0.47%                0.6%
power (workload)            31.3 mW              none
lines and branches covered  98.1% and 97.4%      90%
mutants caught              90% and 90%          85% and 70%
placed cells                27,500               none
utilization                 62.2% after routing  54% at the start
router violations           0                    0
DRC markers                 8 (M4.S.2)           0 beyond stock blocks
==========================  ===================  ==========================

The first attempt of this run (same layout) failed gate-level simulation
of the mbist_fault run: the flattened netlist names the macro
``\u_u_psram1.u_macro``, so the SRAM model's fault path matched nothing.
The model now drops escapes and folds the doubled prefix, and gatesim
passed.

3. Open item
============

The deck reports eight markers of rule M4.S.2 (40 nm horizontal M4
spacing) at x = 64.05 and 64.08 um, at four heights from 75.4 to 82.3 um.
They lie on the west pin edge of ``u_psram0``, whose pins are M4 shapes
24 nm wide on that edge. The deck ran on 36 of the 150 windows of the die,
so other markers may exist. The cause is not found yet.

4. Not checked
==============

The SRAM timing and power views are typical only, so every figure that
rests on them is an estimate. The flat timing and skew of both levels
together, the IR drop at 1.25 times the workload's power and the scan
shift simulation are the project's own scripts, which are not written yet.
