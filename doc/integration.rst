..
   ==========================================================================
   integration.rst : chip integration notes for vinita-bfx
   ==========================================================================

============================
vinita-bfx integration notes
============================

1. Hand-off
===========

vinita-bfx is delivered as one hard block, ``bfx_top``, of 400 by 250 um,
which contains four placed copies of the partition ``bfx_carrier``. It sits
between fronthaul decompression on its west edge and the per-subarray IFFTs
on its east edge. Release 1.1 is release 1.0 with ECO 1, which changes only
the register front end in the south strip: the outline, ports, pins,
partitions, macros, grid and clock trunk are release 1.0's. ``make
handoff-eco`` builds the views of release 1.1 from a clean checkout into
``build/handoff_eco/``, and ``make handoff`` those of release 1.0 into
``build/handoff/``, one folder per level, each with a manifest that gives
every file's generator, the commit and a SHA-256 checksum. The top's files
of release 1.1 keep the name ``bfx_top``. Release 2.0 is the same block on a
smaller outline, and section 8 gives its views and what differs. Release
2.1 adds spare cells to both levels of release 2.0, and section 9 gives its
views and spare map.

==============================  ================================================  =====================
File                            Content                                           Per
==============================  ================================================  =====================
``LEVEL.gds``                   layout, the top merged with the partition, the    level
                                SRAMs left empty as the kit leaves them
``LEVEL.lef``                   abstract                                          level
``LEVEL_ss.lib`` and so on      timing model, func mode, each corner written in   level and corner
                                a session of its own                              (SS, FF, TT)
``LEVEL.v``                     final netlist with the physical-only cells        level
``LEVEL_logical.v``             final netlist without them                        level
``LEVEL.spef``                  parasitics of the kit's one extraction rule set   level
``LEVEL_MODE.sdc``              constraints as read at the block's boundary,      level and mode
                                self-contained                                    (func, shift, mbist)
``ir/LEVEL_RAIL.png``           static drop at 1.25 times peak, map               level and rail
``ir/LEVEL_RAIL_drop.tsv``      the same drop at each rail node                   level and rail
``activity/peak.vcd.gz``        the workload's activity over its peak window      design
``activity/peak_names.tsv``     each register bit of the activity and its flop    design
                                in the final netlists
``compare/view_compare_*.txt``  the top's timing model against flat timing        corner (SS, FF)
==============================  ================================================  =====================

The top's timing model is written from a constraint set without a driving
cell on the clock ports, and it is checked against flat timing of both
levels on ports of every interface at SS and FF, within 10 ps. The
activity file names its window, test, seed and commit in its header. Its
scopes follow the RTL, and ``peak_names.tsv`` maps each register bit to
its flop in the final netlists; bits that synthesis removed are listed with
that reason. The modes are described in the design specification, section
4.3, and the grid that the IR maps belong to in section 7.

2. Clocks
=========

The block has four clock pins. Their frequencies are given in the interface
specification, section 2.1, and their placement below.

==========  ================  ==================================================
Clock       Pin               Notes
==========  ================  ==================================================
clk         southwest corner  beside the clock generator, muxed with scan_clk
reg_clk     south edge        muxed with scan_clk
tck         south edge        not muxed, may stop
scan_clk    south edge        used in the shift mode only
==========  ================  ==================================================

The block is held to at most 595 ps of insertion and 100 ps of skew of
``clk`` across both of its levels. In run 09 its registers and SRAMs see
``clk`` 445 to 490 ps after the pin at SS, and its port registers 431 to
499 ps at SS and 270 to 317 ps at FF, as its timing model gives them. The
port budgets count from the mean clock arrival at the block's port
registers. The chip tree must therefore deliver ``clk`` to the interface
registers of the fronthaul and IFFT neighbours that much after the block's
pin, within the chip's own skew budget, for the 400 ps input and 500 ps
output budgets to hold. ``reg_clk`` reaches the register port's registers
98 to 106 ps after its pin at SS and ``tck`` the TAP's 86 to 94 ps, and
the budgets of those ports count from these arrivals.

