..
   ==========================================================================
   25_clock_eco.rst : run 25, clock ECO of the compact top, own checks again
   ==========================================================================

==================================================================
Run 25: clock ECO of the compact top, and the own checks once more
==================================================================

Run 25 moved two clock buffers on release 2.0's routed top, signed the
compact top off again, and ran the project's own timing checks of every
release on new parasitics, in the working build on this machine: the
layouts and sign-off runs from the files of commit 93f7a1e, the own checks
from those of commit a3d16d1, which only lets the ECO top's extraction read
the partition's LEF. The partition ``bfx_carrier`` and every other level
were rebuilt from the same files and are unchanged.

1. Cause
========

On the routed compact top of run 14, two clock pins were over the
constraints' clock-path slew limit of 66 ps (``set_max_transition
-clock_path``), in the func, shift and mbist modes alike:

====================================  =======  =======  =======
Pin                                   SS       TT       FF
====================================  =======  =======  =======
``clock_trunk_buffer_4/A``            72.5 ps  68.9 ps  68.1 ps
``clkbuf_2_0_0_clock_registers/A``    68.0 ps  63.5 ps  62.1 ps
====================================  =======  =======  =======

The figures are OpenSTA's on the sign-off command's own extraction and
libraries. Each pin ends a single long wire: 127 um from the third trunk
repeater, which legalization had left at (198.8, 20.2) um in the south
strip, up the vertical channel to the fourth at (199.7, 146.6) um, and
141 um along the horizontal channel from ``clkbuf_1_0_0_clock_registers``
beside the cross to its load at (68.6, 119.1) um. The sign-off extraction
keeps such a wire as one resistor (1,578 ohm on the trunk) between two
halves of its capacitance.

Two things hid them. The sign-off command's electrical check passed all
nine slew items: it reports the worst pin against Liberty's limits and
shows no clock-path limit. The project's own clock-path slew check read
the router's parasitics, which split the same wire into 36 pieces, so the
trunk pin read under 60.1 ps there; and it ran at SS and FF only.

2. Change
=========

The new stage ``clock_eco`` reads the routed database, moves the two
drivers along their wires and legalizes them with every other cell
locked, then clears and routes again the four nets on them
(``clock_trunk_2``, ``clock_trunk_3``, ``clknet_0_clock_registers`` and
``clknet_1_0_0_clock_registers``). The targets are in
``flow/bfx_top_compact.clock_eco.cfg.tcl``.

====================================  ==================  ==================
Buffer                                Before (run 14)     After (run 25)
====================================  ==================  ==================
``clock_trunk_buffer_3``              (198.77, 20.25)     (198.61, 54.81)
``clkbuf_1_0_0_clock_registers``      (197.26, 131.76)    (156.87, 120.69)
====================================  ==================  ==================

No other cell moved, and the router ended with no marker. Every wire of
the two paths is now 93 um or shorter. The stage took 22 s.

.. image:: 25_clock_eco.png
   :width: 600

The south-west of the core (x from 40 to 240 um, y from 0 to 160 um): the
trunk's two rerouted nets up the vertical channel and the register tree's
two along the horizontal channel, each highlighted with its buffer. The
picture of ``make build/bfx_top_compact/clock_eco.png`` is reduced to
1,000 px and 64 colours here.

On the sign-off extraction the trunk pin now reads 47.2, 43.4 and 42.1 ps
at SS, TT and FF, and the branch pin 39.2, 35.3 and 34.1 ps. The trunk
delays every sink of ``clk`` alike by about 2 ps at SS. The west half of
the register tree keeps its arrival, and the east half comes 6 ps later,
because ``clkbuf_1_1_0_clock_registers`` now shares a longer wire from
``clkbuf_0_clock_registers``; its load ``clkbuf_2_1_0_clock_registers/A``
is the worst clock pin of the top, at 63.8 ps at SS (63.5 ps before).

.. image:: 25_bfx_top_compact_final.png
   :width: 600

3. Sign-off
===========

