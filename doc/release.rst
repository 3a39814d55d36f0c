..
   ==========================================================================
   release.rst : releases 2.3, 2.2, 2.1, 2.0, 1.1 and 1.0 of vinita-bfx
   ==========================================================================

========================
vinita-bfx releases
========================

1. Release 2.3
==============

1.1 Contents
------------

Release 2.3 is release 2.2 with two repairs of the top's logic (design
specification, section 15). Its partition is release 2.1's
``bfx_carrier_spare``, unchanged, and its top is laid out again from
release 2.3's netlist on release 2.1's outline, grid and spare islands as
the level ``bfx_top_r23``, whose files keep the name ``bfx_top``. The
layout is that of run 23, from the layout files of commit 381548c, and
``make handoff-r23`` writes its views (integration notes, section 11).

In release 2.2 a symbol start acts as soon as its first beat is decoded,
while the carrier's one saved rotation word, its one start address and the
partition's shadow slopes may still serve the previous symbol's tone 0. A
symbol cut short can then send the next symbol's rotations, lose its word
altogether when one-tone symbols reach all four carriers at once, or be
formed with the next symbol's slopes when it has 256 or 257 tones. And both
resets together set the queue flush and zeroed the write pointer at one
edge, so that the drain could see the pointer first and carry out a stale
entry. Release 2.3 holds a start until the previous tone 0 has been issued
to the lanes, and orders the flush before the pointer moves.

The sign-off command ended SIGNOFF PASS on ``bfx_top_r23``, and ``signoff
run --release`` passed with 30 checks, record included, and nothing open
(run 23).
Every own check of release 2.1 passed on the new top, and so did the
checks of the repairs, each of which fails on release 2.2's RTL: four
start-hold cases in the testbench's ``sos_errors`` run, a start probe in
all 12 runs, a crossing bench of the register queue with every crossing
bit delayed by 0 to 1 ns, and a proof of the hold's end on the partition's
sequencer. ``make handoff-r23`` wrote 36 files, every one in its manifest,
and the top's timing model lay within 0.8 ps of flat timing at SS and FF.
One ``make signoff`` from a clean checkout (run 24) rebuilt release 2.3's
layout equal to run 23's to the byte and passed every step of releases 1.0
to 2.1 and 2.3; ECO 2's steps, which had left the build, were stopped.

1.2 Changes
-----------

The changes from release 2.2 are listed below.

- The ingress keeps the previous symbol's tone 0 open from its FIFO write
  until the first cycle after the partition took it in which the partition
  is ready again, which is the cycle of its last subarray visit or later. A
  start decoded meanwhile keeps its first beat, closes the port and acts
  when ``ing{c}_ready`` rises again; its rotations, slopes and ``ROT_MAX``
  are taken then (interface specification, sections 2.4, 4.1 and 6.2).
  Full 792-tone symbols are never held.
- The register front end raises the queue flush with its pointer unchanged,
  zeroes the pointer once the drain has answered, and clears the flush two
  cycles later; the drain's read pointer follows the write pointer during
  the flush. The first write after both resets together waits for the end
  of the flush, at most 12 ``reg_clk`` cycles after ``reg_rst_n`` ends
  (section 2.5). At power-up ``reg_rst_n`` must assert at least 2
  ``reg_clk`` cycles before ``rst_n`` is released (section 4.3).
- The top is a new layout: three flops and their gates in each carrier's
  ingress and two in the front end, with the netlist, scan chains, spare
  map, parasitics, timing models and GDS all new. The partition and its
  views are release 2.1's.
- The testbench gains four start-hold cases in its ``sos_errors`` run and a
  start probe for the simulator's RTL runs, a crossing bench of the register
  queue with skewed delays, and a proof on the partition's sequencer. The
  short-symbol exemption of the sample check is gone.
- The interface specification states fifteen points more closely, among
  them the acknowledge of the first write after ``reg_rst_n``, the
  ``ROT_MAX`` field, when ingress ready and egress valid fall in a reset,
  and a BIST start with an empty mask.