3. Resets
=========

Each clock domain has a separate reset, and any reset may be asserted alone.
The minimum lengths below hold from any register state.

==========  ======================  ==============================================
Reset       Minimum length          Notes
==========  ======================  ==============================================
rst_n       8 ``clk`` cycles        asynchronous at the pin, ``clk`` must run
reg_rst_n   4 ``reg_clk`` cycles    asynchronous at the pin, ``reg_clk`` must run
trst_n      10 ns                   acts with ``tck`` stopped
==========  ======================  ==============================================

``rst_n`` and ``reg_rst_n`` are synchronized inside the block, so their
clocks must run for the reset to take effect. The effect of each reset
alone is given in the interface specification, section 4.3. No port
accepts a transfer while the logic behind it is in reset. In release 1.1
the register queue is kept by each reset alone and emptied only when
``reg_rst_n`` acts while the core is down, so at power-up both resets are
applied together; from any other state the queue is defined only by both
resets together.

4. Power
========

VDD and VSS reach the block only through bumps. Bump (i, j) is placed at
(25 + 50i, 25 + 50j) um from the southwest corner for i = 0 to 7 and j = 0
to 4, with VDD where i + j is even, 20 bumps per rail. The bump pads are on
M9. M8 and M9 carry power only, and the block routes signals on M1 to M7,
so no chip signal may cross the block.

The static drop inside the block is held to 3% per rail at 1.25 times the
peak-run power, counted from the bumps. It is shared as 1.8% at the top
level and 0.6% inside a partition at the peak-run power itself. The drop in
the package and in the bumps themselves lies outside this share.

The grid's straps are listed below. Both levels share the rails and the M5
and M6 straps, and the partition's M6 straps are its supply pins, which the
top's M7 straps join from above. The pitch is that of one net. The design
specification, section 7, describes the bands, pads and vias.

=====  ==========  ========  =========  ==========================================
Layer  Direction   Width     Pitch      Level
=====  ==========  ========  =========  ==========================================
M1     horizontal  0.018 um  0.54 um    rails, both levels
M2     horizontal  0.018 um  0.54 um    over the M1 rails, both levels
M5     vertical    0.12 um   5.4 um     both levels
M6     horizontal  0.288 um  5.4 um     both levels
M7     vertical    0.544 um  5.4 um     top, 2.7 um over each partition's middle
M8     horizontal  1.5 um    5.0 um     top
M9     vertical    1.6 um    2.6 um     top, in bands of one net between the bump
                                        columns, with the bump pads as combs
=====  ==========  ========  =========  ==========================================

The SRAMs have their supply pins on M4 and are joined to M5 above them.
``make handoff`` writes the IR maps of each rail at each level at 1.25
times the peak-run power, with the drop at each rail node.

5. Ports
========

5.1 Register port
-----------------

The register port is a four-phase request/acknowledge interface on
``reg_clk``. The request, write flag, address and write data are held from
the rise of ``reg_req`` until ``reg_ack`` is seen high. ``reg_ack`` falls
after ``reg_req`` falls, and the next request may rise once ``reg_ack`` is
seen low. Ports, budgets and the register map are given in the interface
specification, sections 2.5 and 3.

In release 1.1 writes are posted: a write is acknowledged within 2
``reg_clk`` cycles while the queue of four accesses has room, and a read is
answered once every earlier write has been carried out. A master that
raises its next request in the cycle after it sees ``reg_ack`` low writes
the 2,176 weight fields of the eight lanes in 8,709 cycles (43.5 us, run
11), so every carrier can take new weights in every slot. A posted write is
ordered against the TAP and ingress only by a later read: software reads
``STATUS`` after disabling the carriers and before a BIST start, and reads
a ``DELAY`` register back before the symbol that must use it. The resets
and the queue are described in the interface specification, section 4.3.
In release 1.0 every access is answered only after the core has carried it
out, and the same reload takes 23,940 cycles (120 us).

