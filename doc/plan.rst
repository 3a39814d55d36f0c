..
   ==========================================================================
   plan.rst : design specification of vinita-bfx
   ==========================================================================

===============================
vinita-bfx design specification
===============================

1. Design
=========

1.1 Structure
-------------

vinita-bfx applies beam weights and true-time-delay phase ramps to four
100 MHz carriers of a 400 MHz FR2 radio unit. It is built in ASAP7 with a
1.0 GHz core clock and has two levels. The top level ``bfx_top`` contains the
ingress units and their FIFOs, the delay tables and splitter, the egress and
rotation ports, the register port, the test access port and the BIST engine
of the FIFOs. Four copies of the hardened partition ``bfx_carrier``
(``u_carrier0`` to ``u_carrier3``) process one carrier each with two lanes.
The partition runs on the core clock alone, so all clock-domain crossings
are placed at the top.

The size is set by ``WEIGHT_WIDTH`` (W), the width of each real component of
a weight and a phasor. The accepted range is 10 to 14. The first synthesis
(run 01) gave 16,912, 18,770 and 21,064 partition cells at W of 10, 12 and 14, so W
is 14, the width nearest the estimate of 28,000 cells. The partition stays
about a quarter below that estimate, and no logic is added to close the
gap. The top held 17,130 cells of its own (run 01) against an estimate of
16,000, so the design holds about 101,000 cells and 20 SRAMs.

1.2 Data flow
-------------

A tone arrives at the ingress port of its carrier as two 64-bit beats. The
ingress unit joins them into a 128-bit tone word and writes it into the
carrier's FIFO SRAM, which absorbs fronthaul jitter. The FIFO passes one
tone word at a time to the partition, where both lanes take the same word.
For each of its eight subarrays in turn a lane selects the layer,
interpolates the weight, forms the phasor from the subarray's phase
accumulator and multiplies the data by the combined weight (interface
specification, section 1.3). Each lane writes its samples into an output
FIFO, which drives one egress stream through the top. When a symbol starts
at ingress, the top sends the carrier's 16 slopes to the partition over the
slope bus and saves the 16 rotations for the IFFT neighbour. Both come from
the delay split, which is made from the table and ``ROT_MAX`` as they
stand at the symbol start.

1.3 Throughput and buffering
----------------------------

A lane spends one cycle on each of its eight subarrays, so a tone takes 8
cycles and a symbol 6,336 of the 8,920 cycles of a symbol period. The
remaining 2,584 cycles (29%) let the FIFO drain after a burst. Ingress
accepts one beat per cycle, one tone per 2 cycles, which is four times the
lane rate.

Lanes issue a tone only when both output FIFOs have room for all samples in
flight. The pipelines therefore never stall and the two lanes stay in
lockstep. Each output FIFO must hold at least a tone's eight samples plus
the contents of the lane pipeline (16 samples for eight stages) to avoid a
bubble at each tone boundary while egress ready is high.

The FIFO holds 256 tones, fewer than the 792 of a symbol, so tone 0 of a
full symbol has left the FIFO before tone 0 of the next symbol is written.
After a symbol cut short the ingress holds the next start until the short
symbol's tone 0 has been issued to the lanes (section 15.1). One register
for the address of the pending symbol start, one saved rotation word per
carrier and one set of shadow slopes per partition are enough for this
reason. The start register is needed because a tone word fills all
128 bits of the FIFO. A full FIFO holds 2,048 cycles of lane work.

2. Lane pipeline
================

2.1 Stages
----------

The lane pipeline is planned in the eight stages below. The partition may
lengthen it within its share of the latency budget.

=====  ==============================================================
Stage  Work
=====  ==============================================================
1      phase accumulator update, phasor address, weight select
2      phasor SRAM read
3      quadrant swap and negation, interpolation multiply
4      interpolation add
5      w * p partial products
6      w * p sum, rounding and saturation to W + 1 bits
7      x * c partial products
8      x * c sum, rounding and saturation to 16 bits
=====  ==============================================================

A subarray's phase accumulator is updated in the one cycle in which the
lane visits that subarray. This update is fixed by the architecture at one
cycle and is not pipelined.

2.2 Latency budget
------------------

Latency is defined in the interface specification, section 1.5, and may not
exceed 26 cycles. With the first beat accepted at edge 0, the planned budget
is given below.

===================================================================  ======  ====
Step                                                                 Cycles  Edge
===================================================================  ======  ====
second beat and tone assembly                                        2       2
FIFO write, read and output register                                 3       5
transfer to the partition (strip register for carriers 2 and 3)      2       7
lane pipeline, first subarray                                        8       15
output FIFO and egress registers (strip register for carriers 0, 1)  2       17
remaining seven subarrays                                            7       24
===================================================================  ======  ====

Each carrier passes one strip register, on the side where its bus runs
along a die edge (section 5.4). The levels are held to the shares below,
which sum to 26 cycles and leave 2 cycles above the plan.

============  ===================  =================================  ======
Share         From                 To                                 Cycles
============  ===================  =================================  ======
top ingress   first beat accepted  tone offered on ``tone_valid``     7
partition     tone taken           eighth sample on ``out{l}_valid``  16
top egress    ``out{l}_valid``     ``eg{k}_valid``                    3
============  ===================  =================================  ======

2.3 Slope bus and rotation
--------------------------

Tone 0 reaches the lanes at edge 7 at the latest, and subarrays j and
8 + j are first visited j cycles after tone 0. The top places pair j on the
slope bus in the (j + 2)-th cycle after the acceptance (interface
specification, section 6.2), so each pair reaches its shadow registers
ahead of its first visit in every budget that the latency allows. The
delay_split run checks this with an empty FIFO and delays changed between
symbols. The split needs only a 7-bit comparison of ``d[15:9]`` with
``ROT_MAX`` and a 14-bit negation for each entry, and the pair is selected
before the comparison so that it fits one cycle.

The rotation word of a symbol is captured in the cycle after its start acts,
which is the cycle after its first beat is accepted unless the start is held
(section 15.1), and sent when its tone 0 leaves the FIFO (interface
specification, section 2.4). In the budget this happens at edge 5, and four words that fall due
together are sent by edge 9, eight cycles before the first egress sample at
edge 17. The path from the FIFO to egress does not depend on the fill
level, so neither does the margin. The word can still arrive while the last
samples of the previous symbol are in the lane pipeline and output FIFOs,
or held there by egress backpressure, which is why the neighbour applies it
from the next symbol-start tag.

3. Memories
===========

All 20 SRAMs are ASAP7 fakeram macros behind the wrappers
``bfx_sram_256x128`` and ``bfx_sram_256x32``, which also contain the BIST
multiplexers. They are listed below.

============  ===============  ============  =====  ==========================  ==============================
Memory        Macro            Size (um)     Count  Wrappers                    Access
============  ===============  ============  =====  ==========================  ==============================
ingress FIFO  fakeram_256x128  16.72 x 84.0  4      ``u_fifo_sram``             write per 2, read per 8 cycles
weights       fakeram_256x128  16.72 x 84.0  8      ``u_wsram0``, ``u_wsram1``  68 reads per symbol
phasor table  fakeram7_256x32  8.36 x 42.0   8      ``u_psram0``, ``u_psram1``  read per cycle while running
============  ===============  ============  =====  ==========================  ==============================

The FIFO wrappers sit in ``u_ingress0`` to ``u_ingress3`` and the others in
each partition. The FIFO SRAM is single-port. Its writes have priority and
come at most once in two cycles, so a read is served within two cycles.
The macro Liberty is characterized at the typical corner only, so the
timing and power figures that rest on it are estimates. The testbench uses the
project's macro models in ``tb/macros`` because the kit's behavioural model
ORs written data into the array.

A lane holds 34 groups of eight complex weights, 272 fields of 32 bits.
Four fields fill a 128-bit word, so a bank is 68 words. The banks are
placed at words 0 to 67 and 128 to 195, which makes address bit 7 the bank
bit (interface specification, section 3.4). The lane keeps groups g and
g + 1 in registers and reads the two words of the next group ahead of each
group boundary, and the first two groups of the next symbol during the last
tone. A symbol reads the whole bank once, 68 reads in 6,336 cycles, in
bursts of at most four words, so a word write waits at most four cycles.

In release 1.0 a register write takes 11 ``reg_clk`` cycles (55 ns) with a
master that answers in the next cycle, so one lane's 272 fields are loaded
in about 15 us, and all eight lanes in 120 us (23,940 cycles, measured by
the release 1.1 testbench), which leaves no room in a slot of 14 symbols
(125 us). Release 1.1 posts writes and takes 43.5 us (section 11).

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The clocks are mutually asynchronous. Their ports and frequencies are given
in the interface specification, section 2.1, and their domains below.

========  ============================================  ==========  ==================
Clock     Registers                                     Root        Modes
========  ============================================  ==========  ==================
clk       partitions, FIFOs, top core, BIST engines     clock mux   func, mbist
reg_clk   register port front end                       clock mux   func, mbist
tck       test access port                              pin         func, shift, mbist
scan_clk  all scanned registers                         both muxes  shift, capture
========  ============================================  ==========  ==================

Each mux is a ``bfx_clock_mux``. The core clock's mux selects ``scan_clk``
while ``test_mode`` is high, and the register port's mux then selects the
core clock, so both domains share the core trunk in shift and capture. The
kit has no clock mux cell and each mux is static, so ``test_mode`` may change only while both of its
clocks are held. The crossings are all at the top and are the following:

- the register port's four-phase handshake between ``reg_clk`` and ``clk``,
  with request and acknowledge synchronized and address and data held,
- the TAP's BIST request, acknowledge and status between ``tck`` and
  ``clk``, with the mask held while the request is high,
- the release of ``rst_n`` and ``reg_rst_n`` into their domains.

In release 1.1 the register port crosses through a queue instead of the
handshake (section 11.3).

4.2 Resets
----------

Each domain has a separate reset, as listed below. Minimum lengths and the
effect of each reset alone are given in the interface specification,
section 4.3.

=========  =======  ==============================================  ===========================
Reset      Domain   Path                                            Registers
=========  =======  ==============================================  ===========================
rst_n      clk      asynchronous at the pin, synchronized at top    synchronous reset, scanned
reg_rst_n  reg_clk  asynchronous at the pin, synchronized at top    synchronous reset, scanned
trst_n     tck      asynchronous reset of the TAP flops             ``DFFASRHQNx1``, not scanned
=========  =======  ==============================================  ===========================

The core and register port logic resets synchronously because the ASAP7
scan flop has no asynchronous reset. The TAP uses flops with an
asynchronous reset, outside the chains, because IEEE 1149.1 requires
``trst_n`` to act while ``tck`` is stopped.

4.3 Modes
---------

The design is timed in the three modes below, whose names the sign-off
limits use.

=====  =================  =============================================================
Mode   Clocks             Case analysis
=====  =================  =============================================================
func   clk, reg_clk, tck  ``test_mode`` = 0, ``scan_en`` = 0
shift  scan_clk, tck      ``test_mode`` = 1, ``scan_en`` = 1
mbist  clk, reg_clk, tck  ``test_mode`` = 0, ``scan_en`` = 0, BIST multiplexers selected
=====  =================  =============================================================

The functional, register and TAP port budgets hold in every mode, against
``scan_clk`` in shift and capture. The scan ports are budgeted 4.0 ns
against ``scan_clk`` in shift and capture, and 400 ps (``scan_in``) and
500 ps (``scan_out``) against ``clk`` in func and mbist.
Scan capture (``test_mode`` = 1, ``scan_en`` = 0) is timed as a fourth mode
by the flat check of both levels alone. ``scan_clk`` then clocks every
register but the TAP's, with the shift period, because stuck-at patterns
capture at tester speed.

5. Floorplan
============

5.1 Partition size
------------------

Utilization counts cells and macros over the core area, so the partition
core follows from the expression below, where ``a_cell`` is the mean cell
area.

