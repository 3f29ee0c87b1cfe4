First placement and global route of the top
===========================================

1 Runs
------

The top level ``d2d_adapter`` was synthesized at the slow corner, with the
partition as a black box timed by its Liberty view and the SRAMs by theirs,
and taken through floorplan, placement and one global route (``make
synth-adapter floorplan-adapter place-adapter timing-adapter route-adapter``).
Synthesis reads the working tree, so each run names the last commit of the
RTL. The table gives the views that each run used.

==================  ========  ===============================================  ============
Run                 RTL       Partition views                                  Die (um)
==================  ========  ===============================================  ============
adapter-synth-1     a97ecdd   provisional, from the placed partition           n/a
adapter-synth-2     a97ecdd   provisional                                      n/a
adapter-synth-3     3c58cfe   provisional                                      n/a
adapter-place-1     3c58cfe   provisional                                      242.784 x 341.82
adapter-synth-4     94d29b5   routed partition (LEF, slow Liberty)             n/a
adapter-place-2     94d29b5   routed partition (LEF, slow Liberty)             242.784 x 352.62
adapter-synth-5     e31713a   routed partition (LEF, slow Liberty)             n/a
adapter-place-3     e31713a   routed partition (LEF, slow Liberty)             242.784 x 352.62
adapter-synth-6     8a17eb4   routed partition (LEF, slow Liberty)             n/a
adapter-place-4     8a17eb4   routed partition (LEF, slow Liberty)             242.784 x 352.62
adapter-synth-7     af54953   routed partition (LEF, slow Liberty)             n/a
adapter-place-5     af54953   routed partition (LEF, slow Liberty)             242.784 x 352.62
==================  ========  ===============================================  ============

The provisional views (``make views-provisional``) were written from the
placed partition: a slow timing model with ideal clocks, and an abstract that
closes M1 to M5 and the partition's M6 below its north band, leaving the band
open between the supply straps. The working tree of adapter-synth-6 also held
edits of the clock and module clock control units that were not yet
committed.

2 Outline
---------

The partition came out at 59.184 x 90.18 um, so the outline was derived
again. Every x figure lies on a grid of 0.432 um, which both the sites and the
M3 and M5 tracks share, so the partition pins stay on the top's tracks. The
arm's height follows from the placed cells at 52% with the SRAMs counted as
used area: (11,236 um2 of SRAMs + 9,583 um2 of cells) / 40,223 um2 = 51.8%.
The table gives the figures of adapter-place-4.

=========================  ==================================================================
Item                       Extent (um)
=========================  ==================================================================
partition                  59.184 wide, 90.18 tall, R0
partition row              y 2.97 to 93.15: ``u_module0`` x 0 to 59.184, ``u_module1`` 59.184
                           to 118.368, clock channel 118.368 to 124.416, ``u_module2``
                           124.416 to 183.600, ``u_module3`` 183.600 to 242.784
south strip                y 0 to 2.97, full width (11 rows)
die                        242.784 by 352.62 bounding box, 85,609 um2; 61,570 um2 without
                           the notch
west arm                   x 0 to 145.692 (60.0% of the width), y 93.15 to 352.62
notch                      x 145.692 to 242.784, y 105.03 to 352.62, outside the block
channel under the notch    y 93.15 to 105.03, 11.88
west strip                 x 0 to 6.048
SRAM column                x 6.048 to 90.048, y 177.66 to 352.62, pairs of MYR90 (pins
                           north) below R90 (pins south), channels of 10.28
datapath                   x 90.048 to 145.692
``clk_link`` pin           x 121.404 on the south edge
=========================  ==================================================================

The first outline, 341.82 um tall, was sized from the synthesized area with
scan and taps and gave 51.8% at the floorplan, but placement added 9% of cell
area (port buffers, repair buffers and inverters), and the layout check failed
it::

    FAIL  utilization with SRAMs       53.9%: (11236 um2 SRAMs + 9592 um2 cells) / 38649 um2, target 52%

The arm was raised by 40 rows (10.8 um), which placed at 51.7% and 51.8%
in the later runs.

3 Synthesis
-----------

The first synthesis missed the flit clock by 6,263 ps. Its worst path ran
from ``u_link/narrow`` through about 230 XOR gates to
``u_rx/u_buffer/count[1]``: the CRC units, written as a byte-by-byte loop,
were kept as one long chain. Synthesis was set to rebuild XOR networks as
trees, which brought the estimate to -43 ps (adapter-synth-2), and the CRC
unit was then rewritten as sixteen masked parities (+15 ps, adapter-synth-3).

