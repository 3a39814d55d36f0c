..
   ==========================================================================
   interface.rst : ports, registers and arithmetic of vinita-bfx
   ==========================================================================

=====================================
vinita-bfx interface specification
=====================================

vinita-bfx is the frequency-domain beam expander of a 400 MHz FR2 radio unit.
It takes four 100 MHz carriers of 792 tones, applies a per-subarray beam
weight and a true-time-delay phase ramp to every tone, and sends 16 subarray
streams per carrier to the IFFT neighbour together with an integer sample
rotation per subarray. This document specifies everything that is seen at
the ports and registers of the top level ``bfx_top`` and of the partition
``bfx_carrier``, fully enough to verify the design from it.

Unless stated otherwise, every number is decimal, every bus is little endian
(bit 0 is the least significant), every signed quantity is two's complement,
and ``W`` is the weight width ``WEIGHT_WIDTH`` of the package ``bfx_pkg``
(14 in this release).

1. Normal operation
===================

1.1 Data flow
-------------

A carrier's symbol is 792 tones. A tone carries four layers of complex
16-bit samples. It arrives at the ingress port of its carrier as two 64-bit
beats, layers 0 and 1 first. The top writes the tone into the carrier's
256-word FIFO and passes it to the carrier's partition. Each partition has
two lanes. Lane 0 serves subarrays 0 to 7 and lane 1 subarrays 8 to 15. For
each tone, each lane produces one output sample for each of its eight
subarrays, one per cycle, in the order of rising subarray number. Each lane
drives one egress stream. Egress stream ``k`` carries carrier ``k / 2``,
lane ``k mod 2``.

1.2 Sample formats
------------------

The formats of the data words are listed below.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - layer sample
     - 32
     - Q in [31:16], I in [15:0], each Q1.15
   * - ingress beat 0 of a tone
     - 64
     - layer 1 in [63:32], layer 0 in [31:0]
   * - ingress beat 1 of a tone
     - 64
     - layer 3 in [63:32], layer 2 in [31:0]
   * - tone word (partition ``tone_data``)
     - 128
     - layer ``l`` in [32l+31:32l]
   * - weight field
     - 32
     - Q in [31:16], I in [15:0], each Q1.15; the partition uses the top
       ``W`` bits of each half
   * - phasor table entry
     - 32
     - sin in [31:16], cos in [15:0], each Q1.15; the partition uses the top
       ``W`` bits of each half
   * - egress sample
     - 32
     - Q in [31:16], I in [15:0], each Q1.15
   * - egress tag
     - 5
     - subarray number 0 to 15 in [3:0]; [4] is set on the tone-0 sample of
       every subarray

1.3 Arithmetic
--------------

The partition computes the following for subarray ``s`` of lane ``l`` at
tone ``t`` (0 to 791). ``g = t div 24`` and ``k = t mod 24``. The functions
``sat_N(v)`` clamp ``v`` to the range of an ``N``-bit signed number, and
``>>`` is an arithmetic shift right (rounding toward minus infinity).
The reference model implements exactly these steps.

Layer select
   ``x`` is layer ``L[s]`` of the tone word, where ``L`` is the active layer
   map (section 3.3).

Weight
   ``w[g]`` is the weight of group ``g`` of subarray ``s`` (section 3.4),
   taken as two ``W``-bit numbers (the top ``W`` bits of each 16-bit half).
   For each component, ``d = w[g+1] - w[g]`` in ``W + 1`` bits, and the
   interpolated weight is ``w = w[g] + ((d * K[k] + 512) >> 10)`` with the
   table ``K[k] = (1024 * k + 12) div 24``. The result always lies between
   ``w[g]`` and ``w[g+1]``, so it fits ``W`` bits.

Phase
   Each subarray has a 24-bit phase accumulator in units of 2^-24 turn. At
   its tone-0 visit the phase is the start value ``P0 = (-396 * slope) mod
   2^24`` of the slope that the partition holds for it at that moment, and
   that slope becomes the subarray's slope for the whole symbol. At every
   later tone the phase is the accumulator, which adds the symbol's slope
   once per tone. The phase at tone ``t`` is therefore
   ``phi = ((t - 396) * slope) mod 2^24``.

