..
   ==========================================================================
   17_spare_signoff.rst : both levels of release 2.1 signed off
   ==========================================================================

==============================================
Run 17: release 2.1 signed off
==============================================

1. Run
======

Both levels of release 2.1 were laid out from release 1.1's netlists to
GDS by ``make spare`` on the layout files of commit 129d0ce, signed off by
the sign-off command, and held to every own check of release 2.0 and to
the spare check. The sign-off runs wrote the records of commits f52b62b
and e936295. Both pictures are drawn from the routed DEFs, with the islands
in red and the top's corner box in yellow.

.. image:: 17_bfx_carrier_spare_final.png
   :width: 600

.. image:: 17_bfx_top_spare_final.png
   :width: 700

======================  =========================================  =========================================
Level                   Sign-off                                   ``--release``
======================  =========================================  =========================================
``bfx_carrier_spare``   SIGNOFF PASS, 28 checks and the record     SIGNOFF PASS, 29 checks, nothing open
``bfx_top_spare``       SIGNOFF PASS, 29 checks and the record     SIGNOFF PASS, 30 checks, nothing open
======================  =========================================  =========================================

.. code-block:: text

   SIGNOFF PASS bfx_carrier_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bfx_top_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir           2 of 2 items passed
         drop/VDD: 0.52413 % (at most 0.6), 3.3 mV at hold7101 (83.133, 90.99)
         drop/VDD: 1.6157 % (at most 1.8), 10.2 mV at u_carrier2 (277.203, 171.577)

No sign-off check needed an entry for the spares: structure, equivalence
with the RTL, crossings, clocks and electrical rules passed with the ties
and open outputs as they stand.

2. Before and after
===================

The figures of release 2.1 are listed below beside those of release 2.0
(runs 14 and 15). Timing is at SS for setup and at SS and FF for hold,
with OCV and uncertainty. Flat figures are those of the project's own check
over both levels, capture mode included.

==========================================  ==========================  ==========================
Figure                                      Release 2.0 (run 14)        Release 2.1 (run 17)
==========================================  ==========================  ==========================
top die area, utilization at start          86,250 um^2, 72.8 %         86,250 um^2, 72.8 % (72.9 %
                                                                        with the spares)
partition die area, start utilization       13,368 um^2, 54.0 %         13,368 um^2, 54.0 % (54.4 %
                                                                        with the spares)
placed cells, top and partition             37,651 and 27,612           39,808 and 28,538
spare cells, top and partition              none                        820 and 408
setup slack, top and partition              +32.8 ps, +17.7 ps          +58.1 ps, +17.0 ps
hold slack, top and partition               +9.7 ps, +12.4 ps           +16.4 ps, +16.6 ps
flat setup, SS                              +12.1 ps                    +18.9 ps
flat hold, SS shift and capture             +2.9 ps                     +25.9 ps
flat hold, FF                               +8.4 ps                     +12.0 ps
clk insertion and spread, both levels       541.1 ps, 53.3 ps           523.2 ps, 70.0 ps
worst clock-path slew at SS, any tree pin   63.5 ps                     62.2 ps (partition,
                                                                        also at its own level)
clock slew at TT, register pins             44.9 ps                     33.2 ps
IR drop at peak, top (sign-off)             1.60 %, 1.57 %              1.62 %, 1.58 %
IR drop at peak, partition (sign-off)       0.52 %, 0.45 %              0.52 %, 0.45 %
IR drop at 1.25 times, combined             2.54 %, 2.43 %              2.56 %, 2.45 %
peak-run power, top and partition           160.0 mW, 31.1 mW           161.5 mW, 31.3 mW
SLVT share of the whole design              7.34 %                      9.71 %
global-route overflow at routing, top       20 tracks                   10 tracks
spare distance, partition and top           -                           15.9 um, 24.0 um
==========================================  ==========================  ==========================

IR drop figures give VDD first and VSS second. The partition's worst
setup path is ``cfg_we`` into a weight SRAM's address, and its worst hold
is at FF. The top's worst hold at SS lies in shift mode (+26.6 ps at the
top's own level).

