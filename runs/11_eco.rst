..
   ==========================================================================
   11_eco.rst : ECO 1, posted register writes on the release's top
   ==========================================================================

=============================================
Run 11: ECO 1, posted register writes
=============================================

1. Run
======

ECO 1 (design specification, section 11) was laid out on the routed top of
release 1.0, which make rebuilt from the frozen scripts to the byte (final
DEF, netlist and SPEF of both levels equal those of run 09). The layout
stage of commit 4de5915 took 48 s in its session and about two minutes
with the synthesis of the two units. The ECO's sign-off then ran on it
(SIGNOFF PASS, 30 checks, antenna, rebuilt and faults not applicable) and
wrote its record, ``signoff run --release`` then passed 31 checks on the
same layout with the record, and the project's own checks of the ECO
layout passed.

.. image:: 11_eco_area.png
   :width: 700

The ECO's part of the south strip, 110 by 45 um below carrier 3: the new
front end (green), the drain (yellow) and the buffers that repair added
(cyan), among the release's cells (grey).

2. Change
=========

The figures of the frozen check are listed below.

=========================  =====  =================================================
Figure                     Count  Cells
=========================  =====  =================================================
cells removed              545    94 registers of the old front end, and 451 release
                                  cells that only it loaded (128 gates, 300 hold,
                                  15 slew and 8 repair buffers)
cells added                1,736  774 of the front end, 301 of the drain (the
                                  boundary inverters among them), 323 hold and 338
                                  slew buffers
cells moved, resized       0, 0
nets routed again          2,623
=========================  =====  =================================================

Ports, pins, pin order, outline, placement and clock tree are those of the
release, with the removed cells and the new flops on the release's clock
leaves listed as exceptions. Of the 312 new flops, 303 are scan flops and
sit at the end of chain 16 (1,367 flops), and 9 are first synchronizer
stages, left plain. The router reported no marker.

3. Attempts
===========

Three causes were found and fixed before the run above.

- The first RTL let each domain judge the other reset through its own
  synchronizer before zeroing its pointer. A simulation of the front end,
  the drain and the engine with 780 reset cases in four clock phases
  failed 123 of them: a register reset within 14 ns after a core reset
  zeroed the write pointer and not the read pointer, so stale entries ran
  again. The front end now decides alone and the drain follows by a flush
  handshake; the same simulation failed none.
- The first layout spliced the new scan flops at the head of chain 19,
  whose first flop stands in the west ingress area. The link back to it
  took three repair buffers outside the south strip. The splice now breaks
  only a link between two cells of the strip.
- The old front end's loads left the register reset synchronizer's net,
  and its scan link into the engine kept 0.8 ps of hold at FF in shift
  mode at sign-off. Release paths in the south strip with less than 10 ps
  of hold now get delay buffers, release cells held (4 buffers). A first
  version allowed them anywhere and added 28 buffers in the west strip.

4. Sign-off
===========

The ECO's sign-off figures are given below beside release 1.0's (run 09).

================================  ====================  ====================
Figure                            Release 1.0 (run 09)  ECO 1 (run 11)
================================  ====================  ====================
setup slack, SS                   +26.2 ps              +26.2 ps
hold slack, FF                    +15.3 ps              +15.3 ps
clk port skew (SS), clock slew    15.0 ps, 47.9 ps      15.4 ps, 47.9 ps
peak-run power (SS)               160.0 mW              160.1 mW
IR drop at peak, VDD and VSS      1.50%, 1.52%          1.50%, 1.52%
reload_cycles                     23,940 (bench 1.1)    8,709
symbol_cycles, latency_cycles     6,336, 23             6,336, 23
coverage, lines and branches      97.5%, 94.1%          98.3%, 95.2%
mutants caught                    93.3%, 100%           93.3%, 100%
DRC markers beyond stock rules    0                     0
================================  ====================  ====================

The release's reload figure is that of the release 1.1 testbench run on
the release RTL, which fails the run. The thinnest setup path is still
the ``scan_in[10]`` port path into ``u_carrier2``, and the peak window of
the workload moved to 25.1 to 73.1 us, because its weights now reload
faster. The sign-off lines of the checks that the ECO concerns read:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         figures: cells_added=1736 cells_removed=545 cells_resized=0 cells_moved=0 nets_rerouted=2623
   PASS  crossings    11 of 11 items passed
         synchroniser/u_reg_front.write_gray | 9 crossings
         qualified/u_reg_front.queue_we | 228 crossings
   PASS  equiv        6 of 6 items passed
         registers | 4920 of 4920 registers' next states proved equal to the synthesised netlist
   PASS  goals        6 of 6 items passed
         bench_reload_cycles | 8709 (at most 12500)
   SIGNOFF PASS bfx_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

5. Own checks
=============

The own checks of the ECO layout all passed, and their figures are below.

===========================================  =====================================
Check                                        ECO 1 (run 11)
===========================================  =====================================
flat timing, func, SS setup and FF hold      +11.7 ps, +15.1 ps
flat timing, shift and capture, FF hold      +12.8 ps (release 1.0: +15.1 ps)
clk insertion and spread, both levels (SS)   490.3 ps, 45.1 ps
SLVT share                                   7.33% of the whole design
IR drop at 1.25 times peak, top              1.751% (VDD), 1.810% (VSS)
IR drop at 1.25 times peak, combined         2.407% (VDD), 2.379% (VSS)
scan shift                                   20 chains, 0 failed
four-state reset, patched bench              14 outputs and tdo, 0 unknown
MBIST of the 20 SRAMs through the TAP        0 failed
equivalence, routed netlist to patched RTL   proved, through the patched synthesis
===========================================  =====================================

The maps of the drop at 1.25 times peak are ``11_ir_bfx_top_VDD.png`` and
``11_ir_bfx_top_VSS.png``. The drop equals release 1.0's to the microvolt,
because the extra 0.1 mW of the new cells lies in the south strip and the
worst points stay at the north partitions' pins.

6. Egress split
===============

The worst output FIFO to egress path, ``u_carrier0/u_outfifo0.out_data[31]``
to the ``g_egress[0]`` strip register, keeps +94.4 ps of flat slack at SS,
as in run 09: its cells and wires lie outside the ECO's area. Its split,
measured in run 09, is 316 ps in the partition against the partition's
new 400 ps and 565 ps in the top against the top's 600 ps.

7. Not checked
==============

The DRC deck ran on 200 of the die's 1,000 windows. The proof of the
routed netlist against the RTL ran in two steps (RTL to the patched
synthesis, and that to the routed netlist); the direct proof did not end
within 600 s. The sign-off command proved the routed netlist against the
patched synthesis in one step. The full-queue cases of the testbench run
with the core clock slowed, because one master at the port's rate cannot
fill the queue at 1 GHz.
