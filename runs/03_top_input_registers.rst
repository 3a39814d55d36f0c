..
   ==========================================================================
   03_top_input_registers.rst : top closed at placement by input registers
   ==========================================================================

===================================
Run 03: top ingress input registers
===================================

1. Cause and fix
================

Run 02 left the top 377.5 ps short on clk, with 653 failing endpoints. Each
failing path started at an ingress input that arrives 400 ps into the cycle
and decided, in the same cycle, every enable behind the beat: the tone
assembly, the rotation capture, the slope registers and the held data.

The ingress valid, symbol-start and data inputs are now registered at the
port, and every decision reads those registers. The tone is written to the
FIFO in the cycle in which its second beat is decoded, so the latency stays
as it was. The delay table now only stores delays, and each carrier's slope
unit splits the selected pair against the ``ROT_MAX`` of the symbol. The
register engine gives the table read a cycle of its own, which breaks the
path from the access address to the read data.

2. Figures
==========

The placed figures of the top at SS before (commit b47e216) and after
(commit 9bac3f5) are listed below.

===============  ======================  =================
Figure           Before                  After
===============  ======================  =================
clk WNS / TNS    -377.5 ps / -82.9 ns    +83.7 ps / 0
failing ends     653                     0
reg_clk WNS      +802.4 ps               +699.0 ps
tck WNS          +705.1 ps               +505.7 ps
scan_clk WNS     +943.4 ps               +942.2 ps
placed cells     25,797                  24,326
buffers          8,041                   6,576
SLVT share       11.3%                   2.5%
latency_cycles   23                      23
===============  ======================  =================

The worst remaining path is the register read of the delay table, from
``access_addr`` to ``read_delay``, at +83.7 ps over 17 levels. The placed
netlist was proved equivalent to the RTL and the floorplan check passed 21
of 21 items.

3. Not checked
==============

Clock trees, hold, routing and the sign-off timing were not run. The slope
pair now reaches the partition one cycle later than in run 02, which the
bench's delay_split run covers with an empty FIFO.
