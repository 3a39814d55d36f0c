..
   ==========================================================================
   release.rst : releases 1.1 and 1.0 of vinita-bfx
   ==========================================================================

========================
vinita-bfx releases
========================

1. Release 1.1
==============

1.1 Contents
------------

Release 1.1 is release 1.0 with ECO 1, posted register writes, as it is
handed to chip integration. The partition ``bfx_carrier`` is release
1.0's to the byte. The top ``bfx_top`` is release 1.0's routed top with
the register front end replaced by a front end with a four-entry write
queue and a drain in the core domain (design specification, section 11),
placed in the south strip with every other cell of the release locked.
Release 1.1 is commit 715616e of the repository, whose layouts are those
of runs 10 and 11, built by ``make signoff`` from a clean checkout (run
12). ``make handoff-eco`` writes its views, listed in the integration
notes, section 1.

The sign-off command ended SIGNOFF PASS on the ECO top ``bfx_top_eco``
(run 11, 30 checks) and on the partition under its new output FIFO budget
(run 10, 29 checks), and ``signoff run --release`` passed on the ECO top.
Every own check of the ECO layout and its bad case passed: flat timing of
both levels in func, shift, mbist and capture, the clock tree across both
levels, clock slew, SLVT share, IR drop at 1.25 times the new peak with
maps, the equivalence of the routed netlist with the patched RTL, the
netlist scan shift through all 20 chains, the four-state reset run and the
BIST of the 20 SRAMs through the TAP, the floorplan and gates checks, and
the frozen table against the ECO's cell report.

1.2 Changes
-----------

The changes from release 1.0 are listed below.

- Register writes are posted. A write is acknowledged within 2 ``reg_clk``
  cycles while the queue has room, a read returns the effect of every
  earlier write, and a posted write is ordered against the TAP and ingress
  by a later read (interface specification, sections 2.5, 4.2, 4.3 and
  5.3). The weights of all eight lanes reload in 8,709 cycles (43.5 us),
  within half a slot.
- Each reset alone keeps the queue, and the front end alone decides that
  both acted, so that both domains always agree on its content.
- The output FIFO outputs of the partition take 400 ps of the period and
  the top 600 ps, instead of 500 ps each (design specification, section
  11.5). The partition's layout is unchanged.
- The RTL and testbench of release 1.0 are unchanged. The change is two
  patches in ``eco/``, which make applies to copies in the build folder,
  and a scripted layout stage on the release's routed top.

1.3 Figures
-----------

The main figures of release 1.1 are listed below with the run that gave
each, beside those of release 1.0.

==========================================  ======================  ======================  ====================
Figure                                      Release 1.0 (run 09)    Release 1.1             Limit
==========================================  ======================  ======================  ====================
reload_cycles (2,176 weight fields)         23,940                  8,709 (run 11)          12,500
setup slack, SS, top and partition          +26.2 ps, +17.7 ps      +26.2 ps, +17.7 ps      0
hold slack, FF, top and partition           +15.3 ps, +12.4 ps      +15.3 ps, +12.4 ps      0
flat setup and hold, both levels            +11.7 ps, +15.1 ps      +11.7 ps, +12.8 ps      0
                                                                    (run 11)
clk insertion and spread, both levels (SS)  490.3 ps, 45.1 ps       490.3 ps, 45.1 ps       595 ps, 100 ps
peak-run power (SS)                         160.0 mW                160.1 mW (run 11)       -
IR drop at peak, sign-off, top              1.50%, 1.52%            1.50%, 1.52% (run 11)   1.8%
IR drop at 1.25 times peak, both levels     2.41%, 2.38%            2.41%, 2.38% (run 11)   3%
SLVT share                                  7.39%                   7.33%                   28%
cells added and moved by the ECO            -                       1,736, 0 (run 11)       2,000, 0 (own)
==========================================  ======================  ======================  ====================

IR drop figures give VDD first and VSS second. Release 1.0's reload figure
is the release 1.1 testbench's reload run on the release 1.0 RTL.

1.4 Known limitations
---------------------

The limitations of release 1.0 below still hold, except the weight reload
time and the output FIFO split, which release 1.1 resolves. The following
are added or changed.

- The top keeps 5 ps of its 600 ps share on the worst output FIFO to
  egress path at SS, after its 30 ps of uncertainty; the partition keeps
  54 ps of its 400 ps.
- Two resets that are applied at nearly the same time can either empty the
  queue or keep it; both domains agree in either case, but software cannot
  tell which happened without a read.
- A ``DELAY`` write waits at the head of the queue while its carrier sends
  slopes. With a symbol start in every cycle (a stuck ``ing{c}_sos``) it
  waits until ``rst_n``, and the port blocks behind it, as an access did
  in release 1.0.
- The testbench fills the queue only with the core clock slowed, because
  one master at the port's rate cannot fill it at 1 GHz.
- The flat hold margin in shift and capture is 12.8 ps at FF, against
  15.1 ps in release 1.0.
- Two mutants of the patched design survive the bench, both among the
  seven of release 1.0 that are argued equivalent in the record of run 07.

2. Release 1.0
==============

2.1 Contents
------------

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

2.2 Figures
-----------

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

2.3 Known limitations
---------------------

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
- A full weight reload of all eight lanes takes 23,940 ``reg_clk`` cycles
  (120 us, 11 cycles a field, measured by the release 1.1 testbench),
  which leaves no room in a 125 us slot for any other register access.
  Release 1.0 estimated it at 131 us.
- After a symbol shorter than the FIFO, the phase of that symbol is not
  defined (interface specification, section 4.1).
- Seven mutants of the two levels survive the bench, the same in run 09
  as in runs 06 and 07. Each is argued equivalent at the top's ports in
  the record of run 07; three of them would show only at the partition's
  own ports, which no bench drives alone.
