..
   ==========================================================================
   22_release_2_2.rst : releases 1.0 to 2.2 from one clean make signoff
   ==========================================================================

=====================================================
Run 22: five releases signed off from a clean build
=====================================================

1. Run
======

``make signoff`` was run from a clean checkout of commit 5acea37 with an
empty build folder and an empty home folder. It built and signed off
releases 1.0 to 2.1 as in run 19, and then applied ECO 2 to release 2.1's
routed top, signed off ``bfx_top_eco2`` and ran release 2.1's own checks
and those of the fix on it, with their bad cases. Every step passed,
22 of 22, in 210 minutes on 15 cores. Two clean ``make ci`` runs went
beside it for 14 minutes each.

==========================  ========  ===========================================
Step                        Time (s)  Outcome
==========================  ========  ===========================================
layout                      618       both levels of release 1.0 to GDS, pictures
level-bfx_carrier           877       SIGNOFF PASS, 28 checks, record included
level-bfx_top               1,008     SIGNOFF PASS, 29 checks, record included
own                         560       every own check of release 1.0
own-cases                   573       every bad case refused
eco                         270       ECO layout, picture, frozen table
level-bfx_top_eco           1,099     SIGNOFF PASS, 30 checks, record included
eco-own                     519       every own check of the ECO layout
eco-own-cases               8         every bad case refused
compact                     275       compact top to GDS, pictures, placement
                                      review
level-bfx_top_compact       930       SIGNOFF PASS, 29 checks, record included
compact-own                 401       every own check of the compact layout
compact-own-cases           309       every bad case refused
spare                       380       both levels of release 2.1 to GDS, spare
                                      pictures, placement review with IR
level-bfx_carrier_spare     917       SIGNOFF PASS, 28 checks, record included
level-bfx_top_spare         902       SIGNOFF PASS, 29 checks, record included
spare-own                   508       every own check of release 2.1
spare-own-cases             306       every bad case refused
eco2                        72        ECO 2 from the change list to GDS, picture
level-bfx_top_eco2          886       SIGNOFF PASS, 30 checks, record included
eco2-own                    943       every own check of release 2.2
eco2-own-cases              262       every bad case refused
==========================  ========  ===========================================

The checkout stood in a folder without the lock folder beside it, so the
sign-off command's lock check had nothing to compare there (not
applicable at every level); it passes in the working checkout.

2. Rebuilt to the byte
======================

The final DEF, netlist and SPEF of releases 1.0, 1.1 and 2.0 equal those
of run 15, those of both levels of release 2.1 equal run 17's, and the
final DEF, netlist, SPEF and GDS of release 2.2's top equal the working
build that run 21 signed off. The sign-off of release 2.2 read run 21's
figures:

.. code-block:: text

   SIGNOFF PASS bfx_top_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   figures: ... power_mw=161.48 period_ns=1 setup_slack_ns=0.058112 hold_slack_ns=0.016391 ...

The own checks of release 2.2 read run 21's figures:

.. code-block:: text

   PASS flat_hold        ff func: WNS 12.0 ps, TNS 0.0 ps, 0 failing endpoints, worst across the boundary 58.1 ps (u_carrier2 out)
   PASS combined/VDD 2.560 % at 1.25x (at most 3.00): 12.00 mV at the pins of u_carrier2 and 4.13 mV inside bfx_carrier_spare
   PASS combined/VSS 2.446 % at 1.25x (at most 3.00): 11.84 mV at the pins of u_carrier1 and 3.57 mV inside bfx_carrier_spare
   PASS no layer outside M2,M3,M4,M5,V1,V2,V3,V4 differs
   FIGURE table_wait_max 7
   delay: 767 checks, 0 failed, 32 read-backs, 0 beyond 22 reg_clk cycles, 5 s
   PASS sos_errors: 1010292 samples equal (1009984 egress, 308 rotation), runs of 148743 and 197618 cycles, ...

After the pull of commit ffa17ff, the proof of the wait bound passed in
the same checkout and refused release 2.1's term, and ``make
handoff-eco2`` took 179 s and wrote the 38 files of release 2.2 (356 MB),
every one in its manifest, with the top's timing model within 0.8 ps of
flat timing at SS and FF.

3. Not checked
==============

The proof of the wait bound was added in commit 7e86fff, after this run's
commit, so ``make signoff`` did not run it; it ran after the pull. As in
runs 09 to 21, the DRC deck ran on a sample of each level's windows.
``signoff run --release`` was not run again: run 21 ran it on the layout
that this build reproduced to the byte.
