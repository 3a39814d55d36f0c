..
   ==========================================================================
   design_review.rst : faults found in the plan and their fixes
   ==========================================================================

========================
vinita-bfx design review
========================

1. Findings
===========

The plan was worked through with concrete cases in two reviews before
design work. The faults shown are listed below with their severity, the
fix that the design now has and the testbench run or check that covers
them. Cycles count from the acceptance of a symbol's first beat at edge 0,
with the first egress sample at edge 17. Cases R1 to R11 come from the
first review and S1 to S6 from the second.

====  ===================================  ========  ======================================  ============================
Case  Failing case                         Severity  Fix or reason for none                  Covered by
====  ===================================  ========  ======================================  ============================
R1    Four aligned symbol starts send 64   serious   One 112-bit word per carrier, lowest    delay_split (four symbol
      single rotations up to edge 64,                carrier first within four cycles, now   starts in one cycle, word
      after the first egress samples                 sent as in S5                           before the first sample)
R2    With an empty FIFO, one slope per    serious   Slopes formed at the symbol start,      delay_split (delays changed
      cycle arrives after the tone-0                 two slopes per transfer in visit        between symbols with an
      visit of ten subarrays (0.77 turn              order, pair j by edge 3 + j             empty FIFO)
      of error at tone 791)
R3    A ramp that is zero at tone 0, not   serious   Accumulator starts the symbol at        model tests (per-bin phase),
      at DC, gives a 139 degree step                 -396 * slope mod 2^24                   delay_split (r = 511 to 0
      between d = 5,631 and 5,632                                                            step)
R4    A bank write late in the last group  serious   Swap at the first-group fetch, active   bank_swap
      swaps at the symbol start and mixes            bank and pending swap in ``BANK``,
      two slots in tones 0 to 47                     writes to the inactive bank, a write
                                                     while pending refused and flagged
R5    d = 1,000 split into n = 72 and      moderate  n = d >> 9 and r = d mod 512, with      delay_split and model tests
      r = -35,864, more delay than the               saturation to n = ``ROT_MAX``, r = 0    (0, 511, 512, the limit less
      cyclic prefix holds                            and a flag                              one, the limit and 65,535)
R6    The tone word fills the 128 FIFO     moderate  Address of the one pending symbol       sos_errors (symbol starts at
      bits and leaves no room for the                start kept in a register                every fill level)
      symbol-start flag
R7    On a 375 um die one rail's east      moderate  400 by 250 um outline with a 25 um      sign-off IR check and own IR
      strap has no bump and six times the            bump margin on every edge               check with maps at 1.25
      lateral drop                                                                           times peak (run 09)
R8    Registers branching near the root    moderate  Top register groups branch at the       own clock-tree check across
      see 48 ps more skew from 5% OCV on             channel crossing, 60 ps raw skew        both levels (run 09)
      480 ps of unshared path
R9    A BIST start during traffic takes    moderate  Start accepted only with all carriers   mbist (start during traffic
      the SRAMs from running lanes for               disabled, refusal flagged, ingress      refused)
      2,560 cycles                                   ready low while busy
R10   A synchronized ``trst_n`` does not   moderate  TAP on flops with an asynchronous       mbist (``trst_n`` with
      act with ``tck`` stopped and can               reset, not scanned                      ``tck`` stopped, then
      swallow a ``tck`` edge                                                                 IDCODE)
R11   6,336 samples span 6,335 cycles, so  minor     symbol_cycles counts from the first     workload (symbol_cycles)
      the figure failed a correct design             sample of one symbol to the next
S1    At W = 12, w = p = (1448, 1448)      serious   c carried in W + 1 bits as Q2.(W-1)     delay_split and model tests
      gives Im(c) = 2048, which wraps to             with saturation, which acts only when   (w = p = (1448, 1448) and
      -2048, and w = (2047, 2047) with               all four components are -2^(W-1)        w = (2047, 2047))
      the same p wraps to -1201
