..
   ==========================================================================
   release.rst : release 1.0 of vinita-bfx
   ==========================================================================

=======================
vinita-bfx release 1.0
=======================

1. Contents
===========

Release 1.0 is the frequency-domain beam expander as it is handed to chip
integration: the top level ``bfx_top`` of 400 by 250 um with four copies
of the hardened partition ``bfx_carrier``, 20 SRAMs and 145,222 standard
cells, signed off at both levels in the ASAP7 kit at 1.0 GHz. It is commit
3f99d86 of the repository, whose layouts are those of run 09, built by
``make signoff`` from a clean checkout. ``make handoff`` writes the views
listed in the integration notes, section 1, with a manifest of checksums.

The sign-off command ended SIGNOFF PASS at both levels in run 09, and
``signoff run --release`` passed at both levels on the same layouts. Every
own check of the final layouts and its bad case passed: flat timing of both
levels in func, shift, mbist and scan capture, the clock tree across both
levels, clock slew, SLVT share, IR drop at 1.25 times peak with maps, the
equivalence of both placed netlists, the netlist scan, reset and BIST runs,
the floorplan and scan checks and the bump sources.

2. Figures
==========

The main figures of run 09 are listed below.

==========================================  ==========================  ======================
Figure                                      Release 1.0                 Limit
==========================================  ==========================  ======================
setup slack, SS, top and partition          +26.2 ps and +17.7 ps       0
hold slack, FF, top and partition           +15.3 ps and +12.4 ps       0
flat setup and hold, both levels            +11.7 ps (SS), +15.1 ps     0
                                            (FF), capture included
clk insertion and spread, both levels (SS)  490.3 ps and 45.1 ps        595 ps and 100 ps
peak-run power (SS)                         160.0 mW                    -
IR drop at peak, sign-off, top              1.50% and 1.52%             1.8%
IR drop at peak, sign-off, partition        0.52% and 0.45%             0.6%
IR drop at 1.25 times peak, both levels     2.41% and 2.38%             3%
SLVT share                                  7.39%                       28%
symbol_cycles and latency_cycles            6,336 and 23                6,336 and 26
die area, top and partition                 100,000 and 13,368 um2      100,000 and 13,400 um2
==========================================  ==========================  ======================

IR drop figures give VDD first and VSS second.

3. Known limitations
====================

The limitations below are known at release.

- The SRAMs are the kit's placeholder macros. Their Liberty holds a typical
  corner only, which stands in at SS and FF, and their GDS is empty, so
  their timing, power and drop are estimates.
- The SRAMs have no power views of their own. Their Liberty power is
  counted and each 256x128 macro adds 3.5 mW and each 256x32 1.5 mW, as the
  sign-off command counts them.
- The sign-off solver draws each partition's current at the middle of the
  partition's supply straps, and the top's grid is dense there for it. A
  partition's real current is spread over its area.
- The DRC deck of the sign-off command runs on a sample of windows, 200 of
  the top's 1,000 and 36 of the partition's 150, in the release runs too.
- Scan capture is timed by the project's own flat check of both levels, not
  by the sign-off command, and only at the shift period, so no pattern can
  capture at speed.
- On the worst path from a partition's output FIFO to the top's egress
  registers, the top uses 565 ps at SS against its 500 ps share, 428 ps of
  them in ten repeaters across the channel, and the path meets timing only
  because the partition uses 316 ps of its share (run 09).
- A full weight reload of all eight lanes takes about 131 us, more than one
  slot of 125 us.
- After a symbol shorter than the FIFO, the phase of that symbol is not
  defined (interface specification, section 4.1).
- Seven mutants of the two levels survive the bench, the same in run 09
  as in runs 06 and 07. Each is argued equivalent at the top's ports in
  the record of run 07; three of them would show only at the partition's
  own ports, which no bench drives alone.