5.2 Ingress and egress
----------------------

A tone is offered as two beats, with ``ing{c}_sos`` on the first beat of
tone 0. After reset or enable, ingress discards beats until a symbol start.
``ing{c}_ready`` is low while the carrier is disabled, the FIFO is full,
the BIST is busy or the core is in reset. Egress stream ``k`` carries
carrier ``k / 2`` and lane ``k mod 2``, and ``eg{k}_valid`` holds with its
tag and data until the transfer.

5.3 Rotation port
-----------------

The IFFT neighbour takes its sample rotations from the rotation port. Each
word carries the 16 rotations of one carrier and is valid for one cycle.
The port has no ready, so the neighbour must take the word in that cycle.
A word applies from the carrier's next egress sample with tag bit 4 set,
not from its arrival. It is sent when tone 0 of its symbol leaves the FIFO,
ahead of that sample, and can arrive while the last samples of the
previous symbol are still leaving, for example while egress is held not
ready. The neighbour must therefore keep one pending word per carrier.
Words that fall due together leave lowest carrier first, one per cycle.
Each rotation lies between 0 and ``ROT_MAX``, which is at most 72.

5.4 Pin locations
-----------------

The signal pins lie on three edges, on M6 along the west and east edges and
on M5 along the south edge, as listed below in um from the southwest
corner, from the layout of run 09. The north edge has no pins. Groups of neighbouring streams share
stretches of an edge, so their ranges overlap.

===============================================  =====  ==============================
Pins                                             Edge   Place
===============================================  =====  ==============================
``clk``, ``rst_n``                               south  x = 4.0 and 6.0, at the corner
``ing0_*`` to ``ing3_*``                         west   y = 76.9 to 231.1
``eg0_*`` to ``eg7_*``                           east   y = 34.6 to 241.7
``rot_*``                                        east   y = 69.0 to 105.0
``reg_*``                                        south  x = 268.5 to 297.8
``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``   south  x = 119.4 to 136.8
``scan_clk``, ``scan_en``, ``test_mode``         south  x = 186.5, 221.1 and 252.3
``scan_in[19:0]``                                south  x = 2.0 to 397.8
``scan_out[19:0]``                               south  x = 116.8 to 293.2
===============================================  =====  ==============================

6. Test
=======

6.1 Scan
--------

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``,
with at most 1,600 flops each. They shift on ``scan_clk`` at up to 100 MHz
with ``test_mode`` and ``scan_en`` high. ``test_mode`` switches ``clk``
and ``reg_clk`` to ``scan_clk`` through static muxes, so it may change only
while these clocks are held. Capture pulses are given on ``scan_clk`` with
``test_mode`` high and ``scan_en`` low, at no more than the shift
frequency. ``scan_en`` also drives the test enable of each clock gate. In
functional operation and during the BIST both pins must be held low.

6.2 Test access port and BIST
-----------------------------

The test access port follows IEEE 1149.1 and is reset by ``trst_n``. Its
instructions and data registers are given in the interface specification,
section 5. The manufacturer field of the IDCODE is 0 and is left for chip
integration to assign. A BIST run tests any of the 20
SRAMs with March C- at the core clock in 2,560 cycles, so ``clk`` must run.
A start is refused unless every carrier is disabled.

7. Known limitations
====================

The limitations below are known at hand-off.

- The SRAM Liberty is characterized at the typical corner only, so timing
  and power figures that rest on it are estimates at SS and FF.
- The SRAMs have no power views of their own. Their Liberty power is
  counted, and each 256x128 macro adds 3.5 mW and each 256x32 macro 1.5 mW,
  so the power and drop figures are estimates.
- The sign-off solver draws each partition's current at the middle of its
  supply straps, and the top's grid is dense there for it (design
  specification, section 7).