.. code-block:: text

   A_core  = (N_cells * a_cell + A_macro) / 0.54
   A_macro = 2 * 16.72 * 84.0 + 2 * 8.36 * 42.0 = 3,511 um^2

A planned partition of 150 by 90 um (13,500 um^2, taken as its core) holds
28,000 cells at a mean area of up to 0.135 um^2. The first synthesis gave
21,064 cells (run 01) of 3,433 um^2 (a mean of 0.163 um^2), so the core is
(3,433 + 3,511) / 0.54 = 12,860 um^2. The height is set by the 84 um weight
SRAMs standing full height with 3 um above and below, 90.18 um or 334 rows,
so the core is 142.6 by 90.2 um and the die 144.8 by 92.3 um. The
outline below holds a partition up to 156 um wide (a mean cell area of up
to 0.145 um^2), with the east strip narrowed to 25 um, before W has to be
reduced.

5.2 Outline
-----------

The top outline is 400 by 250 um (1.6:1). The bumps lie on a 50 um grid,
and an outline that is a multiple of 50 um keeps a 25 um bump margin on
all four edges, which gives each M9 strap bumps of its net (section 7).
The 2 x 2 partition array with 12 um channels is 312 by 192 um; the
channels were laid out 10 um wide (run 09). The west
strip must hold two columns of FIFO macros with their pin access, about
45 um, so a width of 350 um is too small and 400 um is the next multiple of
50. A height of 250 um then gives the 1.6:1 ratio. At the mean cell area
above, the top's cells and FIFOs take about 7,800 um^2 of the 40,000 um^2
outside the array, so the outline is set by the array and the bump grid
rather than by the top's logic.

5.3 Placement
-------------

The partitions, strips and channels are placed as below, as laid out in
run 09. Coordinates are in um from the southwest corner of the die.

==================  ==============  ===========  ==================================================
Object              Origin          Orientation  Contents
==================  ==============  ===========  ==================================================
``u_carrier0``      (55.4, 143.4)   R0           carrier 0, northwest
``u_carrier1``      (55.4, 41.1)    MX           carrier 1, southwest
``u_carrier2``      (210.1, 143.4)  R0           carrier 2, northeast
``u_carrier3``      (210.1, 41.1)   MX           carrier 3, southeast
west strip          (0, 0)          55 wide      ingress units, FIFO macros, clock root
east strip          (354.9, 0)      45 wide      egress registers, rotation
south strip         (55.4, 0)       41 high      register port, TAP, BIST control, delay tables
north strip         (55.4, 235.8)   14 high      carrier 2 tone bus, carrier 0 egress
vertical channel    (200.2, 41.1)   10 wide      carrier 2 and 3 tone buses, carrier 0 and 1 egress
horizontal channel  (55.4, 133.4)   10 high      clock trunk, partition control
==================  ==============  ===========  ==================================================

The south copies are mirrored so that the clock and control edge of each
partition faces the horizontal channel. The two channels cross at
(205.2, 138.4), near the die centre.

5.4 Pins and routes
-------------------

The top pins are placed on the edges below, which leaves an average pitch
of 0.58 um or more on any edge.

================  ======================================  ====
Edge              Interfaces                              Pins
================  ======================================  ====
west              ingress, carriers 0 to 3                268
east              egress streams 0 to 7, rotation         427
south             register port, test access port, scan   133
southwest corner  ``clk``, ``rst_n``                      2
================  ======================================  ====

A partition placed R0 has its tone input (131 pins) on the west edge, its
lane outputs (78 pins) on the east edge, and clock, reset, configuration,
slope bus, status, BIST and scan (151 pins) on the south edge, with ``clk``
in the middle.

Partitions route signals on M2 to M6 and the top on M2 to M7, and reach the
cells' M1 pins by V1 vias. M7 runs
vertically, so a top signal can cross a partition only from north to south,
and the east-west top buses run in the north and south strips. Carrier 2's
tone bus runs along the north strip and carrier 3's along the south strip,
then down or up the vertical channel to the partition's west edge. The
egress of carriers 0 and 1 takes the reverse route to the east strip.
Control from the south strip crosses the south partitions on M7 into the
horizontal channel.

A 10 um channel offers about 640 tracks in each direction (M3, M5 and M7
at 36, 48 and 64 nm vertically, M2, M4 and M6 horizontally). Each half of
the vertical channel carries one tone bus and one egress pair, 209 signals
or about a third of its tracks.

5.5 Macros
----------

The fakeram pins are all on one edge on M4, and the obstructions cover M1
to M4 only, so M5 and M6 cross the macros. No macro is rotated by 90
degrees. In a partition placed R0, ``u_wsram0`` stands full height against
the west core edge, mirrored (MY) so that its pins face east, and
``u_wsram1`` stands against the east core edge (R0) with its pins facing
west. The lane logic lies between them as one region. The two phasor SRAMs
stand back to back at the middle of the edge opposite the control edge,
each with its pins facing its lane's phase logic. The tone input and lane output pins reach over the
weight SRAMs on M6.

The four FIFO macros stand in two columns of two in the west strip, all
mirrored (MY) so that their pins face east. The east column holds carriers
0 and 1 beside their partitions, and the west column carriers 2 and 3,
whose buses leave between the columns for the north and south strips.

6. Clock tree
=============

The core clock enters at the southwest corner beside the clock generator.
Its trunk runs east along the south strip and up the vertical channel to
the channel crossing, 339 um from the pin, on five repeaters, then west and
east along the horizontal channel to the partition clock pins. The top's
register groups get their tree below the crossing, and the SRAMs' clock
pins join that tree with a driver of their own. Delay buffers balance the
two branches against each other first and then against the register tree,
so that the partitions' registers meet the top's. The planned budgets at
the SS corner and the figures of run 09 are given below; the west
partitions' clock pins see ``clk`` at 305 ps and the east ones at 318 ps.

======================================================  =======  ========  ======
Segment                                                 Planned  Measured  Limit
======================================================  =======  ========  ======
corner pin to partition clock pins                      260 ps   318 ps
partition pin to registers and SRAM clock pins          250 ps   152 ps
insertion                                               510 ps   490 ps    595 ps
skew of all registers of both levels, without derating  60 ps    45 ps     100 ps
======================================================  =======  ========  ======

The plan expected about 91 ps of derated skew between two registers that
share the trunk up to the crossing, from 60 ps of raw skew and a 5% derate
on at most 310 ps of unshared path. The timer's worst launch-to-capture
skew in run 09 is 127 ps, and it lies between a top egress register
(499 ps, late) and a clock gate of a partition's output FIFO (372 ps,
early). Clock gates stand one leaf buffer ahead of their registers, about
50 ps at SS, so a gate's clock pin lies outside the registers' spread, and
the unshared path is 279 ps on the top's side and 181 ps on the
partition's, 460 ps in all. A 5% derate on that adds 23 ps, and 34 ps as
timed, since the late and early analyses see different slews. The
corrected estimate is therefore the raw spread of 45 ps, plus the 50 ps by
which a gate leads its registers, plus about 30 ps of derate, about 125 ps;
the timer's pessimism removal credits the derate on the shared trunk. The
gate's enable meets its check by 295 ps, so this skew limits no path.

7. Power grid
=============

7.1 Bumps and layers
--------------------

VDD and VSS bumps stand on a 50 um checkerboard over the whole die. Bump
(i, j) is placed at (25 + 50i, 25 + 50j) um for i = 0 to 7 and j = 0 to 4,
with VDD where i + j is even, which gives 20 bumps per rail. M8 and M9
carry power only. The top's grid is listed below, from the top layer down.

=======  ==========================================  =======  ========  ============
Layer    Shapes                                      Width    Pitch     Vias below
=======  ==========================================  =======  ========  ============
M9       bands of vertical straps, one net a band    1.6 um   2.6 um    arrays at M8
M9       bump pads, a finger over each M8 strap      1.5 um   2.5 um    arrays at M8
M8       horizontal straps, VDD and VSS in turn      1.5 um   5.0 um    arrays at M7
M7       vertical straps, VDD and VSS in turn        0.544    5.4 um    arrays at M6
M7       over the middle 24 um of each partition     0.544    2.7 um    arrays at M6
M5, M6   straps of the top's own cells               0.12,    5.4 um    to the rails
                                                     0.288
M1, M2   rails                                       0.018    0.54 um   -
=======  ==========================================  =======  ========  ============

The pitch of a layer counts from a strap to the next one of the same net.
The M9 straps fill each band between two bump columns, 12 straps of one
net, and VDD and VSS bands alternate from column to column. A column's VDD
pads face its VDD band and its VSS pads the other band, so every band is
fed by the pads of both columns beside it, one every 50 um along its
length. A pad is a comb of M9 fingers that cross the whole band of its
net; M9's maximum width of 2 um rules out a solid pad. The fingers stand
over the M8 straps under the pad, and those over straps of the pad's own
net take six via arrays each down to M8, so that each bump feeds M8, M7
and the partitions below it where it stands. M7 reaches the partitions'
M6 straps, which are the partitions' supply pins, and the top's own M5 and
M6 straps. The M6 to M7 arrays keep a cut pitch of 0.078 um and the M8 to
M9 arrays 0.114 um, which the kit's spacing rules require.

The sign-off solver gives each partition's current to the middle of its
supply straps, which lies beside the bump columns at x = 125 and 275 um.
Over the middle 24 um of each partition M7 therefore runs at twice the
density; over whole partitions it would leave the top's clock wires, which
cross the partitions on M7 alone, 37 ps later (run 08).

7.2 Shares of the limit
-----------------------

The limit is 3% static drop per rail at 1.25 times the peak-run power. Drop
is linear in current, so the limit is 2.4% at the peak-run power itself.
The drops of the two levels add and are shared as below, at the SS supply
of 0.63 V.

===========================================  ======  ========  =============
Level                                        At 1x   At 1.25x  At 1.25x (mV)
===========================================  ======  ========  =============
top, bumps to partition pins and top cells   1.8%    2.25%     14.2
partition, supply pins to cells              0.6%    0.75%     4.7
sum                                          2.4%    3.0%      18.9
===========================================  ======  ========  =============

The top carries the current of all four partitions laterally between bumps,
while a partition is fed from above over its whole area. The partition's
M5 and M6 straps compete with the multipliers for tracks, so they are kept
as sparse as its 0.6% allows.

7.3 Peak-run power
------------------

The activity of the testbench's workload run, over the window in which all
four FIFOs drain from full while the weights reload, is the peak load for
power and IR. The SRAMs have no power views of their own. Their Liberty
power is counted and each 256x128 macro adds 3.5 mW and each 256x32 1.5 mW,
their figures at one access per cycle. The figures below are estimates for
the SRAMs and were measured at SS by the sign-off command (run 09).

=========================  ========  ========  ============  =========
Part                       Logic     Clock     SRAMs         Total
=========================  ========  ========  ============  =========
one partition              8.4 mW    1.4 mW    21.3 mW (4)   31.1 mW
top, own cells and SRAMs   7.9 mW    2.4 mW    25.4 mW (4)   35.7 mW
whole design               41.4 mW   8.0 mW    110.7 mW      160.0 mW
=========================  ========  ========  ============  =========

The SRAMs take 69% of the power, and their figures hold the specification's
3.5 mW and 1.5 mW a macro on top of the Liberty power (11.3 mW and 11.4 mW
for the four SRAMs of a partition and of the top).

7.4 Measured drop
-----------------

The drop of run 09 is listed below, by the sign-off command at the
peak-run power and by the project's own check at 1.25 times that power.
Every rail keeps more than 10% of its share in both.

=================================  =========  ========  ========  ===========
Level and check                    Share      VDD       VSS       Margin
=================================  =========  ========  ========  ===========
top, sign-off, at 1x               1.8%       1.50%     1.52%     15%
partition, sign-off, at 1x         0.6%       0.52%     0.45%     12%
top, own check, at 1.25x           2.25%      1.75%     1.81%     20%
partition, own check, at 1.25x     0.75%      0.66%     0.57%     12%
both levels, own check, at 1.25x   3.0%       2.41%     2.38%     20%
=================================  =========  ========  ========  ===========

