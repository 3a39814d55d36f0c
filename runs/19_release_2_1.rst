..
   ==========================================================================
   19_release_2_1.rst : releases 1.0 to 2.1 from one clean make signoff
   ==========================================================================

=====================================================
Run 19: four releases signed off from a clean build
=====================================================

1. Run
======

``make signoff`` was run from a clean checkout of commit 4fa8a7b with an
empty build folder and an empty home folder. It built and signed off
releases 1.0, 1.1 and 2.0 as in run 15, and then laid out both levels of
release 2.1 with their spare islands, reviewed them at placement, signed
off ``bfx_carrier_spare`` and ``bfx_top_spare`` and ran release 2.0's own
checks, the partition's own slew check and the spare check on them, with
their bad cases. Every step passed, 18 of 18, in 163 minutes on 15 cores.
A clean ``make ci`` ran beside its first step for 11 minutes.

==========================  ========  ===========================================
Step                        Time (s)  Outcome
==========================  ========  ===========================================
layout                      498       both levels of release 1.0 to GDS, pictures
level-bfx_carrier           797       SIGNOFF PASS, 28 checks, record included
level-bfx_top               988       SIGNOFF PASS, 29 checks, record included
own                         478       every own check of release 1.0
own-cases                   334       every bad case refused
eco                         71        ECO layout, picture, frozen table
level-bfx_top_eco           978       SIGNOFF PASS, 30 checks, record included
eco-own                     514       every own check of the ECO layout
eco-own-cases               9         every bad case refused
compact                     283       compact top to GDS, pictures, placement
                                      review
level-bfx_top_compact       917       SIGNOFF PASS, 29 checks, record included
compact-own                 404       every own check of the compact layout
compact-own-cases           272       every bad case refused
spare                       377       both levels of release 2.1 to GDS, spare
                                      pictures, placement review with IR
level-bfx_carrier_spare     923       SIGNOFF PASS, 28 checks, record included
level-bfx_top_spare         1,057     SIGNOFF PASS, 29 checks, record included
spare-own                   556       every own check of release 2.1, the
                                      partition's own slew and the spare check
spare-own-cases             319       every bad case refused, the removed
                                      island and the cut tie among them
==========================  ========  ===========================================

The checkout stood in a folder without the lock folder beside it, so the
sign-off command's lock check had nothing to compare there (not
applicable at every level); it passes in the working checkout.

2. Rebuilt to the byte
======================

The final DEF, netlist and SPEF of both levels of release 1.0 equal those
of run 15, which equalled runs 09 and 12, those of the ECO top equal runs
11 and 15, and those of the compact top equal runs 14 and 15. Those of both levels of release
2.1 equal the layout that run 17 signed off, and the routed pictures with
the islands marked came out equal to run 17's to the byte.

The placement review of release 2.1 gave run 17's figures again. Its
overflow line printed the router's last iteration, which for the
partition read 11 tracks where the final congestion report reads 0.
Commit 99edce8 makes it print the final report's total, and the review was
run again under it in the same checkout:

.. code-block:: text

   registers             16.1     11108  u_lane0.stage6_combined_re[10]$_DFF_P_/QN    u_lane0.stage7_upper_re[23]$_DFF_P_/D
   global-route overflow, final congestion report: 0 tracks
   ingress_ports        188.1       536  ing1_valid                                   u_ingress1.ready_q$_SDFF_PP0_/D
   global-route overflow, final congestion report: 16 tracks
   PASS combined/VDD 2.535 % at 1.25x (at most 3.00): 11.84 mV at the pins of u_carrier2 and 4.13 mV inside bfx_carrier
   PASS combined/VSS 2.432 % at 1.25x (at most 3.00): 11.74 mV at the pins of u_carrier1 and 3.58 mV inside bfx_carrier

The sign-off runs and own checks of release 2.1 read run 17's figures:

.. code-block:: text

   SIGNOFF PASS bfx_carrier_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bfx_top_spare: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS flat_setup       ss func: WNS 18.9 ps, TNS 0.0 ps, 0 failing endpoints, worst across the boundary 82.1 ps (u_carrier0 in)
   PASS flat_hold        ss shift: WNS 25.9 ps, TNS 0.0 ps, 0 failing endpoints, worst across the boundary 134.9 ps (u_carrier2 in)
   PASS flat_hold        ff func: WNS 12.0 ps, TNS 0.0 ps, 0 failing endpoints, worst across the boundary 58.1 ps (u_carrier2 out)
   PASS clock_insertion  ss: 523.2 ps latest, limit 595 ps (budget 510 ps)
   PASS clock_skew       ss: 70.0 ps global spread, limit 100 ps (budget 60 ps)
   PASS clock_slew       ss func: 0 pins over the -clock_path limit

After the pull of commit 99edce8, ``make handoff-spare`` took 184 s in the
same checkout and wrote the 36 files of release 2.1 (356 MB) with both
spare maps, every one in its manifest, and the top's timing model lay
within 0.8 ps of flat timing at SS and FF.

3. Not checked
==============

As in runs 09 to 17, the DRC deck ran on a sample of each level's
windows. ``signoff run --release`` was not run again on release 2.1: run 17
ran it on the layout that this build reproduced to the byte.