S2    ``rst_n`` between the two beats of   serious   ``ing{c}_sos`` always starts a new      sos_errors (reset between
      a tone pairs the held second beat              pair and tone 0, and after reset or     the two beats)
      as a first beat, so all later tones            enable beats are discarded until a
      are mixed                                      symbol start
S3    A swap requested between symbols     serious   While idle or disabled the swap is      bank_swap (swap while idle
      misses the fetch, so the next                  made at once and the first groups       between symbols and at first
      symbol uses the old bank, and                  fetched again, and enable fetches them  enable)
      symbol 0 has no defined bank
S4    A layer-map write has no switch      serious   Layer map kept per bank and switched    bank_swap (layer map with
      point, so a symbol mixes the layers            with the weights, a map write while     the bank)
      of two slots                                   pending refused
S5    With a full FIFO the next symbol's   serious   Rotation sent when tone 0 leaves the    workload (rotation with
      rotation arrives while about 255               FIFO and applied from the carrier's     delays changed and the FIFO
      tones of the current one still                 next symbol-start tag                   full)
      leave, and rotates them
S6    ``ROT_MAX`` lowered from 72 to 40    moderate  Each entry split when it is used, at    delay_split (``ROT_MAX``
      after d = 30,720 was written keeps             the symbol start, with the ``ROT_MAX``  lowered after the table
      n = 60 with no saturation flag                 standing then                           write) and model tests
====  ===================================  ========  ======================================  ============================

The fixes are specified in the interface specification, sections 1.3,
1.4, 2.4, 3.3, 3.4, 4.1 and 5.3, and in the design specification,
sections 5 and 6.

2. Findings at closure
======================

The cases below were found on the layouts by sign-off and the project's
own checks. C1 to C3 changed the design and C4 the checks. Each is covered
by the check named, in run 09.

====  ===================================  ========  ======================================  ============================
Case  Failing case                         Severity  Fix                                     Covered by
====  ===================================  ========  ======================================  ============================
C1    The partitions' current, which the   serious   Bump pads with via arrays down to M8,   sign-off IR check of the top
      sign-off solver draws at the middle            M9 bands of one net fed from both       and own IR check
      of their straps beside the bump                bump columns, denser M8, and M7 at
      columns, dropped 4.4% at peak                  2.7 um over the partitions' middles
      against the top's 1.8%
C2    The west trunk branch arrived 22 ps  moderate  Branches balanced against each other    own clock-tree check across
      after the east one and took the                by delay buffers before the register    both levels
      raw spread past 60 ps                          tree
C3    Setup repair took out a buffer of    moderate  The top holds its port nets, and from   sign-off port_buffers item
      ``trst_n`` and left TAP registers              the clock tree on the cells on them
      on the port itself
C4    In scan capture the register and     moderate  Capture timed as a fourth mode of the   own flat timing check,
      core domains become one clock, and             own flat check at SS and FF             capture mode
      hold between them was checked
      nowhere
====  ===================================  ========  ======================================  ============================

3. ECO 1 (release 1.1)
======================

The plan of ECO 1 was worked through with concrete cases before the change
was specified. The faults shown are listed below with the fix and the run
that covers each. Runs are those of the release 1.1 testbench.

====  ===================================  ========  ======================================  ============================
Case  Failing case                         Severity  Fix                                     Covered by
====  ===================================  ========  ======================================  ============================
E1    A write acknowledged in the first    serious   ``rst_n`` alone keeps the queue, and    reset_alone (``rst_n`` in
      cycles of a core reset, before the             the core carries out every queued       2.5 ns steps around two
      front end sees it, is dropped when             write once it has left reset            write acknowledges, every
      the front end empties its side                                                         acknowledged write once)
E2    ``reg_rst_n`` at its minimum length  moderate  ``reg_rst_n`` alone resets only the     reset_alone (minimum length
      with the queue full resets the                 handshake, and the queue drains by      with the queue full and a
      write pointer, and a replayed                  itself                                  ``BANK`` write queued)
      ``BANK`` write swaps twice
