..
   ==========================================================================
   09_signoff.rst : both levels signed off from one clean rebuild
   ==========================================================================

=================================================
Run 09: both levels signed off from a clean build
=================================================

1. Run
======

``make signoff`` was run from a clean checkout of commit 3f99d86 with an
empty build folder. It built both levels from RTL to GDS with the grid of
run 08 (attempt 7), the balanced clock branches and the held port nets,
ran the sign-off command on the partition and then on the top, and ran the
project's own checks of the final layouts and their bad cases. The top's
record of figures was written beforehand by a whole sign-off run of the
top on the same layout, which every clean build gave again to the byte
(final DEF, netlist and SPEF of both levels). The partition's layout is
that of run 06, to the byte.

A first clean run, of commit 4450da8, ended SIGNOFF PASS at both levels
and passed every own check, but the own IR check no longer refused its bad
case of one strap cut away over the phasor SRAMs (0.667% against 0.75%),
since its solver now spreads each SRAM's current over the SRAM's own pins.
The case cuts three straps now and reads 0.986%, and the clean run was
repeated at 3f99d86. ``signoff run --release`` passed at both levels on
the same layouts.

.. image:: 09_bfx_top_final.png
   :width: 600

2. Verdict
==========

Both levels ended SIGNOFF PASS, and ``make signoff`` passed all five of its
steps in 48 minutes 52 seconds on 15 cores. The last lines were::

   SIGNOFF PASS bfx_carrier: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS bfx_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 1.5048 % (at most 1.8), 9.48 mV at u_carrier2
           pass drop/VSS: 1.5208 % (at most 1.8), 9.58 mV at u_carrier0
   PASS  record       19 of 19 items passed
   PASS signoff-own
   PASS signoff-own-cases
   5 passed, 0 failed

The ``--release`` runs of both levels on the same layouts ended the same
way::

   SIGNOFF PASS bfx_carrier: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS bfx_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The main figures of the top are listed below against those of run 07.
The partition's are those of run 06.

==============================  ====================  ====================  ================
Figure                          Run 07                Run 09                Limit
==============================  ====================  ====================  ================
setup slack, SS                 +64.7 ps              +26.2 ps              0
hold slack, FF                  +16.5 ps              +15.3 ps              0
clk port skew (SS)              48.7 ps               15.0 ps               50 ps
clock slew (TT)                 34.2 ps               47.9 ps               60 ps
power, whole design (SS)        not run               160.0 mW              -
IR drop at peak, VDD and VSS    not run               1.50% and 1.52%       1.8%
lines and branches covered      97.5% and 94.1%       97.5% and 94.1%       90%
mutants caught                  93.3% and 100%        93.3% and 100%        85% and 70%
DRC markers                     0                     0                     0 beyond stock
==============================  ====================  ====================  ================

The thinnest setup path of the top is now the scan input ``scan_in[10]``
into ``u_carrier2``, timed in func mode against the adjacent-block budget
of 400 ps, which has no pessimism removal on its clock. Its top part runs
340 ps of repeaters from the port near the southeast corner to the
partition.

The project's own checks of both levels gave the figures below.

===========================================  =====================  ==================
Check                                        Measured               Limit
===========================================  =====================  ==================
flat setup, SS, func and mbist               +11.7 ps               0
flat setup, SS, shift and capture            +554.4 ps              0
flat hold, FF, every mode                    +15.1 ps               0
clk insertion, both levels (SS)              490.3 ps               595 ps (510 plan)
clk spread, every register and SRAM (SS)     45.1 ps                100 ps (60 plan)
clk insertion and spread (FF)                311.6 ps, 35.3 ps      595 ps, 100 ps
SLVT share, whole design                     7.39%                  28%
IR drop at 1.25x, top, VDD and VSS           1.75% and 1.81%        2.25%
IR drop at 1.25x, partition, VDD and VSS     0.66% and 0.57%        0.75%
IR drop at 1.25x, both levels                2.41% and 2.38%        3.0%
scan shift, 20 chains (top), 4 (partition)   all shift              none
four-state reset, 14 control outputs         none unknown           none
BIST of 20 SRAMs through the TAP             all pass               none
equivalence of both placed netlists          proved                 -
floorplan and gate checks, bump sources      all pass               -
===========================================  =====================  ==================

3. Flat paths and the 500/500 split
===================================