- ``make ci`` gains the function checks of release 2.3's sources with the
  refusals on release 2.2's RTL, and the early sign-off of its top.

1.3 Figures
-----------

The main figures of release 2.3 are listed below with those of release
2.2. All of release 2.3's come from run 23, layout of commit 381548c,
except the own timing figures of both columns (flat timing, clock
insertion and spread, clock-path slew), which come from run 25: it read
the same layouts again on OpenROAD's extraction, equal to sign-off's, at
SS, TT and FF, where runs 21 and 23 had read the router's.

==========================================  ======================  ======================  ====================
Figure                                      Release 2.2 (run 21)    Release 2.3 (run 23)    Limit
==========================================  ======================  ======================  ====================
synthesized cells, top                      18,818                  19,003                  -
setup slack, SS, top                        +58.1 ps                +48.3 ps                0
hold slack, top                             +16.4 ps                +14.9 ps                0
flat setup, SS                              +25.2 ps                +25.2 ps                0
flat hold, SS shift, and FF                 +26.7 ps, +11.1 ps      +27.4 ps, +11.1 ps      0
clk insertion and spread, both levels (SS)  530.6 ps, 69.3 ps       550.9 ps, 60.7 ps       595 ps, 100 ps
clock-path slew, worst pin, SS and TT       63.2 ps, 57.2 ps        63.2 ps, 57.2 ps        66 ps
peak-run power (SS)                         161.5 mW                161.5 mW                -
IR drop at peak, sign-off, top              1.62%, 1.58%            1.61%, 1.58%            1.8%
IR drop at 1.25 times peak, both levels     2.56%, 2.45%            2.56%, 2.45%            3%
SLVT share, whole design                    9.71%                   9.90%                   28%
global-route overflow, top (routing)        10 tracks               10 tracks               0
reload_cycles, symbol_cycles, latency       8,709, 6,336, 23        8,709, 6,336, 23        12,500, 6,336, 26
coverage and mutants (top)                  98.3%, 95.2%; 93.3%,    98.3%, 95.2%; 93.3%,    at least release
                                            100%                    100%                    1.1's
==========================================  ======================  ======================  ====================

IR drop figures give VDD first and VSS second.

1.4 Known limitations
---------------------

The limitations of release 2.1 still hold: the top's global-route overflow
of 10 tracks against the target of 0 (it stands in ``signoff/pending``),
and the flat hold of +11.1 ps at FF inside the partitions against the aim
of release 1.1's +12.8 ps, a figure of the router's parasitics. The
following are added.

- After a symbol of four tones or fewer, the next symbol's rotation word can
  reach the port before that symbol's last tone-0 sample leaves egress, so
  the neighbour's rotation of it is not defined (interface specification,
  section 4.1).
- The proof covers the partition's part of the hold; the whole property is
  held by the start probe in the simulator's RTL runs, which the sign-off
  command's testbench may not bind.
- The four-carrier case gives every symbol the same delays, and the bench
  takes a start's act cycle from ``ing{c}_ready``, which for a start that is
  not held differs only at a full FIFO.
- Test patterns must be generated again for release 2.3's netlist.
- The two mutants of release 1.1 that survive the bench survive here too,
  both argued equivalent in the record of run 07.

2. Release 2.2
==============

2.1 Contents
------------

Release 2.2 is release 2.1 with one functional fix, a bound on how long a
``DELAY`` write can wait at the delay table (design specification, section
14), made in wires and vias alone on release 2.1's signed-off top. Its
partition is release 2.1's ``bfx_carrier_spare``, unchanged, and its top is
the level ``bfx_top_eco2``, whose files keep the name ``bfx_top``. The
layout is that of run 21, from the layout files of commit e3f3a72, and
``make handoff-eco2`` writes its views with the change list and the list of
mask layers (integration notes, section 10).