Phasor
   ``i = phi[21:14]`` addresses the lane's phasor table and ``q = phi[23:22]``
   selects the quadrant. With ``(C, S)`` the cos and sin of entry ``i``,
   ``p`` is ``(C, S)`` for ``q = 0``, ``(-S, C)`` for 1, ``(-C, -S)`` for 2
   and ``(S, -C)`` for 3 (real part first). Negation saturates: ``-v`` is
   ``sat_W(-v)``.

Combined weight
   ``c = w * p`` as a complex product. Each component of the exact product
   (``2W + 1`` bits) becomes ``sat_(W+1)((v + 2^(W-2)) >> (W-1))``, a
   Q2.(W-1) number. The extra integer bit keeps unit-magnitude weights at
   any angle from wrapping (for example ``w = p = (1448, 1448)`` at ``W =
   12`` gives ``c = (0, 2048)``).

Output
   ``y = x * c`` as a complex product. Each component of the exact product
   becomes ``sat_16((v + 2^(W-2)) >> (W-1))``, a Q1.15 number.

1.4 Delay split
---------------

The delay table holds a 16-bit unsigned delay ``d`` for each carrier and
subarray, in units of 2^-9 sample. The top splits an entry each time it is
used, with the ``ROT_MAX`` value that stands at that moment, so a change of
``ROT_MAX`` applies to every entry from the next symbol start on.

.. list-table::
   :header-rows: 1

   * - Condition
     - Rotation ``n``
     - Residue ``r``
     - Saturation flag
   * - ``d < 512 * ROT_MAX``
     - ``d >> 9``
     - ``d mod 512``
     - 0
   * - ``d >= 512 * ROT_MAX``
     - ``ROT_MAX``
     - 0
     - 1

The subarray's slope is ``(-(32 * r)) mod 2^24``. After reset every entry is
zero.

1.5 Symbol timing
-----------------

The partition issues one subarray-tone per cycle on each lane, so a tone
takes 8 cycles and a symbol 6,336 cycles. With back-to-back symbols from a
full FIFO and egress ready held high, the first egress sample of one symbol
follows the first of the previous one on the same stream by exactly 6,336
cycles. A tone's latency, counted from the edge at which its first beat is
accepted at ingress to the edge at which its last subarray sample is valid
at egress, is at most 26 cycles when the FIFO is empty, egress ready is held
high, the register port is idle and no symbol start is held (section 4.1).

2. Ports of the top level
=========================

2.1 Clocks and resets
---------------------

The clocks and resets are listed below. All clocks are mutually
asynchronous. Every timing budget counts from the rising edge of the clock
named in the table of the port's interface.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``reg_clk``
     - in
     - register port clock, 200 MHz
   * - ``reg_rst_n``
     - in
     - register port reset, active low, asynchronous at the pin
   * - ``tck``
     - in
     - test clock, 100 MHz at most
   * - ``trst_n``
     - in
     - test reset, active low, acts with ``tck`` stopped
   * - ``scan_clk``
     - in
     - scan shift clock, 100 MHz; replaces ``clk`` and ``reg_clk`` while
       ``test_mode`` is high

2.2 Ingress, carrier ``c`` = 0 to 3
-----------------------------------

Each carrier has one valid/ready stream. A beat transfers at a rising edge of
``clk`` at which ``ing{c}_valid`` and ``ing{c}_ready`` are both high. Once
raised, ``ing{c}_valid`` must hold, with ``ing{c}_sos`` and the data
unchanged, until the transfer. Inputs are budgeted 400 ps and outputs 500 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ing{c}_valid``
     - in
     - a beat is offered
   * - ``ing{c}_ready``
     - out
     - the beat is taken
   * - ``ing{c}_sos``
     - in
     - the beat is the first beat of tone 0 of a symbol
   * - ``ing{c}_data[63:0]``
     - in
     - the beat (section 1.2)

``ing{c}_ready`` is low while ``rst_n`` acts (section 4.3), while the carrier
is disabled, while the memory BIST is busy and while the FIFO has no room for
a tone. Once the carrier is enabled, ingress takes and discards beats until
the first beat with ``ing{c}_sos`` set (section 4.1).

2.3 Egress, stream ``k`` = 0 to 7
---------------------------------