- The output FIFO outputs of the partition are budgeted 400 ps inside the
  partition and 600 ps in the top in release 1.1, because the path to the
  east egress strip crosses the channel (design specification, section
  11.5). At SS the partition uses 316 ps and the top 565 ps, so the top
  keeps 5 ps of its share after its 30 ps of uncertainty. The ready inputs
  keep the equal split. A replacement partition must meet these shares.
- Scan capture is timed by the project's own flat check of both levels, not
  by the sign-off command, and only at the shift period, so no pattern can
  capture at speed.
- After a symbol of four tones or fewer, the rotation that the neighbour
  applies to that symbol is not defined (interface specification, section
  4.1). In releases 1.0 to 2.2 the phase of any symbol shorter than the
  FIFO is not defined either; from release 2.3 every symbol is formed with
  its own slopes.
- At power-up ``reg_rst_n`` must assert at least 2 ``reg_clk`` cycles before
  ``rst_n`` is released (interface specification, section 4.3).
- The SPEF of each level and the partition's timing models come from the
  router's extraction, which splits a long wire into many pieces. The
  sign-off extraction keeps it as one resistor between two halves of its
  capacitance and reads its far end slower: on release 2.0's routed top
  before its clock ECO, a 127 um clock wire ended at under 60.1 ps on the
  router's SPEF and at 72.5 ps at SS on the sign-off one. The project's own
  timing checks read OpenROAD's extraction, equal to the sign-off one.

8. Release 2.0
==============

8.1 Hand-off
------------

Release 2.0 is ``bfx_top`` with release 1.1's function, ports and
partitions, laid out again on a smaller outline. The partition
``bfx_carrier`` is release 1.1's to the byte, and only the top level is
new. ``make handoff-compact`` builds the views from a clean checkout into
``build/handoff_compact/``, one folder per level with a manifest, as in
section 1. The top's files keep the name ``bfx_top``. The views of the top
are listed below, and their content is that of the table in section 1.

=========================  ===================================================================
View                       Files
=========================  ===================================================================
layout                     ``bfx_top.gds``, merged with the partition
abstract                   ``bfx_top.lef``
timing models              ``bfx_top_ss.lib``, ``bfx_top_ff.lib``, ``bfx_top_tt.lib``
netlists                   ``bfx_top.v`` with the physical-only cells,
                           ``bfx_top_logical.v`` without them
parasitics                 ``bfx_top.spef``
constraints                ``bfx_top_func.sdc``, ``bfx_top_shift.sdc``, ``bfx_top_mbist.sdc``
static drop at 1.25x peak  ``ir/bfx_top_VDD.png``, ``ir/bfx_top_VSS.png`` and the drop at
                           each rail node
peak-run activity          ``activity/peak.vcd.gz``, ``activity/peak_names.tsv``
manifest                   generator, commit and SHA-256 checksum of every file
=========================  ===================================================================

8.2 Footprint
-------------

The outline is 375 by 230 um. The pin sides and layers are those of
release 1.1, with the signal pins on M6 along the west and east edges and
on M5 along the south edge. The pins are spread over the shorter edges as
below, in um from the southwest corner, from the layout of run 13.

=====  ============================================  =====  =================
Edge   Pins                                          Count  Place
=====  ============================================  =====  =================
west   ``ing0_*`` to ``ing3_*``                      268    y = 48.8 to 220.8
east   ``eg0_*`` to ``eg7_*``, ``rot_*``             427    y = 12.0 to 224.8
south  ``reg_*``, TAP, scan, ``clk``, ``rst_n``      135    x = 2.0 to 372.9
north  none                                          0      -
=====  ============================================  =====  =================

``clk`` and ``rst_n`` stay at the southwest corner, at x = 4.0 and 6.0 um
on the south edge, beside the clock generator.

Bump (i, j) is placed at (25 + 50i, 15 + 50j) um from the southwest corner
for i = 0 to 6 and j = 0 to 4, with VDD where i + j is even, which gives
18 VDD and 17 VSS bumps. The block must be placed so that these points fall
on the package's 50 um checkerboard with the point (25, 15) on a VDD bump,
since a shift by one pitch would put each rail on the other's bumps. The bump pads are on M9. M8 and M9
carry power only, and the top's signals route on M1 to M7, so no chip
signal may cross the block. The drop is shared between the levels as in
section 4, and the grid is described in the design specification, section
12.3.

