..
   ==========================================================================
   16_spare_placement.rst : both levels of release 2.1 judged at placement
   ==========================================================================

==============================================
Run 16: release 2.1 judged at placement
==============================================

1. Run
======

Both levels of release 2.1 (design specification, section 13) were laid
out from release 1.1's netlists with their spare islands and judged before
the clock tree by ``make spare-place-review`` on the layout files of commit
b987e55. The review times the levels' interface path groups on the placed
design, routes it globally with the routing stage's layers and adjustment,
and at the top solves the static drop on the placed grid and bumps. The
islands are marked in red, and the top's corner box is outlined in yellow.

.. image:: 16_bfx_carrier_spare_place.png
   :width: 600

.. image:: 16_bfx_top_spare_place.png
   :width: 700

The floorplan stage placed every island and reported the areas below.

====================================  ==============  ==============
Figure                                Partition       Top
====================================  ==============  ==============
islands                               24              48
spare cells                           408             820
spare area                            48.6 um^2       98.8 um^2
utilization of the core, logic only   54.0 %          72.8 %
utilization with the spares           54.4 %          72.9 %
====================================  ==============  ==============

2. Timing at placement
======================

Both levels met timing at SS with ideal clocks. The worst setup slack was
+16.1 ps in the partition and +64.4 ps at the top.

=====================================  ===========  ===========
Path group                             Setup slack  Endpoints
=====================================  ===========  ===========
partition, tone inputs                 +81.4 ps     148
partition, FIFO outputs                +175.6 ps    74
partition, register to register        +16.1 ps     11,108
top, FIFO read                         +171.4 ps    1,032
top, FIFO to partition                 +229.8 ps    1,040
top, partition outputs to egress       +157.3 ps    1,184
top, egress ports                      +130.2 ps    608
top, ingress ports                     +156.8 ps    536
=====================================  ===========  ===========

3. Global routes and the southeast corner
=========================================

The partition routed globally without overflow. At the top, release 2.0
left 20 tracks of overflow at the routing stage, at the southeast corner of
carrier 3 and the foot of the vertical channel. Three means were tried on
that corner, each judged at the placement review's global route.

========================================================  ============  =========================================
Means                                                     Overflow      Outcome
========================================================  ============  =========================================
partial blockage (40 %) over the corner box               15 tracks     box emptied (1,722 cells at global
                                                                        placement fell to 717), overflow moved
                                                                        to x = 314 to 331 um, not kept
the box plus graded boxes west of it (60 % and 75 %)      1 to 2        cells piled to 90 % density at the
                                                                        boxes' west edges, placed slack
                                                                        -8.7 ps, not kept
padding of 2 sites on the 7,310 cells in the strip's      9             cells spread to about 40 % of the rows,
east end                                                                overflow at the east strip's mouth
padding, and a partial blockage (40 %) at the mouth       5             kept
========================================================  ============  =========================================

A partial blockage acts on global placement nearly as a hard one here,
whatever its density, so it moves the crowding instead of thinning it. The
corner's overflow comes from the density of the delay-table and rotation
logic itself, and padding spreads that logic evenly. What is left lies in
single gcells just south of the partitions' lower edges, at carrier 3's
southeast corner (x = 349 to 351 um) and at the foot of the vertical channel
(x = 201 to 205 um), where the partition's edge takes part of a gcell's
vertical tracks.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total          4857888        727426           14.97%             0 /  3 /  5

The target of no overflow is missed at the top by 5 tracks at this review
and by 6 tracks at the routing stage's global route of the same layout.
Detailed routing ended with no marker.

4. Drop at placement
====================

The placed top's 33,726 instances took the power of release 1.1's routed
top: 7,179 by name, 26,397 by the mean of their cell and 150 by a stated
fallback of the same function (6.6 uW in all), 156.6 mW in all. The
partition's drop is that of release 1.1's partition, which the new one
keeps with the same logic and grid.

===============  ========  ========  =========
Level and rail   Drop      At 1x     Limit
===============  ========  ========  =========
top VDD          1.880 %   1.504 %   2.25 %
top VSS          1.864 %   1.491 %   2.25 %
combined VDD     2.535 %   2.028 %   3.00 %
combined VSS     2.432 %   1.946 %   3.00 %
===============  ========  ========  =========

5. Not checked here
===================

The clock tree, the routed timing and every sign-off check are left to
run 17. The partition's drop at placement was not solved on its own
islands, since their power is below the figure's resolution.
