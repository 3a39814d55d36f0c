..
   ==========================================================================
   15_release_2_0.rst : releases 1.0, 1.1 and 2.0 from one clean make signoff
   ==========================================================================

====================================================
Run 15: three releases signed off from a clean build
====================================================

1. Run
======

``make signoff`` was run from a clean checkout of commit c96a9d8 with an
empty build folder, followed by ``make handoff-compact`` in the same
checkout. It built both levels of release 1.0, signed off the partition
and the release top and ran their own checks, laid out and signed off ECO
1 as ``bfx_top_eco`` with its own checks, and then laid out the compact top
of release 2.0 from the patched RTL, reviewed it at placement, signed it
off as ``bfx_top_compact`` and ran its own checks. Every step passed, 13
of 13, in 105 minutes on 15 cores, with a clean ``make ci`` running beside
it for the first 18 minutes.

==========================  ========  ===========================================
Step                        Time (s)  Outcome
==========================  ========  ===========================================
layout                      207       both levels of release 1.0 to GDS, pictures
level-bfx_carrier           858       SIGNOFF PASS, 28 checks
level-bfx_top               1,403     SIGNOFF PASS, 29 checks
own                         553       every own check of release 1.0
own-cases                   275       every bad case refused
eco                         60        ECO layout, picture, frozen table
level-bfx_top_eco           872       SIGNOFF PASS, 30 checks, record included
eco-own                     437       every own check of the ECO layout
eco-own-cases               8         every bad case refused
compact                     225       compact top to GDS, pictures, placement
                                      review
level-bfx_top_compact       770       SIGNOFF PASS, 29 checks, record included
compact-own                 369       every own check of the compact layout
compact-own-cases           265       every bad case refused, the compact
                                      outline case among them
==========================  ========  ===========================================

The checkout stood in a folder without the lock folder beside it, so the
sign-off command's lock check had nothing to compare there and each level
counts one check fewer than in runs 11 and 14. The lock check passes in
the working checkout.

The final DEF, netlist and SPEF of both levels of release 1.0 equal those
of runs 09 and 12 to the byte, those of the ECO top equal run 11's, and
those of the compact top equal run 14's. The placement review gave the
figures of run 13 again. ``make handoff-compact`` then took 181 s and wrote
the 34 files of release 2.0 (351 MB), every one in its manifest, with the
compact top's timing model within 0.9 ps of flat timing at SS and 0.8 ps
at FF. Commit 256104e, which followed, changes only how the placement
review fails on a drop over its limit; the review was run again under it
in the same checkout and passed 11 of 11.

2. Release run
==============

``signoff run --release`` passed on ``bfx_top_compact`` in the working
checkout, on the layout that run 15 rebuilt to the byte:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bfx_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3. Not checked
==============

As in runs 09 to 14, the DRC deck ran on a sample of the top's and the
partition's windows. The hand-off of releases 1.0 and 1.1 was made again
in the same checkout after the pull of commit 256104e: ``make handoff``
took 242 s and ``make handoff-eco`` 179 s, 34 files each, every one in its
manifest, with the top's timing model within 0.8 ps of flat timing.
