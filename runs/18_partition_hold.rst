..
   ==========================================================================
   18_partition_hold.rst : a higher hold margin in the partition, rejected
   ==========================================================================

==================================================
Run 18: a higher hold margin in the partition
==================================================

1. Run
======

Release 2.1's flat hold at FF was +12.0 ps (run 17), under the aim of
release 1.1's +12.8 ps. Its worst paths lie inside the partitions, from
``u_lane1.slope_held[1]`` into ``u_lane1.g_sub[0].shadow_start_q[3]`` in
each copy, and read 4.6 ps worse flat than at the partition's own level
(+16.6 ps). Run 18 raised the partition's hold repair margin from 20 to
24 ps in its finish settings (commit 89149db), laid both levels of
release 2.1 out again by ``make spare`` in a clone of that commit, signed
off the partition with ``--record``, and ran the top's sign-off and the
own timing checks on the result. A second build of the partition from
its clock tree stage came out equal to the byte. No picture was kept: the
layout was rejected.

2. Figures
==========

==========================================  ========================  ========================
Figure                                      Run 17 (margin 20 ps)     Run 18 (margin 24 ps)
==========================================  ========================  ========================
partition sign-off                          SIGNOFF PASS              SIGNOFF PASS (lock not
                                                                      applicable in the clone)
partition setup, hold (sign-off)            +17.0 ps, +16.6 ps        +12.4 ps, +17.3 ps
partition cell area (sign-off)              4,529.2 um^2              4,647.7 um^2
top setup, hold (sign-off)                  +58.1 ps, +16.4 ps        +86.9 ps, +14.7 ps
flat setup, SS func                         +18.9 ps                  +17.0 ps
flat hold, FF func and mbist                +12.0 ps                  +16.2 ps
flat hold, FF shift and capture             +16.9 ps, +12.0 ps        +10.6 ps, +10.6 ps
clk insertion and spread, both levels, SS   523.2 ps, 70.0 ps         548.9 ps, 97.6 ps
worst clock-path slew, top, SS and FF       within 66 ps              85.9 ps, 78.6 ps (fail)
global-route overflow at routing, top       10 tracks                 11 tracks
==========================================  ========================  ========================

.. code-block:: text

   PASS flat_hold        ff func: WNS 16.2 ps, TNS 0.0 ps, 0 failing endpoints
   PASS flat_hold        ff shift: WNS 10.6 ps, TNS 0.0 ps, 0 failing endpoints
   PASS clock_skew       ss: 97.6 ps global spread, limit 100 ps (budget 60 ps)
   FAIL clock_slew       ss func: 1 pins over the -clock_path limit, worst 85.9 ps against 66 ps at clkbuf_4_2_0_clock_registers/A

3. Decision
===========

The partition reached what was asked of it: its own hold rose by 0.7 ps
at sign-off and the flat hold inside the partitions from +12.0 to
+16.4 ps, for 4.6 ps of its setup margin and 118.5 um^2 of cells. The top, laid out again on the
partition's new views, built another clock tree. One tree input of the
register clock read 85.9 ps of clock-path slew at SS against the limit of
66 ps, the spread across both levels rose to 97.6 ps of the 100 ps limit,
and the flat hold at FF in shift and capture fell to +10.6 ps on the port
path from ``ing1_sos`` into ``u_ingress1.ready_q``, below both run 17's
worst and the aim. The layout was rejected and commit 4fa8a7b puts the
margin back at 20 ps, so release 2.1 keeps run 17's layout.

4. Not run
==========

- The top's first sign-off ran beside the partition's and failed its
  ``levels`` check, since no run of the partition had judged its GDS yet;
  its power figure left the partitions out. A second top run and the
  partition's ``--release`` run were stopped when the own checks failed.
- IR drop, scan, reset, MBIST, equivalence and the spare check were not
  run on this layout.
- The top's clock tree was not repaired on this layout, for lack of time
  before the release's clean build.
