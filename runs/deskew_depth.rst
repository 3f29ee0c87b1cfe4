Deskew depth from the first partition counts
============================================

``DESKEW_DEPTH`` sets the partition's size. It was 8 for the first layouts
and is now 11, the depth whose partition comes nearest the planned 22,000
placed cells.

1 Method
--------

The partition was synthesized at depths 8, 10, 11 and 12 with the flow's
synthesis script and constraints, from copies of the RTL that differ only in
``DESKEW_DEPTH_DEFAULT``. At depth 8 the placed partition (run module-place-4
in ``runs.csv``) had 20,132 cells for 17,350 synthesized, a ratio of 1.160
that covers the scan swap, taps, port buffers and placement repair. The placed
count of the other depths is estimated with that ratio.

2 Figures
---------

The synthesized figures and the placed estimates are listed below.

=====  =================  ==========  ===========  =======================
depth  synthesized cells  registers   area (um2)   placed cells, estimate
=====  =================  ==========  ===========  =======================
8      17,350             4,968       2,609        20,132 (measured)
10     18,084             5,226       2,742        20,980
11     19,023             5,354       2,818        22,070
12     19,643             5,482       2,880        22,790
=====  =================  ==========  ===========  =======================

Each entry of 128 bits costs about 560 synthesized cells. Depth 11 lies 70
cells from 22,000 and absorbs a skew of 9 link cycles between modules. The
testbench's skew run was repeated at depth 11 (skew 0 to 9 at both marker
phases absorbed, 10 gives a deskew error), with the workload and latency runs
unchanged: 2.25 flit-clock cycles per flit both ways and 9 cycles of latency.