The worst points of the top lie at the middles of the partitions, where
the sign-off solver draws their current, and those of the partition at the
phasor SRAMs. The own check feeds each bump over its pad, the sign-off
command at five points along each finger, and the own check reads up to
0.7 mV less at peak. The maps of run 09 are ``runs/09_ir_*.png``; those of the top
before the grid was changed are ``runs/08_ir_*.png``.

8. Test
=======

Scan uses 20 chains, four in each partition and four in the top, with at
most 1,600 flops each. A level therefore holds up to 6,400 scanned flops.
The partition has 5,552 flops in four chains of 1,388 and the top 4,620
in four chains of 1,155 (run 09), so a load at 100 MHz takes 14 us. The chains are
stitched after placement. Every register of the TAP (on ``tck``) and the
first stage of each synchronizer are not scanned, and the test enable of
each clock gate is tied to ``scan_en``. The top leaves 15 flops plain: the
eight of the TAP's status synchronizer on ``tck`` and the first stages of
the core and register reset synchronizers, of the BIST and register
request synchronizers and of the register front end's three core
synchronizers (``reports/scan_swap.txt`` of each level lists them).
In release 1.1 the top holds 4,832 scanned flops in chains of 1,367,
1,155, 1,155 and 1,155, the 303 new ones at the end of the first chain,
whose old front end flops they replace in the south strip, and 21 plain
ones: the front end's core synchronizer keeps one bit, and the first
stages of the queue's two pointer synchronizers (three bits each) and of
the flush request and acknowledge are added. The partitions' chains stay
the longest, so a load still takes 14 us. At the
top every scan output, and the scan input of each of the top's own chains,
passes an AND gate with ``scan_en``, so that the scan ports are static
outside shift mode.

Each partition's engine ``u_mbist`` runs March C- on its four SRAMs at the
core clock, and the top's engine runs it on the four FIFOs. A run takes
2,560 cycles, with all selected SRAMs in parallel. The engines are driven
through the TAP alone (interface specification, section 5). The BIST is
timed in the mbist mode and simulated on the final netlist.

9. Verification
===============

A Python reference model, bit-exact with the interface specification, comes
before the RTL and generates the vectors in ``tests/cases/vectors``. The
model tests in ``tests/test_model.py`` hold it against independent
computations, such as the phase of each IFFT bin. The self-checking
top-level testbench is written from the specifications independently of
the RTL, tests the partition where it stands in the top, and runs on the
RTL and the netlists. Its runs are listed below.

============  ===========================================================================
Run           Checks
============  ===========================================================================
workload      peak load: full FIFOs, lanes back to back on full-scale random data, weight reload
latency       uncontended latency of each tone
vectors       all egress samples and rotation words against the model's vectors
config        registers, broadcast, refusals and the collisions of interface section 4.2
bank_swap     swaps requested in the last tone, while idle and at first enable, layer map
delay_split   split limits, delays changed between symbols, r = 511 to 0, aligned symbol starts
sos_errors    symbol starts at every FIFO fill level, early and missing starts, reset mid-tone
backpressure  one egress stream held not ready, ready dropped at random on six others
reset_alone   each reset alone in mid-traffic, and an access in the first cycle after it
reset_all     all resets at minimum length, from a random state and across a register transfer
mbist         all 20 SRAMs through the TAP, a start during traffic, ``trst_n`` with ``tck`` stopped
mbist_fault   a fault injected through the SRAM model is reported in its fail bit
============  ===========================================================================

Two runs print the figures below, and no other run prints them.

========  ===========================  ===============================================  ==========
Run       Figure                       Measured                                         Required
========  ===========================  ===============================================  ==========
workload  ``FIGURE symbol_cycles N``   first egress sample of a symbol to the next one  6,336
latency   ``FIGURE latency_cycles N``  largest latency (interface section 1.5)          26 at most
========  ===========================  ===============================================  ==========

Further checks are a scan shift simulation through each chain and a short
four-state simulation in which no control output is unknown after reset.

The testbench of release 1.1 keeps twelve runs. It adds the reload run and
holds the SRAM fault case in the mbist run, and its register model
acknowledges a write once it is queued, so that an effect on traffic
counts only once a later read has answered. The runs that changed are
listed below.

============  ===========================================================================
Run           Checks added in release 1.1
============  ===========================================================================
workload      weight reload at the new rate, each delay write read back
reload        the 2,176 weight fields of the eight lanes back to back at full rate, then a read
config        reads after posted writes, refusals while writes are posted, a full queue
reset_alone   each reset alone with writes queued, ``rst_n`` in each phase around acknowledges
reset_all     both resets together and each alone in each core cycle of a transfer
mbist         a start after the ``STATUS`` read-back, starts raced against a posted disable,
              the SRAM fault case
============  ===========================================================================

The reload run prints ``FIGURE reload_cycles N``, the ``reg_clk`` cycles
from the first request to the acknowledge of the closing read, which must
be at most 12,500. No other run prints it. Every write is held to an
acknowledge within 2 cycles while the queue has room, and every read in an
empty queue to 20 cycles.

10. Sign-off
============

Sign-off is the installed ``signoff`` command with one configuration per
level, ``bfx_top`` and ``bfx_carrier``, under the specification's limits.
The targets are listed below.

===========================================  ==========================  ==================
Target                                       Limit                       Checked by
===========================================  ==========================  ==================
setup at SS 0.63 V 100 C with 5% OCV         all clocks, all modes       sign-off
hold at SS and FF                            no violation                sign-off
clock uncertainty                            30 ps setup, 10 ps hold     constraints
port budgets                                 interface section 2         sign-off
insertion and skew across both levels        595 ps, 100 ps              project script
static IR drop per rail at 1.25x peak        3%, shared in section 7     sign-off, script
SLVT share                                   28% of cells                project script
partition utilization at start               54%                         project script
channels between partitions                  12 um                       project script
outline, pin sides, macros, chains           sections 5 and 8            project script
DRC and LVS                                  stock block's classes only  sign-off
===========================================  ==========================  ==================

The project's scripts also cover flat timing across both levels. Until a
clean rebuild passes at both levels, each miss is listed in
``signoff/pending`` with its figure.

11. Register queue (release 1.1)
================================

11.1 Structure
--------------

Release 1.0 carries every register access through a four-phase handshake
between the two domains and answers it only after the core has carried it
out, so a write costs 11 ``reg_clk`` cycles and a reload of every weight
(2,176 fields) 120 us, which leaves no room in a 125 us slot. Release 1.1
posts writes into a queue, so that a weight reload fits in half a slot. The
partitions, the ports, the floorplan, the grid and the clock trunk are those
of release 1.0, and the change is made as an ECO on its routed database.

The register port then has three parts, listed below.

=================  ========  ================================================================
Unit               Clock     Function
=================  ========  ================================================================
``u_reg_front``    reg_clk   handshake, queue storage and write pointer, read answer
``u_reg_drain``    clk       read pointer, head entry held, handshake with the engine
``u_reg_engine``   clk       decode and access, unchanged from release 1.0
=================  ========  ================================================================

The queue has four entries of 49 bits (write flag, address and data). A read
takes an entry too, so the queue itself orders it behind every earlier
write. The front end stores an entry, advances the write pointer and
acknowledges a write in the cycle after it samples the request. For a read
it waits until the synchronized read pointer equals the write pointer, then
answers with the engine's held read data. The drain takes the head entry
into its own registers when the synchronized write pointer shows it and the
engine is idle, runs it through the engine's release 1.0 handshake, and
advances the read pointer when the engine acknowledges it. An entry thus
leaves the queue only after it has been carried out. The front end alone
decides when the queue is emptied, and asks the drain to follow by a flush
request and acknowledge (section 11.3).

11.2 Depth and rate
-------------------

A transfer takes A + 3 ``reg_clk`` cycles for an acknowledge A cycles after
the request, with a master that raises the next request in the cycle after
it sees ``reg_ack`` low. The front end acknowledges with A = 1, so a write
arrives every 4 cycles (20 ns), and 2,176 fields take 8,704 cycles. With the
specification's bound of A = 2 they take 10,880 cycles, and at A = 4
they would take 15,232, over the target of 12,500.

The core spends about 16 core cycles on a write: 2 to 3 cycles to see the
write pointer, 2 to synchronize the drain's request into the engine, 2 to
decode, 4 to 8 on the configuration bus (a weight word waits up to four
cycles for a free SRAM cycle), one to acknowledge and 4 to return to idle.
That is less than the 20 ns between writes, so the queue does not fill at
the target rate. Seen from the front end an entry stays occupied for about
7 ``reg_clk`` cycles, because the read pointer needs 2 to 3 more cycles to
return, so two entries are the most that a back-to-back reload holds. The
other two leave room for writes that wait at the head of the queue: a delay
write waits up to 8 core cycles while its carrier's slopes are sent. A read
in an empty queue takes about 12 cycles, as in release 1.0.

11.3 Crossings and resets
-------------------------

Every signal that crosses between the two domains leaves a register and is
listed below. The synchronizers are ``bfx_sync`` instances of two stages.

=============================  ========  ========  ====================================================
Signal                         From      To        Crossing
=============================  ========  ========  ====================================================
write pointer, Gray, 3 bits    reg_clk   clk       synchronizer
read pointer, Gray, 3 bits     clk       reg_clk   synchronizer
queue entries                  reg_clk   clk       held, taken by the drain under the synchronized
                                                   write pointer
engine read data               clk       reg_clk   held, taken by the front end when the synchronized
                                                   read pointer equals the write pointer
``core_up``                    clk       reg_clk   synchronizer, no new access while it is low
flush request                  reg_clk   clk       synchronizer
flush acknowledge              clk       reg_clk   synchronizer
=============================  ========  ========  ====================================================

An entry is written at the same ``reg_clk`` edge as its pointer, and the
drain takes it no earlier than two core cycles after its synchronizer first
samples the new pointer. The constraints bound every path between the two
domains to one core period (1 ns), and an entry is not written again until
the read pointer has come back past it, so the held entry is stable
whenever the drain takes it. The drain takes no entry before the engine has
finished its start-up, 15 core cycles after ``rst_n``. The engine's read data are written before it acknowledges,
and nothing else can be queued before the front end has answered the read.