In release 2.1 a ``DELAY`` write to a carrier waits while the carrier's
slopes are sent, in all 8 pairs, and a start in the cycle of pair 7 begins
the next send at once. An ingress stream that completes no tone and brings
a start at least every 8 cycles, such as ``ing{c}_sos`` high on every beat,
therefore holds the write for as long as it lasts, and the register port
stops for all four carriers until ``rst_n``. Release 2.2 counts the carrier
as busy in pairs 0 to 6 only, so a write waits at most 7 core cycles
whatever the ingress does.

The sign-off command ended SIGNOFF PASS on ``bfx_top_eco2`` and ``signoff
run --release`` passed with nothing open (run 21). Every own check of
release 2.1 passed on the new layout, and so did the checks of the fix:
the Q9 case fails on release 2.1's sources and final netlist and passes on
release 2.2's, the Q10 case passes, the egress and rotation traces of the
12 existing testbench runs equal release 2.1's, and the GDS differs from
release 2.1's in V1 to V4 and M2 to M5 alone. One ``make signoff`` from a
clean checkout of commit 5acea37 passed all 22 steps (run 22): the five
releases ended SIGNOFF PASS at every level with every own check passing,
and it rebuilt the layouts of releases 1.0 to 2.1 equal to runs 15 and 17
and release 2.2's equal to run 21's, to the byte.

2.2 Changes
-----------

The changes from release 2.1 are listed below.

- The delay table takes ``next_pair != 0`` in place of ``slope_valid`` as
  its busy term, which equals ``slope_valid && slope_pair != 7``. A write
  that meets a send lands at the edge that ends pair 7, and a symbol that
  starts at that edge uses the new delay for all its pairs and its
  rotation.
- In the top's netlist six pins of the four carriers' write logic move from
  the busy register's nets to the existing ``next_pair == 0`` decode nets,
  which have the right polarity, so no spare cell is used. One buffer that
  drove only a moved pin is left with its output open. No cell is added,
  removed, moved or resized.
- The four decode nets are routed again on M2 to M5 in a session with every
  other net held, three nets lose the wires to their moved pins, and one
  net with no load left is removed: 8 nets in all, with 73 um more wire on
  M2, 16 um on M3, 95 um on M4 and 15 um on M5, and 101 more vias.
- The testbench gains the Q9 and Q10 cases in its ``sos_errors`` run, with
  probes for the simulator's RTL runs, a netlist bench of both cases, and a
  trace comparison of the existing runs with release 2.1's.
- ``make ci`` gains the function checks of release 2.2's sources and the
  refusal of the Q9 case on release 2.1's RTL.

2.3 Figures
-----------

The main figures of release 2.2 are listed below with those of release
2.1. All of release 2.2's come from run 21, layout of commit e3f3a72,
except the own timing figures of both columns (flat timing, clock
insertion and spread), which come from run 25 on OpenROAD's extraction.

==========================================  ======================  ======================  ====================
Figure                                      Release 2.1 (run 17)    Release 2.2 (run 21)    Limit
==========================================  ======================  ======================  ====================
cells added, removed, moved, resized        -                       0, 0, 0, 0              0
nets rerouted                               -                       8                       8 (change list)
spare cells used                            -                       0                       -
setup slack, SS, top                        +58.1 ps                +58.1 ps                0
hold slack, top                             +16.4 ps                +16.4 ps                0
worst changed path, SS setup, top           +91.1 ps (before)       +48.4 ps                0
flat setup, SS                              +25.2 ps                +25.2 ps                0
flat hold, SS shift, and FF                 +26.7 ps, +11.1 ps      +26.7 ps, +11.1 ps      0
clk insertion and spread, both levels (SS)  530.6 ps, 69.3 ps       530.6 ps, 69.3 ps       595 ps, 100 ps
peak-run power (SS)                         161.5 mW                161.5 mW                -
IR drop at peak, sign-off, top              1.62%, 1.58%            1.62%, 1.58%            1.8%
IR drop at 1.25 times peak, both levels     2.56%, 2.45%            2.56%, 2.45%            3%
SLVT share of the whole design              9.71%                   9.71%                   28%
delay write wait at the engine              unbounded (Q9)          7 cycles (probes)       7 cycles
read-back after a delay write (Q9 case)     not returned            5 ``reg_clk`` cycles    22 cycles
reload_cycles, symbol_cycles, latency       8,709, 6,336, 23        8,709, 6,336, 23        12,500, 6,336, 26
coverage and mutants (top)                  98.3%, 95.2%; 93.3%,    98.3%, 95.2%; 93.3%,    at least release
                                            100%                    100%                    1.1's