The thinnest flat paths in func mode were named from flat sessions of
both netlists, one corner a session, and each boundary path was split at
the partition pin into the part inside the partition and the part in the
top, each counted from the mean clock arrival of its own level's
registers. The sessions read an earlier clean build of the same design,
whose flat figures (+11.7 ps setup, +15.1 ps hold, the same paths and the
same 127.3 ps skew) equal those of run 09.

============================================  ======  ========  =====  ====  ============
Path                                          Corner  Slack     Part.  Top   Split holds
============================================  ======  ========  =====  ====  ============
``u_carrier*/u_lane1.stage4_phasor_re`` to    SS      +12.1 ps  all    -     inside
``stage5_upper_im`` (thinnest register pair)
``scan_in[10]`` to ``u_carrier2``             SS      +11.7 ps  176    783   port budget
``u_reg_engine.cfg_req[3]`` to                SS      +65.6 ps  429    476   yes
``u_carrier3/u_psram1`` address
``u_carrier0/u_outfifo0.out_data[31]`` to     SS      +94.4 ps  316    565   no, top over
``g_egress[0]`` strip register                                               by 65 ps
``u_carrier2/u_mbist.bist_addr[0]`` to        FF      +15.1 ps  all    -     inside
``u_lane1.stage6_combined_im[10]/SI`` (hold)
``u_ingress0.out_data[31]`` to                FF      +48.2 ps  31.4   20.6  yes
``u_carrier0/u_sequencer.tone_held[31]``
``u_carrier3/u_outfifo1.out_data[7]`` to      FF      +62.4 ps  41.9   13.2  yes
``g_egress[7]`` register
============================================  ======  ========  =====  ====  ============

The parts are in ps; for hold they are the margins each side keeps. The
thinnest flat path (+11.7 ps) is the scan port path above, which the port
budget and not the split governs. The thinnest register pair lies inside
the partition, as in run 07. On the output FIFO to egress path the top
spends 521 ps from the partition pin to the register, 428 ps of it in ten
repeaters across the channel, and the path meets only because the
partition uses 316 ps of its 500. At FF every split holds. This is listed
as a limitation of the release.

4. Clock tree
=============

The branches were balanced at the clock tree stage to 309.9 and 305.9 ps;
extracted, the partitions' pins see ``clk`` at 305.0 ps (west) and
317.9 ps (east), 13 ps apart against 22 ps in run 07, and the raw spread
of every register and SRAM of both levels fell from 61.7 to 45.1 ps. The
timer's worst derated launch-to-capture skew is 127.3 ps, from a top
egress register (499.2 ps, late) to a clock gate of ``u_carrier1``'s
output FIFO (371.6 ps, early). The design specification, section 6, gives
the cause.

5. IR drop
==========

The sign-off command read 1.50% (VDD) and 1.52% (VSS) at the top at peak,
9.48 and 9.58 mV at the middles of ``u_carrier2`` and ``u_carrier0``,
against 1.8%, and 0.52% and 0.45% in the partition against 0.6%. The own
check, at 1.25 times peak and with each bump fed over its pad, read the
figures in the table above. Every rail keeps at least 12% of its share in
both. The top's maps are shown below, VDD first; those of the partition
are ``09_ir_bfx_carrier_VDD.png`` and ``09_ir_bfx_carrier_VSS.png``, and
those of the top before the grid change stand in the record of run 08.

.. image:: 09_ir_bfx_top_VDD.png
   :width: 600

.. image:: 09_ir_bfx_top_VSS.png
   :width: 600

6. Not checked
==============

The surviving mutants are those of runs 06 and 07, from the same RTL,
bench and draw, and are listed in the record of run 07 with the reason
for each. The DRC deck ran on 200 of the top's 1,000 windows and 36 of the
partition's 150, in this run and in the release runs alike; a second draw
of 200 windows of the top (``--seed 2``) passed as well. The own
clock-slew report reads 114 ps at SS at the input of the scan clock's
delay chain; the constraints set no clock-path slew limit, and sign-off's
clock slew at the registers is 47.9 ps at TT against 60 ps. The flat path split was read in func mode only. Shift and
capture run at 10 ns and have over 500 ps of setup slack. The netlist
simulations run without cell delays, so hold behaviour in them rests on
the simulator's event order. The top's timing model is checked against
flat timing at one table point of each port only.
