..
   ==========================================================================
   10_egress_budget.rst : partition sign-off under the egress budget split
   ==========================================================================

=====================================================
Run 10: the partition under the output FIFO budget
=====================================================

1. Run
======

The partition's layout of run 09 (byte-identical to run 06) was signed off
again with the output FIFO budget of the design specification, section
11.5: an external delay of 600 ps at the FIFO outputs in every sign-off
mode, so that the partition keeps 400 ps of the period there and the top
600 ps. The layout flow's constraints are unchanged. Two timing-only runs
came first, then one whole run, at commit dafd9f2.

2. Ready inputs
===============

The first timing run also gave ``out0_ready`` and ``out1_ready`` 600 ps
outside. It failed setup in func and mbist mode at SS, on 83 endpoints:

.. code-block:: text

   fail setup/func/SS: -0.068262 ns (at least 0), out0_ready to u_outfifo0.used[4]$_SDFF_PP0_/D;
        83 of 11563 endpoints miss, by 3.834 ns in all

Behind the ready input the FIFO updates its count through an adder and a
compare, 377 ps from the pin at SS. The ready inputs keep the equal
split, and only the outputs take the 600 ps. The second timing run then
passed every timing check.

3. Whole run
============

The whole run took 13 minutes and ended SIGNOFF PASS with 29 checks
(frozen, antenna, rebuilt, levels and faults not applicable). The figures
equal those of run 09 and lie within the record.

==================  ========  ========
Figure              Run 09    Run 10
==================  ========  ========
setup slack         +17.7 ps  +17.7 ps
hold slack          +12.4 ps  +12.4 ps
power (peak run)    31.08 mW  31.08 mW
timed endpoints     35,046    35,046
==================  ========  ========

The worst setup path stays inside the partition, so the tighter output
budget does not bind. The split on the output FIFO path itself is
measured in the flat timing of the ECO's run record.