==========================================  ======================  ======================  ====================

IR drop figures give VDD first and VSS second. The changed paths are
reported before and after in the record of run 21.

2.4 Known limitations
---------------------

The limitations of release 2.1 still hold, the global-route overflow of
its top and the flat hold aim at FF included, since the placement and
every route outside the change are kept. The following are added.

- The 7-cycle wait is held by probes in the simulator's RTL runs. The
  sign-off command's testbench may not reach inside the design, so its
  runs, and the netlist runs, hold only the read-back bound at the ports.
- The sign-off command counts each V1 via as an M1 shape of its net, so M1
  is not in its frozen layers. The layer-by-layer comparison of the GDS
  holds M1 instead.
- The trimmed nets keep their upper-layer wires, and the branches removed
  from them reach M3 at most.
- The sign-off DRC runs on 175 of the top's 874 windows, which the command
  draws. Whether they cover the changed nets is not known. The router
  checked those nets against every other shape and ended with no fault.
- Test patterns must be simulated again on release 2.2's netlist, because
  the delay-table write logic takes other nets.
- The two mutants of release 1.1 that survive the bench survive here too,
  both argued equivalent in the record of run 07.

3. Release 2.1
==============

3.1 Contents
------------

Release 2.1 is release 2.0 with spare cells designed into both levels, so
that a later fix of control logic can be made in wires and vias alone
(design specification, section 13). Its function, RTL, testbench and both
patches are release 1.1's, the top keeps release 2.0's outline, and the
partition keeps its outline, pins and grid. Both levels are laid out again
as the levels ``bfx_carrier_spare`` (placed four times) and
``bfx_top_spare``, whose files keep the names ``bfx_carrier`` and
``bfx_top``. Their layouts are those of run 17, from the layout files of
commit 129d0ce, and ``make handoff-spare`` writes their views with the
spare maps of both levels (integration notes, section 9).

The sign-off command ended SIGNOFF PASS on both levels, and ``signoff run
--release`` passed on both with nothing open (run 17). Every own check of
release 2.0 passed on the new layouts, with the partition's clock-path
slew also read at its own level, and the spare check passed at both
levels: every island complete, fixed, tied, with open outputs and each
flop on its planned clock, and every placeable row point within 15.9 um of
a spare of each kind in the partition and 24.0 um at the top. Each check's
bad case was refused. One ``make signoff`` from a clean checkout of commit
4fa8a7b passed all 18 steps (run 19): the four releases ended SIGNOFF PASS
at every level with every own check passing, and it rebuilt the layouts of
releases 1.0, 1.1 and 2.0 equal to run 15's and those of release 2.1 equal
to run 17's, to the byte.

3.2 Changes
-----------

The changes from release 2.0 are listed below.

- Each partition holds 24 islands of 17 spare cells (408 cells, 48.6 um^2)
  and the top 48 (816 cells and four ``tck`` flops, 98.8 um^2), fixed at
  the floorplan, with inputs tied through each island's tie cells and
  outputs open, named ``spare_<island>_<n>``. The islands beside the
  register front end have their flops on the register clock, and the two
  beside the TAP hold two of the TAP's own flops each on ``tck``, reset by
  ``trst_n``.
- The partition's constraints limit the clock-path slew to 66 ps at SS,
  and its tree is built to that limit with each SRAM on a leaf of its own.
- The top's spare flops join the leaves of their clocks after the tree is
  built, the tree's wires are held to 100 um and its drivers sized, and
  each FIFO SRAM takes a leaf of its own.
- The register front end's scan clock chain is balanced against its
  scan-chain neighbours, which raises the flat hold at SS in shift mode
  from +2.9 to +25.9 ps.