Each egress stream is a valid/ready stream. Inputs are budgeted 400 ps and
outputs 500 ps. ``eg{k}_valid`` may rise while ``eg{k}_ready`` is low and then
holds, with tag and data unchanged, until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``eg{k}_valid``
     - out
     - a sample is offered
   * - ``eg{k}_ready``
     - in
     - the sample is taken
   * - ``eg{k}_tag[4:0]``
     - out
     - subarray number and symbol-start flag (section 1.2)
   * - ``eg{k}_data[31:0]``
     - out
     - the sample

Within a stream, samples leave in tone order, and within a tone in rising
subarray order. Lane 0's streams carry subarrays 0 to 7 and lane 1's 8 to 15.

2.4 Rotation
------------

The rotation port has no ready. Its outputs are budgeted 500 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rot_valid``
     - out
     - a rotation word is sent in this cycle
   * - ``rot_carrier[1:0]``
     - out
     - the carrier of the word
   * - ``rot_shift[111:0]``
     - out
     - the 16 rotations ``n`` of the carrier, subarray ``s`` in bits
       [7s+6:7s]

A symbol start acts in the cycle after the edge at which its first beat is
accepted at ingress, or, when it is held behind the previous symbol's tone 0
(section 4.1), in the cycle in which ``ing{c}_ready`` rises again. The top
takes that carrier's 16 rotations from the delay table as it stands in the
cycle after the start acts, split with the ``ROT_MAX`` of the cycle in which
the start acts, so a ``DELAY`` or ``ROT_MAX`` write that lands before a held
start acts applies to that symbol. It sends them when tone 0 of that symbol
leaves the carrier's FIFO, so the word precedes every egress sample of the
symbol. The neighbour applies a carrier's word from that
carrier's next egress sample with tag bit 4 set. Words of different carriers
that are due together are sent in turn, lowest carrier first, one per cycle,
so every carrier's word leaves within four cycles of tone 0 leaving its FIFO.
``rot_carrier`` and ``rot_shift`` change only in a cycle in which
``rot_valid`` is high, and hold the last word otherwise.

2.5 Register port
-----------------

The register port is a four-phase request/acknowledge port in the
``reg_clk`` domain. Inputs and outputs are budgeted 2.25 ns. This section
describes release 1.1; the differences from release 1.0 are given at its
end.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - request, held high until ``reg_ack`` is seen high
   * - ``reg_we``
     - in
     - 1 for a write, held with the request
   * - ``reg_addr[15:0]``
     - in
     - word address, held with the request
   * - ``reg_wdata[31:0]``
     - in
     - write data, held with the request
   * - ``reg_ack``
     - out
     - rises when a write has been queued or a read is complete, and falls
       after ``reg_req`` falls
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while ``reg_ack`` is high (0 after a write)

A transfer has four phases: ``reg_req`` rises, ``reg_ack`` rises, ``reg_req``
falls, ``reg_ack`` falls. ``reg_ack`` falls at the first ``reg_clk`` edge at
which ``reg_req`` is low, and the next request may rise in the cycle after
``reg_ack`` is seen low.

Writes are posted. The front end holds up to four accesses in a queue, and
the core domain carries them out one at a time in the order in which they
were taken. A write is acknowledged as soon as it is queued, so its
acknowledge does not wait for the core. A read also takes a queue entry. It
is carried out after every earlier access, and it is acknowledged only once
it is complete, so a read returns the effect of every write acknowledged
before it. The acknowledge delays are given below, counted from the first
``reg_clk`` edge at which ``reg_req`` is high.

.. list-table::
   :header-rows: 1

   * - Access
     - ``reg_ack`` rises
   * - write, queue not full, core up
     - within 2 cycles (1 cycle in this release, 2 for a request in the
       first cycle after ``reg_rst_n`` ends)
   * - write, queue full
     - 1 cycle after the front end has seen the oldest access carried out
   * - read, queue empty
     - at most 20 cycles
   * - read behind queued writes
     - once those writes and the read have been carried out; behind one
       ``DELAY`` write, at most 22 cycles from release 2.2 on, because the
       write waits at most 7 core cycles at the table (section 4.2)
   * - any access while the core is down
     - once the core is up again (section 4.3)
   * - write after both resets acted together (section 4.3), core up
     - once the queue flush has ended, at most 12 cycles after the first
       ``reg_clk`` edge at which ``reg_rst_n`` is high again, or as above if
       that is later

