..
   ==========================================================================
   12_release_1_1.rst : release 1.1 from one clean make signoff
   ==========================================================================

==================================================
Run 12: release 1.1 signed off from a clean build
==================================================

1. Run
======

``make signoff`` was run from a clean checkout of commit 715616e with an
empty build folder, followed by ``make handoff`` and ``make handoff-eco``
in the same checkout. It built both levels of release 1.0 from RTL to GDS,
signed off the partition under the release 1.1 output FIFO budget and the
release top, ran the own checks of both levels, then applied the ECO's
patches, laid ECO 1 out on the release's routed top, signed it off as
``bfx_top_eco`` and ran the own checks of the ECO layout. Every step
passed, 9 of 9, in 56 minutes on 15 cores, with the last own checks of
the first clean run (section 2) beside it for its first ten minutes.

==========================  ========  ===========================================
Step                        Time (s)  Outcome
==========================  ========  ===========================================
layout                      163       both levels to GDS, pictures
level-bfx_carrier           573       SIGNOFF PASS, 29 checks
level-bfx_top               771       SIGNOFF PASS, 30 checks
own                         370       every own check of release 1.0
own-cases                   240       every bad case refused
eco                         46        ECO layout, picture, frozen table
level-bfx_top_eco           780       SIGNOFF PASS, 31 checks, record included
eco-own                     396       every own check of the ECO layout
eco-own-cases               6         every bad case refused
==========================  ========  ===========================================

The final DEF, netlist and SPEF of both levels of release 1.0 equal those
of run 09 to the byte, and the ECO's final DEF, netlist and SPEF equal
those of run 11. ``make handoff`` then took 201 s and wrote the 34 files
of release 1.0, and ``make handoff-eco`` took 157 s and wrote the 34 files
of release 1.1 (352 MB), every one in its manifest, with the ECO top's
timing model within 0.8 ps of flat timing at SS and FF.

2. First clean run
==================

A first clean run, of commit 8f9e4c5, passed the first six steps and
then failed the ECO's sign-off on two checks:

.. code-block:: text

   ERROR size         0 of 1 items passed
         error run: files.synth: there is no file build/bfx_top_eco/synth.v
   ERROR equiv        0 of 1 items passed
         error run: files.synth: there is no file build/bfx_top_eco/synth.v

The ECO layout needs only the synthesis of the two changed units, and the
working build of run 11 held the patched top's synthesis from an earlier
target, so nothing had asked for it. The ECO step and the ECO's sign-off
now make it first (commit 715616e). The run was stopped there and
repeated from a clean checkout as above. Its own checks of the ECO layout,
which the first run still reached, passed 7 of 7.

3. Not checked
==============

As in runs 09 to 11, the DRC deck ran on a sample of 200 of the top's
1,000 windows and 36 of the partition's 150.