- The top's flow constraints hold the scan inputs to their functional
  400 ps budget, which raises the flat setup from the scan inputs into the
  partitions to +82.1 ps.
- The top's southeast corner is spread by padding its cells and thinned at
  the east strip's mouth. The overflow there fell from 20 to 10 tracks.
- The scan chains are stitched again on the new placement, so test
  patterns must be generated again.
- ``make ci`` gains the early sign-off of both new levels and runs its
  steps in lanes side by side: 9 steps in 11.4 minutes from a clean clone
  of commit 4fa8a7b, against 24.3 minutes for 8 steps one after another.

3.3 Figures
-----------

The main figures of release 2.1 are listed below with those of release
2.0. All of release 2.1's come from run 17, layout of commit 129d0ce, and
release 2.0's from run 25, run 14's layout with the clock ECO. The own
timing figures of both columns (flat timing, clock insertion and spread,
clock-path slew) come from run 25 on OpenROAD's extraction.

==========================================  ======================  ======================  ====================
Figure                                      Release 2.0 (run 25)    Release 2.1 (run 17)    Limit
==========================================  ======================  ======================  ====================
die area, top and partition                 86,250, 13,368 um2      86,250, 13,368 um2      87,500, 13,400 um2
start utilization, partition                54.0 %                  54.0 % (54.4 % with     54 %
                                                                    the spares)
setup slack, SS, top and partition          +30.9 ps, +17.7 ps      +58.1 ps, +17.0 ps      0
hold slack, top and partition               +15.1 ps, +12.4 ps      +16.4 ps, +16.6 ps      0
flat setup, SS                              +19.6 ps                +25.2 ps                0
flat hold, SS shift, and FF                 +15.3 ps, +14.1 ps      +26.7 ps, +11.1 ps      0
clk insertion and spread, both levels (SS)  553.1 ps, 51.1 ps       530.6 ps, 69.3 ps       595 ps, 100 ps
clock-path slew, worst pin, SS and TT       63.8 ps, 59.5 ps        63.2 ps, 57.2 ps        66 ps
clock slew at TT, register pins             44.9 ps                 33.2 ps                 60 ps
peak-run power (SS)                         160.0 mW                161.5 mW                -
IR drop at peak, sign-off, top              1.60%, 1.57%            1.62%, 1.58%            1.8%
IR drop at 1.25 times peak, both levels     2.54%, 2.43%            2.56%, 2.45%            3%
SLVT share of the whole design              7.34%                   9.71% (run 20)          28%
global-route overflow, top, routing stage   20 tracks (run 14)      10 tracks               0 tracks
spare distance, partition and top           -                       15.9 um, 24.0 um        17 um, 25 um
reload_cycles, symbol_cycles, latency       8,709, 6,336, 23        8,709, 6,336, 23        12,500, 6,336, 26
coverage and mutants (top)                  98.3%, 95.2%; 93.3%,    98.3%, 95.2%; 93.3%,    at least release
                                            100%                    100%                    1.1's
==========================================  ======================  ======================  ====================

IR drop figures give VDD first and VSS second.

The SLVT share rose from 7.34% to 9.71% because of the partition's setup
repair before detailed routing, which resizes every cell for slack and
area (run 20). In release 2.0 it began with no failing endpoint and moved
SLVT cells to other flavours, 922 net in each partition copy. In release
2.1 one SRAM address input missed by 3.1 ps on the global-route estimate,
and the same repair kept and added SLVT cells, 113 net in each copy. The
difference of 1,035 cells a copy is the cause of the 971 more in the final
count, since placement gave 181 fewer and the clock-tree stage 113 more,
and the top adds 195 for 4,079 in the whole design. No spare or clock-tree
cell is SLVT.

3.4 Known limitations
---------------------

The limitations of release 2.0 below still hold, except the shift-mode
hold margin and the flat hold at SS. The following are added.