The queue counts as full while the front end holds four accesses that it has
not yet seen carried out. It sees an access carried out 2 to 3 cycles after
the core has finished it, because the read pointer is synchronized into the
``reg_clk`` domain. The core counts as down from at most 4 ``reg_clk`` cycles
after ``rst_n`` asserts until at most 8 ``reg_clk`` cycles after it is
released (the core's start-up), and up otherwise. A write transfer therefore
takes at most 5 cycles with a master that raises the next request in the cycle
after it sees ``reg_ack`` low (4 cycles in this release, 5 for a request in
the first cycle after ``reg_rst_n`` ends). Writing the 2,176 weight fields of the eight lanes back to back, while every lane runs at full
rate, takes at most 12,500 cycles (62.5 us, half of a 125 us slot), ending
with a read that returns after the last write has been carried out.

A write that the core refuses or ignores (section 4.2) is acknowledged like
any other and flagged in ``PERROR``, exactly as when it is not posted. A
write that must wait for a resource (a weight word behind lane reads, a
delay-table write during a slope send) waits at the head of the queue, and
later accesses wait behind it. The register map does not change.

A posted write is ordered against the test access port and against ingress
only once a later read has been acknowledged. Until then the write can take
effect after a BIST start through the TAP, or after a symbol start, that
followed its acknowledge. Software that disables the carriers before a BIST
start reads ``STATUS`` until ``STATUS[3:0]`` is 0 (section 5.3), and software
that writes a delay for a given symbol reads the written ``DELAY`` register
back before that symbol's start.

In release 1.0 every access, write or read, is acknowledged only after the
core has carried it out, about 7 ``reg_clk`` cycles after its request, so a
write is ordered against the TAP and ingress at its acknowledge, and a full
weight reload takes 23,940 cycles (120 us) with the same master.

2.6 Test access port and scan
-----------------------------

The test access port follows IEEE 1149.1 (section 5). Its inputs and output
are budgeted 4.0 ns against ``tck``; ``tdo`` changes on the falling edge of
``tck``. The scan ports are used in scan shift and capture only and are
budgeted 4.0 ns against ``scan_clk`` there. Otherwise ``scan_in`` is budgeted
400 ps and ``scan_out`` 500 ps against ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tms``, ``tdi``
     - in
     - test mode select and data in
   * - ``tdo``
     - out
     - test data out
   * - ``test_mode``
     - in
     - 1: ``scan_clk`` clocks every scanned register
   * - ``scan_en``
     - in
     - 1: scanned registers shift
   * - ``scan_in[19:0]``
     - in
     - chain inputs; chains 4c to 4c+3 are in partition ``c``, 16 to 19 in
       the top
   * - ``scan_out[19:0]``
     - out
     - chain outputs

3. Registers
============

3.1 Address map
---------------

The register port addresses 32-bit words. The map is given below. A read of
an address that is not listed returns 0, and a write to it has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4246_5801
   * - 0x0001
     - ``STATUS``
     - RO
     - [3:0] carrier enabled, [7:4] carrier error (the partition's
       ``error``, section 3.2), [8] BIST busy, [9] BIST done
   * - 0x0002
     - ``ROT_MAX``
     - RW
     - [6:0], reset 72; a write stores ``reg_wdata[6:0]``, or 72 where that
       is above 72
   * - 0x0003
     - ``ERROR``
     - W1C
     - [3:0] early symbol start of carrier c, [7:4] missing symbol start of
       carrier c, [8] BIST start refused
   * - 0x0040 + 16c + s
     - ``DELAY[c][s]``
     - RW
     - write: [15:0] delay ``d``; read: [15:0] ``d``, [22:16] ``n``, [31]
       saturation flag, split with the current ``ROT_MAX``
   * - 0x1000 + 0x1000c + a
     - partition ``c``
     - RW
     - partition register ``a`` (section 3.2), ``a`` in 0x000 to 0xFFF
   * - 0x5000 + a
     - broadcast
     - WO
     - writes partition register ``a`` in all four partitions; reads
       return 0

W1C bits are cleared by writing 1 to them.

3.2 Partition registers
-----------------------

Each partition has the registers below, addressed by ``a``.

.. list-table::
   :header-rows: 1

   * - ``a``
     - Name
     - Access
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - [0] enable, reset 0
   * - 0x001
     - ``BANK``
     - RW
     - write (any data): request a bank swap; read: [0] active bank, [1]
       swap pending
   * - 0x002
     - ``PERROR``
     - W1C
     - [0] weight or layer-map write refused, [1] phasor write ignored
   * - 0x010 + s
     - ``LAYER_NEXT[s]``
     - RW
     - [1:0] layer of subarray ``s`` (0 to 15) in the inactive bank
   * - 0x020 + s
     - ``LAYER_ACTIVE[s]``
     - RO
     - [1:0] layer of subarray ``s`` in the active bank
   * - 0x100 + 0x100l + i
     - ``PHASOR[l][i]``
     - RW
     - entry ``i`` (0 to 255) of lane ``l``'s phasor table
   * - 0x800 + 0x400l + 16g + j
     - ``WEIGHT[l][g][j]``
     - WO
     - weight of group ``g`` (0 to 33) of lane ``l``'s subarray ``j`` (0 to
       7), that is subarray ``8l + j``

