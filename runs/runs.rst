..
   ==========================================================================
   runs.rst : table of the layout runs
   ==========================================================================

===============
vinita-bfx runs
===============

Every run that decided something is listed below with the stage it reached.
Timing is at SS with 5% OCV and 30 ps setup uncertainty. Runs 01 to 03 are
the flow's own reports with ideal clocks. A dash means the figure does not exist at
that stage.

===  ===============  ========  ==========  ==========  ==========  =====  ========  ===  ===============
Run  Level            Commit    Stage       WNS (ps)    TNS (ps)    Hold   Overflow  DRC  Area (um2)
===  ===============  ========  ==========  ==========  ==========  =====  ========  ===  ===============
01   bfx_carrier      67e48f8   synthesis   -           -           -      -         -    widths 10 to 14
02   bfx_carrier      b47e216   placement   +17.6       0           -      -         -    13,368 die
02   bfx_top          b47e216   placement   -377.5      -82,900     -      -         -    100,000 die
03   bfx_top          9bac3f5   placement   +83.7       0           -      -         -    100,000 die
04   bfx_carrier      aace075   sign-off    +24.3       0           +9.0   0         8    13,368 die
05   bfx_top          269b3bb   sign-off    -297.2      -1,776      +1.7   0         402  100,000 die
06   bfx_carrier      3e66b15   sign-off    +17.7       0           +12.4  0         0    13,368 die
07   bfx_top          3e66b15   sign-off    +64.7       0           +16.5  0         0    100,000 die
08   bfx_top          3e66b15   power, IR   -           -           -      -         -    100,000 die
09   bfx_carrier      3f99d86   sign-off    +17.7       0           +12.4  0         0    13,368 die
09   bfx_top          3f99d86   sign-off    +26.2       0           +15.3  0         0    100,000 die
10   bfx_carrier      dafd9f2   sign-off    +17.7       0           +12.4  0         0    13,368 die
11   bfx_top_eco      4de5915   sign-off    +26.2       0           +15.3  0         0    100,000 die
12   bfx_carrier      715616e   sign-off    +17.7       0           +12.4  0         0    13,368 die
12   bfx_top          715616e   sign-off    +26.2       0           +15.3  0         0    100,000 die
12   bfx_top_eco      715616e   sign-off    +26.2       0           +15.3  0         0    100,000 die
13   bfx_top_compact  b81421f   placement   +54.8       0           -      12        -    86,250 die
14   bfx_top_compact  05a4565   sign-off    +32.8       0           +9.7   20        0    86,250 die
15   bfx_carrier      c96a9d8   sign-off    +17.7       0           +12.4  0         0    13,368 die
15   bfx_top          c96a9d8   sign-off    +26.2       0           +15.3  0         0    100,000 die
15   bfx_top_eco      c96a9d8   sign-off    +26.2       0           +15.3  0         0    100,000 die
15   bfx_top_compact  c96a9d8   sign-off    +32.8       0           +9.7   20        0    86,250 die
16   bfx_carrier_sp   b987e55   placement   +16.1       0           -      0         -    13,368 die
16   bfx_top_spare    b987e55   placement   +64.4       0           -      5         -    86,250 die
17   bfx_carrier_sp   129d0ce   sign-off    +17.0       0           +16.6  0         0    13,368 die
17   bfx_top_spare    129d0ce   sign-off    +58.1       0           +16.4  10        0    86,250 die
18   bfx_carrier_sp   89149db   sign-off    +12.4       0           +17.3  0         0    13,368 die
18   bfx_top_spare    89149db   sign-off    +86.9       0           +14.7  11        0    86,250 die
19   bfx_carrier      4fa8a7b   sign-off    +17.7       0           +12.4  0         0    13,368 die
19   bfx_top          4fa8a7b   sign-off    +26.2       0           +15.3  0         0    100,000 die
19   bfx_top_eco      4fa8a7b   sign-off    +26.2       0           +15.3  0         0    100,000 die
19   bfx_top_compact  4fa8a7b   sign-off    +32.8       0           +9.7   20        0    86,250 die
19   bfx_carrier_sp   4fa8a7b   sign-off    +17.0       0           +16.6  0         0    13,368 die
19   bfx_top_spare    4fa8a7b   sign-off    +58.1       0           +16.4  10        0    86,250 die
20   bfx_*_spare      4fa8a7b   analysis    -           -           -      -         -    SLVT by stage
21   bfx_top_eco2     e3f3a72   routing     -15.5       -150.9      +16.9  -         -    86,250 die
21   bfx_top_eco2     e3f3a72   routing     +46.2       0           +16.9  -         1    86,250 die
21   bfx_top_eco2     e3f3a72   sign-off    +58.1       0           +16.4  10        0    86,250 die
22   bfx_top_eco2     5acea37   sign-off    +58.1       0           +16.4  10        0    86,250 die
23   bfx_carrier_sp   381548c   sign-off    +17.0       0           +16.6  0         0    13,368 die
23   bfx_top_r23      381548c   placement   +81.6       0           -      6         -    86,250 die
23   bfx_top_r23      381548c   sign-off    +48.3       0           +14.9  10        0    86,250 die
24   bfx_top_r23      97ac0eb   sign-off    +48.3       0           +14.9  10        0    86,250 die
25   bfx_carrier      93f7a1e   sign-off    +17.7       0           +12.4  0         0    13,368 die
25   bfx_top          93f7a1e   sign-off    +26.2       0           +15.3  0         0    100,000 die
25   bfx_top_eco      93f7a1e   sign-off    +26.2       0           +15.3  0         0    100,000 die
25   bfx_top_compact  93f7a1e   sign-off    +30.9       0           +15.1  20        0    86,250 die
25   bfx_carrier_sp   93f7a1e   sign-off    +17.0       0           +16.6  0         0    13,368 die
25   bfx_top_spare    93f7a1e   sign-off    +58.1       0           +16.4  10        0    86,250 die
25   bfx_top_r23      93f7a1e   sign-off    +48.3       0           +14.9  10        0    86,250 die
===  ===============  ========  ==========  ==========  ==========  =====  ========  ===  ===============