E3    A 4-cycle acknowledge gives 15,232   moderate  Acknowledge in 1 cycle (at most 2),     reload (``reload_cycles``
      cycles for the reload, over the                four entries                            8,709) and the bound on
      12,500 target                                                                          every write's acknowledge
E4    A BIST start right after a posted    moderate  A posted write is ordered against the   mbist (start after the
      broadcast ``CTRL`` = 0 can reach               TAP and ingress only by a later read,   read-back accepted, 12
      the carriers first and is refused;             and the BIST procedure reads            starts raced without it),
      a ``DELAY`` write can miss its                 ``STATUS`` before a start               workload and delay_split
      symbol                                                                                 (delays read back)
E5    The egress path's repeaters lie      minor     Output FIFO outputs budgeted 400 ps     run 10 (partition sign-off
      outside the ECO's area, so the top             in the partition and 600 ps in the      under the new budget), run
      keeps its 565 ps against 500                   top; the ready inputs keep 500 ps,      11 (flat split)
                                                     which their FIFO count needs
====  ===================================  ========  ======================================  ============================

The changed interface and design specifications were then given, with the
requirements alone, to a reviewer who had no part in them. The faults shown
are listed below. Q4 changed the design, and the others the specifications.

====  ===================================  ========  ======================================  ============================
Case  Failing case                         Severity  Fix or reason for none                  Covered by
====  ===================================  ========  ======================================  ============================
Q1    A read completed just before         moderate  None in the design: the engine's read   reset_all (a write and its
      ``rst_n`` is answered with the                 data have no reset. The specification   read-back with each reset
      reset value of the read data                   now says so                             in each core cycle)
Q2    A posted write lands on a partition  moderate  Outcome stated (fail bits, lanes and    mbist (a partition write
      during a BIST run                              SRAM contents not defined); software    during a run)
                                                     orders writes by the ``STATUS`` read
Q3    An entry changes at the edge of its  moderate  The argument rests on the 1 ns bound    sign-off crossings and
      pointer, not two cycles before it              of every path between the domains       constrained checks of the
                                                                                             ECO
Q4    With resets 3 ns apart, one domain   moderate  The front end alone decides that both   reset_all (both resets and
      zeroes its pointer and the other               resets acted and the drain follows by   each alone in each core
      does not, and stale entries run                a flush request and acknowledge         cycle of a transfer)
Q5    A reset alone from a random state    moderate  The queue is named as the exception:    reset_all (random start,
      replays random entries                         only both resets define it              both resets)
Q6    The minimum ``rst_n`` lies inside    moderate  The window in which the core counts as  reset_alone (answers during
      the front end's blind window, so               down is given in cycles, and the queue  ``rst_n`` only in its first
      the acknowledge rules contradict               is not in reset                         4 cycles, an access in the
      each other                                                                             first cycle after it)
Q7    The egress margins add to 119 ps     moderate  Counted per level: 54 ps in the         run 10, run 11
      against 89 ps                                  partition, 5 ps in the top
Q8    A ``DELAY`` write in the ninth       minor     None: the symbol uses the table         delay_split
      cycle of a slope send                          snapshot taken at its start, as in
                                                     release 1.0
Q9    A stuck symbol start holds a         moderate  None: a waiting access blocks the port  not covered; listed in the
      ``DELAY`` write, and the port                  in release 1.0 as well, and ``rst_n``   release note
      blocks behind it                               recovers it
Q10   A W1C write meets a set of the same  minor     Stated: the set wins, as the logic of   not covered
      ``ERROR`` bit                                  release 1.0 does
Q11   The acknowledge bounds are given as  minor     Maxima given: 2 cycles for a write,     every run (each write and
      about                                          20 for a read in an empty queue         read held to its bound)
Q12   The resets do not say that the       minor     Stated: every clock runs while its      every run
      clocks run                                     reset acts
Q13   The list of unscanned flops is not   minor     The design specification, section 8,    the ECO's chain report and
      updated for the new synchronizers              lists them for release 1.1              the scan shift test
====  ===================================  ========  ======================================  ============================

4. Compact top (release 2.0)
============================