- The top misses the target of no global-route overflow: 16 tracks at its
  placement review and 10 at the routing stage of the signed-off layout,
  in single gcells along the partitions' lower edges (5 and 6 at best in
  run 16, before the clock and scan changes moved the placement).
  Detailed routing clears them with no marker. The item stands in
  ``signoff/pending``.
- The flat hold at FF is +11.1 ps (run 25), on paths inside the
  partitions that read worse flat than at the partition's own level. The
  aim is release 1.1's worst flat hold at FF: +12.8 ps on the router's
  parasitics of run 11, which gave release 2.1 +12.0 ps, and +10.5 ps on
  run 25's. The release is 1.7 ps under the written figure and 0.6 ps over
  release 1.1 on the same parasitics. A hold repair margin of 24 ps in
  place of 20 ps raised them to +16.4 ps (run 18), but the top laid out
  again on the new views built a clock tree with one pin at 85.9 ps of
  clock-path slew against 66 ps and a flat hold at FF in shift mode of
  +10.6 ps, and was rejected.
- The spread of the clock across both levels is 69.3 ps, 18.2 ps more than
  release 2.0's (run 25), because the spare flops of the channels hang one
  buffer below their leaves.
- The corner box at the top's southeast corner holds no island, so a fix
  of the delay tables inside it reaches a spare up to about 26 um away.
- The spare check reads cells, pins and nets, not wires. The final DEFs
  hold no M1 wire in any signal net.

4. Release 2.0
==============

4.1 Contents
------------

Release 2.0 is a derivative of release 1.1 on a smaller outline, as it is
handed to chip integration. Its function, ports and registers are release
1.1's, with posted register writes, and its partition ``bfx_carrier`` is
release 1.1's to the byte. Only the top ``bfx_top`` is laid out again, from
the patched RTL, through the whole top flow on an outline of 375 by 230 um
(design specification, section 12). In the repository it is the level
``bfx_top_compact``. Its layout is run 14's with the clock ECO of run 25,
which moves two clock buffers on the routed top so that every clock pin
meets the clock-path slew limit on the sign-off extraction (design
specification, section 16). ``make handoff-compact`` writes its views,
listed in the integration notes, section 8.

The sign-off command ended SIGNOFF PASS on ``bfx_top_compact`` (run 25, 29
checks, and the record of its figures), and ``signoff run --release``
passed on it with 30 checks, the record included, and nothing open. One
``make signoff`` from a clean checkout of commit c96a9d8 built all three
releases and rebuilt run 14's layout to the byte (run 15), and ``make
compact`` in a clean clone of commit a3d16d1 rebuilt run 25's layout to the
byte; no whole ``make signoff`` has run since the clock ECO. Every own
check of the compact layout passed (run 25): flat timing of both levels in
func, shift, mbist and capture at SS, TT and FF on OpenROAD's extraction,
the clock tree across both levels, the clock-path slew at every pin of
every clock tree at each corner and mode, SLVT share, IR drop at 1.25 times
peak with maps, the netlist scan shift through all 20 chains, the
four-state reset run, the BIST of the 20 SRAMs through the TAP on the final
netlist, the floorplan check of the compact outline, the gates on
constraints, macros and supplies, the bump sources and the equivalence of
the placed netlist with the patched RTL. Each check's bad case was refused
on the compact layout, and the clock-path slew check refused the layout
from before the clock ECO.

4.2 Changes
-----------

The changes from release 1.1 are listed below.

- The outline is 375 by 230 um (86,250 um^2, 1.63:1) instead of 400 by
  250 um, with the same pin sides. The strips are sized from their
  contents: west 50.0, east 25.4, south 24.0 and north 11.3 um.
- The block has 35 bumps in seven columns at x = 25 + 50i and five rows
  at y = 15 + 50j, instead of 40, with the point (25, 15) on VDD.
- The top's constraints limit the slew of every clock path to 66 ps, and
  the tree meets it at every pin of both levels at SS, TT and FF, with
  63.8 ps at most at SS. The branches to the partitions and the way down
  to the test clock multiplexer are repeated every 50 um or less, and the
  clock ECO shortens the trunk's longest wire and the register tree's west
  branch to 93 um or less.
