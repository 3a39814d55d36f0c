..
   ==========================================================================
   01_trial_synthesis.rst : weight width chosen from the first synthesis
   ==========================================================================

==============================
Run 01: trial synthesis widths
==============================

1. Purpose
==========

The weight width sets the size of the partition. The accepted range is 10 to
14 bits, and the width nearest the partition estimate of 28,000 cells is to
be chosen after the first synthesis.

2. Result
=========

The partition RTL of commit 67e48f8 was synthesized at the SS corner with
the register policy of the flow (every register kept) at three widths. The
package was changed only in a scratch copy. The counts are listed below.

=============  ======  =========  ======================
Weight width   Cells   Registers  Against 28,000 cells
=============  ======  =========  ======================
10             16,912  5,008      -39.6%
12             18,770  5,280      -33.0%
14             21,064  5,552      -24.8%
=============  ======  =========  ======================

Width 14 is nearest and was set in the package. The partition stays about a
quarter under its estimate. Its function is complete at every width, so the
gap is recorded and no logic is added to close it. The top's own logic came
to 17,130 cells against an estimate of 16,000.

3. Not checked
==============

These counts rest on the synthesis estimate of the layout. Timing at each
width was not compared, and the 10-bit and 12-bit netlists were not taken
further.