3. What changed on the way
==========================

The first layouts of the new levels failed where the old ones had not. Each
cause was read from the reports and fixed in the settings of the new level.

- Repair gave every tied spare pin a tie cell of its own (456 in the
  partition). The tie nets are now held.
- With the islands in the rows, both phasor SRAMs took one BUFx4 leaf of
  the partition's tree and read 195 ps of clock slew, and a weight SRAM on
  a leaf of 36 registers 80 ps. Each SRAM now takes a leaf of its own. At
  the SRAMs' pins, in the core's edge rows, those buffers dropped 7 mV and
  failed the partition's IR check (1.09 % and 1.29 %), so they stand
  beside the driver of the net they hang from, inside the logic.
- At the top the spare flops drew the register tree across the channels
  and the north strip (88 ps). They join the nearest leaves after the tree
  is built. The tree's nets between levels still read up to 95 ps once
  routed, so the new top limits the tree's wires to 100 um, sizes up
  drivers over a 45 ps estimate, holds the tree's buffers in place after
  the tree stage and gives each FIFO SRAM a leaf of its own.
- An island in the channel cross pushed the trunk's last repeater 29 um
  away, and with the cross kept free the mid channel stood 25.2 um from a
  spare. The middle line ends at x = 340 um.
- Flat setup at SS read -62.1 ps from ``scan_in[3]`` into carrier 0's first
  scan flop in functional mode, a path that the top's flow constraints did
  not hold to sign-off's 400 ps budget. They now do, and the path reads
  +82.1 ps.
- The scan clock chain now balances the front end against its scan-chain
  neighbours. Flat hold at SS in shift mode rose from +2.9 to +25.9 ps.

4. Own checks
=============

``make own-spare`` passed 12 of 12 checks, and ``make own-spare-cases`` and
``make spare-check-cases`` refused every bad input. The spare check passed
7 of 7 at each level.

.. code-block:: text

   PASS flat_hold        ss shift: WNS 25.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS flat_hold        ff func: WNS 12.0 ps, TNS 0.0 ps, 0 failing endpoints
   PASS clock_insertion  ss: 523.2 ps latest, limit 595 ps (budget 510 ps)
   PASS clock_skew       ss: 70.0 ps global spread, limit 100 ps (budget 60 ps)
   PASS combined/VDD 2.560 % at 1.25x (at most 3.00)
   PASS spare_distance   273921 row points (9329 in keep-outs left out), limit 25.0 um, worst BUFx4_ASAP7_75t_R 24.01 um
   PASS spare_distance   119402 row points (0 in keep-outs left out), limit 17.0 um, worst XNOR2x1_ASAP7_75t_R 15.88 um
   scan: 20 chains, 0 failed, 5592 shift cycles
   mbist: 20 SRAMs, 0 checks failed
   Verdict: EQUIVALENT (exit 0)

The drop maps of the top at 1.25 times the peak follow, VDD first.

.. image:: 17_ir_bfx_top_spare_VDD.png
   :width: 600

.. image:: 17_ir_bfx_top_spare_VSS.png
   :width: 600

5. Misses and what was not run
==============================

- The top misses the target of no global-route overflow: 16 tracks at its
  placement review and 10 at the routing stage's global route, all in
  single gcells along the partitions' lower edges. Run 16 judged three
  means at placement, and its best layout read 5 and 6 tracks; the clock and
  scan changes above moved the placement since. Detailed routing ended
  with no marker and sign-off's DRC passed.
- The flat hold at FF is +12.0 ps, 0.8 ps under the aim of release 1.1's
  +12.8 ps.
- The spread of the clock across both levels rose from 53.3 to 70.0 ps,
  within the 100 ps limit, because the spare flops of the channels hang one
  buffer below their leaves.
- No clean ``make signoff`` of the four releases has finished yet. One
  started from commit f52b62b and passed its first two steps (release 1.0's
  layout and partition sign-off) before it was stopped to free the machine.