8.3 Changes from release 1.1
----------------------------

The integrator sees the changes below. The ports, the register map, the
resets, the modes and the function are those of release 1.1.

- The outline is 375 by 230 um (86,250 um^2) instead of 400 by 250 um, with
  the same pin sides and the pins placed again along the shorter edges.
- The block has 35 bumps instead of 40. The rows lie 15 um from the south
  and north edges instead of 25 um, and the column at x = 375 um of release
  1.1 is dropped, because it would fall on the east edge.
- The constraints of every mode limit the slew of every clock path to
  66 ps (``set_max_transition -clock_path``), and the block's own tree
  meets it at SS, TT and FF on the sign-off extraction once its clock ECO
  has moved two clock buffers on the routed top (design specification,
  section 16).
- The clock arrival figures of section 2 are release 1.1's. Those of
  release 2.0 are given by its timing models.

9. Release 2.1
==============

9.1 Hand-off
------------

Release 2.1 is release 2.0 with spare cells designed into both levels, so
that a later fix of control logic can be made in the metal layers alone.
The function, ports, register map, resets and modes are those of release
1.1, and the outline, pins and bumps those of release 2.0. Both levels are
laid out again, and their files keep the names ``bfx_carrier`` and
``bfx_top``. ``make handoff-spare`` builds the views from a clean checkout
into ``build/handoff_spare/``, one folder per level with a manifest, as in
section 1. Each level's views are listed below, where ``LEVEL`` stands for
``bfx_carrier`` or ``bfx_top``.

=========================  ==================================================================
View                       Files
=========================  ==================================================================
layout                     ``LEVEL.gds``, the top merged with the partition
abstract                   ``LEVEL.lef``
timing models              ``LEVEL_ss.lib``, ``LEVEL_ff.lib``, ``LEVEL_tt.lib``
netlists                   ``LEVEL.v`` with the physical-only cells, ``LEVEL_logical.v``
                           without them
parasitics                 ``LEVEL.spef``
constraints                ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
static drop at 1.25x peak  ``ir/LEVEL_VDD.png``, ``ir/LEVEL_VSS.png`` and the drop at each
                           rail node
spare map                  ``LEVEL_spares.txt``, section 9.3
peak-run activity          ``activity/peak.vcd.gz``, ``activity/peak_names.tsv``
manifest                   generator, commit and SHA-256 checksum of every file
=========================  ==================================================================

9.2 Changes from release 2.0
----------------------------

Nothing changes at the block's boundary. The outline of 375 by 230 um, the
pins and their layers, the bumps and the footprint of section 8.2 are those
of release 2.0, and the abstracts of both levels carry the same pins and
outline. The integrator sees the changes below.

- Both levels hold spare cells, 24 islands in each partition and 48 in the
  top, with their inputs tied and their outputs open (section 9.3).
- The timing models, netlists, parasitics and layout are new, because both
  levels are placed and routed again. The clock arrivals and port timing of
  release 2.1 are given by its timing models.
- The partition's mode constraints limit the slew of each clock path to
  66 ps at SS, as the top's did in release 2.0, and the partition's tree is
  built to that limit.
- The scan chains keep their ports, count and lengths, but they are
  stitched again by location, so the order of the flops follows the new
  placement. Test patterns must be generated again from the netlists of
  release 2.1. The spare flops lie outside the chains.

9.3 Spare map
-------------

Each level's folder holds its spare map, ``bfx_carrier_spares.txt`` and
``bfx_top_spares.txt``, with one line per spare cell under a header line.
The columns are listed below.

============  ====================================================================
Column        Content
============  ====================================================================
``instance``  instance name in the level's netlist, ``spare_<island>_<n>``
``cell``      library cell (for example ``NAND2x1_ASAP7_75t_R``)
``island``    island name, for example ``a1`` in the partition or ``south8`` in
              the top
