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
==================  ========  ===============================================  ============

The provisional views (``make views-provisional``) were written from the
placed partition: a slow timing model with ideal clocks, and an abstract that
closes M1 to M5 and the partition's M6 below its north band, leaving the band
open between the supply straps.

2 Outline
---------

The partition came out at 59.184 x 90.18 um, so the outline was derived
again. Every x figure lies on a grid of 0.432 um, which both the sites and the
M3 and M5 tracks share, so the partition pins stay on the top's tracks. The
arm's height follows from the placed cells at 52% with the SRAMs counted as
used area: (11,236 um2 of SRAMs + 9,553 um2 of cells) / 40,223 um2 = 51.7%.
The table gives the figures of adapter-place-3.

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

The arm was raised by 40 rows (10.8 um) and placed at 51.7%.

3 Synthesis
-----------

The first synthesis missed the flit clock by 6,263 ps. Its worst path ran
from ``u_link/narrow`` through about 230 XOR gates to
``u_rx/u_buffer/count[1]``: the CRC units, written as a byte-by-byte loop,
were kept as one long chain. Synthesis was set to rebuild XOR networks as
trees, which brought the estimate to -43 ps (adapter-synth-2), and the CRC
unit was then rewritten as sixteen masked parities (+15 ps, adapter-synth-3).

The table counts the cells of the synthesis used by adapter-place-3, 51,843
instances in all, by type.

==========================  ========  =============
Type                        Cells     Area (um2)
==========================  ========  =============
flip-flops                  13,050    3,806.5
AND-OR and OR-AND gates     18,196    2,247.8
inverters and buffers       14,817    680.2
full adders                 2,484     507.0
XOR and XNOR gates          1,775     284.7
NAND, NOR, AND and OR       1,484     137.5
tie cells                   25        1.1
standard cells in all       51,831    7,664.8
SRAMs                       8         11,236 (outline)
partitions                  4         21,349 (outline)
==========================  ========  =============

SLVT cells are 0.24% of the standard cells after synthesis and 0.2% after
placement, against 28%. Placement brought the top to 68,697 cells in
9,553 um2: the scan swap of all 13,050 flops, 5,432 tap and end cells, 2,688
port buffers, 5 lockup latches, and about 8,800 buffers and inverters from
timing-driven global placement and repair.

4 Placement
-----------

The floorplan check and the placed check passed on outline, notch, partition
row, SRAM column, channels, pin sides, supply pins, grid and scan chains in
adapter-place-3. Two findings on the way:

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

Placed timing at the slow corner, with ideal clocks, the 5% derate and the
specification's uncertainty, is given by clock in the table (adapter-place-3).

===========  ============  ===========  ========================================================
Clock        WNS (ps)      TNS (ps)     Worst path
===========  ============  ===========  ========================================================
clk_link     +50.5         0            ``u_module3/ctl_dsk_seen`` to ``u_deskew/count[0][3]``
clk_flit     +124.6        0            ``u_tx/flit_q[796]`` to ``u_tx/half_tx_data[497]``
clk_mgmt     +141.9        0            scan lockup latch to ``u_regs/wdata_q[27]`` (SI);
                                        functional: ``u_clocks/mgmt_reset_n`` to
                                        ``u_regs/access_req[0]``, +343.3
scan ports   -589.9        -10,588.1    ``u_module3/scan_out[4]`` to ``scan_out[28]``
===========  ============  ===========  ========================================================

Every register path meets. The 48 failing endpoints are the partition scan
chains passed through the top in functional mode, from the arm's west edge to
``u_module2`` and ``u_module3`` and back, over 250 to 400 um of wire that no
step has buffered before the clock tree. A trial repair on the placed design
(``repair_design`` and ``repair_timing``, not kept) brought them to -15.6 ps
at one endpoint. Hold with ideal clocks is +20.1 ps. The worst paths of each
clock are listed in ``build/d2d_adapter/place/worst_paths.rpt``.

5 Global route
--------------

One global route of adapter-place-3 on M2 to M7, at the flow's layer
adjustment of 25%, with the partitions as abstracts, ended with the overflow
given by layer below. Its tightest place is an SRAM pin channel at (80.9,
197.2), at 107%, and 0.3% of the die is above 100%.

=======  ==========  ======  ==========
Layer    Direction   Use     Overflow
=======  ==========  ======  ==========
M2       H           24.9%   142
M3       V           33.1%   11
M4       H           38.0%   238
M5       V           31.8%   79
M6       H           36.4%   139
M7       V           30.6%   369
total                32.7%   978
=======  ==========  ======  ==========

Track use in the crowded regions, from the route guides (an upper bound,
because a via's landing counts one gcell of wire), is given below. In the
SRAM column, M2 to M4 are open only in the pin channels.

===========================  ======  ======  ======  ======  ======  ======
Region                       M2      M3      M4      M5      M6      M7
===========================  ======  ======  ======  ======  ======  ======
SRAM column                  49.6%   46.7%   59.6%   23.3%   35.5%   31.4%
channel under the notch      37.5%   14.1%   44.9%   12.7%   43.0%   7.9%
===========================  ======  ======  ======  ======  ======  ======

The M6 bands are measured across cuts every 2 um: at each cut, the nets whose
M6 route crosses it against the open M6 tracks of the 40 um band (625 tracks,
86 under the partition's straps). The table gives the worst cut of each band.

============  ==========  ========  =============  =========================
Partition     Cut x (um)  Nets      Use            adapter-place-1 (guides)
============  ==========  ========  =============  =========================
u_module0     55.0        98        18.2%          21%
u_module1     114.2       344       63.8%          94%
u_module2     125.4       305       56.6%          111%
u_module3     184.6       199       36.9%          66%
============  ==========  ========  =============  =========================

The 40 um band holds the 70% target in every partition. The worst cut, next
to the clock channel over ``u_module1``, would reach 70% in a band of about
36.5 um, so the band keeps some 3.5 um for the clock tree and repair. The
figures of adapter-place-1 count guides, not nets, against an abstract
without the partition's own obstructions, and are upper bounds.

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
