..
   ==========================================================================
   02_first_placement.rst : both levels placed at 1.0 GHz, first pass
   ==========================================================================

=======================
Run 02: first placement
=======================

1. Run
======

Both levels were taken through synthesis, floorplan, power grid, scan swap,
first global placement, scan stitching and placement with repair at the SS
corner, with the flow constraints (5% OCV, 30 ps setup uncertainty, ideal
clocks), at commit b47e216 with a weight width of 14. The placed netlists
were proved equivalent to the RTL with scan held off, and the floorplan and
scan check passed at both levels.

.. image:: 02_bfx_carrier_place.png
   :width: 600

2. Figures
==========

The figures at placement are listed below.

========================  ===============  ====================
Figure                    bfx_carrier      bfx_top
========================  ===============  ====================
synthesized cells         21,064           17,520
placed cells, no taps     22,706           25,797
WNS / TNS on clk          +17.6 ps / 0     -377.5 ps / -82.9 ns
failing endpoints         0                653
SLVT share                14.4%            11.3%
utilization               54.0% at start   64% of the core
scan chains               4 x 1,388        4 x 1,217 to 1,218
========================  ===============  ====================

The partition's worst path runs from the phasor register of stage 4 to the
interpolated weight of stage 5 of lane 1, 20 levels:

.. code-block:: text

   Startpoint: u_lane1.stage4_phasor_im[1]$_DFF_P_
   Endpoint:   u_lane1.stage5_lower_im[17]$_DFF_P_
     909.6   data arrival time
     927.2   data required time
      17.6   slack (MET)

3. Diagnosis of the top
=======================

Every failing path at the top started at an ingress input (``ing{c}_sos``
or ``ing{c}_valid``), which arrives 400 ps into the cycle, and ran 28 to 30
levels into the rotation capture (421 endpoints), the slope registers (152)
and the held ingress data. The accept decision of a beat was formed from
the port in the same cycle as every enable that it drives, so no placement
can fix it. The fix is an input register at each ingress port (run 03).

4. Not checked
==============

Hold, clock trees, routing, IR drop and the sign-off command's timing were
not run at this stage.