Each reset alone keeps the queue. With ``rst_n`` alone the drain and the
engine restart, and the entry that was being carried out is carried out
again on the reset state, because the read pointer had not yet passed it.
With ``reg_rst_n`` alone only the handshake is reset and the drain empties
the queue by itself. The pointers are set to zero only when both resets
act, and the front end decides this alone, so that a reset of the register
port just after the end of a core reset cannot zero one pointer and not the
other: while its own reset acts and it sees the core down (``core_up`` low,
which covers the core's reset and start-up), it takes no access and raises
a flush request, with its write pointer unchanged. The drain drops its
request to the engine, takes no entry and sets its read pointer to the
synchronized write pointer while it sees the flush request, and returns it
as the flush acknowledge. Once the front end sees the acknowledge it zeroes
the write pointer, which the drain's read pointer follows, and it clears the
request two cycles later. It takes accesses again once the acknowledge has
fallen. The flush request and the pointers never change at one edge
(section 15.2). The interface specification, section 4.3, gives the
resulting window.

11.4 Layout change
------------------

The ECO starts from the routed top database of release 1.0, which make
rebuilds from the frozen scripts. The old front end's cells are removed,
and the new front end and drain are placed in the south strip beside the
register port pins, where the old front end stood, with every other cell
locked. Each new flop is clocked from the nearest leaf of its own clock
tree, and the scan flops among them join the nearest top scan chain, which
stays within 1,600 flops. Only nets whose pins changed are routed again. The
figures of the change are in the run record of the ECO.

11.5 Egress budget
------------------

On the path from a west partition's output FIFO to the east egress strip the
top spent 565 ps at SS against its 500 ps share in release 1.0 (run 09),
428 ps of it in ten repeaters across the vertical channel and the north
strip, about 300 um from the west partitions. The partition spent 316 ps.
The floorplan sets this distance, and the repeaters lie outside the ECO's
area, so the budget of the output FIFO ports (``out0_*``, ``out1_*``)
follows the floorplan instead of an equal split where the path allows it.

Of the 1,000 ps period, 30 ps are setup uncertainty. The top's part of the
path needs 565 ps, and the partition's 316 ps, 881 ps together, which
leaves 89 ps on the whole path. Each level's own sign-off charges the 30 ps
to its share, so under the split below the partition keeps 54 ps of its
400 ps and the top 5 ps of its 600 ps. The top's part lies outside the
ECO's area and is not changed by it.

=============================================  =========  =========  ======================
Ports                                          Partition  Top        Measured (run 09), SS
=============================================  =========  =========  ======================
``out*_valid``, ``out*_tag``, ``out*_data``    400 ps     600 ps     316 ps, 565 ps
``out0_ready``, ``out1_ready``                 500 ps     500 ps     see below
every other port                               500 ps     500 ps     section 5.4
=============================================  =========  =========  ======================

The ready inputs keep the equal split. Behind them the partition updates
its FIFO count, which takes about 400 ps from the pin at SS and misses
a 400 ps share by 68 ps (run 10). The partition is signed off again on its
unchanged layout with an external delay of 600 ps at the FIFO outputs. Its
layout flow keeps the equal split, so that the partition's release 1.0
layout is rebuilt to the byte.

12. Compact top (release 2.0)
=============================

12.1 Outline and strips
-----------------------

Release 2.0 is a derivative of release 1.1 with a smaller top. Its function
is release 1.1's, with posted register writes (section 11), and the
partition ``bfx_carrier`` is release 1.1's to the byte. Only the top is laid
out again, from RTL, on an outline whose die area may not exceed the
specification's limit of 87,500 um^2. Releases 1.0 and 1.1 (release 1.x
below) are not changed.

The outline of release 1.x follows the partition array and the bump grid
(section 5.2), and its strips are deeper than their contents need. The
compact top keeps the array, four partitions of 144.8 by 92.3 um with 10 um
channels, 299.6 by 194.7 um in all, and sizes each strip from what it
holds. The depths below count from the die edge to the partitions.

=====  =======  ==============================================================
Strip  Depth    Contents
=====  =======  ==============================================================
west   50.0 um  ingress units, four FIFO macros in two columns, carrier 2 and
                3 buses between the columns
east   25.4 um  egress and rotation registers, 427 pins
south  24.0 um  register port and write queue, TAP, BIST control, delay
                tables, clock trunk, carrier 3's tone bus, carrier 1's egress
north  11.3 um  carrier 2's tone bus, carrier 0's egress
=====  =======  ==============================================================

The west strip is set by the FIFO columns. Each macro is 16.72 um wide with
a 2 um halo. The outer column stands at the 1.08 um core margin and the
inner one 6 um further east, which leaves room between the halos for the
buses of carriers 2 and 3. The ingress units stand beside the FIFO pins in
5.5 um of rows between the inner column's halo and the partitions' halo.

.. code-block:: text

   west = 1.08 + 16.72 + 6.0 + 16.72 + 2.0 + 5.5 + 2.0 = 50.0 um

A 45 um strip would leave about 2.5 um of rows for the gap between the
columns and the gap beside the inner column together, less than the width
of a flop, and the ingress units with their 128-bit output registers would
stand far from the FIFO pins on 1 GHz paths.

The east strip keeps about the 25 um depth that section 5.1 already allows
for it. Its 22.3 um of rows between the core edge and the partitions' halo hold
the egress and rotation registers, and its edge takes the 427 east pins
(section 12.2). The width is then 50.0 + 299.6 + 25.4 = 375.0 um. At that
width the area limit allows a height of at most 233.3 um, and the aspect
ratio of at most 1.7 needs at least 220.6 um.

The north strip carries only carrier 2's tone bus (131 signals) and carrier
0's egress (78). Its 10.2 um inside the core offer about 370 horizontal
tracks on M4 and M6, the layers that the rows leave free, of which the 209
signals take 56%. The south strip takes the rest of a 230 um height. It is
23 um deep inside the core, which gives about 840 tracks on M4 and M6 for
carrier 3's tone bus and carrier 1's egress (209 signals), the clock trunk
and the local routes of the strip's logic. Its 20.9 um of rows under the partitions'
halo give about 6,300 um^2 along the array to the register port, TAP, BIST
control and delay tables.

.. code-block:: text

   height = 24.0 + 194.7 + 11.3 = 230.0 um
   area   = 375.0 * 230.0       = 86,250 um^2   (1.63:1)

The outline is 1,250 um^2 under the limit. The floorplan check holds the
aspect ratio between 1.5 and 1.7 and the die area to at most 87,500 um^2.

The array's origin is (50.0, 24.0) um. The floorplan stage of run 13
placed the objects as below, in um from the southwest corner of the die.
The south partitions are mirrored as in release 1.x, and the channels cross
at (199.8, 121.4).

=====================  ==============  ===========  ==========================================
Object                 Origin          Orientation  Contents
=====================  ==============  ===========  ==========================================
``u_carrier0``         (50.0, 126.4)   R0           carrier 0, northwest
``u_carrier1``         (50.0, 24.0)    MX           carrier 1, southwest
``u_carrier2``         (204.8, 126.4)  R0           carrier 2, northeast
``u_carrier3``         (204.8, 24.0)   MX           carrier 3, southeast
``u_ingress2`` FIFO    (1.08, 130.5)   MY           outer column, north row
``u_ingress3`` FIFO    (1.08, 28.2)    MY           outer column, south row
``u_ingress0`` FIFO    (23.80, 130.5)  MY           inner column, north row
``u_ingress1`` FIFO    (23.80, 28.2)   MY           inner column, south row
west strip             (0, 0)          50.0 wide    ingress units, FIFO macros
east strip             (349.6, 0)      25.4 wide    egress registers, rotation
south strip            (50.0, 0)       24.0 high    register port, TAP, BIST control, delay
                                                    tables, clock trunk
north strip            (50.0, 218.7)   11.3 high    carrier 2 tone bus, carrier 0 egress
vertical channel       (194.8, 24.0)   10 wide      carrier 2 and 3 tone buses, carrier 0 and
                                                    1 egress
horizontal channel     (50.0, 116.4)   10 high      clock branches, partition control
=====================  ==============  ===========  ==========================================

The FIFO macros are mirrored (MY) to face their pins east, as in release
1.x.

12.2 Pins
---------

The pin sides are those of release 1.x (section 5.4). The pins are placed
again along the shorter edges, as listed below from the floorplan of run
13, with the mean pitch of release 1.x beside them.

=====  ==========================================  ====  ========  ==========  ===========
Edge   Interfaces                                  Pins  Span      Mean pitch  Release 1.x
=====  ==========================================  ====  ========  ==========  ===========
west   ingress, carriers 0 to 3                    268   172.0 um  0.64 um     0.58 um
east   egress streams 0 to 7, rotation             427   212.7 um  0.50 um     0.49 um
south  register port, TAP, scan, ``clk``,          135   370.8 um  2.77 um     -
       ``rst_n``
north  none                                        0     -         -           -
=====  ==========================================  ====  ========  ==========  ===========

``clk`` and ``rst_n`` stand at the southwest corner, with ``clk`` at
x = 4.0 um on the south edge, beside the clock generator. The east edge is
20 um shorter than in release 1.x and keeps almost the same pitch, because
its pins already spanned only 207 um of the longer edge.

12.3 Bumps and power grid
-------------------------

The package keeps its 50 um checkerboard of VDD and VSS bumps, and the
block's offset against it is a design choice. It is traded between the
edge margins, which decide whether the outer pads have an M9 band of their
net, and the partitions' supply middles at x = 122.4 and 277.2 um, where
the sign-off solver feeds each partition (section 7.1). The planned offset
is the one built. Bump (i, j) is placed at (25 + 50i, 15 + 50j) um for i = 0 to 6
and j = 0 to 4, with VDD where i + j is even, which gives 35 bumps, 18 VDD
and 17 VSS. The offsets compare as below.

===========  =======================  =====  =======  ===============  =======================
Offset       Columns at x             Rows   Bumps,   Middle to        Edge bands
                                             VDD and  nearest column
                                             VSS
===========  =======================  =====  =======  ===============  =======================
release 1.x  25 + 50i, i = 0 to 7     5      20, 20   2.8 and 7.5 um   west and east
planned      25 + 50i, i = 0 to 6     5      18, 17   2.6 and 2.2 um   west, and east of
                                                                       about 40 um
alternative  12.5 + 50i, i = 0 to 7   5      20, 20   9.9 and 14.7 um  none that holds a strap
===========  =======================  =====  =======  ===============  =======================

Release 1.x's eighth column would fall on the east edge at x = 375 um, so
the planned grid has one M9 band of about 40 um east of the column at
x = 325 um. With the bands alternating from VDD at the west edge, the east
band is VSS and is fed by the two VSS pads of that column alone. The rows lie
15 um from the south and north edges.

The alternative keeps 20 bumps per rail, but its 12.5 um margins leave an
edge band from x = 2.68 to 3.4 um, too narrow for one 1.6 um strap. Five
pads of each outer column would then feed M8 only, among them the VDD pads
over the FIFOs, which draw 25.4 mW of the top's 35.7 mW (section 7.3).
Eight columns with edge bands need about 387 um of width, which would take
the die to 89,010 um^2, over the limit. The drop was solved at placement
for the planned offset, and the offset was kept because it holds the top's
share (section 12.5). The alternative was to be solved only if the planned
offset had missed.

The grid keeps the structure and strap sizes of section 7.1, derived again
for the bump positions. M9 bands of one net lie between the bump columns,
and each band is fed by the pads of both columns beside it. The pads are
16 um combs of M9 fingers over the M8 straps. M8 runs horizontally every
5.0 um, M7 every 5.4 um and every 2.7 um over the middle 24 um of each
partition, and the top's own M5 and M6 straps every 5.4 um. M8 and M9
carry power only.

12.4 Clock tree
---------------

The clock enters at the southwest corner pin. The trunk runs east along
the south strip, 12 um above the core edge and so along the middle of the
strip, then up the vertical channel to the cross at (199.8, 121.4) um. The
cross lies 195.8 um east of the pin and 120.3 um above the core edge,
which makes the trunk about 316 um long against 339 um in release 1.x. It keeps a
repeater every 100 um or less, each the strongest clock buffer, which drives
a 100 um segment with a sharper edge than the branch buffers of release
1.x drove their unrepeated wires. From the cross the branches run west and
east along the horizontal channel, 77.4 um each, to the four partition
clock pins at x = 122.4 and 277.2 um. The top's register groups and the
SRAMs get their tree below the cross as in section 6.

Two kinds of wire are repeated every 50 um or less, which release 1.x left
unrepeated: the branches from the cross to the partition clock pins, and
the way down from the cross to the test clock multiplexer of the register
front end. Each branch to a partition therefore holds one repeater.

The limits are 595 ps of insertion and 100 ps of skew across both levels.
The partition's tree is release 1.1's, 140 to 179 ps from its clock pin at
SS, so the insertion stays within release 1.x's 490 ps only if the top
brings ``clk`` to the partition pins by 311 ps. The table below keeps that
aim, and the routed top of run 14 missed it by 51 ps while staying within
the limit. Its repeaters and the tree built to the slew limit below, with
more levels over the top's registers, made the top's registers 43 ps later
than in release 1.x, and the branches were delayed to meet them.

=================================================  ==============  =============  =============  ======
Segment                                            Planned         Release 1.x    Run 14         Limit
=================================================  ==============  =============  =============  ======
corner pin to partition clock pins                 311 ps at most  305 to 318 ps  342 to 367 ps
partition pin to registers and SRAM clock pins     140 to 179 ps   140 to 179 ps  142 to 179 ps
insertion, all registers and SRAMs of both levels  490 ps at most  445 to 490 ps  488 to 541 ps  595 ps
skew of all registers of both levels               60 ps           45 ps          53 ps          100 ps
=================================================  ==============  =============  =============  ======