- The clock insertion across both levels is 553.1 ps at SS instead of
  501.8 ps (run 25), within the 595 ps limit.
- The RTL, testbench and patches are release 1.1's, unchanged.

4.3 Figures
-----------

The main figures of release 2.0 are listed below with the run that gave
each, beside those of release 1.1. Run 25 is run 14's layout (commit
05a4565) with the clock ECO of commit 8e486ad. The own timing figures of
both columns (flat timing, clock insertion and spread, clock-path slew)
come from run 25 on OpenROAD's extraction.

==========================================  ======================  ======================  ====================
Figure                                      Release 1.1 (run 11)    Release 2.0 (run 25)    Limit
==========================================  ======================  ======================  ====================
die area                                    100,000 um2             86,250 um2              87,500 um2
aspect ratio                                1.60                    1.63                    1.5 to 1.7 (own)
setup slack, SS, top                        +26.2 ps                +30.9 ps                0
hold slack, FF and SS, top                  +15.3 ps, +45.1 ps      +16.9 ps, +15.1 ps      0
flat setup and hold, both levels            +14.6 ps, +10.5 ps      +19.6 ps, +14.1 ps      0
clk insertion and spread, both levels (SS)  501.8 ps, 39.4 ps       553.1 ps, 51.1 ps       595 ps, 100 ps
clock-path slew at SS, worst pin            125.7 ps                63.8 ps                 66 ps
clock slew at TT, register pins             47.9 ps                 44.9 ps                 60 ps
peak-run power (SS)                         160.1 mW                160.0 mW                -
IR drop at peak, sign-off, top              1.50%, 1.52%            1.60%, 1.57%            1.8%
IR drop at 1.25 times peak, both levels     2.41%, 2.38%            2.54%, 2.43%            3%
SLVT share                                  7.33%                   7.34%                   28%
reload_cycles, symbol_cycles, latency       8,709, 6,336, 23        8,709, 6,336, 23        12,500, 6,336, 26
coverage and mutants (top)                  98.3%, 95.2%; 93.3%,    98.3%, 95.2%; 93.3%,    at least release
                                            100%                    100%                    1.1's
==========================================  ======================  ======================  ====================

IR drop figures give VDD first and VSS second. The SS hold figure of
release 2.0 is that of the shift mode, where ``scan_clk`` reaches the
register front end after the core's registers. The worst flat hold of
release 2.0 at SS is +15.3 ps in the shift and capture modes, on the scan
link from ``u_reg_engine.rot_max[5]`` into ``u_reg_front.reg_rdata[6]/SI``.

4.4 Known limitations
---------------------

The limitations of releases 1.1 and 1.0 below still hold, except the
output FIFO margin, which the compact top meets with 127.7 ps of flat
slack at SS (run 25). The following are added.

- Global routing of the compact top ends with 20 tracks of overflow on 17
  gcell edges at the southeast corner of carrier 3 and at the foot of the
  vertical channel. Detailed routing clears them with no marker, and a
  lower placement density that cleared most of them cost the egress ports
  their timing (run 13).
- The shift-mode hold margin at SS is 15.1 ps, from the register front
  end's test clock arriving after the core's registers, and the flat hold
  at SS in shift and capture is +15.3 ps on a scan link into the front
  end (run 25).
- The clock insertion is 553.1 ps, 63 ps over the plan's 490 ps, because
  the tree built to the 66 ps slew limit has more levels over the top's
  registers.