The plan of the compact outline was worked through with concrete cases
before its layout settings were written. The faults shown are listed below
with the fix and the run that covers each.

====  ===================================  ========  ======================================  ============================
Case  Failing case                         Severity  Fix                                     Covered by
====  ===================================  ========  ======================================  ============================
D1    Eight bump columns at 12.5 um        serious   Seven columns at x = 25 + 50i and five  run 13 (drop of the placed
      margins leave the west band 0.72 um            rows from y = 15 um, the drop solved    top, 1.878% and 1.863% at
      wide, so five pads of each outer               at placement; eight columns only if     1.25x), run 14 (sign-off
      column, the FIFO's VDD pads among              that misses                             ir, own IR check)
      them, have no M9 band
D2    A centred offset puts the columns    moderate  The offset traded against the middles:  runs 13 and 14, as D1
      4.9 and 9.7 um from the partitions'            with the west strip at 50 um the
      supply middles                                 columns lie 2.6 and 2.2 um from them
D3    A 45 um west strip leaves 2.48 um    serious   West strip 50 um, east 25.4 um, which   own floorplan check (run
      of rows for both gaps beside the               keeps the outline                       14), run 13 (FIFO paths
      FIFO columns                                                                           +214.0 and +261.8 ps)
D4    A clock-path limit taken as 60 ps    moderate  66 ps at SS, from the lowest SS to TT   own clock slew check, every
      at SS fails release 1.1's tree                 ratio at clock pins (1.10), and         pin, corner and mode, with
      (114.3 ps at the scan clock's                  repeaters every 50 um or less on the    its 60 ps bad case (run 14)
      delay chain)                                   branches and the way down to the test
                                                     multiplexer
D5    The egress path is no shorter, and   minor     Stated in the specification; the top's  run 14 (sign-off slack and
      1,250 um^2 is left under the goal              share met again by the new placement    flat timing)
====  ===================================  ========  ======================================  ============================

The changed design specification (section 12) and integration notes
(section 8) were then given, with the requirements alone, to a reviewer who
had no part in them. The faults shown are listed below. None changed the
layout, which was built before the review ended. Each changed the
specifications or is covered by a figure of the routed top.

====  ===================================  ========  ======================================  ============================
Case  Failing case                         Severity  Fix or reason for none                  Covered by
====  ===================================  ========  ======================================  ============================
C1    The top's egress share had 5 ps to   moderate  None needed: the routed top meets it    run 14 (sign-off slack,
      spare in release 1.x, and the                  again; the path is timed on the         flat timing across the
      narrower north strip may detour                routed top before the outline is        partition boundary)
      carrier 0's egress                             accepted
C2    The strips' track counts include     moderate  Counts restated on M4 and M6 alone;     runs 13 and 14 (overflow
      M2 under the rows, and the                     the overflow is recorded and left       and router markers)
      southeast corner overflows at                  standing, since detailed routing
      global route                                   clears it with no marker
C3    A trunk segment of 100 um breaks     moderate  None in the layout: the trunk is        own clock slew check (run
      66 ps, as the unrepeated 77 and                driven by the strongest buffer and      14, every pin of the top's
      97 um wires of release 1.1 did                 the routed pins read 61.0 ps at most    tree at most 61.0 ps at SS)
                                                     at SS; stated in the specification
C4    The limit is said to cover every     moderate  The partition's tree is release 1.1's   own clock slew check (run
      clock path, but no figure is given             and reads 63.5 ps at most at SS on the  14, both levels flat)
      inside the frozen partition                    compact top; stated
C5    The 1.10 ratio comes from the        minor     Restated: the lowest ratio over the     sign-off clocks check (TT
      drivers of release 1.1, and pins               whole tree, 1.06, would give 63.6 ps;   slew at register clock pins)
      with a ratio of 1.06 at 66 ps read             the routed compact tree's pins read
      62.3 ps at TT                                  61.0 ps at most at SS and 46.1 ps at
                                                     most at TT, where sign-off reads them