The records are ``01_trial_synthesis.rst``, ``02_first_placement.rst``,
``03_top_input_registers.rst``, ``04_partition_signoff.rst``,
``05_top_signoff.rst``, ``06_partition_signoff.rst``,
``07_top_signoff.rst``, ``08_top_grid.rst``, ``09_signoff.rst``,
``10_egress_budget.rst``, ``11_eco.rst``, ``12_release_1_1.rst``,
``13_compact_placement.rst``, ``14_compact_signoff.rst``,
``15_release_2_0.rst``, ``16_spare_placement.rst``,
``17_spare_signoff.rst``, ``18_partition_hold.rst``,
``19_release_2_1.rst``, ``20_slvt_share.rst``, ``21_eco2.rst``,
``22_release_2_2.rst``, ``23_release_2_3.rst``,
``24_clean_signoff.rst`` and ``25_clock_eco.rst``. Runs 04
to 09 are timed by the sign-off command on extracted parasitics, with SS
setup and FF hold, and count DRC markers beyond those of stock blocks. Run
08 ran only the power and IR checks on the layout of run 07, and solved
the grid variants that led to run 09. Run 09 is one clean ``make
signoff`` of both levels. Run 10 signed off the partition's unchanged
layout under the output FIFO budget of release 1.1, and run 11 is ECO 1
on the top of release 1.0. Run 12 is one clean ``make signoff`` of release
1.1, which rebuilt the layouts of runs 09 and 11 to the byte. Run 13
judged the compact top of release 2.0 at placement, and run 14 signed it
off. Its overflow is that of global routing, which detailed routing
cleared. Run 15 is one clean ``make signoff`` of the three releases, which
rebuilt the layouts of runs 09, 11 and 14 to the byte. Run 16 judged both
levels of release 2.1 at placement, with three means tried on the top's
southeast corner, and run 17 signed them off. Run 18 raised the
partition's hold repair margin and was rejected, since the top's new clock
tree broke its clock-path slew limit. Run 19 is one clean ``make signoff``
of the four releases, which rebuilt the layouts of runs 15 and 17 to the
byte. Run 20 read the stage files of releases 2.0 and 2.1 for the cause of
the higher SLVT share. Run 21 is ECO 2 on release 2.1's top: its first
change list missed setup on carrier 1 and failed the frozen upper layers,
its second left one router fault, and the third was signed off. Its
routing rows are the final stage's timing at the top with the partition
views and the scratch router's faults, and its overflow is release 2.1's,
not measured again. Its first two rows ran earlier versions of the scripts
of commit e3f3a72. Run 22 is one clean ``make signoff`` of the five
releases, which rebuilt the layouts of runs 15, 17 and 21 to the byte; its
row gives release 2.2's top, and the other levels read as in run 19. Run 23
lays out release 2.3's top again from its patched RTL on release 2.1's
partition, which it rebuilt and signed off again on a new machine with run
17's figures; its placement row is the placement review's worst group and
overflow. Run 24 is one clean ``make signoff`` on the new machine, started
at commit 7d0060e and pulled to commit 97ac0eb before release 2.3's steps;
ECO 2's steps, which had left the build, were stopped. It rebuilt run 23's
layout to the byte, and its row gives release 2.3's top, the other levels
reading as in runs 15 and 17. Run 25 moved two clock buffers on release
2.0's routed compact top, whose clock-path slew was over its limit on the
sign-off extraction, and signed it off again; its overflow is run 14's,
which the ECO's incremental global route did not measure again. In the
same working build every other level, unchanged, was signed off again,
and the own checks of every release were run on OpenROAD's extraction.
``bfx_carrier_sp`` stands for ``bfx_carrier_spare``.