The table counts the cells of the synthesis used by adapter-place-4, 51,908
instances in all, by type.

==========================  ========  =============
Type                        Cells     Area (um2)
==========================  ========  =============
flip-flops                  13,076    3,814.5
AND-OR and OR-AND gates     18,252    2,244.8
inverters and buffers       14,813    676.4
full adders                 2,527     515.8
XOR and XNOR gates          1,704     273.3
NAND, NOR, AND and OR       1,499     138.9
tie cells                   25        1.1
standard cells in all       51,896    7,664.8
SRAMs                       8         11,236 (outline)
partitions                  4         21,349 (outline)
==========================  ========  =============

SLVT cells are 0.24% of the standard cells after synthesis and 0.2% after
placement, against 28%. Placement brought the top to 69,310 cells in
9,583 um2: the scan swap of all 13,076 flops, 5,432 tap and end cells, 2,668
port buffers, 4 lockup latches, and about 9,300 buffers and inverters from
timing-driven global placement and repair.

4 Placement
-----------

The floorplan check and the placed check passed on outline, notch, partition
row, SRAM column, channels, pin sides, supply pins, grid and scan chains in
adapter-place-3 and adapter-place-4. Three findings on the way:

- adapter-place-1 failed the supply pin check (``VDD pins on M4``). Rails and
  straps that end on the die edge had become pins, the grid script had then
  dropped every supply pin, and the pin placer put VDD and VSS on the edge as
  signals. The pins are now made anew from the M7 straps, as one pin a net,
  because the check reads a single pin.
- The first global route overflowed 8,059 times, 4,291 of them on M6, worst
  at (141.4, 83.2) over ``u_module2``'s band (149%). At x = 147.4, 473 nets
  crossed that band, 88% of its 539 open M6 tracks. 239 of them were the
  top's own nets, from about 1,800 cells of the receive buffer that global
  placement had put into the channel under the notch, next to the first
  ``fdi_rx`` pins. A soft blockage over the channel keeps placement out of it
  and still takes repair buffers. Overflow fell to 766, 137 on M6.
- In adapter-place-3 the 48 failing endpoints were scan ports in functional
  mode, most of them on the partition chains, which pass through the top from
  the arm's west edge to ``u_module2`` and ``u_module3`` and back. The
  register port had been placed lowest on that edge and the chains highest,
  up to 400 um from the partitions. The chains now sit lowest, the farthest modules first, and
  the register port, with its budget of 1,960 ps, highest.

The table compares the scan port paths before and after the new pin order.

=================================  ===============  ===============
Scan ports, functional mode        adapter-place-3  adapter-place-4
=================================  ===============  ===============
worst partition chain (ps)         -589.9           -37.8
worst top chain (ps)               -271.8           -119.5
failing endpoints                  48               10
TNS (ps)                           -10,588.1        -301.6
=================================  ===============  ===============

Placed timing at the slow corner, with ideal clocks, the 5% derate and the
specification's uncertainty, is given by clock in the table (adapter-place-4).

===========  ============  ===========  ========================================================
Clock        WNS (ps)      TNS (ps)     Worst path
===========  ============  ===========  ========================================================
clk_link     +35.4         0            ``u_module3/ctl_dsk_seen`` to ``u_deskew/count[0][3]``
clk_flit     +15.8         0            ``u_tx/flit_q[553]`` to ``u_tx/half_tx_data[501]``
clk_mgmt     +104.5        0            scan lockup latch to ``u_regs/wdata_q[14]`` (SI);
                                        functional: ``u_clocks/mgmt_reset_n`` to
                                        ``u_regs/reg_rdata[2]``, +300.9
scan ports   -119.5        -301.6       ``u_tx/half_tx_data[920]`` (end of chain 39) to
                                        ``scan_out[39]``; partition chains: ``u_module3/scan_out[7]``
                                        to ``scan_out[31]``, -37.8
===========  ============  ===========  ========================================================

Every register path meets. The 10 failing endpoints are scan outputs in
functional mode on wires that no step buffers before the clock tree: the last
flops of the top's eastern chains, about 150 um from their ports on the west
edge, and the chains of ``u_module3``. On adapter-place-2, with paths up to
400 um long, a trial repair (``repair_design`` and ``repair_timing``, not
kept) brought every scan path to -15.6 ps or better. Hold with ideal clocks
is +20.3 ps. The clk_flit margin of the striping path fell from +124.6 to
+15.8 ps with the RTL of adapter-synth-6 and its placement. The worst paths
of each clock are listed in ``build/d2d_adapter/place/worst_paths.rpt``.

5 Global route
--------------