Sign-off reads the slew at the register clock pins at the typical corner,
against 60 ps (47.9 ps on release 1.1). The constraints of the compact top
also limit the slew of every clock path at the slow corner
(``set_max_transition -clock_path``), and that limit holds at every
corner. The project's own check reads the slew at every pin of every
clock tree (buffers, gates, multiplexers and clock pins) at SS, TT and FF
in each mode of the final layout, on OpenROAD's extraction of it (section
16), and ``make signoff`` fails where one is over. The sign-off command's
electrical check shows no clock-path limit.

The limit is derived from release 1.1's routed top, on which the SS and TT
slews of every clock-path pin were read with the same parasitics. The
ratio of a pin's SS slew to its TT slew lies between 1.06 and 1.97 over
the tree, and between 1.10 and 1.51 at the clock pins of registers, SRAMs
and partitions. The lowest ratio at these clock pins, 1.10, is found at the
partitions' clock pins, which long wires drive. The worst register pins
read 65.7 ps at SS and 48.2 ps at TT (a ratio of 1.36). At the lowest
ratio a clock pin stays within 60 ps at TT for up to 60 ps * 1.10 = 66 ps
at SS, so a limit of 66 ps at SS keeps every clock pin within the typical
limit. The ratio is one of release 1.1's drivers. Over the whole tree it
falls to 1.06 where a wire alone sets the slew, which would give 63.6 ps,
and sign-off itself reads the register clock pins at the typical corner.
The tree is built to meet 66 ps at SS. On the router's parasitics the
routed compact top of run 14 read 61.0 ps at most at SS, but on the
sign-off extraction two of its pins were over the limit at the end of
long single wires, 72.5 ps at SS on the trunk's last repeater and 68.0 ps
on the register tree's west branch. The clock ECO of section 16 brings the
top's tree to 63.8 ps at SS, 59.5 ps at TT and 58.0 ps at FF at most, and
the partition's tree, release 1.1's own, reads 63.6 ps at SS (run 25).
Release 1.x's tree, which no clock-path limit binds, has seven pins over
66 ps at SS on run 25's parasitics. The two worst are listed below; both
lie at the far end of an unrepeated wire from the cross.

=====================================================================  ==========
Pin of release 1.1's tree                                              Slew at SS
=====================================================================  ==========
input of the scan clock's delay chain at the test clock multiplexer    125.7 ps
input of the west branch's first delay buffer                          100.8 ps
=====================================================================  ==========

The repeaters every 50 um on the branches and on the way down to the test
multiplexer are the planned buffer stage ahead of the delay chain, and they
count in the insertion of the clock that they carry.

12.5 Area and drop estimates
----------------------------

The floorplan was judged on the placed compact top of run 13, before the
clock tree and routing. The top's cells take 2,726 um^2 at synthesis and 3,949 um^2 once placement
has buffered the ports and repaired slew and timing, before the clock tree. The macros, four partitions and four FIFO
SRAMs, take 59,091.6 um^2.

The placed top has no power figures of its own. Instances that keep their
name take the figures of release 1.1's routed top (160.1 mW at the peak
run), and the others their cell's mean from the same table. This gives
156.4 mW at the peak-run power, 124.3 mW of it in the partitions and
25.4 mW in the FIFO SRAMs. The figures rest on the SRAM power of section
7.3 and are estimates. The static drop at 1.25 times that power, with the
planned bump offset, is listed below from run 13 against the shares of
section 7.2.

=======================  ================================  ================================  ======
Figure at 1.25x          VDD                               VSS                               Limit
=======================  ================================  ================================  ======
top, own check           1.878% (11.83 mV), at             1.863% (11.74 mV), at             2.25%
                         ``u_carrier2``'s pins             ``u_carrier1``'s pins
top, at 1x, derived      1.50%                             1.49%                             1.8%
partition, own check     0.656%                            0.568%                            0.75%
both levels, own check   2.534%                            2.432%                            3%
release 1.1 routed top   1.751%                            1.810%                            2.25%
=======================  ================================  ================================  ======

The compact outline costs 0.13 points on VDD and 0.05 on VSS against
release 1.1's routed top. This is the direction that was expected, because
the FIFOs and partitions stand nearer the die edges and the east column is
lost.

The placed timing of run 13 at the slow corner with ideal clocks is listed
below. The worst setup slack of ``clk`` is lower than release 1.0's placed
+118.7 ps, and the path groups of the floorplan's own interfaces keep at
least 145.8 ps. The path from a
partition's output FIFO to the egress registers runs as far east as in
release 1.x and must again meet the top's 600 ps share (section 11.5).

=====================================  ===========
Path group                             Setup slack
=====================================  ===========
``clk``, worst path                    +54.8 ps
FIFO read                              +214.0 ps
FIFO to partition                      +261.8 ps
partition outputs to egress registers  +145.8 ps
egress ports                           +165.1 ps
ingress ports                          +160.4 ps
=====================================  ===========

Global routing of the placed design of run 13 overflowed by 12 tracks on 10 gcell
edges, all within 7 um of the southeast corner of carrier 3, where the
south and east strips meet. The rotation and delay-table logic and carrier
1's egress turn there. The result of the routing stage follows in the
release's run record.

12.6 Flow
---------

The compact top is synthesized from the RTL with the posted-writes patch
applied to a copy, as for release 1.1. It goes through the whole top flow:
floorplan, pins, FIFO macros, power grid, scan swap and stitching by
location, placement, clock tree, routing, repair, fill, GDS and views.
There is no ECO stage, and the write queue is placed with the rest of the
south strip. The constraints by mode are release 1.1's top constraints with
the clock-path slew limit of section 12.4 added. The top keeps four scan
chains of at most 1,600 flops each. The outline, strip depths, partition
origin and bumps come from the compact top's own layout settings, and
release 1.x's settings are not changed.

13. Release 2.1: spare cells
============================

13.1 Scope
----------

Release 2.1 is release 2.0 with spare cells designed into both levels, so
that a later fix of control logic can be made by changing wires and vias
alone. Its function, RTL, testbench and both patches are those of release
1.1. The top keeps the outline of release 2.0 (375 by 230 um), and the
partition keeps its outline, pins and power grid. Both levels are laid out
again as the new levels below, and their files keep the names
``bfx_carrier`` and ``bfx_top``. Releases 1.0, 1.1 and 2.0 are not changed.

=====================  =====================================  =============================================
Level                  Netlist                                Layout settings
=====================  =====================================  =============================================
``bfx_carrier_spare``  release 1.1's partition                release 1.1's, with the islands, the
                                                              clock-path slew limit and the SRAMs'
                                                              own clock leaves (section 13.5)
``bfx_top_spare``      release 1.1's top, synthesized from    release 2.0's, with the islands, the spare
                       the patched RTL                        flops' leaves, the tree's 100 um wire
                                                              limit, the scan clock balance (13.5), and
                                                              the corner's padding and blockage (13.6)
=====================  =====================================  =============================================

The new partition is placed four times, as ``u_carrier0`` to
``u_carrier3``, with the origins and orientations of section 12.1, and the
top is laid out on its views.

13.2 Island mix
---------------

Spare cells are placed in islands, which all hold the same mix.
The mix follows the kinds of control logic that a fix is likely to touch.
The register engine and the write queue decode addresses, compare pointers
and form enables, which the NAND, NOR, AOI and OAI gates serve. The delay
tables and the slope logic compare values and need XOR and XNOR gates. The
sequencer and the handshakes hold state bits in flops and select between
two sources. The kit has no mux cell, so a 2:1 select is built from the
AO22 and one of the inverters. The two buffers drive a net that a fix must
carry further than a gate can. The mix is listed below, with the width of
each cell at the row height of 0.27 um.

=============  =====  ==========  ===============================================
Cell           Count  Width (um)  Use in a fix
=============  =====  ==========  ===============================================
``INVx2``      2      0.216       inversion, the select of a 2:1 mux
``NAND2x1``    2      0.324       decode, enables
``NOR2x1``     2      0.324       decode, enables
``AOI21x1``    1      0.432       enables and compare terms
``OAI21x1``    1      0.432       enables and compare terms
``XOR2x1``     1      0.648       compare, parity
``XNOR2x1``    1      0.648       compare, parity
``AO22x1``     1      0.486       2:1 select, with an inverter
``BUFx2``      1      0.270       a longer net
``BUFx4``      1      0.378       a longer or more heavily loaded net
``DFFHQNx1``   2      1.080       a state bit or a pipeline stage
``TIELOx1``    1      0.162       tie of the island's spare inputs
``TIEHIx1``    1      0.162       tie of the reset flops' set, a constant 1
=============  =====  ==========  ===============================================

All cells are the kit's regular-threshold cells (suffix ``_ASAP7_75t_R``).
They leak least of the kit's flavours while idle and leave the SLVT share
unchanged. The flops have no scan input, so that the chains do not change.
An island of 17 cells takes 7.51 um of row, or 2.03 um^2. The two islands
nearest the TAP also hold two ``DFFASRHQNx1`` (1.404 um wide), as described
in section 13.5.

13.3 Count and placement
------------------------

The number of islands follows from a distance rule, not from a share of
the logic. In the partition a placeable row point must lie within 17 um of
a spare of each kind, and at the top within 25 um. The kinds are the 11
cells of the common mix without the ties, whatever the flops' clock. The
reset flops stand only beside the TAP, so they are held instead to lie
within 25 um of the nearest register of the TAP. A fix that
uses a spare at a distance d adds two legs of up to 1.41 d of routed wire,
one to the spare's input and one from its output to the sink. At the kit's
signal wire values (0.173 fF and 32 ohm per um) a ``NAND2x1`` at SS, with a
30 ps input slew, is slower on such a leg by the figures below, the delay
of its load included.

.. code-block:: text

   partition  d = 17 um   leg 24 um   4.2 fF   36 ps a leg   73 ps for both
   top        d = 25 um   leg 35 um   6.1 fF   53 ps a leg  106 ps for both

The partition's control logic runs at the core clock throughout, hence the
tighter figure. At the top the core-clock control logic (the drain, the
register engine and the delay tables) stands in the south strip, which is
covered to 18.3 um below.

For a line of islands at a pitch p, the farthest row point lies half a
pitch along the line and at the farthest row across it, at a distance w
from the line. The largest distance and the number of islands on a line of
length L are then the following.

.. code-block:: text

   d_max = sqrt((p / 2)^2 + w^2)
   n     = ceil(L / (2 * sqrt(d^2 - w^2)))

The partition's rows between its weight SRAMs span x = 19.8 to 125.0 um
(105.2 um) and y = 1.08 to 91.26 um (90.2 um). A grid of islands at the
middles of equal cells gives the distances below.

=======  ===========  =======
Grid     Pitch (um)   d_max
=======  ===========  =======
5 by 3   21.0 x 30.1  18.3 um
4 by 4   26.3 x 22.5  17.3 um
6 by 3   17.5 x 30.1  17.4 um
4 by 5   26.3 x 18.0  15.9 um
5 by 4   21.0 x 22.5  15.4 um
=======  ===========  =======

Twenty islands are the fewest that hold 17 um, and of the two grids of
that size the 5 by 4 grid leaves more room, 1.6 um, for the spread of an
island's cells. Its lines ``a`` to ``d`` lie at y = 12.4, 35.0,
57.5 and 80.1 um, with islands 1 to 5 on each at x = 30.3, 51.4, 72.4, 93.4
and 114.5 um. The four rows under the weight SRAMs (y = 1.08 to 2.16 um)
and the four over them (y = 90.18 to 91.26 um) run on to the core edges, and
their ends would lie up to 31.3 um from the grid's corner islands. Each of
these four stretches therefore gets one island at its middle (``sw1``,
``se1``, ``nw1`` and ``ne1``), which brings them within 9.4 um. Islands
``c3`` and ``d3`` fall on the phasor SRAM pair (x = 64.0 to 80.7 um,
y = 49.2 to 91.25 um). An island point that falls on a macro, its halo or a
keep-out box moves to the nearest point outside it, so ``c3`` stands below
the pair at y = 47.2 um and ``d3`` on its west flank at x = 62.0 um, each
in one group.

