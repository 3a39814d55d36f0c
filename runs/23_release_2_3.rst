..
   ==========================================================================
   23_release_2_3.rst : release 2.3, the top laid out again with two repairs
   ==========================================================================

==========================================================
Run 23: release 2.3's top laid out again and signed off
==========================================================

1. Run
======

The machine was new, so both levels were built again from the committed
files. The partition ``bfx_carrier_spare`` was rebuilt from release 1.1's
netlist with release 2.1's settings and signed off again: SIGNOFF PASS
with 29 checks, setup +17.0 ps and hold +16.6 ps, as in run 17. The top
``bfx_top_r23`` was synthesized from release 2.3's patched RTL (commit
c1541e5's patches) and laid out with release 2.1's top settings (commit
381548c) in about five minutes, from synthesis to GDS, with 8 threads.

.. image:: 23_bfx_top_r23_final.png
   :width: 600

The routed top, 375 by 230 um, as ``make r23-pictures`` draws it, reduced
to 1,000 px and 64 colours. The spare islands stand where release 2.1
fixed them (``23_bfx_top_r23_spares.png``).

============================  ===============  ===============================================
Stage                         Figure           Value
============================  ===============  ===============================================
synthesis                     cells            19,003 (release 2.2: 18,818)
placement review              placed slack     +81.6 ps (carrier to egress), FIFO read
                                               +263.3 ps
placement review              overflow         6 tracks (release 2.1: 16)
routing stage, global route   overflow         10 tracks (release 2.1: 10)
final stage                   setup, hold      +49.1 ps (SS), +14.4 ps
============================  ===============  ===============================================

The placement review's static drop was not run in the working build,
because its power table comes from release 1.1's own IR run, which this
machine had not built. ``make signoff`` ran it in order in run 24: 2.54%
(VDD) and 2.43% (VSS) at 1.25 times the estimated placed power, against 3%.

2. Sign-off
===========

The first sign-off run, without the partition's own run on this machine,
failed only ``levels``, and the level run failed only ``record``, which
has no row before a ``--record`` run. ``signoff run --record`` then ended
SIGNOFF PASS with 29 checks and wrote the figures, and ``signoff run
--release`` passed with 30 checks, record included, and nothing open:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  slack        63 of 63 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       20 of 20 items passed
   figures: ... synth_cells=19003 die_area_um2=86250 power_mw=161.49 setup_slack_ns=0.04829 hold_slack_ns=0.014895
   SIGNOFF PASS bfx_top_r23: 30 passed; not applicable: frozen, antenna, rebuilt, faults

After the start-hold cases gained the writes inside a held start and the
run on carrier 0 (commit 173c544), the function checks (lock, design,
bench, coverage, mutants) ran again on the new bench and passed with the
same figures: 98.3% of lines and 95.2% of branches, 93.3% and 100% of
mutants caught. The two surviving mutants are those of release 1.1, argued equivalent in
the record of run 07: the rotation captured at slope pair 1 as well, and
bit 2 of a lane's ``shadow_start_q`` inverted.

3. Own checks
=============

Every own check of release 2.1 passed on the new top, on release 2.1's
partition, and so did the checks of the repairs; every bad case was
refused.

================================  ================================================================
Check                             Result
================================  ================================================================
flat timing, both levels          SS setup +18.9 ps, SS hold +30.1 ps (func) and +26.3 ps (shift),
                                  FF hold +12.0 ps; clk insertion 539.7 ps, spread 58.6 ps;
                                  clock-path slew 62.2 ps at most; SLVT 9.90% of the design
IR drop at 1.25 times peak        2.56% (VDD) and 2.45% (VSS) at the partitions' pins, against 3%;
                                  the partition's own 0.66% and 0.57%; a cut strap refused
netlist runs                      20 chains flushed (5,592 shift cycles), 14 control outputs and
                                  ``tdo`` held in reset for 494 cycles, BIST of the 20 SRAMs clean
floorplan, gates, bumps           21, 4 and 875 feed points, all passed
equivalence                       placed netlist equivalent to release 2.3's RTL; release 2.1's
                                  final netlist refused (not equivalent)
spare check                       8 of 8; worst spare distance 24.0 um against 25 um
start-hold cases                  4 of 4 pass on release 2.3, case A on carriers 0 and 2 with
                                  delays and ``ROT_MAX`` written inside C's hold; each refused on
                                  release 2.2's RTL (B's word with A's n, 2 of 4 words on carrier
                                  3, 16 of 16 tone-0 samples wrong at 256 and 257 tones)
start probe                       12 of 12 runs, 3,184 sends, 0 violations; 19 violations on
                                  release 2.2's RTL in ``sos_errors``
crossing bench                    8,800 swept combinations and 2,000 random trials pass; release
                                  2.2 fails 1,070 combinations (``ROT_MAX`` reads 20); first write
                                  after both resets at most 3 cycles after ``reg_rst_n`` ends
proofs                            hold's end proved by k-induction, a flag ending at the take
                                  refused at step 4; wait bound proved, release 2.1's term refused
================================  ================================================================

4. Before and after
===================

The table below compares release 2.2's top (run 21) with release 2.3's.

==========================================  ======================  ======================
Figure                                      Release 2.2             Release 2.3
==========================================  ======================  ======================
setup slack SS, hold slack, top             +58.1 ps, +16.4 ps      +48.3 ps, +14.9 ps
flat setup SS, flat hold SS shift and FF    +18.9, +25.9, +12.0 ps  +18.9, +26.3, +12.0 ps
clk insertion and spread (SS)               523.2 ps, 70.0 ps       539.7 ps, 58.6 ps
clock-path slew at SS, worst pin            62.2 ps                 62.2 ps
top clk port skew (SS), clock slew (TT)     21.7 ps, 33.2 ps        14.3 ps, 33.6 ps
wire length, vias                           436,025 um, 361,866     434,832 um, 354,599
peak-run power                              161.48 mW               161.49 mW
IR drop at peak, top                        1.62%, 1.58%            1.61%, 1.58%
IR drop at 1.25 times peak, both levels     2.56%, 2.45%            2.56%, 2.45%
SLVT share, whole design                    9.71%                   9.90%
==========================================  ======================  ======================

Not checked: capture patterns on the new netlist; which of the die's 874
windows the sign-off DRC's 175 cover.