One global route of adapter-place-4 on M2 to M7, at the flow's layer
adjustment of 25%, with the partitions as abstracts, ended with the overflow
given by layer below (978 in adapter-place-3). Its tightest place is the
notch's corner at (145.9, 104.9), where the channel under the notch meets the
arm and its first protocol pins, at 117%, and 0.3% of the die is above 100%.

=======  ==========  ======  ==========
Layer    Direction   Use     Overflow
=======  ==========  ======  ==========
M2       H           25.3%   317
M3       V           33.7%   22
M4       H           39.4%   411
M5       V           31.9%   87
M6       H           38.4%   315
M7       V           29.7%   418
total                33.1%   1,570
=======  ==========  ======  ==========

Track use in the crowded regions, from the route guides (an upper bound,
because a via's landing counts one gcell of wire), is given below. In the
SRAM column, M2 to M4 are open only in the pin channels.

===========================  ======  ======  ======  ======  ======  ======
Region                       M2      M3      M4      M5      M6      M7
===========================  ======  ======  ======  ======  ======  ======
SRAM column                  49.3%   45.9%   58.8%   23.3%   34.7%   32.2%
channel under the notch      38.7%   14.3%   46.3%   12.8%   45.0%   8.3%
===========================  ======  ======  ======  ======  ======  ======

The M6 bands are measured across cuts every 2 um: at each cut, the nets whose
M6 route crosses it against the open M6 tracks of the 40 um band (625 tracks,
86 under the partition's straps). The table gives the worst cut of each band.

============  ==========  ========  ======  ===============  =================
Partition     Cut x (um)  Nets      Use     adapter-place-3  adapter-place-1
============  ==========  ========  ======  ===============  =================
u_module0     55.0        81        15.0%   18.2%            21% (guides)
u_module1     114.2       301       55.8%   63.8%            94% (guides)
u_module2     147.4       330       61.2%   56.6%            111% (guides)
u_module3     184.6       190       35.3%   36.9%            66% (guides)
============  ==========  ========  ======  ===============  =================

The 40 um band holds the 70% target in every partition. The worst cut, over
``u_module2`` just east of the arm, would reach 70% in a band of about 35 um,
so the band keeps some 5 um for the clock tree and repair. The figures of
adapter-place-1 count guides, not nets, against an abstract without the
partition's own obstructions, and are upper bounds.

The RTL changed again, and adapter-place-5 repeated the flow of
adapter-place-4 on it without other changes. Synthesis gave 51,986
instances (51,974 standard cells in 7,682 um2) with 13,076 flops, and the
placed top stands at 51.8% with the SRAMs. The table compares the two runs.

===============================  ===============  ===============
Figure                           adapter-place-4  adapter-place-5
===============================  ===============  ===============
clk_link registers WNS (ps)      +35.4            +65.7
clk_flit registers WNS (ps)      +15.8            +147.0 (SI), +150.8
clk_mgmt registers WNS (ps)      +104.5 (SI)      +97.1 (SI)
scan ports WNS, TNS (ps)         -119.5, -301.6   -136.1, -421.2
hold, ideal clocks (ps)          +20.3            +20.1
global route overflow            1,570            928
worst M6 band use                61.2%            57.7%
SLVT share                       0.2%             0.4%
===============================  ===============  ===============

6 Pictures
----------

``make image-adapter`` draws the placed top
(``build/d2d_adapter/place/placed.png``) and a congestion map
(``build/d2d_adapter/place/congestion.png``). The picture tool can't read the
router's guides into its routing map, and its own global route of the top was
stopped after 25 minutes, so the map is its estimate from the placement
(RUDY). Its hottest places agree with the router's overflow: the arm's south
edge above ``u_module1`` and ``u_module2``, where the partitions' buses enter
the arm, the datapath east of the SRAM column, and the pin channel above the
lowest SRAM.

7 Not checked
-------------

- The placed check fails on timed endpoints: in functional mode the
  partitions' ``scan_clk`` pins are held at 0, and the partition's timing
  model counts them as unclocked register clock pins (STA-3793, four pins).
- Clock tree, hold with real clocks, the fast corner, the shift mode,
  detailed routing and the power grid's drop were not run. Timing is with
  ideal clocks, and the SRAM arcs come from their typical view under the
  doubled derate, so all slacks are estimates.
- The band figures rest on the partition's abstract and on the route guides
  at gcell resolution.
- The early sign-off run on the placed DEF of adapter-place-3 passed lock,
  placement (taps), exceptions and constrained, and failed sdc: the scan
  ports carry delays of 444 ps in the functional constraints that no port
  budget of the sign-off configuration gives.
