..
   ==========================================================================
   20_slvt_share.rst : run 20, SLVT share of release 2.1 by stage
   ==========================================================================

=====================================
Run 20: SLVT share of release 2.1
=====================================

The SLVT share of the whole design rose from 7.34% in release 2.0 (run 14)
to 9.71% in release 2.1 (run 17), and no record said why. Run 20 reads the
stage files of both releases' levels, as runs 14, 17 and 19 left them, with
``flow/vt_stages.py``. Its final rows equal the sign-off share of
``checks/vt_share.py`` in every count, taps, fillers and decaps left out
and the partition counted four times.

============  ===============================  ===============================  ======
Release       Top cells, SLVT                  Partition cells, SLVT            Share
============  ===============================  ===============================  ======
2.0 (run 14)  37,651, 2,678                    27,612, 2,049                    7.34%
2.1 (run 17)  39,808, 2,873                    28,538, 3,020                    9.71%
============  ===============================  ===============================  ======

Release 2.1 holds 4,079 more SLVT cells: 971 in each partition copy (3,884)
and 195 at the top. The net change of SLVT cells at each stage is listed
below. Synthesis gives both releases the same netlists, and no stage from
the floorplan to scan stitching, nor routing and fill, changes an SLVT cell.
The routing row is the stage's repair on global routes, before detailed
routing.

=============  =============  =============  =======  =======
Stage          Partition 2.0  Partition 2.1  Top 2.0  Top 2.1
=============  =============  =============  =======  =======
synthesis      +2,635         +2,635         +269     +269
placement      +527           +346           +365     +478
clock tree     -187           -74            -93      +1
routing        -926           +113           +2,137   +2,125
final          2,049          3,020          2,678    2,873
=============  =============  =============  =======  =======

The cause is the partition's setup repair on global routes. Before detailed
routing that repair resizes every cell for slack and area, not only those on
failing paths. In release 2.0 it began with no failing endpoint and moved
1,106 SLVT cells of each partition to other flavours, 960 of them to LVT,
for a net change of -922. In release 2.1 one endpoint,
``u_psram0.u_macro/addr_in[5]`` on the path from ``cfg_we``, missed by
3.1 ps on the global-route estimate, and the same repair sized for slack,
for a net change of +137. Two scratch runs on copies of the clock-tree
databases confirm it. Release 2.1 with that one endpoint set false ended at
-676 SLVT cells, and release 2.0 with an 8 ps setup margin, so that its
worst endpoint failed, ended at +428. A 3 ps miss before detailed routing
thus decides about 1,000 SLVT cells in each partition copy. The clock-tree
stage's sizing of release 2.1 was taken back by the tool because it ended
worse, which gives 113 cells more in each copy, and the placement stage 181
fewer.

At the top, both releases take about 2,100 SLVT cells from the repair of
the nets that cross or enter the partitions, at the routing stage. The 195
more in release 2.1 come from the clock-tree stage, whose setup repair was
taken back whole, and from placement.

None of release 2.1's own additions is SLVT. The spare cells are RVT and
every clock-tree buffer is LVT in both releases, and the 66 ps clock-path
limit adds no SLVT cell directly. The share stays far under the 28% limit,
so the flow is not changed. Not established: which change of release 2.1
made the ``cfg_we`` path miss by 3.1 ps (the SRAM's clock arrives within
2 ps of release 2.0's, and the path carries two hold buffers from the
clock-tree stage), and the repair's rule for the direction of its sizing,
which rests on the two scratch runs above.