- The 66 ps limit rests on the SS to TT slew ratio of release 1.1's clock
  pins (1.10 at least, read on the router's parasitics); over the whole
  tree the ratio falls to 1.06, which would give 63.6 ps. The limit binds
  at every corner, and every pin of the compact top reads at most 63.8 ps
  at SS, 59.5 ps at TT and 58.0 ps at FF (run 25).
- The worst clock pin, ``clkbuf_2_1_0_clock_registers/A`` at the end of
  the register tree's east branch, keeps 2.2 ps of the limit at SS.
- The sign-off command's electrical check on this machine shows no
  clock-path slew limit: it passed run 14's layout with two pins over it.
  The project's own clock-path slew check stands in, on OpenROAD's
  extraction, which equals the sign-off command's.
- The partition's timing views and the hand-off parasitics are the
  router's extraction, which reads the far end of a long wire faster than
  the sign-off extraction (under 60.1 against 72.5 ps on run 14's
  trunk).
- Q9 (a stuck symbol start that blocks a ``DELAY`` write and the port) and
  Q10 (a W1C write that meets a set of the same ``ERROR`` bit) of the
  design review stay untested, because the testbench is locked.
- The peak-run activity of release 1.1's hand-off is stamped with the
  frozen ``tb/activity_names.py``, not the patched copy that made it.

5. Release 1.1
==============

5.1 Contents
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

5.2 Changes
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

5.3 Figures
-----------

The main figures of release 1.1 are listed below with the run that gave
each, beside those of release 1.0.

==========================================  ======================  ======================  ====================
Figure                                      Release 1.0 (run 09)    Release 1.1             Limit
==========================================  ======================  ======================  ====================
reload_cycles (2,176 weight fields)         23,940                  8,709 (run 11)          12,500
setup slack, SS, top and partition          +26.2 ps, +17.7 ps      +26.2 ps, +17.7 ps      0
hold slack, FF, top and partition           +15.3 ps, +12.4 ps      +15.3 ps, +12.4 ps      0
flat setup and hold (run 25)                +14.2 ps, +14.1 ps      +14.6 ps, +10.5 ps      0
clk insertion and spread (SS, run 25)       501.8 ps, 39.4 ps       501.8 ps, 39.4 ps       595 ps, 100 ps
peak-run power (SS)                         160.0 mW                160.1 mW (run 11)       -
IR drop at peak, sign-off, top              1.50%, 1.52%            1.50%, 1.52% (run 11)   1.8%
IR drop at 1.25 times peak, both levels     2.41%, 2.38%            2.41%, 2.38% (run 11)   3%
SLVT share                                  7.39%                   7.33%                   28%
cells added and moved by the ECO            -                       1,736, 0 (run 11)       2,000, 0 (own)
==========================================  ======================  ======================  ====================

IR drop figures give VDD first and VSS second. Release 1.0's reload figure
is the release 1.1 testbench's reload run on the release 1.0 RTL.

5.4 Known limitations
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
- The flat hold margin in shift and capture is 10.5 ps at FF, against
  14.1 ps in release 1.0 (run 25; 12.8 and 15.1 ps on the router's
  parasitics of runs 11 and 09).
- Two mutants of the patched design survive the bench, both among the
  seven of release 1.0 that are argued equivalent in the record of run 07.

6. Release 1.0
==============

6.1 Contents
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

6.2 Figures
-----------

The main figures of run 09 are listed below.

==========================================  ==========================  ======================
Figure                                      Release 1.0                 Limit
==========================================  ==========================  ======================
setup slack, SS, top and partition          +26.2 ps and +17.7 ps       0
hold slack, FF, top and partition           +15.3 ps and +12.4 ps       0
flat setup and hold, both levels (run 25)   +14.2 ps (SS), +14.1 ps     0
                                            (FF), capture included
clk insertion and spread (SS, run 25)       501.8 ps and 39.4 ps        595 ps and 100 ps
peak-run power (SS)                         160.0 mW                    -
IR drop at peak, sign-off, top              1.50% and 1.52%             1.8%
IR drop at peak, sign-off, partition        0.52% and 0.45%             0.6%
IR drop at 1.25 times peak, both levels     2.41% and 2.38%             3%
SLVT share                                  7.39%                       28%
symbol_cycles and latency_cycles            6,336 and 23                6,336 and 26
die area, top and partition                 100,000 and 13,368 um2      100,000 and 13,400 um2
==========================================  ==========================  ======================

IR drop figures give VDD first and VSS second.

6.3 Known limitations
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