The partition's ``error`` output is the OR of the ``PERROR`` bits.

3.3 Layer map
-------------

The layer map is kept once for each weight bank. Writes go to the copy of
the inactive bank and reads of ``LAYER_NEXT`` return it. A symbol uses the
copy of the bank that it uses for its weights, so a new map takes effect
together with the new weights. A layer-map write while a swap is pending is
refused and flagged in ``PERROR[0]``. After reset both copies are zero.

3.4 Weight memory and bank swap
-------------------------------

Each lane has a 256x128 weight SRAM with two banks, bank 0 at words 0 to 67
and bank 1 at words 128 to 195. Word ``128b + 2g + q`` holds group ``g`` of
the lane's subarrays ``4q`` to ``4q+3``, subarray ``4q + f`` in bits
[32f+31:32f]. Each lane has a staging register of three fields. A write to
``WEIGHT[l][g][j]`` with ``j mod 4`` from 0 to 2 stores the field in the
staging register; a write with ``j mod 4 = 3`` writes the word made of the
three staged fields and the written one into the inactive bank. Fields that
were not written since the last word keep their old staged value. Reads of
``WEIGHT`` return 0.

The lane reads have priority at the SRAM port. A word write waits for a free
cycle, at most four cycles, and the register access completes when the
SRAM has been written.

A write to ``BANK`` requests a swap. The swap takes place when the lanes fetch
the first two groups of the next symbol, which they do during the last tone of
each symbol. While the carrier is disabled, and while the lanes are idle
between symbols (the last tone of a symbol has been issued and tone 0 of the
next has not), a requested swap takes place at once and the lanes fetch the
first groups again before they issue tone 0. The lanes count as idle from the
enable to the first tone 0. After a symbol cut short by an early start
(section 4.1), a requested swap takes place at the next symbol's tone 0. A
request that arrives during the last tone after the fetch waits for the next
such point. A weight or layer-map write while a swap is pending is refused and
flagged. A refused write changes nothing, the staging register included. A
second swap request while one is pending has no further effect. After reset
bank 0 is active, no swap is pending, and the weight SRAM contents are not
defined.

3.5 Phasor table
----------------

Each lane has a 256x32 phasor SRAM. Software loads it while the carrier is
disabled. A write while the carrier is enabled is ignored and flagged in
``PERROR[1]``, and a read while the carrier is enabled returns 0. After
reset the contents are not defined.

3.6 Enable
----------

Setting ``CTRL[0]`` enables the carrier. The lanes then fetch the first two
groups of the next symbol from the active bank, and ingress discards beats
until a symbol start. Clearing ``CTRL[0]`` stops the carrier at once: the
carrier's FIFO is emptied, a held symbol start is dropped with no slope send
and no rotation word, the partition drops any tone it holds and issues no
further tone, and the samples already issued still leave at egress.

4. Errors, collisions and resets
================================

4.1 Symbol starts
-----------------

