..
   ==========================================================================
   21_eco2.rst : run 21, ECO 2 on release 2.1's top and its sign-off
   ==========================================================================

========================================
Run 21: ECO 2, the delay-table wait fix
========================================

Run 21 made release 2.2's metal-only change on release 2.1's routed top
(run 17's layout, which run 19 rebuilt to the byte) and signed it off, in
the working build of commit e3f3a72. Three layouts were tried before the
one that was signed off. Each took under a minute from the change list to
GDS.

1. Attempts
===========

The first change list took, in each carrier, the first ``next_pair == 0``
decode found and moved the busy register's highest buffer whose loads were
all in the write cone, and rerouted every changed net. Timed at the top
with the partition views, carrier 1 missed setup at SS by 15.5 ps: its
decode gate, an ``AND2x2`` with 12 loads, drove 110 um to
``load_slew17801``, with a slew of 181.5 ps, and that buffer added another
90 ps. The ``AND3x1`` decodes of carriers 0, 2 and 3 kept +12.2, +23.9 and
+48.5 ps on their own paths into the slope registers. The frozen check
also failed on V5, M6, V6 and M7, because ``_04790_``, the busy net of
carrier 0, had reached its moved pins over M6 and M7, and rerouting it on
M2 to M5 removed them.

The second change list follows the busy register's buffers to their logic
loads, so carrier 1 takes ``remap10490/B`` directly (85 um) and its buffer
is left open, and it takes the decode with the strongest driver for its
distance: the ``BUFx3`` copies of carriers 0 and 2. Every changed path then
kept +48.4 ps or more. The nets that only lose pins keep their wires and
lose only the via on each lost pin. The scratch router then ended with one
end-of-line spacing fault on M2 at ``remap10527/A2``, against the held net
``_08224_``: the M2 stub of ``net17260`` still lay over the pin's best
access point.

The third run removes, with each lost pin's via, the wires from it up to
the first junction, on M2 to M5 only. The router then ended with no fault,
and the frozen check passed. That layout was signed off.

2. Change
=========

No spare cell is used: every carrier's loads take the complement of the
busy register, which a ``next_pair == 0`` net has. The change list,
``build/bfx_top_eco2/reports/eco2_changes.tsv``, is given in the design
specification, section 14.3.

.. image:: 21_eco2_area.png
   :width: 600

The east end of the south strip (x from 235 to 375 um, y from 0 to 45 um):
the four decode nets that gained pins in green, the nets that lost them in
yellow, the cells whose pins moved in cyan and the islands ``south11`` and
``corner1`` in magenta, none of whose spares was used. The picture of
``make eco2-picture`` is reduced to 1,200 px and 64 colours here.

The changed nets are listed below, timed at the top with the partition
views before (release 2.1's layout) and after. The setup figure is the
worst at SS, the hold figure the worst at FF.

============  ======================  ============  ============  ============  ============
Net           Role                    Setup before  Setup after   Hold before   Hold after
============  ======================  ============  ============  ============  ============
``net18031``  decode, carrier 0       +91.1 ps      +57.8 ps      +64.6 ps      +74.0 ps
``_10679_``   decode, carrier 1       +134.2 ps     +59.8 ps      +104.1 ps     +120.7 ps
``net3652``   decode, carrier 2       +129.2 ps     +83.8 ps      +70.9 ps      +83.3 ps
``_08658_``   decode, carrier 3       +103.7 ps     +48.4 ps      +71.9 ps      +93.9 ps
``_04790_``   busy, carrier 0         +185.3 ps     +187.1 ps     +48.0 ps      +46.4 ps
``net17260``  busy, carrier 2         +178.4 ps     +270.2 ps     +26.9 ps      +24.0 ps
``net735``    busy, carrier 3         +217.9 ps     +239.9 ps     +25.6 ps      +24.5 ps
``net17259``  busy, carrier 1, gone   +200.1 ps     -             +128.2 ps     -
============  ======================  ============  ============  ============  ============

The decode nets lose setup slack on their paths into the slope registers,
which now share the decode with the longer write-cone branch. The worst
hold paths of the busy nets are scan links.

3. Before and after
===================

The table below compares the top of release 2.1 (run 17) with release
2.2's (run 21). Slack, power and IR drop at peak are the sign-off
command's; flat timing, the clock tree, the slew and the drop at 1.25
times peak are the own checks'.

==========================================  ======================  ======================
Figure                                      Release 2.1             Release 2.2
==========================================  ======================  ======================
spare cells used                            -                       0
nets rerouted (sign-off)                    -                       8
wire on M2, M3, M4, M5                      79,906, 89,543,         79,979, 89,559,
                                            102,305, 66,676 um      102,400, 66,691 um
wire on M6, M7                              60,163, 37,232 um       60,163, 37,232 um
vias                                        361,765                 361,866
wire of the 8 changed nets, M2 to M5        102.8 um                302.0 um
setup slack SS, hold slack, top             +58.1 ps, +16.4 ps      +58.1 ps, +16.4 ps
flat setup SS, flat hold SS shift and FF    +18.9, +25.9, +12.0 ps  +18.9, +25.9, +12.0 ps
clk insertion and spread (SS)               523.2 ps, 70.0 ps       523.2 ps, 70.0 ps
clock-path slew at SS, worst pin            62.2 ps                 62.2 ps
peak-run power                              161.48 mW               161.48 mW
IR drop at peak, top                        1.62%, 1.58%            1.62%, 1.58%
IR drop at 1.25 times peak, both levels     2.56%, 2.45%            2.56%, 2.45%
==========================================  ======================  ======================

The wire of the changed nets comes from ``reports/eco2_wires.txt``, which
also counts 2 vias from M5 up that stay as they were.

4. Sign-off and own checks
==========================

The sign-off command ended SIGNOFF PASS with 30 checks passed and
``signoff run --release`` passed with nothing open:

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        11 of 11 items passed
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8
   SIGNOFF PASS bfx_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check of release 2.1 passed on the new layout, and the checks of
the fix passed and refused their bad cases:

================================  ================================================================
Check                             Result
================================  ================================================================
equivalence, two steps            equivalent; release 2.1's netlist against the patched RTL refused
spare check                       8 of 8, no spare used; a used spare on its ties refused
GDS layers                        M2 to M5 and V1 to V4 differ (XOR 2.05, 0.68, 3.39 and 0.41 um2 on
                                  M2 to M5), M1 and the other 34 layers the same; a copy with one
                                  M6 shape moved refused
Q9 and Q10, RTL                   pass on release 2.2, table wait at most 7 cycles; refused on
                                  release 2.1 (read-back not returned within 22 ``reg_clk`` cycles)
Q9 and Q10, final netlists        767 checks, every read-back within 5 ``reg_clk`` cycles on release
                                  2.2; all 32 read-backs missed on release 2.1
traces of the 12 existing runs    equal to release 2.1's, 3.8 million samples; a changed sample
                                  refused
================================  ================================================================

After run 21 the bound was also proved: ``make eco2-wait-proof`` proves by
k-induction, on ``bfx_delay_slope`` with every input free, that the busy
term is never high in more than 7 cycles in a row, and ``make
eco2-wait-proof-case`` finds a counterexample in step 11 for release 2.1's
term, ``slope_valid``. Both ran in about a second.

Not checked: capture patterns on the new netlist; whether the
175 of 874 windows that the sign-off DRC drew cover the changed nets (the
scratch router checked them against every held shape and ended with no
fault); a clean ``make signoff`` of releases 1.0 to 2.2, which this run did
not make.