The partition ``bfx_carrier``, rebuilt from the same files, ended SIGNOFF
PASS with run 09's figures. The compact top's run with ``--record``
ended:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 183 s
   PASS  electrical   19 of 19 items passed, 181 s
   SIGNOFF PASS bfx_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` on the same layout then passed with the record
of its figures and nothing open:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bfx_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other level, rebuilt from the same files with unchanged layouts,
ended SIGNOFF PASS with its record check passing: ``bfx_top`` (30
checks), ``bfx_top_eco`` (31), ``bfx_carrier_spare`` (29), ``bfx_top_spare``
(30) and ``bfx_top_r23`` (30). Release 2.2's ``bfx_top_eco2``, whose
steps left ``make signoff`` with release 2.3, was built by hand for its
own timing checks and not signed off again.

=========================================  ======================  ======================
Figure (sign-off unless marked own)        Run 14                  Run 25
=========================================  ======================  ======================
setup at SS, every mode                    +32.8 ps                +30.9 ps
hold at FF, every mode                     +13.4 ps (shift)        +16.9 ps
hold at SS, shift                          +9.7 ps                 +15.1 ps
clock slew at TT, register pins            44.9 ps                 44.9 ps
top ``clk`` port skew at SS                10.1 ps                 14.8 ps
top drop at peak, VDD and VSS              1.60%, 1.57%            1.60%, 1.57%
peak-run power                             160.0 mW                160.0 mW
wire length                                415,446 um              415,443 um
clock-path slew, worst pin (own)           63.5 ps at SS           63.8 ps at SS, 59.5 at
                                                                   TT, 58.0 at FF
clock insertion and spread (own, SS)       541.1 ps, 53.3 ps       553.1 ps, 51.1 ps
flat setup and hold (own)                  +12.1 ps, +8.4 ps       +19.6 ps (SS), +14.1 ps
                                                                   (FF)
=========================================  ======================  ======================

Run 14's own figures were read on the router's parasitics and run 25's
on OpenROAD's, as section 4 gives; the sign-off figures are both on the
sign-off command's extraction. The worst setup path at SS still runs from
``scan_in[10]`` into carrier 2. The worst hold in shift mode at SS is
still the scan link from ``u_reg_engine.rot_max[5]`` into
``u_reg_front.reg_rdata[6]/SI``, now with 15.1 ps.

4. Own checks on new parasitics
===============================

The own timing checks (flat timing of both levels in func, shift, mbist
and capture, the clock tree, and the clock-path slew at every tree pin)
now read OpenROAD's extraction of each level's final DEF, with the kit's
rules and, for every cut layer, the platform's via resistance; on the
compact top before the ECO that SPEF equals the sign-off command's below
the header. They run at SS, TT and FF. Every level was read again:

=============  ==================  ==================  ===================  ==================
Release        Flat setup, SS      Flat hold, SS       Insertion and        Clock-path slew,
               (before)            shift, and FF       spread, SS           worst pin, SS, TT,
                                   (before)            (before)             FF (before, SS)
=============  ==================  ==================  ===================  ==================
1.0            +14.2 (+11.7)       +39.2, +14.1        501.8, 39.4          125.5, 118.8,
                                   (+45.1, +15.1)      (490.3, 45.1)        115.7 (114.3)
1.1            +14.6 (+11.7)       +39.2, +10.5        501.8, 39.4          125.7, 119.0,
                                   (+45.1, +12.8)      (490.3, 45.1)        115.9 (114.3)
2.0            +19.6 (+12.1)       +15.3, +14.1        553.1, 51.1          63.8, 59.5, 58.0
                                   (+2.9, +8.4)        (541.1, 53.3)        (63.5)
2.1, 2.2       +25.2 (+18.9)       +26.7, +11.1        530.6, 69.3          63.2, 57.2, 54.2
                                   (+25.9, +12.0)      (523.2, 70.0)        (62.2)
2.3            +25.2 (+18.9)       +27.4, +11.1        550.9, 60.7          63.2, 57.2, 54.2
                                   (+26.3, +12.0)      (539.7, 58.6)        (62.2)
=============  ==================  ==================  ===================  ==================

Figures are in ps. The figures in brackets are those of the run that
signed each release off (runs 09, 11, 14, 17, 21 and 23), on the router's
parasitics; release 2.0's are run 14's, before the clock ECO. No
clock-path limit binds releases 1.0 and 1.1. The flat setup at TT is
+184.6 ps or more and the flat hold at TT +16.7 ps or more at every
level. At FF the worst flat hold lies inside the partitions, but for
release 1.1, whose worst is a top path from the register port in shift
and capture.

The new bad case ``compact-clock-eco-case`` hands the slew check the
routed compact top from before the ECO (``route.def`` with the final
netlist, which the ECO does not change). It was refused:

.. code-block:: text

   FAIL clock_slew       ss func: 2 pins over the -clock_path limit, worst 72.5 ps against 66 ps at clock_trunk_buffer_4/A
        68.0  66     clk              clkbuf_2_0_0_clock_registers/A

The case with one partition copy's clock held back by 700 ps now looks for
the failing setup row of that copy's outputs in the boundary table
(-210.6 ps at FF, 167 endpoints): on the new parasitics the reference of
the port budgets moved, and the worst boundary path of that run became a
scan input of ``u_carrier2`` at -436.6 ps.

The own steps of ``make signoff`` then ran in the working build after the
sign-off runs: those of releases 1.0, 1.1, 2.0, 2.1 and 2.3 with their
bad cases, 12 steps, and all 12 passed. The compact top's IR drop at 1.25 times peak is
2.54% and 2.43%, as in run 14. Release 2.2's own timing checks passed 13
of 13 on its layout, built again by hand. ``make handoff-compact`` wrote
34 files in 2.5 minutes, every one in its manifest, and the top's timing
model lay within 1.2 ps of flat timing at SS and 0.8 ps at FF, both on
the router's parasitics that the hand-off carries. The other releases'
hand-offs were not written again.

5. Not run
==========

- No whole ``make signoff`` from a clean checkout has run since the
  change. ``make compact`` in a clean clone of commit a3d16d1 rebuilt this
  layout to the byte (10.9 minutes, beside ``make ci`` of the same clone,
  which passed 11 of 11 steps in 12.6 minutes).
- The compact top's global-route overflow was not measured again: the ECO
  routes four nets incrementally, and the router ended with no marker.
- Release 2.2's ``bfx_top_eco2`` was not signed off again, and only its
  own timing checks ran.
- The partition's timing views and the hand-off SPEF are still the
  router's extraction.