``ing{c}_sos`` always starts a new tone 0 with a new beat pair. After reset,
and after the carrier is enabled, ingress takes and discards beats until the
first beat with ``ing{c}_sos`` set. A symbol then runs for 792 tones. The
errors are handled as below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a beat with ``ing{c}_sos`` before the symbol's 792nd tone is complete
       (including on what would be a tone's second beat)
     - ``ERROR[c]`` is set, a held first beat is discarded, and the beat
       starts tone 0 of a new symbol; the tones of the short symbol already
       taken are processed
   * - a beat without ``ing{c}_sos`` after the 792nd tone
     - ``ERROR[4+c]`` is set once, and beats are discarded until the next
       symbol start
   * - a symbol start before the previous symbol's tone 0 has been issued
       to the lanes (that tone is still in the FIFO, on its way to the
       partition, or held in the partition)
     - the start's first beat is taken and the start is held with
       ``ing{c}_ready`` low. Once the partition has taken that tone 0, the
       first cycle in which the partition's ``tone_ready`` is high (section
       6.1) is the cycle of the tone's last subarray visit or a later one;
       ``ing{c}_ready`` rises in the cycle after it, and the start acts in
       that cycle (section 2.4)

A start acts only once the previous symbol's tone 0 has been issued to the
lanes, so every symbol, whatever its length, is formed with its own slopes
(section 6.2) and sends one rotation word with its own rotations. After a
symbol of four tones or fewer, the next symbol's rotation word can reach the
rotation port before that symbol's last tone-0 sample has left egress, so
the rotation that the neighbour applies to that symbol is not defined.

4.2 Requests that meet
----------------------

Where two requests meet on one address or resource, the outcome is given
below.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - lane read and weight word write, same SRAM cycle
     - the read is served; the write waits (section 3.4)
   * - FIFO write and FIFO read, same cycle
     - the write is served and the read follows within two cycles
   * - phasor write while enabled
     - ignored, ``PERROR[1]`` set
   * - weight or layer-map write while a swap is pending
     - refused, ``PERROR[0]`` set
   * - bank swap request during the last tone, after the first-group fetch
     - takes effect at the next fetch point (section 3.4)
   * - delay-table write to carrier ``c`` while carrier ``c``'s slopes are
       being sent (8 cycles after a symbol start acts)
     - from release 2.2: the write waits while pairs 0 to 6 are sent, at most 7
       core cycles whatever the ingress does, and lands at the edge that
       ends pair 7, so the finishing symbol uses the table as it stood at
       its start. A symbol that starts at that edge uses the new delay for
       all its pairs and its rotation. Releases 1.0 to 2.1: the write waits
       until the send is complete, and sends that follow one another
       without a gap (a start in every pair-7 cycle) hold it and the
       register port for as long as they last
   * - symbol start of carrier ``c`` while carrier ``c``'s slopes are being
       sent
     - the send in progress is not restarted and serves the symbol,
       rotations included; a start in the cycle of the send's last pair
       begins a new send at the next edge
   * - carrier ``c`` disabled while its slopes are being sent
     - the send runs to its last pair; a ``DELAY`` write waits as above
   * - ``ROT_MAX`` write while a carrier's slopes are being sent
     - the symbol keeps the ``ROT_MAX`` of the cycle in which its start acted
       (section 2.4)
   * - BIST start while a carrier is enabled or the BIST is busy
     - refused, ``ERROR[8]`` and the TAP's refused bit set; no SRAM is
       touched
   * - register write while the queue is full
     - ``reg_ack`` waits until the oldest queued access has been carried out
   * - register read while writes are queued
     - the read is carried out after them and returns their effect
   * - BIST start through the TAP while a posted write is queued (for
       example a broadcast ``CTRL`` = 0)
     - the order is free: the start can reach the carriers before the write
       and is then refused and flagged; a read of ``STATUS`` that returns
       ``STATUS[3:0]`` = 0 before the start orders them (section 5.3)
   * - partition write carried out while the BIST is busy (a write posted
       before a BIST start that was not ordered by a read, or a write made
       during the run)
     - carried out; the run's fail bits, the lanes' output and the contents
       of the SRAMs that the write or the enabled lanes touch are not
       defined. Software orders its writes before a start by the read of
       section 5.3 and writes no partition register while the BIST is busy
   * - write of 1 to an ``ERROR`` bit in the cycle in which the error sets it
     - the bit stays set
   * - ``DELAY`` write acknowledged shortly before a symbol start
     - the symbol uses the old or the new delay (free); a read of the written
       register that is acknowledged before the symbol start makes it the new
       one
   * - register access while the core is down (section 2.5)
     - not accepted; ``reg_ack`` rises only once the core is up again (for a
       read, once the core has carried it out). The queue is not reset by
       ``rst_n``, so the front end can still take a write in the first 4
       ``reg_clk`` cycles of the reset, before it sees the core down
   * - register accesses queued when ``rst_n`` asserts
     - kept; once the core has left reset it carries them out in order on the
       reset state. The access that the core was carrying out when the reset
       took effect is carried out again. A write that the core completed
       before the reset is cleared with the registers that it set. A read
       that the core completed before the reset returns the value read,
       because the engine's read data are not reset
   * - register accesses queued when ``reg_rst_n`` asserts
     - ``reg_ack`` falls, and the core still carries out every queued access
       exactly once. A read that was waiting is carried out but not answered,
       and a request held high after the reset is taken as a new access
   * - register accesses queued when ``rst_n`` and ``reg_rst_n`` act together
     - dropped and the queue emptied (section 4.3). The core can still carry
       out the oldest queued accesses that it took in the first 3
       ``reg_clk`` cycles after ``reg_rst_n`` acted, before the flush
       request reached it (free); no other access is carried out
   * - BIST start in flight when ``rst_n`` asserts
     - the BIST stops; if the TAP's request is still up after the reset, the
       BIST starts again
   * - BIST start in flight when ``trst_n`` asserts or Test-Logic-Reset is
       reached through ``tms``
     - the start is carried out, or carried out with part of the mask
       cleared, or lost (free)