C6    The clock budget's rows do not add   minor     Measured figures replace the planned    own clock tree check (run
      up, and 318 + 179 ps is 497 ps, not            ones; the insertion is 541.1 ps,        14)
      490 ps                                         within the 595 ps limit but over
                                                     release 1.x's 490 ps
C7    The drop estimate at placement       minor     The 1x row is marked as derived; the    run 14 (sign-off ir at 1x,
      leaves out the top's clock tree,               routed top's drop is measured           own IR check at 1.25x)
      and its 1x row is the 1.25x figure
      divided
C8    The bump formula fixes positions     minor     The integration notes tie the block's   not covered by a test
      but not which rail meets which                 point (25, 15) to a package VDD bump
      package bump
====  ===================================  ========  ======================================  ============================

5. Spare cells (release 2.1)
============================

The plan of the spare islands was worked through with concrete cases
before its layout settings were written. The faults shown are listed below
with the fix and the run that covers each.

====  ===================================  ========  ======================================  ============================
Case  Failing case                         Severity  Fix                                     Covered by
====  ===================================  ========  ======================================  ============================
P1    The partition's tree was never       serious   The partition's flow and mode           own clock slew check at the
      built to the 66 ps clock-path                  constraints carry 66 ps at SS, its      partition's level, every
      limit and read 63.5 ps, and the                tree is built to it, and each SRAM      pin, corner and mode, and
      spare flops add sinks away from                takes a clock leaf of its own           flat (run 17)
      the register clusters
P2    24 islands at the top leave rows     moderate  Counts from the distance rule over      spare check, distance of
      32 um from an island, and a 6 by 4             placeable rows: 48 at the top, 24 in    each kind (runs 16 and 17)
      grid in the partition puts its                 the partition (5 by 4 between the
      outer columns on the weight SRAMs              weight SRAMs and one in each short
                                                     row beside them)
P3    The southeast overflow is rebuilt,   moderate  Padding of the corner's cells and a     placement review and routing
      and an island lands next to its                partial blockage at the east strip's    stage (run 16); no island
      hot gcells                                     mouth; no island in the corner box      in the box (spare check)
P4    No spare can serve a TAP fix         moderate  Two ``DFFASRHQNx1`` on ``tck`` in each  spare check, flop clocks and
                                                     of the two islands nearest the TAP,     the reset net (run 17)
                                                     set tied high, reset on ``trst_n``
P5    The kit holds no 2:1 mux cell        minor     The select is an ``AO22x1`` with an     spare check, island mix
                                                     inverter, counted in the mix            (runs 16 and 17)
====  ===================================  ========  ======================================  ============================

The changed design specification (section 13) and integration notes
(section 9) were then given, with the requirements alone, to a reviewer who
had no part in them. The faults shown are listed below. The layout was
built while the review ran, and three of its fixes (R3, R5 and R7) were
made in the layout before the review ended.

====  ===================================  ========  ======================================  ============================
Case  Failing case                         Severity  Fix or reason for none                  Covered by
====  ===================================  ========  ======================================  ============================
R1    Signals were said to route on M1,    serious   None in the layout: both levels route   the final DEFs of run 17
      which section 13.7 keeps, so a cut             signals from M2, and the cells' M1      hold no M1 wire segment in
      tie could need an M1 change                    pins are reached by V1 vias; section    any signal net; the spare
                                                     5.4 corrected. The spare check does     check does not read wires
                                                     not read wires