``x_um``      x of the cell's lower left corner, in um from the level's origin
``y_um``      y of the cell's lower left corner, in um from the level's origin
``clock``     clock at the flop's clock pin (``clk``, ``reg_clk`` or ``tck``), a
              dash for the other cells
============  ====================================================================

A spare is found by its name. The island is named after its line and its
place on that line, and ``n`` counts the island's mix in a fixed order, so
the same number gives the same cell in every island, as below. The design
specification, section 13, gives the island positions and the mix.

========  =====================================================================
n         Cell
========  =====================================================================
0, 1      ``INVx2``
2, 3      ``NAND2x1``
4, 5      ``NOR2x1``
6 to 10   ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``, ``AO22x1``
11, 12    ``BUFx2``, ``BUFx4``
13, 14    ``DFFHQNx1``
15, 16    ``TIELOx1``, ``TIEHIx1``, or in ``south6`` and ``south7`` of the top
          ``DFFASRHQNx1``
17, 18    ``TIELOx1``, ``TIEHIx1`` in ``south6`` and ``south7`` of the top
========  =====================================================================

The islands of each level are the following:

- partition: ``a1`` to ``a5``, ``b1`` to ``b5``, ``c1`` to ``c5`` and
  ``d1`` to ``d5`` between the weight SRAMs, and ``sw1``, ``se1``, ``nw1``
  and ``ne1`` in the rows under and over them,
- top: ``south1`` to ``south11``, ``corner1``, ``north1`` to ``north9``,
  ``east1`` to ``east5``, ``west1`` to ``west4``, ``fifo1`` to ``fifo4``,
  ``middle1`` to ``middle8``, ``lower1`` to ``lower3`` and ``upper1`` to
  ``upper3``.

In the top's netlist the partitions' spares lie under the copy that holds
them, for example ``u_carrier1/spare_c3_13``. The partition's map gives
positions in the partition's own frame. A copy placed R0 at (x0, y0) puts a
cell at (x0 + x, y0 + y), and a copy placed MX at (x0 + x, y0 + 92.34 - y -
0.27), where 92.34 um is the partition's height and 0.27 um the row
height. The copies' origins and orientations are given in the design
specification, section 12.1.

The spare flops are on the clocks below. Their clock pins are part of the
built trees and were balanced with the registers beside them.

=========  ==========================  ================  =========================  ==================
Level      Islands                     Flops (n)         Clock in func and mbist    In shift, capture
=========  ==========================  ================  =========================  ==================
partition  all                         ``DFFHQNx1`` (13  ``clk`` at the partition   ``scan_clk``
                                       and 14)           pin
top        all but south8, south9      ``DFFHQNx1`` (13  ``clk`` after              ``scan_clk``
                                       and 14)           ``u_clk_mux``
top        south8, south9              ``DFFHQNx1`` (13  ``reg_clk`` after          ``scan_clk``
                                       and 14)           ``u_reg_clk_mux``
top        south6, south7              ``DFFASRHQNx1``   ``tck``                    ``tck``
                                       (15 and 16)
=========  ==========================  ================  =========================  ==================

A fix follows the rules below.

- A fix uses a spare flop on the clock of the logic that it changes. A
  spare's clock pin is never moved to another clock, because the tree was
  built and balanced with it.
- The spare flops have an inverted output (``QN``). The reset flops of
  ``south6`` and ``south7`` have their set input on the island's tie-high
  net and their reset on ``trst_n``, as the TAP's registers have.
- Each island's spare inputs are tied to the net ``spare_<island>_low``,
  driven by its ``TIELOx1``, and the set inputs to ``spare_<island>_high``,
  driven by its ``TIEHIx1``. A fix moves the inputs of the spare that it
  uses off these nets and takes the spare's output, which is open. The
  spares that are not used stay tied.