4.3 Resets
----------

Each domain has its own reset. The minimum lengths hold for a start from any
state of the registers, with the exception of the register queue given
below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every core register is reset: FIFOs emptied, partitions disabled with
       bank 0 active, delay table and error flags cleared, ``ROT_MAX`` 72,
       BIST stopped with done, busy and fail bits clear, ingress ready,
       egress valid and rotation valid low from the fourth ``clk`` edge
       after ``rst_n`` asserts. The register queue, its pointers and the
       engine's read data are kept, and the register port takes no new
       access while the core is down (section 2.5)
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register port handshake is reset and ``reg_ack`` falls; the queue
       is kept and the core drains it; no core register changes
   * - ``trst_n``
     - 10 ns
     - the TAP enters Test-Logic-Reset with IDCODE selected, and the TAP's
       BIST request and control register are cleared; the BIST itself is not
       stopped

Every clock runs while its reset acts. ``reg_rst_n`` counts as applied
together with ``rst_n`` when it acts at a ``reg_clk`` edge at which the front
end sees the core down, that is from at most 4 ``reg_clk`` cycles after
``rst_n`` asserts until at most 8 ``reg_clk`` cycles after it is released
(section 2.5). Each reset then also acts as above, and the register queue is
emptied, dropping the queued accesses, as at power-up. Outside that window
each reset acts alone, and at its edges either outcome can occur (free). The
two domains agree on the queue in every case, because the core domain empties
its side only on the front end's request. At power-up both resets must be
applied together, with ``reg_rst_n`` asserted at least 2 ``reg_clk`` cycles
before ``rst_n`` is released: from an arbitrary state only both resets
together define the queue, a reset alone keeps whatever the queue holds, and
once the core is up it can carry out an arbitrary entry before a later flush
request reaches it.

A register access may start in the first ``reg_clk`` cycle after
``reg_rst_n`` ends, and is answered once the core is out of reset. Ingress
may offer a beat in the first ``clk`` cycle after ``rst_n`` ends; it is
taken once the carrier is enabled.

5. Test access port and memory BIST
===================================

5.1 Instructions
----------------

The instruction register is 4 bits and captures 0b0001. Test-Logic-Reset
selects IDCODE. The instructions are listed below; every other code selects
BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, 0x0BF7_0001 (part 0xBF70, version 0; the manufacturer field
       is left 0 for chip integration to assign)
   * - 0x8
     - ``MBIST_CTRL``
     - 21 bits: [0] start, [20:1] SRAM mask
   * - 0x9
     - ``MBIST_STATUS``
     - 23 bits: [0] busy, [1] done, [2] refused, [22:3] fail
   * - 0xF
     - ``BYPASS``
     - 1 bit, captures 0

Data registers shift least significant bit first. ``MBIST_CTRL`` captures its
last updated mask with start 0. Update-DR with start set requests a BIST run
with the mask shifted in. An Update-DR of ``MBIST_CTRL`` while the TAP's
previous request is still being acknowledged (five ``tck`` cycles at the rated
clocks) is dropped, mask included. Test-Logic-Reset, reached by ``trst_n`` or
by ``tms``, clears the request and the mask. ``MBIST_STATUS`` reads done,
refused and fail as 0 until the request has been acknowledged and withdrawn,
so a poll waits for busy low with done or refused high.