At the top the rows lie in strips, channels and the columns beside the
FIFOs, and one line of islands runs along the middle of each, as listed
below with the count that the rule asks for. Distances are in um.

=======  ===========  =================  ====  =====  =======  =====  =====
Line     Along        From, to           w     Rule   Islands  Pitch  d_max
=======  ===========  =================  ====  =====  =======  =====  =====
south    y = 11.5     x = 1.08, 334.0    10.3  8      11       30.3   18.3
corner   y = 11.5     x = 359.0, 373.9   15.4  1      1        -      17.1
north    y = 224.8    x = 1.08, 373.9    3.8   8      9        41.4   21.1
east     x = 362.7    y = 27.0, 220.7    11.2  5      5        38.7   22.4
west     x = 45.2     y = 26.0, 216.0    2.8   4      4        47.5   23.9
fifo     x = 20.8     y = 26.0, 216.0    1.0   4      4        47.5   23.8
middle   y = 121.4    x = 1.08, 340.0    7.1   8      8        42.4   22.4
lower    x = 199.8    y = 22.0, 118.0    3.0   2      3        32.0   16.3
upper    x = 199.8    y = 125.0, 220.7   3.0   2      3        31.9   16.2
=======  ===========  =================  ====  =====  =======  =====  =====

The south strip holds most of the top's control logic (the register front
end and queue, the engine, the TAP, the BIST control and the delay tables),
so it gets 11 islands instead of 8, at a pitch of 30.3 um. The north strip
and the vertical channel (lines ``lower`` and ``upper``) hold one island a
line more than the rule asks, which leaves them at least 3.9 um under the
limit. The ``corner`` island stands east of the corner box (section 13.6)
at x = 366.5 um and covers the foot of the east strip. The ``fifo`` line
runs in the 2 um of rows between the two FIFO columns, and the ``west``
line in the 5.5 um between the inner column and the partitions. The rows
of these two columns lie more than 25 um from any other line, so they add
eight islands to a first count of about 38 over the strips and channels
alone, and the vertical channel adds two more. The largest distance on the
grid is 23.9 um, at the flank of the west column.

The islands add the cells and area below. The shares are taken against the
synthesized netlists.

=========  =======  =====  ==========  ==================  ======================
Level      Islands  Cells  Area        Share of the cells  Share of the cell area
=========  =======  =====  ==========  ==================  ======================
partition  24       408    48.6 um^2   1.9% of 21,064      1.4% of 3,433 um^2
top        48       820    98.8 um^2   4.3% of 19,007      3.6% of 2,726 um^2
=========  =======  =====  ==========  ==================  ======================

The top's 820 cells are the 816 of its islands and the four reset flops
beside the TAP, and their area stays under 100 um^2. The partition's
outline is sized without the spares (section 5.1), so its start utilization
stays (3,433 + 3,511) / 12,861 = 54.0% of the logic and macros, and
becomes 54.4% with the spares. The top's rises from 72.8% to 72.9%.

The floorplan stage places the islands once the rows, taps, macros, pins
and partial blockages stand, before the power grid and global placement.
The spares are fixed there, so that placement flows round the islands. Each
cell takes the free site nearest its island's point in a row within 10 um
of that point, in the order of the mix. Islands stay out of macro halos, the
partitions, the corner box and the channel cross (x = 193 to 207 um,
y = 115 to 128 um), which holds the trunk's last repeater and the roots of
the branches and the register tree. The ``middle`` line ends at x = 340 um
so that none of its points falls in the cross, and the east strip's
islands cover its east end. The soft blockages of the channels do not keep
islands out.

13.4 Connection and names
-------------------------

Each island's ``TIELOx1`` drives every spare input of the island, 28 pins
(30 in the islands with reset flops), on the net
``spare_<island>_low``. Its ``TIEHIx1`` drives the set input of the reset
flops on the net ``spare_<island>_high``, and in the other islands drives
nothing and stands as a constant 1 for a fix. The spare outputs are left
open.

A spare instance is named ``spare_<island>_<n>``, where the island is
named after its line and its place on it (``a1`` to ``d5``, ``sw1``, and
``south1`` to ``south11``, ``west4`` and so on). The number n counts the
mix in the order of section 13.2, with the two tie cells last, as listed
below.

========  ==================================================================
n         Cells
========  ==================================================================
0, 1      ``INVx2``
2, 3      ``NAND2x1``
4, 5      ``NOR2x1``
6 to 10   ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``, ``AO22x1``
11, 12    ``BUFx2``, ``BUFx4``
13, 14    ``DFFHQNx1``
15, 16    ``TIELOx1``, ``TIEHIx1``, or ``DFFASRHQNx1`` in ``south6`` and
          ``south7``
17, 18    ``TIELOx1``, ``TIEHIx1`` in ``south6`` and ``south7``
========  ==================================================================

The scan swap leaves the spare flops plain by their names, and its report
lists them with the other plain flops. The partition then has 48 plain
flops, all of them spares, and the top 96 plain spare flops beside its 21
plain flops, which with the four reset flops outside the swap makes 100
spare flops. The reset flops are TAP cells outside the chains, as the
TAP's registers are. The 20 chains keep their count and lengths, four
of 1,388 flops in each partition and four of 1,208 in the top.

A spare has no path to an output, so the function and the equivalence
with the RTL are those of release 2.0. Where a sign-off check needs an
entry for the spares, it carries one with its reason. Their leakage and
clock-pin load count in power, insertion and skew.

13.5 Clocks
-----------

A spare flop takes the clock of the logic beside it at the same point as
that logic's registers, after the clock's multiplexer where there is one.
The clock tree stage then balances it with those registers, and in shift
and capture it follows ``scan_clk`` as they do. The clocks of the spare
flops are listed below.

=========  ===========================  ======================  ============================================
Level      Islands                      Flops                   Clock pin
=========  ===========================  ======================  ============================================
partition  all islands                  2 ``DFFHQNx1``          the partition's ``clk``
top        all but south8 and south9    2 ``DFFHQNx1``          core clock, output of ``u_clk_mux``
top        south8, south9               2 ``DFFHQNx1``          register clock, output of ``u_reg_clk_mux``
top        south6, south7               2 more ``DFFASRHQNx1``  ``tck``, set tied high, reset on ``trst_n``
=========  ===========================  ======================  ============================================

