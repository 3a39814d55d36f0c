..
   ==========================================================================
   13_compact_placement.rst : compact top of release 2.0 judged at placement
   ==========================================================================

=============================================
Run 13: compact top judged at placement
=============================================

1. Run
======

The compact top (design specification, section 12) was synthesized from
the patched RTL, placed on the 375 by 230 um outline around release 1.1's
partition and judged before the clock tree by ``make compact-place-review``
on the files of commit b81421f. The review times chosen path groups on the
placed design, routes it globally with the routing stage's layers and
adjustment, and solves the top's static drop on the placed grid and bumps
(``flow/place_review.tcl``, ``checks/ir_place_power.py``).

.. image:: 13_bfx_top_compact_place.png
   :width: 700

The floorplan stage gave the outline below.

=====================  ==========================================
Figure                 Value
=====================  ==========================================
die                    375.0 x 230.0 um, 86,250 um^2, 1.63:1
core                   372.84 x 227.84 um
array origin           (50.016, 24.044) um
cells at synthesis     2,726 um^2
macros                 59,091.6 um^2 (4 partitions, 4 FIFO SRAMs)
utilization            72.8 % of the core
bumps                  35, 18 VDD and 17 VSS
=====================  ==========================================

2. Drop at placement
====================

The placed top has no power of its own yet. Its 33,145 instances took the
figures of release 1.1's routed top: 7,185 by name and cell, 25,921 by the
mean of their cell, and 39 of a cell that the table lacks took none. That
gives 156.4 mW against the 160.1 mW of the routed top, an estimate that
rests on the specified SRAM power. The check at 1.25 times that power read
as below with the planned bump offset (seven columns at x = 25 + 50i, five
rows from y = 15 um).

===============  ========  ========  =========  ==========
Level and rail   Drop      At 1x     Limit      Worst at
===============  ========  ========  =========  ==========
top VDD          1.878 %   1.503 %   2.25 %     ``u_carrier2`` pins
top VSS          1.863 %   1.491 %   2.25 %     ``u_carrier1`` pins
combined VDD     2.534 %   2.027 %   3.00 %
combined VSS     2.432 %   1.946 %   3.00 %
===============  ========  ========  =========  ==========

.. code-block:: text

   PASS drop/bfx_top/VDD 1.878 % at 1.25x (at most 2.25), 11.83 mV at u_carrier2 (277.20, 171.58), worst of its pins
   PASS drop/bfx_top/VSS 1.863 % at 1.25x (at most 2.25), 11.74 mV at u_carrier1 (122.40, 71.59), worst of its pins
   PASS bfx_top/bumps 35 of 35 bumps of the 50 um checkerboard are fed (VDD 18, VSS 17)

The planned offset holds the top's share of 1.8 % at 1x with 0.3 points to
spare, so the alternative of eight columns at 12.5 um margins was not
solved. The maps follow, VDD first.

.. image:: 13_ir_bfx_top_compact_VDD.png
   :width: 600

.. image:: 13_ir_bfx_top_compact_VSS.png
   :width: 600

3. Timing and routes at placement
=================================

The placed top met timing at SS with ideal clocks. The groups of the
floorplan's own interfaces are listed below.

=====================================  ===========  ===========
Path group                             Setup slack  Endpoints
=====================================  ===========  ===========
``clk``, worst path                    +54.8 ps
FIFO read                              +214.0 ps    1,032
FIFO to partition                      +261.8 ps    1,040
partition outputs to egress registers  +145.8 ps    1,184
egress ports                           +165.1 ps    608
ingress ports                          +160.4 ps    536
=====================================  ===========  ===========

Global routing overflowed by 12 tracks on 10 gcell edges, all between
x = 348.8 and 356 um and y = 17 and 26 um, where the south strip meets the
east strip below carrier 3. The rotation and delay-table logic is placed in
that corner, and carrier 1's egress turns there from the south strip into
the east strip.

.. code-block:: text

   [INFO GRT-9038] Overflow: 12 tracks on 10 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (353.4, 23.9) (355.7, 26.2) um: 103% of what detailed routing can fill

4. Attempts
===========

Two ways to relieve the corner were tried, and neither was kept.

- Routability-driven placement (``-routability_driven`` on the
  placement stage) gave the same placement, cell for cell, and the same
  overflow, so the setting was removed.
- A target density of 0.45 instead of 0.55, in a build of its own, took
  the overflow to 6 tracks at placement and to 7 at the routing stage,
  against 20 with 0.55. But the egress port registers then stood further
  from their pins, and the worst setup slack of the routed top fell from
  +63.1 to +2.3 ps (``g_egress[4].u_egress.u_port.skid_valid``), so the
  density stayed at 0.55.

With 0.55 the routing stage's global route ended with 20 tracks of
overflow on 17 gcell edges, in the same corner and at the foot of the
vertical channel, and detailed routing cleared them with no marker (run
14). That overflow is left standing, as a weakness of the compact
outline's southeast corner.
