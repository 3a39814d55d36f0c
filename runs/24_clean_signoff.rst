..
   ==========================================================================
   24_clean_signoff.rst : one clean make signoff on the new machine
   ==========================================================================

==========================================================
Run 24: releases 1.0 to 2.3 from one clean make signoff
==========================================================

1. Run
======

``make signoff`` was started from a clean checkout of commit 7d0060e with
an empty build folder and an empty home folder, on a new machine, with the
26 steps that commit names. The checkout was pulled to commit cf6b31c
while release 1.0's top was signed off, so that release 2.3's level found
its recorded figures, and to commits 7fb6394 and 97ac0eb during release
1.1's steps; the later commits change release 2.3's bench and its checks,
the documents and CI, and nothing that an earlier step reads. ECO 2's four
steps, which left ``make signoff`` at commit b176994, were stopped by hand
as they began and count as failed. Every other step passed, 22 of 26, in
222.5 minutes on 15 cores, with three ``make ci`` runs and release 2.3's
sign-off runs of the working build beside it for the first two hours.

==========================  ========  ===========================================
Step                        Time (s)  Outcome
==========================  ========  ===========================================
layout                      597       both levels of release 1.0 to GDS, pictures
level-bfx_carrier           1,389     SIGNOFF PASS, 28 checks, record included
level-bfx_top               1,536     SIGNOFF PASS, 29 checks, record included
own                         849       every own check of release 1.0
own-cases                   508       every bad case refused
eco                         58        ECO layout, picture, frozen table
level-bfx_top_eco           883       SIGNOFF PASS, 30 checks, record included
eco-own                     792       every own check of the ECO layout
eco-own-cases               8         every bad case refused
compact                     220       compact top to GDS, pictures, placement
                                      review
level-bfx_top_compact       1,451     SIGNOFF PASS, 29 checks, record included
compact-own                 369       every own check of the compact layout
compact-own-cases           215       every bad case refused
spare                       245       both levels of release 2.1 to GDS, spare
                                      pictures, placement review with IR
level-bfx_carrier_spare     625       SIGNOFF PASS, 28 checks, record included
level-bfx_top_spare         718       SIGNOFF PASS, 29 checks, record included
spare-own                   388       every own check of release 2.1
spare-own-cases             235       every bad case refused
eco2                        2         stopped by hand (left make signoff)
level-bfx_top_eco2          5         stopped by hand
eco2-own                    203       stopped by hand
eco2-own-cases              7         stopped by hand
r23                         277       release 2.3's top to GDS, pictures,
                                      placement review with IR
level-bfx_top_r23           927       SIGNOFF PASS, 29 checks, record included
r23-own                     485       every own check of release 2.3, 14 of 14
r23-own-cases               360       every bad case refused, 8 groups of 8
==========================  ========  ===========================================

The checkout stood in a folder without the lock folder beside it, so the
sign-off command's lock check had nothing to compare (N/A), as in run 22.

2. Results
==========

Every level of releases 1.0, 1.1, 2.0, 2.1 and 2.3 ended SIGNOFF PASS with
its record check passing. The setup and hold slack of releases 1.0 to 2.1
equal the recorded figures of runs 15 and 17 to the last digit, and the
final DEF, netlist, SPEF and GDS of ``bfx_carrier_spare`` and the DEF,
netlist and SPEF of ``bfx_top_spare`` equal those of the working build of
run 23 to the byte. Release 2.3's synthesized netlist and its final DEF, netlist, SPEF and GDS
equal those of run 23 to the byte, and its placement review, which the
working build could not run, read 6 tracks of overflow and a static drop of
2.54% (VDD) and 2.43% (VSS) at 1.25 times the placed power, against 3%.

Not run: ECO 2's steps (stopped); they last ran in full in run 22.