Islands ``south8`` and ``south9`` stand beside the register front end
(x = 221 to 264 um in release 2.0's placement), and ``south6`` and
``south7`` nearest the TAP (x = 161 to 178 um). A TAP register must reset
while ``tck`` is stopped (section 4.2), so a fix of the TAP needs the TAP's
own flop cell on ``tck`` with ``trst_n`` on its reset, which a plain spare
moved to ``tck`` could not give. A fix therefore uses a spare on the clock
of the logic that it changes, and a spare's clock pin is never moved to
another clock. The spares add 48 sinks to the partition's 5,552 register clock
pins (and its four SRAM clock pins), and 100 to the top's trees: 92 on the
core clock, 4 on the register clock and 4 on ``tck``.

At the top many islands stand where the top has no registers, in the
channels, the north strip and the FIFO gap. As sinks of the tree builder
they drew the register tree across the die with wires up to 120 um long
between its levels. The clock tree stage therefore takes the spare flops
off their clocks while the trees are built and then joins an island's
flops to the nearest leaf of their clock. Where that leaf's driver stands
more than 15 um from the island, the island takes a ``BUFx8`` of its own
beside that driver, so that the leaf carries no long wire and the flops
arrive with its registers one buffer later. No wire between two cells of
the top's trees is longer than 100 um, the trunk's repeater span.

The top's routed trees read nets of up to 95 ps between their levels in
the first layouts, although the builder met the limit at the sinks. Three
settings of the new top hold every tree pin under the limit once routed.
Each tree driver whose worst pin reads over 45 ps on the placement estimate
is made one size stronger, twice over, since routed nets read up to 1.33
times that estimate. The tree's buffers keep their places from the clock
tree stage on, since the routing stage's legalization moved one of them
28 um from its loads. Each FIFO SRAM takes a clock leaf of its own, as in
the partition, since one on a leaf of 53 registers took it to 67 ps behind
the strongest buffer.

Release 1.1's partition tree was built without a clock-path slew limit
and lies only 2.5 ps under it (section 12.4). The spare flops add sinks
away from the register clusters. The layout flow and the mode
constraints of the new partition therefore carry the 66 ps limit at SS of
section 12.4, its tree is built to that limit, and the project's slew check
reads each tree pin at the partition's level as well as flat. With the
islands in the rows, an SRAM's clock pin can no longer share the nearest
leaf of the register tree within that limit. Each of the partition's four
SRAMs therefore takes a leaf of its own, a ``BUFx12f`` from the net that
drives the nearest leaf, beside that net's driver. At the SRAM's pin, in
the core's edge rows beside the phasor SRAMs, the two buffers failed the
partition's drop limit.

The project's flat check of release 2.0's routed top reads +2.9 ps of hold
at SS in shift mode, the design's worst hold, on paths from the core's
registers into the register front end. Release 2.0's clock tree stage
balanced the scan clock's delay chain ahead of the front end's multiplexer
against the mean arrival of all the core's registers, and stopped with the
front end 11 ps after it. The registers that share the front end's scan
chains lie beside it in the south strip, near the root of the register
tree, and the tree clocks them well ahead of that mean, so the links from
them into the front end carry that difference as hold. Release 2.1
balances the chain against those neighbours alone (the core-clock
registers whose scan output feeds a front-end register, or which take a
front-end register's output), and stops before one more delay buffer would
clock the front end after them. The front end then leads them by less than
one buffer's delay (about 32 ps), because the links into the front end
hold the least margin and the routed tree clocks it later than the
estimate of the clock tree stage.

13.6 Southeast corner
---------------------

Release 2.0's global route left 20 tracks of overflow on 17 gcell edges at
the southeast corner of carrier 3 (x = 335 to 353 um, y = 11 to 25 um),
and a few at the foot of the vertical channel (x = 201 to 205 um,
y = 24 um). The delay tables and the rotation logic stand at that corner,
and carrier 1's egress bus turns there from the south strip into the east
strip. Routability-driven placement gave the same placement, and a global
density of 0.45 cost the egress ports their slack (run 13).

In release 2.1 the corner box from x = 334 to 359 um and y = 1.08 to
27 um (25 by 26 um) holds no island. The nearest are ``south11`` to the
west, ``corner1`` to the east and ``east1`` above. The foot of the vertical
channel lies outside the box, and its nearest islands (``south7`` and
``lower1``) stand 13 and 14 um from it.

The corner's overflow comes from the density of the delay table and
rotation logic itself, not from a bus through it, so the placement there is
spread rather than pushed away. The placement stage pads every cell that
the first placement put in the south strip's east end (x = 250 to 375 um,
y = 0 to 30 um) by two sites on each side, so that the timing-driven
placement spreads them to about 40% of the rows. A partial placement
blockage (at most 40% of the rows) over the mouth of the east strip beside
carrier 3's corner (x = 344 to 358 um, y = 14 to 27 um) thins the cells
under the vertical tracks that pass the partition's corner into the east
strip. The blockage serves global placement only, and the placement stage
removes it before legalization. A partial blockage over the whole box
emptied it and moved the overflow to its west edge, so it is not used. The
target is no overflow at the placement review and at the routing stage's
global route.

13.7 Metal-only changes
-----------------------

A later fix on release 2.1 keeps its base layers, which means the same
cells in the same places, fill included. In this kit the cells' pins and
internal wiring lie on M1 and the vias below it, so the layers divide as
below.

============================  =======================================  ==================
Layers                        Content                                  In a metal-only fix
============================  =======================================  ==================
front-end layers, V0 and M1   cells, taps, fill, their pins and rails  kept
V1, M2 to M6                  the partition's signals and grid         may change
V1, M2 to M7                  the top's signals and grid               may change
M8 and M9                     the top's grid and bump pads             kept, power only
============================  =======================================  ==================

A fix reaches a spare on M2 and above, by moving the spare's inputs off the
tie net onto the logic and taking its output to the sink. The other spares
stay tied. The sign-off of that later release judges the change with the
frozen check that keeps the base layers of release 2.1.

13.8 Targets
------------

Every target of release 2.0 holds at both levels and flat. The targets of
release 2.1 are listed below.

==============================================  =======================================  ==================
Target                                          Limit                                    Checked by
==============================================  =======================================  ==================
die area, top                                   87,500 um^2 at most                      sign-off
aspect ratio, top                               1.5 to 1.7                               project script
die area, partition                             13,400 um^2 at most                      sign-off
start utilization, partition                    54% of the logic, spares excluded        project script
setup slack at SS, every mode                   0 or more, both levels and flat          sign-off, script
hold slack at SS and FF, every mode             0 or more, both levels and flat, aimed   sign-off, script
                                                at no figure below release 1.1's worst
                                                (+12.8 ps flat at FF)
insertion and skew of ``clk``, both levels      595 ps, 100 ps                           project script
clock-path slew, every tree pin                 66 ps at SS, TT and FF, each level and   project script
                                                flat
IR drop per rail at peak                        1.8% top, 0.6% partition                 sign-off
IR drop per rail at 1.25x peak, both levels     3%                                       project script
SLVT share                                      28% of cells                             project script
channels between partitions                     12 um                                    project script
global-route overflow                           0 tracks at the placement review and     placement review,
                                                at the routing stage                     routing stage
distance to a spare of each kind                17 um partition, 25 um top               project script
``symbol_cycles``                               6,336                                    testbench
``latency_cycles``                              26 at most                               testbench
``reload_cycles``                               12,500 at most                           testbench
coverage and mutants                            at least release 1.1's                   sign-off
==============================================  =======================================  ==================

The distance is measured from each placeable row point, the corner box
excepted, to the nearest placed spare of each kind.

13.9 Flow and sign-off
----------------------

The partition is laid out from release 1.1's netlist with release 1.1's
settings and constraints, the 400 and 600 ps output FIFO budget included,
plus the islands and the clock-path slew limit. Synthesis does not read
that limit, so the netlists and references of release 1.1 are used as they
are. The top is laid out from release 1.1's patched top netlist with
release 2.0's settings, plus the islands and the corner blockage, on the
views of the new partition. Both levels go through the whole flow to GDS
and views, with no ECO stage. The top's flow constraints also give the scan
inputs the core clock's functional budget of 400 ps, which sign-off holds
them to. Release 1.x's flow constraints give them the scan clock's budget
only, so repair never saw the paths from the scan inputs to the
partitions' first scan flops, which release 2.0's flat timing read at
+20.3 ps.

Each new level has its sign-off configuration under the limits of
its release 1.x counterpart, and the top also under the goals of the
compact top. The project's checks of release 2.0 run on the new layouts,
the clock-path slew check also at the partition's level. One more check
holds the islands to this section. Each island must be complete, fixed
and tied, with its outputs open and each flop on its planned clock, and the
distance to each kind must stay within 17 and 25 um. The check refuses a
layout with an island removed and one with a tie cut.

One ``make signoff`` from a clean checkout builds and signs off releases
1.0, 1.1, 2.0 and 2.1 at every level: ``bfx_carrier`` and ``bfx_top``,
``bfx_top_eco``, ``bfx_top_compact``, and ``bfx_carrier_spare`` and
``bfx_top_spare``. The layouts of releases 1.0, 1.1 and 2.0 are rebuilt to
the byte.

14. Release 2.2: delay-table wait
=================================

Release 2.2 is release 2.1 with one functional fix, made in wires and vias
alone on release 2.1's signed-off top. The partition is release 2.1's,
unchanged, and the top keeps every cell in its place. The level is
``bfx_top_eco2``.

14.1 Fault
----------

A ``DELAY`` write to carrier ``c`` reaches the delay table as a request
that waits while the carrier is busy. In release 2.1 the carrier counts as
busy whenever ``slope_valid[c]`` is high, which covers all 8 pairs of a
slope send. A symbol start in the cycle of pair 7 begins the next send at
once, so the busy term can stay high without a break. An ingress stream
that completes no tone and brings a start at least every 8 cycles keeps it
high for as long as the stream lasts. Two such streams are ``ing{c}_sos``
high on every beat (a start in every accepted beat) and beats with
``ing{c}_sos`` 8 cycles apart with no second beat. Each start is flagged
in ``ERROR[c]``, but the write never lands, the register queue stops behind
it, and the port stops for all four carriers until ``rst_n``.

Streams of short symbols that complete tones did not block in the cases
worked. A start meets the previous symbol's tone 0 still in the FIFO and
ingress holds it (interface specification, section 4.1), and one-tone
symbols back up behind the sequencer's first-group fetch, so such streams
leave cycles between sends. In every existing testbench run, short symbols
included, no delay write waited more than 7 cycles on release 2.1 either.

Cycles below are counted from the start edge, the clock edge at which the
carrier's ``slope_valid`` rises. Pair ``j`` is then on the slope bus in the
cycle that begins ``j`` edges later, and a send holds the bus for cycles 0
to 7. A start that arrives while pairs 0 to 6 are sent does not restart the
send. It is served by the send in progress, as in release 1.0, so only a
start in the cycle of pair 7 begins a new send at the next edge.

14.2 Change
-----------

The carrier is busy for its table entries in pairs 0 to 6 of a send only.
The patch gives ``bfx_delay_slope`` the output

.. code-block:: systemverilog

   assign carrier_busy = (next_pair != 3'd0);

and the delay table takes it in place of ``slope_valid`` in its write
enable. That enable also drives the landing-write path of the slope
registers and the register engine's completion of the write, so these
take the new term with it. A ``DELAY`` write addresses one entry of one
carrier. The register ``next_pair`` holds ``slope_valid ? slope_pair + 1 :
0`` (3 bits) in every state after reset. ``rst_n`` clears ``slope_valid``,
``slope_pair`` and ``next_pair`` together, and from any state the next
values of the three registers satisfy the relation. So the term equals
``slope_valid && slope_pair != 7``. It is high in cycles 0 to 6 of a send
and low in cycle 7 and in idle cycles, so it is never high in 8 cycles in
a row. A proof by k-induction on ``bfx_delay_slope`` with every input free
holds this bound, and the same proof finds a counterexample for release
2.1's term. The decode ``next_pair == 0`` already exists in the netlist for
the ``ROT_MAX`` snapshot.

A write that meets a send now lands at the edge that ends pair 7 at the
latest. The table stays consistent with every reader:

- The finishing send is not affected. Its pair 7 left at the edge that
  began the pair-7 cycle, its rotations were captured in the cycle of pair
  0, and its ``ROT_MAX`` snapshot was taken at its start.
- A send that begins at the landing edge forms its pair 0 in the pair-7
  cycle of the previous send, where ``next_pair`` is 0. The landing-write
  path (``bypass_valid``) replaces only the written entry in it, so a write
  to subarray 0 or 8 reaches pair 0 and any other write leaves pair 0 to
  the table, as a start in an idle cycle with a write landing at its edge
  already does. Its later pairs read the written table, and so does its
  rotation capture, which takes place in cycle 0 of the send, the cycle in
  which pair 0 is on the bus. The symbol uses the new delay throughout.
- The ``ROT_MAX`` snapshot is taken in the same cycle from the register,
  so it does not depend on the delay write.

A write therefore waits at most 7 core cycles at the engine, whatever the
ingress does. The wait is counted from the cycle in which the engine's
table request is high to the edge at which the table is written, while the
core is up. In ordinary traffic, with starts 8,920 cycles apart, a write
that meets a send lands one cycle earlier than in release 2.1, and nothing
at the egress, rotation or slope ports changes. The function is release
1.1's with this change.

14.3 Netlist change
-------------------

The patched RTL is synthesized as the reference for equivalence, and the
change to release 2.1's netlist is derived from the patch by query. For
each carrier, the script finds the loads of the ``slope_valid`` register
and of its buffers that feed only the table's write cone (the delay
entries, the landing-write path of the slope registers and the register
engine). It also finds every net whose function of the three ``next_pair``
registers is ``next_pair == 0`` or ``next_pair != 0``. The busy register's
output is its complement, as the scan flops have a QN output only, and in
every carrier the loads take that complement, so a ``next_pair == 0`` net
serves them without an inverter. Of the decode nets, the one with the
strongest driver for its distance to the loads is taken. A spare inverter
from the islands beside the delay tables (``south11``, ``corner1``) would
be used only for the other polarity, so release 2.2 uses no spare cell.

The change list of release 2.1's netlist is given below. A buffer of the
busy register that drove only a moved pin is left with its output open and
stays in place.

=======  ==================  ==============================  ==================  ================
Carrier  Decode net, driver  Pins moved                      Net that lost them  Distance to pins
=======  ==================  ==============================  ==================  ================
0        ``net18031``,       ``remap10489/A``,               ``_04790_``         38 um
         ``load_slew18573``  ``remap10496/A2``
1        ``_10679_``,        ``remap10490/B``                ``net17259`` (the   85 um
         ``_24790_``                                         buffer
                                                             ``load_slew17801``
                                                             left open)
2        ``net3652``,        ``remap10497/B``,               ``net17260``        64 um
         ``rebuffer3652``    ``remap10527/A2``
3        ``_08658_``,        ``remap10498/B``                ``net735``          38 um
         ``_22769_``
=======  ==================  ==============================  ==================  ================

No cell is added, removed, moved or resized and no register is added. No
spare flop is used: a busy term registered in a spare flop would have no
counterpart register in the synthesized RTL.

14.4 Routing and layers
-----------------------

The router moves neighbouring nets and clock trunks in an incremental run
on a routed database, whatever their wire type. So the connections are
made on release 2.1's database and written as DEF, and the changed nets
are routed in a scratch session read from that DEF, in which every other
routed net is made special with its shapes as special wires. The four
decode nets are routed there again on M2 to M5. A net that only lost pins
keeps its wires, less the via on each lost pin and the wire from it up to
the first junction, on M2 to M5 only. Any part of such a branch on M6 or
above is left in place and ends open. The routed wiring of the decode nets
is then spliced into the edited DEF, and the final stage extracts the
result. Carrier 1's egress bus and the clock leaves in the southeast corner
keep their wires. In release 2.1 none of the decode nets has a wire or via
above M5, and the branches trimmed from the nets that lost pins reach M3
at most. ``net17259`` loses its only load and is removed with its wires.
A rule or antenna fault on a rerouted net would be mended by routing it
again with other guides, within M2 to M5. Sign-off's rule and connection
checks found none.

================================  =============================================
Layers                            In release 2.2
================================  =============================================
front-end layers, V0 and M1       kept: every cell, tap and fill in its place
V1 to V4, M2 to M5                changed on the eight nets of the change list
V5, M6 to M9, V6 to V9, Pad       kept
================================  =============================================

The V1 vias that land on moved pins change with their nets. Their lower
enclosure lies on the pin's own M1 shape, so the M1 mask is unchanged when
its merged shapes are compared.

14.5 Targets
------------

Every target of release 2.1 holds. Its missed global-route overflow stays
as release 2.1's figure, since the placement and the routes outside the
change are kept, and it is not measured again. The targets of release 2.2
are listed below.

============================================  ======================================  =================
Target                                        Limit                                   Checked by
============================================  ======================================  =================
cells added, removed, moved and resized       0                                       sign-off
cells, fill, clock tree, ports, pins, pin     as release 2.1                          sign-off
order, outline
wires and vias of V5 and above                as release 2.1                          sign-off
GDS layers whose merged shapes differ from    V1 to V4 and M2 to M5 at most, so M1    project script
release 2.1's                                 and the front-end layers unchanged
nets rerouted                                 the 8 nets of the change list           sign-off
delay write wait at the engine                7 core cycles, whatever the ingress     testbench
                                              does
read-back after one delay write, at the       the read bound of an empty queue plus   testbench,
ports                                         2 ``reg_clk`` cycles (22 cycles)        netlist runs
setup at SS, hold at SS and FF, every mode    0 or more, both levels and flat         sign-off, script
``symbol_cycles``, ``latency_cycles``,        6,336, 26 at most, 12,500 at most       testbench
``reload_cycles``
coverage and mutants                          at least release 1.1's                  sign-off
============================================  ======================================  =================

14.6 Flow and sign-off
----------------------

The ECO stage starts from release 2.1's final top, and each of its steps
(change list, connections, trim, scratch routing, splice, final) is redone
only when its inputs change. The sign-off configuration of ``bfx_top_eco2``
includes the locked limits of ``bfx_top`` and ``bfx_top_compact``, and its
frozen check holds the base layers, the clock tree, the ports, pins, pin
order and outline, and the wires and vias of V5 and above against release
2.1's final top. M1 is held by the comparison of the two GDS instead,
because the command counts each V1 via as an M1 shape of its net. The goals
hold the cells added, removed, moved and resized at 0 and the rerouted nets
to the change list. Equivalence is proved against the synthesis of the
patched RTL, by the command in one step and by the project's check in two
(the patched RTL against its synthesis, and that synthesis against the
final netlist).

Every own check of release 2.1 runs on the ECO's layout, and the spare
check lists the spares used (none) as connected and the rest as tied.

The Q9 case drives the two blocking streams of section 14.1 on one carrier
at a time, each for longer than the read-back, and makes a ``DELAY`` write
and its read-back to a pair-0 entry and to another entry, with the stream's
phase swept over the 8 cycles of a send. Further rounds end the stream with
a short symbol at offsets that make the write land idle, at the end of a
send and at a start edge, and check egress and the rotation word against
the old or new delay. Each read-back must return its value within 22
``reg_clk`` cycles. On release 2.1 it does not, and the run fails. The Q10
case sweeps a W1C write of ``ERROR[0]`` over the cycles around the set of
the same bit, and the bit must read set from the meeting on. In RTL runs,
probes bound into the design hold every table wait in every run to 7
cycles and see the landings at a start edge, at a send's end and the Q10
collision, and the sign-off's testbench, which may not reach inside the
design, runs the cases without them. A netlist bench repeats both cases at
the ports of the final netlists of releases 2.1 (Q9 refused) and 2.2. The
egress and rotation traces of the 12 existing runs must equal release
2.1's. The layer-by-layer comparison of the GDS must find merged shapes
changed on V1 to V4 and M2 to M5 only, and it refuses release 2.0's top.

15. Release 2.3: symbol-start hold and queue flush order
========================================================

Release 2.3 is release 2.2 with two repairs of the top's logic: a symbol
start acts only once the previous symbol's tone 0 has been issued to the
lanes, and the register queue's flush never changes together with a queue
pointer. The partition is release 2.1's, unchanged, and the top is laid out
again from release 2.3's netlist on release 2.1's outline, grid and spare
islands. The level is ``bfx_top_r23``.

15.1 Symbol-start hold
----------------------

A carrier keeps one start address in the ingress, one saved rotation word
and one ``due`` bit in the rotation port, and one shadow slope per subarray
in the partition. Each serves one symbol start at a time, so a start may
act only once everything that these hold for the previous symbol has been
used: the start address when tone 0 is read from the FIFO, the rotation word
within four cycles of that, and the shadow slopes at the lanes' tone-0
visit. The last of these is the visit of subarrays 7 and 15, which can come
long after tone 0 has left the FIFO: the tone still passes the FIFO's output
register, the strip register of carriers 2 and 3 and the partition's tone
register, and the lanes may still be busy with the previous symbol's tones.

A tone 0 therefore counts as open in the ingress from its write into the
FIFO until it has been issued to the lanes, in three parts:

==================  =============================================  ================================================
Flag                Set                                            Cleared
==================  =============================================  ================================================
``start_valid``     tone 0 written into the FIFO                   tone 0 read from the FIFO (``symbol_leave``)
``first_out``       tone 0 read from the FIFO                      tone 0 taken by the partition
``first_lanes``     tone 0 taken by the partition                  after a later cycle with ``tone_ready`` high
==================  =============================================  ================================================

The partition raises ``tone_ready`` only while it holds no tone or while the
tone it holds issues its last subarray (its sequencer needs
``!held_next || sub_next == 7``), so the first cycle with ``tone_ready`` high
after it took tone 0 is the cycle of that tone's subarray 7 visit or a later
one. A proof by k-induction on the sequencer, with every input free, holds
this for the flag as the ingress forms it, and the same proof finds a
counterexample for a flag that ends at the take.

A start decoded while a tone 0 is open keeps its first beat and closes the
port, as release 2.2 did while a tone 0 was in the FIFO, and acts in the
first cycle with no tone 0 open. ``ing{c}_ready`` rises in that cycle, and
the start's slope send and rotation capture follow from the next. A start
decoded with no tone 0 open acts at once, as before. The slopes of a held
start reach the shadows three cycles after it acts at the earliest, later
than the previous tone 0's visit of every subarray. Its tone 0 is written
no earlier than the cycle after it acts and leaves the FIFO one cycle later
at the earliest, after its capture. The previous symbol's word fell due at
least 11 cycles before the start acts, so it has been sent, and two tone 0s
of one carrier leave the FIFO at least 13 cycles apart, so the one ``due``
bit of each carrier is served, lowest carrier first, within four cycles, as
the interface specification, section 2.4, requires.

A symbol of 792 tones leaves its tone 0 thousands of cycles before the next
start, so ordinary traffic never holds a start and the symbol timing of
section 1.3 is unchanged. After a symbol cut short the next start now waits
for its tone 0, and a stream of one-tone symbols takes at least 13 cycles a
symbol instead of 3. For symbols of four tones or fewer the next rotation
word can still pass the short symbol's last tone-0 sample, because the
output FIFOs hold up to two tones, and the interface specification leaves
the neighbour's rotation of such a symbol undefined.

15.2 Queue flush order
----------------------

In release 2.2 both resets together set the front end's flush request and
zeroed its write pointer at one ``reg_clk`` edge. The two cross on separate
synchronizers, so the drain could see the zeroed pointer one core cycle
before the flush, take the entry at its read pointer and start it in the
engine. In release 2.3 the front end raises the flush with its pointer
unchanged. The drain, while it sees the flush, takes nothing and sets its
read pointer to the synchronized write pointer, so its side of the queue is
empty; the pointer has not moved since the last access was taken, at least
one ``reg_clk`` cycle before the flush. Once the front end sees the
acknowledge, the drain follows the pointer and takes nothing, so the front
end zeroes the write pointer then, and clears the flush two ``reg_clk``
cycles (10 ns) later. The zeroed pointer reaches the drain within the 1 ns
bound of the constraints and its synchronizer within three more core cycles,
so the drain's pointer equals it before the end of the flush arrives. The
front end takes no access until the acknowledge has fallen, after the drain
has stopped following.

Every pair of signals that one edge launches across the two clock domains,
or between the core and the TAP, was listed with where the receiver uses
them together:

================================  ===========================  ===================================================
Signals launched together         Used together in             Order at the receiver
================================  ===========================  ===================================================
flush request and write pointer   drain, ``take``              release 2.2: none, the fault; release 2.3: never
(both resets together)                                         launched together
flush acknowledge and read        front end, ``take`` and      accesses wait for the acknowledge to fall, many
pointer                           ``used``                     cycles after the pointer last moved
queue entry and write pointer     drain, entry taken           entry held; taken two core cycles after its
                                                               pointer, within the 1 ns bound
engine read data and read         front end, read answer       read data written before the access ends
pointer
BIST acknowledge and busy, done,  TAP status                   done and refused shown only once the acknowledge
refused                                                        has fallen; busy shown alone
BIST request and mask             BIST control, start          mask held under the request, taken two core
                                                               cycles after it
BIST done and fail bits           TAP status                   fail bits shown only under the synchronized done
================================  ===========================  ===================================================

The flush and its pointer were the only pair used together without an
order, so the crossing constraints and the synchronizers are unchanged.

15.3 Layout
-----------

The top is laid out again from release 2.3's netlist with release 2.1's
settings: the outline, strips, bump grid, spare islands, clock tree and
repair settings are those of ``bfx_top_spare``, and the partition is
``bfx_carrier_spare`` with its views, unchanged. The new logic is three
flops in each carrier's ingress and two in the front end, with their
gates. Placement and routing start afresh, so every cell of the top may
move; the spare islands stand where release 2.1 fixed them. Release 2.2's
metal-only change is part of the netlist. The layout's figures are those
of run 23.

15.4 Targets and verification
-----------------------------

Every target of release 2.1 holds for release 2.3, with the top's
global-route overflow measured again. The checks of the repairs are listed
below.

============================================  ============================================  ==================
Check                                         Holds                                         Where
============================================  ============================================  ==================
start hold, one tone behind 200 (case A,      one word per symbol with its own rotations,   testbench,
carriers 0 and 2, with delays and             tone-0 samples with its own slopes, words     ``sos_errors``
``ROT_MAX`` written inside the held start),   ahead of the symbol's samples; the held
three one-tone symbols and a full one on      start takes what was written in its hold;
four carriers (case B), 256 and 257 tones     fails on release 2.2
with slow random egress
hold flag against the partition's visits      covers every taken tone 0 until its           proof
                                              subarray 7 visit; a flag ending at the take
                                              fails
queue flush with skewed crossings             8,800 swept combinations and 2,000 random     crossing bench
                                              trials pass; release 2.2 fails 1,070
first write after both resets together        acknowledged within 13 cycles of the          crossing bench
                                              ``reg_rst_n`` edge
start probe, RTL runs                         every send begins with every written tone 0   all 12 runs
                                              visited; no word captured or left while due;
                                              fails on release 2.2
existing testbench runs                       all 12 pass, in the simulator and in          testbench,
                                              Verilator                                     sign-off
============================================  ============================================  ==================

16. Release 2.0: clock ECO of the compact top
=============================================

16.1 Fault
----------

The compact top's constraints limit the slew of every clock path to 66
ps. On the sign-off extraction of the routed top, two clock pins broke the
limit in the func, shift and mbist modes: ``clock_trunk_buffer_4/A`` with
72.5, 68.9 and 68.1 ps at SS, TT and FF, and
``clkbuf_2_0_0_clock_registers/A`` with 68.0 ps at SS. Each ends a single
wire of over 120 um: 127 um up the vertical channel from the third trunk
repeater, which legalization had left in the south strip, and 141 um along
the horizontal channel from ``clkbuf_1_0_0_clock_registers`` beside the
cross. The sign-off extraction keeps each such wire as one resistor between
two halves of its capacitance, which gives a slower far end than the
router's extraction, on which the tree had been built and checked.

16.2 Change
-----------

Two drivers move along their wires on the routed database, in the stage
``clock_eco`` between routing and the final stage: the third trunk
repeater up the vertical channel to (198.6, 54.8) um, and the register
tree's west branch buffer west along the horizontal channel to (156.9,
120.7) um. Every other cell is locked while the two are legalized, and
only the four nets on them are routed again. Every wire of both paths is
then 93 um or shorter. No cell is added or resized, and the netlist is
unchanged. The trunk delays every sink of ``clk`` alike by 2 ps at SS, and
the register tree's east half comes 6 ps later, since its branch buffer
now shares a longer wire with the west one.

16.3 Checks
-----------

The project's own timing checks read OpenROAD's extraction of each
level's final DEF, with the kit's rules and the platform's via resistance
on every cut layer, which equals the sign-off extraction below the
header. They run at SS, TT and FF in every mode, at every level of every
release. A bad case hands the clock-path slew check the compact top's
routed layout from before the ECO, which it must refuse at the trunk pin.
The compact top is signed off again, and the other levels, whose layouts
are unchanged, are read again by the own checks. The layout's figures are
those of run 25.