- The base layers stay as built, which keeps the same cells in the same
  places, fill included, and the front-end layers, V0 and M1. A fix
  changes V1 and the signal layers above it, M2 to M6 in a partition and
  M2 to M7 in the top. M8 and M9 carry power only.

10. Release 2.2
===============

10.1 Hand-off
-------------

Release 2.2 is release 2.1 with one functional fix, the bound on how long
a ``DELAY`` write can wait (design specification, section 14). It is made
on release 2.1's top in wires and vias alone, and the partition is release
2.1's, unchanged. ``make handoff-eco2`` builds the views from a clean
checkout into ``build/handoff_eco2/``, in the folders and with the views of
section 9.1, and adds the two files below in ``eco/``.

======================  ===================================================================
File                    Content
======================  ===================================================================
``change_list.tsv``     one line per pin of the change: carrier, kind (``source`` for the
                        decode net's driver, ``move`` for a pin moved to it, ``open`` for a
                        buffer output left open, ``spare`` for a spare pin), instance, pin,
                        old net, new net and the distance in nm from the pins' middle
``mask_layers.txt``     every GDS layer of the top with its shape counts in releases 2.1
                        and 2.2 and the area of their difference, and the list of layers
                        whose shapes differ
======================  ===================================================================

The top's spare map gains a column ``used`` that marks the spares that the
change took. Release 2.2 uses none.

10.2 Changes from release 2.1
-----------------------------

Nothing changes at the block's boundary, in the partition or in the base
layers. The integrator sees the changes below.

- A ``DELAY`` write now waits at most 7 core cycles, whatever the ingress
  does, so a carrier's bad ingress stream can no longer stop the register
  port (interface specification, section 4.2).
- The top's netlist moves six pins of four carriers' delay-table logic to
  other existing nets, and leaves one buffer's output open. No cell is
  added, removed, moved or resized, so the scan chains, their order and the
  partition views of release 2.1 stay valid. Capture patterns that load the
  slope registers and the delay entries expect other values, so test
  patterns must be simulated again on the netlist of release 2.2. The spare
  map keeps its cells and gains the ``used`` column.
- The top's parasitics, timing models and GDS are new. The masks that
  differ from release 2.1 are those of V1 to V4 and M2 to M5 at most, as
  ``mask_layers.txt`` lists them. The front-end layers, V0, M1, V5 and every
  layer above stay as in release 2.1.

11. Release 2.3
===============

11.1 Hand-off
-------------

Release 2.3 is release 2.2 with two repairs of the top's logic (design
specification, section 15): a symbol start acts only once the previous
symbol's tone 0 has been issued to the lanes, and the register queue's
flush never changes together with a queue pointer. The partition is release
2.1's, unchanged, and the top is laid out again as the level
``bfx_top_r23``, whose files keep the name ``bfx_top``. ``make handoff-r23``
builds the views from a clean checkout into ``build/handoff_r23/``, in the
folders and with the views of section 9.1, the top's spare map included.

11.2 Changes from release 2.2
-----------------------------

Nothing changes at the block's boundary or in the partition. The integrator
sees the changes below.

- A symbol start that arrives before the previous symbol's tone 0 has been
  issued to the lanes is held with ``ing{c}_ready`` low after its first beat,
  and acts when ready rises again; its rotations and slopes are taken then
  (interface specification, sections 2.4, 4.1 and 6.2). Ordinary traffic of
  792-tone symbols is never held. Every symbol is formed with its own slopes
  and sends one rotation word with its own rotations.
- After both resets together, the first register access waits for the end
  of the queue flush, at most 12 ``reg_clk`` cycles after ``reg_rst_n``
  ends (section 2.5), and no stale queue entry is carried out.
- The top is a new layout: its netlist, scan chains and their order, spare
  map, parasitics, timing models and GDS are all new, so test patterns must
  be generated again for release 2.3. The outline, pin sides, bumps, grid
  and spare islands' places come from release 2.1's settings, and the
  partition's views are release 2.1's.