5.2 SRAM numbering
------------------

The 20 SRAMs are numbered as below, for the mask and the fail bits.

.. list-table::
   :header-rows: 1

   * - Number
     - SRAM
   * - 4c
     - partition ``c``, lane 0 weights
   * - 4c + 1
     - partition ``c``, lane 1 weights
   * - 4c + 2
     - partition ``c``, lane 0 phasor table
   * - 4c + 3
     - partition ``c``, lane 1 phasor table
   * - 16 + c
     - carrier ``c`` ingress FIFO

5.3 BIST run
------------

A start is accepted only while every carrier is disabled and no run is busy;
otherwise it is refused and flagged. Because register writes are posted
(section 2.5), software that has just disabled the carriers reads ``STATUS``
until ``STATUS[3:0]`` is 0 before it starts the BIST. An accepted start clears
done, refused and every fail bit and sets busy. Each partition with any of its
four mask bits set runs March C- on all four of its SRAMs, and the top runs it
on each FIFO whose mask bit is set. March C- takes 10 accesses per word, 2,560
cycles per SRAM, and all SRAMs run together. Busy falls and done rises when
every started SRAM has finished. A start with an empty mask is accepted and
ends with done. A fail bit is set when any read of that SRAM differed from the
expected value, and reads 0 for an SRAM outside the mask. Ingress ready stays
low while busy. The run leaves the contents of the SRAMs that it tests
undefined and keeps the others.

6. Partition ports
==================

6.1 Port list
-------------

The ports of ``bfx_carrier`` are listed below. Every port is synchronous to
``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock (the top's muxed clock)
   * - ``rst_n``
     - in
     - synchronous reset from the top, active low
   * - ``tone_valid``, ``tone_ready``
     - in, out
     - tone handshake
   * - ``tone_sos``
     - in
     - the tone is tone 0 of a symbol
   * - ``tone_data[127:0]``
     - in
     - the tone word
   * - ``out{l}_valid``, ``out{l}_ready``
     - out, in
     - lane ``l`` output handshake, ``l`` = 0, 1
   * - ``out{l}_tag[4:0]``, ``out{l}_data[31:0]``
     - out
     - lane ``l`` sample, as at egress
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - configuration request, held until ``cfg_ack``
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - one-cycle acknowledge, with read data in that cycle
   * - ``slope_valid``, ``slope_pair[2:0]``
     - in
     - slope transfer of pair ``j``
   * - ``slope_lane0[23:0]``, ``slope_lane1[23:0]``
     - in
     - slopes of subarrays ``j`` and ``8 + j``
   * - ``enable``, ``error``
     - out
     - ``CTRL[0]`` and the OR of ``PERROR``
   * - ``mbist_start``
     - in
     - one-cycle pulse: run March C- on the four SRAMs
   * - ``mbist_done``, ``mbist_fail[3:0]``
     - out
     - done (low from the start until the end, 0 after reset); fail bits
       in the order of section 5.2
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - scan

A tone, a lane sample and a slope transfer each move at a rising edge at
which valid (and ready, where there is one) are high. ``cfg_req`` falls in
the cycle after ``cfg_ack`` and stays low for at least one cycle.
``tone_ready`` is high only while the partition holds no tone or in the
cycle in which the tone that it holds is issued for its last subarray, and
then only while its output FIFOs have room for that tone's last sample and
the eight of the next; it is low while the partition is disabled.

6.2 Slope bus
-------------

When a symbol start acts (section 2.4), the top sends that carrier's 16
slopes in eight transfers, pair ``j`` in the ``(j+1)``-th cycle after the
start acts, which is the ``(j+2)``-th cycle after the acceptance of a start
that is not held, at least four cycles before the lanes first visit
subarrays ``j`` and ``8 + j``. The slopes are split with the ``ROT_MAX`` of
the cycle in which the start acts. A start acts only once the previous
symbol's tone 0 has been issued to the lanes (section 4.1), so no slope
reaches a shadow before the previous symbol's tone-0 visit of its
subarray. The partition keeps one shadow slope for each
subarray. A subarray's slope and start value take effect at its tone-0
visit; until then the symbol in progress keeps the slopes it started with.