R2    A row point in the corner box        moderate  None: the box stays free of islands,    spare check (points in the
      (342.7, 22.0 um) is 26 um from the             since an island's 28 tied pins there    box left out, and counted)
      nearest islands, so a delay-table              would add to the overflow; a fix in
      fix there costs about 110 ps                   the box has 26 um to ``south11`` or
                                                     ``corner1``
R3    ``c3`` and ``d3`` on the phasor      moderate  An island point on a macro, halo or     spare check, islands
      SRAMs cannot stand within 10 um of             keep-out box moves to the nearest       complete and fixed (run 17)
      their points, and split in two                 point outside it; each is one group
R4    The reset flops exist in two         moderate  Kinds are the 11 cells of the common    spare check (run 17)
      islands only, so "each kind" fails             mix; the reset flops are held to 25 um
      almost everywhere                              from the nearest TAP register
R5    Islands without registers nearby     moderate  Spare flops are joined after the tree   own clock tree and slew
      have no stated clock point, and                is built to the nearest leaf of their   checks (run 17)
      insertion had 54 ps to spare                   clock, or to a buffer of their own
                                                     beside its driver beyond 15 um
R6    One tie cell drives 28 to 30 pins    moderate  None: sign-off's electrical check       sign-off electrical (run 17) 
      with no fanout figure, and the                 passes with them, and no sign-off
      entry rule for sign-off is open                check needed an entry for the spares
R7    The settings lists leave out the     minor     Listed in sections 13.1 and 13.5        run 17
      SRAM leaves, the scan clock
      balance and the corner padding
R8    The front end's lead takes margin    minor     Both directions are timed flat; the     own flat timing (run 17)
      from its links out to the                      hold aim of +12.8 ps stays an aim
      neighbours, and the hold aim is no
      limit
R9    Counts of plain flops, sinks and     minor     Restated in sections 13.4 and 13.5      none (text)
      the core area are ambiguous
R10   The south strip's rows under the     minor     None: both are within 25 um; the        spare check (run 17)
      FIFOs and the north rows make the              figures of the spare check measure
      margins 21.1 and 22.3 um, not 18.3             every row point
      and 21.1 um
====  ===================================  ========  ======================================  ============================

6. Delay-table wait (release 2.2)
=================================

The plan of the metal-only fix was worked through with concrete cases
before its scripts were written. The planned change itself held in every
case tried. The faults shown are in how it is built, routed, checked and
tested, and are listed below with the fix and what covers each.

====  ===================================  ========  ======================================  ============================
Case  Failing case                         Severity  Fix                                     Covered by
====  ===================================  ========  ======================================  ============================
G1    A spare ``OAI21x1`` for each         serious   The term is written as ``next_pair !=   equivalence (sign-off and
      carrier sends the fourth to an                 0``, whose decode already exists, with  own, two steps); the change
      island 55 um away, through the                 a spare inverter only for the other     list (run 21) needs no
      overflowed strip                               polarity                                spare
G2    A busy term registered in a spare    serious   No spare flop is used                   equivalence; spare check
      flop has no counterpart in the                                                         (no spare used, run 21)
      synthesized RTL, so equivalence
      fails
G3    An incremental reroute moves         serious   Changed nets routed in a scratch        frozen check of V5 and
      neighbours and clock trunks, and               session with every other net held as    above, clock tree, base
      the frozen table reads no wires                special wiring, on M2 to M5, and        layers, 8 nets rerouted;
                                                     spliced in; frozen layers and a goal    GDS layer comparison (run
                                                     on the rerouted nets                    21)
G4    Four-tone symbols let release        serious   The Q9 case uses streams that           Q9 case refused on release
      2.1's write land, so the Q9 case               complete no tone, and must fail on      2.1's sources and final
      passed there                                   release 2.1                             netlist (run 21)
G5    The 7-cycle wait cannot be seen at   moderate  Probes in RTL runs hold the wait and    probes in all 12 runs, the
      the ports, and neither can the Q10             see the collision; netlist runs hold    netlist bench (run 21)
      collision                                      the port bound
====  ===================================  ========  ======================================  ============================

The changed design specification (section 14), the interface
specification (sections 2.5 and 4) and the integration notes (section 10)
were then given, with the requirements alone, to a reviewer who had no
part in them. The faults shown are listed below with the fix made in the
documents or the reason for none.

====  ===================================  ========  ======================================  ============================
Case  Failing case                         Severity  Fix or reason for none                  Covered by
====  ===================================  ========  ======================================  ============================
R1    The outcome of a start during        serious   Stated: such a start does not restart   proof of the bound, refused
      pairs 0 to 6 was not given, and                the send and is served by it, as in     for release 2.1's term;
      with a restart the wait would have             release 1.0, so the term is never high  probes (every wait of the 12
      no bound                                       in 8 cycles in a row                    runs at most 7 cycles)
R2    Short symbols that complete tones    moderate  Reworded as cases worked, with the      existing runs on release 2.1
      can bring starts about 6 cycles                mechanisms; no existing run waited      (probes, longest wait 7)
      apart, faster than a send                      more than 7 cycles on release 2.1
R3    The rotation capture cycle was       serious   Stated: capture in cycle 0 of the       sos_errors end rounds
      given differently in sections 2.3              send, when pair 0 is on the bus, which  (egress and rotation word
      and 14.2                                       reads the written table                 against the new delay)
R4    "Symbol start" had no cycle          moderate  Cycles counted from the start edge, at  none (text)
      reference                                      which ``slope_valid`` rises
R5    The read-back bound had no access    moderate  Stated for one ``DELAY`` write ahead    sos_errors, netlist bench
      sequence and was missing from                  of the read, and added to the           (32 read-backs each)
      section 2.5                                    interface's acknowledge table
R6    The engine wait and the              moderate  The wait is defined from the table      proof of the bound with
      ``next_pair`` relation had no                  request to the landing edge; the        every input free; probes in
      stated check                                   relation follows from the next-state    all 12 runs; equivalence
                                                     functions and reset, stated             with the patched RTL
R7    A write that reached two carriers    moderate  None: a ``DELAY`` write addresses one   none (text)
      could never land                               entry of one carrier, now stated
R8    Rerouting the decode nets on M2 to   moderate  None of them had wires above M5 in      frozen check, V5 and above
      M5 could remove upper-layer wires              release 2.1, now stated                 (run 21)
R9    Trimmed branches could leave         moderate  The trimmed branches reach M3 at most,  sign-off routing, drc and
      floating upper-layer shapes, and a             and the net without a load is removed   lvs (run 21)
      net without a load has no junction             with its wires, both stated
R10   It was unclear which check holds     moderate  M1 is held by the GDS comparison of     GDS layer comparison (run
      M1, and by what measure                        merged shapes; the frozen check holds   21)
                                                     V5 and above
R11   The integration notes called the     moderate  Corrected: capture patterns must be     none (text)
      test patterns valid and the spare              simulated again, and the map gains a
      map unchanged                                  column
R12   Sections 14.2 and 14.3 named         minor     The write enable and what it drives     equivalence
      different consumers of the term                are named in 14.2
R13   The extent of the landing-write      minor     Stated: only the written entry          sos_errors end rounds
      path was not given                             (pair-0 and other entries)
R14   A carrier disabled during a send     minor     Stated in section 4.2: the send runs    none (unchanged from
      had no stated outcome                          to its last pair                        release 1.1)
R15   The Q9 and Q10 cases were not        minor     Defined in section 14.6, with the       Q9 refusal on release 2.1
      defined, nor their result on                   refusal on release 2.1                  (sources and netlist)
      release 2.1
R16   The missed overflow could not        minor     Stated: it keeps release 2.1's figure   ``signoff/pending``
      "hold" again                                   and is not measured again
R17   No remedy was given for a rule or    minor     Stated: rerouting with other guides     sign-off drc and routing
      antenna fault on the M2 to M5                  within M2 to M5; none was found         (run 21)
      nets
====  ===================================  ========  ======================================  ============================

7. Symbol-start hold and queue flush order (release 2.3)
========================================================

Three faults of release 2.2's RTL were shown with cases at the ports and,
for the third, with the crossings' delays skewed within the constraints'
bound. Each is listed below with the fix and what covers it.

====  ===================================  ========  ======================================  ============================
Case  Failing case                         Severity  Fix                                     Covered by
====  ===================================  ========  ======================================  ============================
D1    A start taken while the previous     serious   A start acts only once the previous     sos_errors "one tone" and
      tone 0 is still in the FIFO                    tone 0 has been issued to the lanes     "four carriers", refused on
      captures over its saved rotation               (design specification, section 15.1)    release 2.2; start probe in
      word, and one-tone symbols on four                                                     all 12 runs; proof of the
      carriers lose words                                                                    hold's end (run 23)
D2    A symbol cut short at 256 or 257     serious   The hold lasts until the tone's last    sos_errors "256 tones" and
      tones is formed with the next                  subarray visit, not until it leaves     "257 tones" with slow
      symbol's slopes, because its tone 0            the FIFO                                random egress, refused on
      still waits behind the FIFO                                                            release 2.2; start probe
                                                                                             (run 23)
D3    Both resets together set the flush   serious   The flush and the pointers never        crossing bench: 8,800 swept
      and zeroed the write pointer at one            change at one edge (section 15.2);      combinations and 2,000
      edge; with the pointer first at the            every other pair launched together      random trials, release 2.2
      drain, a stale entry is carried out            was listed with its order               refused (run 23)
====  ===================================  ========  ======================================  ============================

The benches were written from the specification by engineers who had not
written the RTL, and the changed RTL, the interface specification
(sections 2.4, 2.5, 4.1 to 4.3 and 6) and the checks were then given, with
the requirements alone, to a reviewer who had no part in them. The faults
shown are listed below with the fix or the reason for none.

====  ===================================  ========  ======================================  ============================
Case  Failing case                         Severity  Fix or reason for none                  Covered by
====  ===================================  ========  ======================================  ============================
W1    The first write after both resets    serious   The bound is counted from the end of    crossing bench, resets of 4
      waits for the flush's end; a bound             ``reg_rst_n``: 12 cycles (9 by          to 16 cycles, at most 5
      from the reset's first edge failed             analysis), in section 2.5               seen; fails with a bound
      for a 12-cycle reset                                                                   of 2
W2    At power-up a ``reg_rst_n`` that     serious   Stated in section 4.3: at power-up      none in the design; the
      acts only after the core is up lets            ``reg_rst_n`` asserts at least 2        rule is the integrator's;
      the drain carry out an arbitrary               ``reg_clk`` cycles before ``rst_n`` is  crossing bench power-up
      power-up entry; the rule "before               released                                from X passes
      ``rst_n`` is released" could not be
      met at the minimum lengths
W3    "An access that the core had         moderate  Stated: the oldest queued accesses      crossing bench accepts only
      already started" named internal                taken in the first 3 ``reg_clk``        the oldest accesses, in
      events                                         cycles after ``reg_rst_n`` acted        order
W4    The hold's end was given by the      moderate  Section 6.1 states when the             proof of the hold's end
      partition's ``tone_ready``, which              partition raises ``tone_ready``
      section 6.1 did not define
W5    The rotations and the slopes of a    moderate  Stated in sections 2.4 and 6.2: the     none (text); the bench takes
      start take ``ROT_MAX`` in the cycle            table of the cycle after the start      the table at the act cycle
      in which it acts and the table one             acts and ``ROT_MAX`` of that cycle; a
      cycle later                                    write that lands before a held start
                                                     acts applies to it
W6    The proof covers the partition's     moderate  The start probe holds the whole         start probe, 12 runs, and
      lemma only, with the top's flag                property in RTL runs: no send begins    its refusal on release 2.2
      copied into the harness                        before every written tone 0 has had     (21 violations)
                                                     its last visit, and no word is
                                                     captured or leaves while due
W7    No case puts a ``DELAY`` or          minor     Case A writes a second set of delays    sos_errors "one tone" on
      ``ROT_MAX`` write in a hold, the               and a new ``ROT_MAX`` inside C's hold   carriers 0 and 2, both
      four-carrier case uses one set of              and runs on carrier 0 too; not added:   failing with the first set
      delays, and the bench takes a                  other delays per symbol in case B,      expected; the rest open
      start's act cycle from ready                   whose holds last about 14 cycles, and
                                                     the act cycle of a start that is not
                                                     held, which differs only at a full
                                                     FIFO
W8    A disable during a hold, and the     minor     Stated in sections 3.6 and 1.5          none (text)
      latency figure with a held start,
      were not given
====  ===================================  ========  ======================================  ============================
