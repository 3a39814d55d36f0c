..
   ==========================================================================
   08_top_grid.rst : top power and IR by sign-off, grid redesigned
   ==========================================================================

=========================================================
Run 08: the top's power and IR by sign-off, grid redesign
=========================================================

1. Run
======

Once the locked limits gave the top only the power of its own 256x128
SRAMs, the sign-off command's power and IR checks were run on the top of
run 07 (commit 3e66b15), each with its own output folder. Power passed and
IR failed by a wide margin. The grid was then redesigned on the routed run
07 top: each variant was built by the grid stage's script on that database
and solved with the sign-off command's solver and layer resistances, fed at
the same bump points. That rebuild reproduces the command's own figure on
the run 07 grid to 0.1 mV. The chosen grid was then laid out in full in
run 09.

2. Power
========

The command reads 160.1 mW for the whole design on the workload's peak
window, 35.8 mW of it in the top and 31.08 mW in each partition. The
project's own IR check of run 07 had used 103.5 mW at 1x (129.4 mW at 1.25
times). The gap of 55% had one cause: the own check took each SRAM at the
specification's figure in place of its Liberty power, while the command
adds the specification's figure to the Liberty power of each macro.

============================  ===========  ===========
Part                          Own, run 07  Sign-off
============================  ===========  ===========
top cells                     10.4 mW      10.4 mW
top FIFO SRAMs (4)            14.0 mW      25.4 mW
partitions (4)                79.0 mW      124.3 mW
whole design                  103.5 mW     160.1 mW
============================  ===========  ===========

The own check now adds the two as the command does, and it fails when its
table does not add up to the run's total within 1%.

3. IR drop of the run 07 grid
=============================

The command's lines were::

   FAIL drop/VDD: 4.3606 % (at most 1.8), 27.5 mV at u_carrier0 (127.779, 188.601)
   FAIL drop/VSS: 3.7722 % (at most 1.8), 23.8 mV at u_carrier0 (127.779, 188.217)

The own IR check, with the power counted and solved as it is now, read
4.08% (VDD) and 3.25% (VSS) at 1.25 times peak on the same layout, against
the top's share of 2.25%; its maps are shown below, VDD first. Both worst
points are the middles of the partitions.

.. image:: 08_ir_bfx_top_VDD.png
   :width: 600

.. image:: 08_ir_bfx_top_VSS.png
   :width: 600

The solver gives a hardened block's current to the middle of each of its supply straps: of
the 53 mA that the partition's M6 straps take from the top's M7 over
``u_carrier0``, 39 mA enter within 10 um of its middle line. Solved with
the partition's current alone, that middle read 20.6 mV while the top's
cells around it read 8.9 mV at most. The middle lines lie at x = 127.8 and
282.5 um, beside the bump columns at 125 and 275 um.

The drop was then traced from the worst node back to the bumps. At the
partition's middle, 8 mV of the 12.8 mV of the best grid without pad vias
(attempt 2 below) lay on M9 between bump rows and along the fingers, 2.3
mV on M8 from the M9 straps to the middle line, and 2.6 mV on M7 and the
partition's own M6 strap. So the bumps above the middle line, which had no
path down but through the M9 straps beside them, were the cause.

4. Attempts
===========

Each variant is solved at 1x peak, from attempt 1 on with five feed points
along each finger. The share of the top is 1.8% (11.3 mV),
and the goal of 10% margin asks for 10.2 mV.

===  ==============================================================  ========  ========
No.  Grid                                                            VDD (mV)  VSS (mV)
===  ==============================================================  ========  ========
0    run 07: M9 groups of three 1.4 um straps, M8 1.6 um every        27.5      23.8
     10 um, M7 every 5.4 um, six feed points a bump
1    as 0, five feed points along each finger, across the pad         22.9      -
2    M9 groups of five 1.6 um straps with fingers across the group,   12.8      12.4
     M8 1.5 um every 5 um, M7 every 2.7 um
3    M9 bands of one net between bump columns, fed from both sides    15.3      16.1
4    as 3, fingers over the M8 straps with via arrays down to M8      8.7       8.9
5    as 4, M7 every 5.4 um                                            12.9      -
6    as 4, M7 every 5.4 um and every 2.7 um over the partitions       8.5       7.7
7    as 4, M7 every 5.4 um and every 2.7 um over the middle 24 um     9.5       9.6
     of each partition
===  ==============================================================  ========  ========

Attempt 2 gained from the denser layers but left the bump rows 100 um
apart on each strap group. Attempt 3 fed each band every 50 um but
doubled the distance on M8 from the partitions' middles to a band of their
net, and lost more than it gained. Attempt 4 gave each bump a path down
where it stands, above the partitions' middles, and halved the drop.
Attempt 5 showed that M7 must stay dense near those middles.

Attempt 6 was laid out in full: its IR margin was the best, but the top's
register clock tree came out 37 ps later (mean 504.7 ps at SS against
467.2 ps), since the top's clock wires cross the partitions on M7 alone.
Attempt 7 keeps M7 at 5.4 um elsewhere over the partitions, and its tree
came out as in run 07. It is the grid of run 09.

5. Clock branches
=================

The trunk's west branch runs its wire from the channel cross to the west
partitions' pins, and its pins arrived 22 ps after the east ones in run
07. The trunk is now balanced in two steps: a delay buffer goes in front
of the earlier branch until both lie within 8 ps, and then both are
balanced against the top's register tree. In the layout of attempt 7 the
branches arrived at 309.9 and 305.9 ps after one buffer.

6. Not checked
==============

The attempts were not routed again after the grid was rebuilt, so their
figures hold the routing of run 07. Only attempts 6 and 7 were laid out in
full, and only 7 was taken to sign-off (run 09).
