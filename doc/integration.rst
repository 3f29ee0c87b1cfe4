==================================
Kinglet-D2D integration notes
==================================

The die-to-die adapter is handed to chiplet integration as one hard block, ``d2d_adapter``, which contains four copies of the hardened partition ``d2d_module``, one for each x32 PHY module on its south edge. A chiplet places one adapter on each edge that faces a neighbour die, with that die's PHY modules abutting the adapter's south edge and the mesh stop in its northeast notch. The ports and registers are specified in the *Kinglet-D2D interface specification*.

Release 3.0 adds a second layout of the same design for a neighbour die to the east or west, ``d2d_adapter_east`` with four copies of ``d2d_module_east``, whose PHY modules abut its east edge and whose mesh stop sits in its northwest notch. Section 9 describes it. The other sections describe the south layout, and they hold for the east layout where section 9 says so.

Release 3.2 mends the narrow-mode case of the deskew fault (interface specification, section 6.2) and gives ``reg_phase`` a known value from the first ``clk_mgmt`` edge after power-up (section 8.2), and lays out both tops anew with the floorplans, pins, pin order, power grid, partitions and SRAM places of release 3.1. In the east top the flops that drive the partitions' ``half_tx`` inputs now stand in the channel beside the notch, and the south top's clock trees are built of LVT buffers; the hand-off views change with the layouts. The release 3.2 layouts' figures are in *Kinglet-D2D run record: release 3.2*, and where they differ they replace those of release 3.1 and below; the south top's ``clk_link`` insertion is 447.5 ps with the late derate and its partition-to-top crossing skew at most 77.9 ps, within the targets of 600 and 100 ps again.

Release 3.1 mends five faults of the top's RTL (interface specification, sections 4.4, 6.2, 6.4, 7.2, 8.2 and 9.1) and lays out both tops anew from the mended netlist, with the floorplans, pins, pin order, power grid, partitions and SRAM places of releases 2.0 and 3.0. Software sees ``ack`` = 0 in the flit headers until the first acceptance after a link reset, and a register master sees one more change of ``reg_phase`` at the first ``clk_mgmt`` edge of ``rst_n`` after an acknowledgement (interface specification, section 8.2). The figures of sections 2 to 9 that come from a layout (clock insertion and skew, sign-off slacks, drop, power, the abstract's shape counts and the read-back verdicts) are those of the runs named there, of the release 2.0 and 3.0 layouts. The release 3.1 layouts' own figures are in *Kinglet-D2D run record: release 3.1*, and where they differ they replace those below; among them, the south top's ``clk_link`` insertion is 605.3 ps with the late derate and its partition-to-top crossing skew up to 109.1 ps, over the targets of 600 and 100 ps.

Release 2.1 changes the top by metal alone: the clear of an ``EVENTS`` bit now acts at the first ``clk_flit`` edge of its ``clk_mgmt`` cycle only, so an event at either edge stays, and ``EVENTS[5]`` (``injected``, write 1 to clear) tells that an armed CRC injection has fallen on a flit (interface specification, sections 7.3, 9.1 and 10). Software that reads ``EVENTS`` must mask six bits. The ECO rewires spare cells of the routed release 2.0 top and adds, removes, moves or resizes none, so the block's outline, pins, pin order, placement, clock tree and every base layer are those of release 2.0; the metal and via layers M1 to M7 change. Its sign-off figures equal release 2.0's within a few tenths of a picosecond (*Kinglet-D2D run record: release 2.1*): setup +57.9 ps at SS, hold +10.0 ps in ``func`` and +2.5 ps in ``shift`` at FF, drop 1.56%, power 109.9 mW, and flat timing passes 272 of 272 figures with the same skews and insertions as below. The hand-off views of release 2.1 are those of the ECO's top, read back as for release 2.0. Figures that the ECO did not change are given below as release 2.0's.

Every figure below names the run it comes from, and the run records hold the reports. The figures are those of the release 2.0 run, one ``make signoff`` from an empty build folder at commit ``ca782d7`` (*Kinglet-D2D run record: release 2.0*). It rebuilds the partition of release 1.1 and compares it with the release 1.1 run, places the spare cells of release 1.2 into it, lays the top out anew (*Kinglet-D2D design specification*, section 9), signs both levels off and makes the hand-off. Both sign-offs pass. Its parts are named as follows. "release 2.0, partition" is the partition's layout with spares and its sign-off, "release 2.0, top" the top's layout and its sign-off, "release 2.0, flat timing" the flat timing of the two layouts, and "release 2.0, hand-off" the read-back of the hand-off views made from them. The other checks of the run are named by their make target. The partition's netlist and layout are those of release 1.2. The top holds the function of release 1.2 in a new layout, with the outline, signal pins, partition and SRAM places, clocks and constraints of release 1.1. A later layout replaces these figures run by run.

1 Block
=======

1.1 Outline
-----------

The block is L-shaped. The partitions stand in a row along the whole south edge, and the west arm above them holds the SRAMs and the top's logic. The northeast notch lies outside the block and takes the mesh stop. The outline of the release 2.0 layout, unchanged from release 1.1, is given below, in micrometres from the block's origin at its southwest corner.

.. list-table:: Outline (release 2.0, top)
   :header-rows: 1
   :widths: 30 70

   * - item
     - extent
   * - bounding box
     - 266.976 by 346.734, 92,569.7 um2
   * - south strip
     - y 0 to 2.997, the PHY port buffers of the top
   * - partition row
     - y 2.997 to 98.037: ``u_module0`` to ``u_module3`` from west to east, each 65.232 by 95.04, and the 6.048 clock channel between ``u_module1`` and ``u_module2``
   * - west arm
     - x 0 to 160.272, from y 98.037 to the north edge
   * - channel under the notch
     - x 160.272 to 266.976, y 98.037 to 109.917, with rows up to y 109.647
   * - notch
     - x 160.272 to 266.976, y 109.917 to 346.734, 25,269 um2, outside the block

The abstract (LEF) and the GDS outline both give the bounding box. The abstract stays a rectangle, because the kit's technology LEF defines no OVERLAP layer, so neither view draws the notch as outside the block. The abstract instead has no shape in the notch on any layer, pins included, and it is open on M4 from x 159.956 and on M6 from x 159.963 eastwards in front of the protocol pins (release 2.0, top). Section 1.3 gives the obstructions by layer. A placer that keeps blocks apart by their size still sees the notch as part of the block, so the mesh stop can only be placed there where the chip's flow allows that overlap. No such placement has been checked.

The GDS is clear of the notch as well (*Kinglet-D2D design specification*, section 9.3). The top row of the channel under the notch ends at the arm's east edge like the rows above it, so no rail runs along the foot of the notch (y = 109.917 um). The router was kept out of the notch on every routing layer from the foot upwards, and the supply straps and their vias end 0.1 um short of the foot, so the 39 M7 pin shapes east of the arm end at y 109.817. None of the abstract's 56,569 pin and obstruction shapes lies in the notch, and no shape of the GDS does on any of its 42 layers, the boundary layer left out (release 2.0, hand-off). East of the arm the shapes nearest the foot are M3 wires, which end 31 nm below it, and M2 wires and their vias, 36 nm below it. The M1 rails end 261 nm below the foot (release 2.0, top).

1.2 Pins
--------

The pins face the edges of the L, as listed below. The exact position and layer of each pin shape are in ``d2d_adapter_pins.csv`` of the hand-off.

.. list-table:: Pin sides and order
   :header-rows: 1
   :widths: 16 12 72

   * - edge
     - layers
     - pins, in order
   * - south
     - M3, M5
     - the PHY pins of module M under ``u_moduleM``, lanes rising from west to east, each lane's four ``phyM_rx_data`` bits followed by its four ``phyM_tx_data`` bits, with ``phyM_rx_valid`` and ``phyM_tx_valid`` between lanes 16 and 17. ``clk_link`` on M5 at the centre of the clock channel.
   * - notch, arm's east edge
     - M4, M6
     - ``fdi_tx_data[k]`` and ``fdi_rx_data[k]`` alternating, bit 0 at the foot of the notch and bit 1023 at the north edge, with ``fdi_tx_valid``, ``fdi_tx_ready``, ``fdi_rx_valid``, ``fdi_rx_ready`` and ``fdi_phase`` between bits 511 and 512
   * - west
     - M4, M6
     - from south to north: the scan chains of ``u_module3``, ``u_module2``, ``u_module1`` and ``u_module0``, each ``scan_in`` beside its ``scan_out``; ``scan_clk``, ``scan_mode``, ``scan_en``, ``rst_n``, ``rst_link_n``, ``rst_mgmt_n``; the top's chains 32 to 39; then ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata`` and ``reg_phase``
   * - over the block
     - M7
     - the supply straps ``VDD`` and ``VSS`` (section 3)

The protocol pins stand 0.208 um (M4) and 0.215 um (M6) inside the arm's east edge, on the M4 and M6 tracks, and do not touch the notch (release 2.0, top). Every signal pin lies where it lay in release 1.2.

1.3 Routing over the block
--------------------------

The chip may route over the block on M8 and M9, which the abstract leaves free over the whole L, and on M7 between the block's own supply straps where the abstract leaves it open. M1 to M6 are obstructed over most of the L. The read-back gives the share of each layer over the bounding box of 92,569.7 um2, in which the notch is open on every layer. The shares below are those figures taken over the 67,300 um2 of the L alone.

.. list-table:: Obstructions of the abstract over the L (release 2.0, hand-off)
   :header-rows: 1
   :widths: 16 20 20 44

   * - layer
     - obstructed
     - open
     - notes
   * - M1, M2
     - 96%, 97%
     - 4%, 3%
     - rails and cell pins
   * - M3 to M5
     - 72% to 83%
     - 17% to 28%
     - PHY pins on M3 and M5, the other edge pins on M4
   * - M6
     - 62%
     - 38%
     - edge pins of the notch and the west edge
   * - M7
     - 64%
     - 36%
     - supply straps, 0.544 um wide at a pitch of 5.4 um
   * - M8, M9
     - none
     - 100%
     - free for the chip
   * - every layer over the notch
     - none
     - all
     - no shape of the abstract, pins included

The notch carries no shape of the abstract on any layer, and the strip between the protocol pins and the notch is open on M4 and M6. Every one of the 3,320 signal pins of the top's abstract can therefore be reached from outside the block on its layer, the notch counted as outside, and so can every one of the 893 signal pins of the partition's abstract (release 2.0, hand-off). 1,267 of the top's signal pins and 885 of the partition's lie wholly under the abstract's own obstruction on their layer.

1.4 Orientation
---------------

The block was placed, routed and signed off in its own orientation (R0) only. Its abstract states no symmetry, so a placer that follows it keeps R0, and no other orientation has been checked. A chiplet whose neighbour dies face two opposite edges needs the second adapter mirrored (MX) or turned (R180), so that its PHY pins face north. Either would need, before use, the merged GDS checked for design rules in that orientation, the M7 straps and pins on the chip's tracks, the static drop run again against the bump array as it then falls on the block, and the PHY lane order agreed with the neighbour die, since R180 reverses it along the edge. A turn by 90 degrees puts the rows and the preferred routing directions across the chip's, so an adapter on an east or west edge needs a block laid out for that edge.

Release 3.0's east layout is that block. The edges that each layout serves are listed below. ASAP7 cells have symmetry X and Y only, so neither layout can be turned by 90 degrees, and each is placed, routed and signed off in R0 only.

.. list-table:: Edges and orientations of the two layouts
   :header-rows: 1
   :widths: 16 22 28 34

   * - layout
     - hand-off cell
     - in R0
     - turned R180
   * - south
     - ``d2d_adapter``
     - south edge, notch in the northeast
     - north edge, notch in the southwest, after the checks above
   * - east (section 9)
     - ``d2d_adapter_east``
     - east edge, notch in the northwest
     - west edge, notch in the southeast, after the same checks

Turned R180, the east layout puts lane 0 of each module at the north end of its partition on the west edge.

1.5 Spare cells
---------------

Both levels carry groups of spare cells for later fixes in the metal layers, named ``spare_N_*`` after their group N. The partition keeps the groups of release 1.2, placed into its routed layout with every other cell locked, one at the centre of each equal share of the logic cells. A partition group holds 12 cells: two flops (DFFHQNx1), two NAND2, two NOR2, three inverters, one AO22 and a tie-low and a tie-high cell. The top's groups were placed after detailed placement and before the clock tree, with every working cell locked, so the clock tree, the repairs and the routes include them. A group at the top holds 14 cells: two scan flops (SDFHx1), two NAND2, two NOR2, three inverters, one AO22, a BUFx4, a hold delay cell (HB4xp67) and a tie-low and a tie-high cell. What one group can build is given in the *Kinglet-D2D design specification*, sections 8.3 (partition) and 9.2 (top). Their number and place are listed below.

.. list-table:: Spare groups (release 2.0, partition and top)
   :header-rows: 1
   :widths: 20 15 15 50

   * - level
     - groups
     - flops
     - placed over
   * - ``d2d_module``
     - 15
     - 30
     - the partition's logic, in each of the four copies
   * - ``d2d_adapter``
     - 120
     - 240
     - ``u_tx`` (61 groups), ``u_rx`` (56), ``u_regs`` (2) and ``u_link`` (1)

The inputs of the spare gates, buffer and delay cell are tied, NAND2 inputs high and all others low. In the partition the D and clock pins of every spare flop are tied low, so a spare flop never toggles, no clock tree drives it and the timer sees its clock pin held by a constant. These flops are not scan flops and lie outside every scan chain. A fix that uses one moves its clock pin to the nearest leaf of the tree that it joins, and that clock must then be timed again.

Release 2.1 used three spare flops (``spare_1_ff0`` on ``clk_mgmt``, ``spare_7_ff0`` and ``spare_63_ff0`` on ``clk_flit``) and 21 spare gates of groups 1, 7, 8 and 63 (*Kinglet-D2D design specification*, section 10.2). The other 116 groups, and the unused cells of those four, remain for later fixes; one spare flop on ``clk_mgmt`` is left.

At the top every spare flop is a scan flop with its D pin tied low. It takes the scan enable of a nearby working flop, is clocked from a leaf of that flop's clock tree and lies in that flop's scan chain, so it is timed, shifts with its chain and captures 0 (section 5). A fix that uses it moves only its D pin. The flop then belongs to the clock of its tree, so a new register of another clock needs a spare flop from a group in that clock's logic.

2 Clocks and timing
===================

2.1 Clock entry and insertion
-----------------------------

``clk_link`` comes from the chip PLL at 1.125 GHz and enters on the south edge in the clock channel. It is the only functional clock, and the block makes ``clk_flit`` and ``clk_mgmt`` itself and shows their phase on ``fdi_phase`` and ``reg_phase``. The protocol and register sides of the chip must be clocked from the same PLL output and time their ports against these phases. The insertion from the ``clk_link`` pin to the registers is listed below, as the latest late latency with the derates (release 2.0, flat timing).

.. list-table:: Clock insertion (release 2.0, flat timing)
   :header-rows: 1
   :widths: 40 20 20 20

   * - registers
     - slow
     - fast
     - specification's limit
   * - top, ``clk_link``
     - 470.1 ps
     - 262.8 ps
     - 600 ps
   * - partitions, ``clk_link``
     - 421.3 to 426.0 ps
     - 252.0 to 256.3 ps
     - 600 ps
   * - top, ``clk_flit``
     - 461.5 ps
     - 294.8 ps
     - 715 ps
   * - top, ``clk_mgmt``
     - 445.4 ps
     - 276.3 ps
     - 715 ps

The skew of ``clk_link`` over the whole block is 56.6 ps at the slow corner (release 2.0, flat timing), and the clock slew at the typical corner is at most 30.7 ps (release 2.0, top). The clock reaches the partitions' ``clk_link`` pins 114.4 to 117.8 ps after the block's ``clk_link`` pin at the slow corner and 75.7 to 78.9 ps at the fast corner, taken as the mean of early and late arrival (release 2.0, top).

2.2 Port budgets
----------------

A port budget is the time that the chip spends outside the block, counted from the clock arrival at the block's own registers on that clock. The sign-off constraints take that arrival at one reference register, the register nearest the mean arrival of the level's own registers of the clock, with the partitions and SRAMs left out at the top. The budgets are listed below. Every minimum delay is 0.

.. list-table:: Port budgets, delay outside the block
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - mode
     - clock
     - budget
   * - ``phyM_*``
     - ``func``
     - ``clk_link``
     - 355 ps
   * - ``fdi_*``
     - ``func``
     - ``clk_flit``
     - 800 ps
   * - ``reg_*``
     - ``func``
     - ``clk_mgmt``
     - 1,960 ps
   * - ``scan_in``, ``scan_out``
     - ``func``
     - ``clk_link``
     - 444 ps, hold only
   * - every port but the clocks
     - ``shift``
     - ``scan_clk``
     - 5,000 ps

An input must therefore arrive at its pin no later than the budget after the reference register's late clock arrival, and an output is valid at its pin the budget before the next edge at that register. ``fdi_rx_ready`` drives the load enable of the receive output register directly and must arrive within its budget. It is not registered at the boundary, because valid/ready requires it to act in the cycle in which it is seen. In both modes the three resets are bounded to 888 ps from the pin to their synchronizers, without clock latency, and have no hold check.

In mode ``func`` the setup from ``scan_in`` and to ``scan_out`` is cut, because ``scan_en`` is held at 0 there and no register takes what ``scan_in`` carries. Their hold stays timed from a minimum delay of 0. The timing views serve both modes and therefore keep the 444 ps as a setup arc of these ports.

The hand-off constraints ``LEVEL_MODE_CORNER.sdc`` hold these budgets as numbers, for a timer without the sign-off installation. At each corner the reference register's arrival is added to the budget (late for ``-max`` and early for ``-min`` at an input, subtracted at an output), less the clock's own arrival at the pin where a divided clock is defined, from which a timer counts a port delay when clocks are propagated. Each file names its reference registers and their arrivals. The numbers time every port exactly as the budgets did on the routed layout, except that a timer credits the clock path that a launching register shares with the reference register, and numbers cannot carry that credit. At the outputs they are therefore pessimistic by that credit. The release 2.0 hand-off reads it as at most 79.4 ps at the top's ``fdi_rx_data`` at the slow corner in mode ``shift``. In mode ``func`` it is at most 55.4 ps at the top, and in either mode at most 44.8 ps in the partition (release 2.0, hand-off). The block's timing views carry no such credit either.

The arrivals in the files of the release 2.0 hand-off are listed below, from early to late arrival.

.. list-table:: Reference arrivals of the port budgets, in ps (release 2.0, hand-off)
   :header-rows: 1
   :widths: 31 23 23 23

   * - level, clock and mode
     - slow
     - typical
     - fast
   * - top, ``clk_link``, ``func``
     - 406.65 to 464.17
     - 290.03 to 330.06
     - 226.16 to 257.03
   * - top, ``clk_flit``, ``func``
     - 387.96 to 447.64
     - 294.27 to 339.20
     - 245.78 to 282.04
   * - top, ``clk_mgmt``, ``func``
     - 387.06 to 442.41
     - 289.75 to 330.62
     - 238.51 to 271.95
   * - top, ``scan_clk``, ``shift``
     - 572.01 to 651.77
     - 420.98 to 478.65
     - 335.02 to 380.71
   * - partition, ``clk_link``, ``func``
     - 267.70 to 313.38
     - 190.95 to 223.49
     - 148.04 to 172.51
   * - partition, ``mod_half``, ``func``
     - 283.30 to 328.62
     - 201.08 to 232.70
     - 155.27 to 178.91
   * - partition, ``scan_clk``, ``shift``
     - 246.20 to 287.95
     - 175.52 to 204.99
     - 136.12 to 158.18

2.3 Drivers and loads
---------------------

Both modes take the same drivers and loads, listed below.

.. list-table:: Drivers and loads, both modes
   :header-rows: 1
   :widths: 50 50

   * - ports
     - driver or load
   * - every input, clocks included
     - driven by ``BUFx4_ASAP7_75t_R``
   * - ``phyM_tx_data``, ``phyM_tx_valid``
     - 5 fF
   * - every other output
     - 10 fF

The clocks carry a setup uncertainty of 27 ps (``clk_link``), 53 ps (``clk_flit``), 107 ps (``clk_mgmt``) and 300 ps (``scan_clk``) and a hold uncertainty of 8 ps, with 5% derates on cells and nets, 10% on the SRAMs. Sign-off met setup by 57.6 ps at the slow corner in mode ``func`` and hold by 2.2 ps at the fast corner in mode ``shift`` (release 2.0, top).

3 Supply
========

3.1 Grid and bumps
------------------

The block's supply pins are its M7 straps, ``VDD`` and ``VSS``, 0.544 um wide at a pitch of 5.4 um for each net. The chip must reach them over the whole L. The static drop figures assume the bump array below, which the sign-off configuration of the top holds as feed points on the straps. The feed points were generated for the release 1.0 outline and are used unchanged on the die of releases 1.1 to 2.0, which is 54 nm taller. None of them lies on a strap east of the arm above y 108.0 um, so none is affected by the straps ending short of the notch's foot.

.. list-table:: Bump array of the drop figures (release 2.0, top)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - pitch
     - 43.2 um in x and y for each rail, staggered, ``VSS`` offset from ``VDD`` by half a pitch in both directions
   * - first bump
     - ``VDD`` at (3.088, 21.6) um, ``VSS`` at (23.6, 43.2) um
   * - bumps
     - 41 ``VDD`` and 36 ``VSS``, none over the notch
   * - pad
     - 16 um square, joined to every M7 strap of its net beneath it, one feed point every 2.5 um along the pad
   * - feed points
     - 760 on ``VDD`` and 720 on ``VSS``

A chip whose bumps fall elsewhere on the block, as they do under a mirrored placement, must run the drop again.

3.2 Drop and power
------------------

The static drop of 3% of the supply is shared as 1.0% in each partition and 2.0% at the top, because their drops add. The chip's own grid must keep its drop at the block's M7 pins within what remains of the chip's budget. The figures are listed below.

.. list-table:: Drop and power
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - run
   * - partition static drop, limit 1.0%
     - 0.39% (2.8 mV)
     - release 2.0, partition
   * - top static drop, partitions included, limit 2.0%
     - 1.56% (10.9 mV)
     - release 2.0, top
   * - power at the typical corner
     - 109.9 mW, of which 84.2 mW in the SRAMs and partitions
     - release 2.0, top
   * - partition power at the typical corner
     - 11.75 mW
     - release 2.0, partition

The SRAMs have no power view of their own. Each counts in the power and the drop with the 1.65 mW that its timing view gives plus 3 mW set in the sign-off configuration, about 4.65 mW, and each partition with the 11.75 mW of its own sign-off (release 2.0, top). Two adapters draw twice the power, each from its own bumps.

4 Resets
========

``rst_n``, ``rst_link_n`` and ``rst_mgmt_n`` are asynchronous and active low. Each is synchronized once in ``u_clocks`` and held inside for 16 further link cycles. Each must be held for at least 4 ``clk_link`` cycles (3.6 ns), and a shorter pulse may be ignored. Resets may overlap in any way. What each reset clears and how the ports behave during it are given in section 8 of the interface specification. After ``rst_n``, ``fdi_phase`` first rises at ``clk_link`` edge 18 and ``reg_phase`` at edge 20, counted from the first rising edge after ``rst_n`` rises, or one edge later where the synchronizer resolves late, apart from the one change of section 8.2 of the interface specification: ``reg_phase`` changes once more at the first ``clk_mgmt`` edge of the internal reset when ``reg_ack`` was 1 at the edge before, so that the register master can drop ``reg_req``. With an ``rst_n`` of 4 to 7 link cycles that edge can come after ``rst_n`` has risen; ``reg_phase`` is then 0 again from the next ``clk_mgmt`` edge, and that change is not its first rise. A four-state simulation of the RTL, with the three resets held for 40 link cycles, finds no unknown value on the control outputs of the top (``phyM_tx_valid``, ``fdi_tx_ready``, ``fdi_rx_valid``, ``fdi_phase``, ``reg_ack``, ``reg_phase``) or of the partitions in the 200 link cycles that it checks from 60 cycles after their release (``make reset-x-eco21``, on the patched RTL that both layouts lay out). It runs the RTL and not the netlist, and it does not check the data outputs.

5 Scan
======

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``. Bits 8M to 8M+7 are the eight chains of ``u_moduleM``, and bits 32 to 39 are the top's own chains. The chains shift on ``scan_clk`` at 100 MHz with ``scan_mode`` and ``scan_en`` at 1. Their lengths are listed below.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - length in flops
     - run
   * - each partition's eight
     - 669 six times, 670 twice
     - release 2.0, partition
   * - the top's eight
     - 1,665 on chains 32, 34, 36 and 38, 1,666 on chains 33, 35, 37 and 39, 13,324 flops in all, 240 of them spare
     - release 2.0, top
   * - every chain
     - 34,740 scan flops, all shifted through in simulation of the routed netlists
     - ``scan-routed``

ASAP7's scan flops have only an inverted output, so a chain of odd length delivers its pattern inverted. A chain that passes from one clock tree to another does so through a lockup latch (``scan_lockup_*``), six in each partition and nine at the top. No chain ends on the first stage of a synchronizer. The top's chains were stitched by placement and, after the clock tree, reordered by clock arrival between their lockup latches and ends. Their order and lengths differ from release 1.2's, so test patterns must be generated from the release 2.0 netlist. Each of the top's chains holds 30 of its 240 spare flops (section 1.5), which shift like any other member and capture 0. The 30 spare flops of each partition are plain flops outside its chains.

6 Module clocks
===============

Each partition's ``clk_link`` passes a clock gate, driven by the top's ``ctl_clk_en``, ahead of the partition's tree and its divider. While ``ctl_div_sync`` is 1 the divider loads ``ctl_phase``, which the top drives as the value that ``clk_flit`` takes at the next link edge, so each partition's ``mod_half`` stays aligned with ``clk_flit``. ``LINK_CTRL.narrow`` = 1 stops the clocks of modules 2 and 3. A module stops only once its ``cfg_`` handshake is idle, and ``ctl_clk_en`` changes at the link edge that ends a flit-start cycle, so a stopped ``mod_half`` stops and restarts low. After a restart ``ctl_div_sync`` is held for 8 link cycles before the module's first ``cfg_`` access. The clocks of stopped modules run while any reset is asserted. The divider alignment simulation passes on these rules (``divider``, on the RTL of release 2.0). A stop or restart changes the current of two partitions within one link cycle, and only the static drop was analysed.

7 Link bring-up
===============

Both dies run the same sequence under their own software, and the link comes up once both have done so. After ``rst_n``, software programs each module's ``RX_REPAIR`` and ``TX_REPAIR`` from the lane test of the package, then writes ``LINK_CTRL.enable`` = 1. The link then trains, aligns and becomes ACTIVE, shown in ``LINK_STATUS.state``. A lane test at power-up is made with ``LINK_CTRL.hold_train`` = 1 and ``PATTERN_CTRL.check_en`` = 1: the partner's lane patterns run until ``hold_train`` is cleared, and the ``LANE_ERRORS`` counters show the failed lanes. A width change needs ``LINK_CTRL.narrow`` written with the same value on both dies.

``LINK_CTRL.inject_crc`` (bit 4), added in release 1.2, lets software show on a running link that the partner's CRC check, its nak and this side's replay work (*Kinglet-D2D interface specification*, section 7.3). A write with bit 4 = 1 arms one injection, and the bit reads 1 while it is armed. Once both dies are ACTIVE, the injection inverts one payload bit of the next new DATA flit. The partner then counts one error in ``CRC_ERRORS`` and sends one nak, this side replays once (``REPLAYS`` plus 1), and every protocol flit is still delivered once and in order. A write rewrites the whole register, so software must read ``LINK_CTRL``, set bit 4 and write the value back, and must write bit 4 as 0 at every other write. Software written for release 1.1 must be checked for writes of 1 to bit 4. The injection's registers shift with the scan chains, so a reset must follow a scan test.

8 Hand-off views and read-back
==============================

``make handoff`` builds the views of both levels into ``build/handoff/``, and ``make handoff-readback`` reads them back as the chip would. ``make signoff`` runs both, on the top's layout and on the partition's layout with spares. The east layout's views carry cell names of their own (section 9.9). The views are listed below.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - file
     - made by
   * - layout
     - ``d2d_adapter.gds``, ``d2d_module.gds``
     - the flow's GDS merge of each level
   * - abstract
     - ``d2d_adapter.lef``, ``d2d_module.lef``
     - abstract of the routed layout
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of the routed layout, one corner a session
   * - netlist
     - ``LEVEL.v``
     - the routed netlist
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - extraction of the routed layout
   * - constraints
     - ``LEVEL_MODE_CORNER.sdc``, modes ``func`` and ``shift`` at the slow, typical and fast corners
     - the signed-off constraints with the port budgets resolved to numbers (section 2.2)
   * - pin order
     - ``LEVEL_pins.csv``
     - pin name, side, layer and position, read from the routed layout

The kit has one set of extraction rules, so the slow and fast parasitics are the same and serve the typical corner too. The timing views are written from constraints without ``set_driving_cell``, because the driving cell of the clock port would otherwise be counted into every arc, and they carry the arcs of both modes (``clk_link`` and ``scan_clk``). The SRAM (``fakeram_256x128``) is an empty cell in the top's GDS, because the kit's SRAM has an abstract only, so the chip must merge the SRAM's own layout. The top's GDS also carries the layout's placement blockages on layer 31/0, which the kit's layer table does not name, over the first row along the south edge and over the channel under the notch up to its foot. The chip can drop that layer in its merge.

The read-back takes each level's abstract and GDS into KLayout, and its netlist, timing views, parasitics and resolved constraints into the timer, one session for each mode and corner. It fails on any of the checks below.

.. list-table:: Read-back checks
   :header-rows: 1
   :widths: 30 70

   * - check
     - fails on
   * - constraints stand alone
     - a missing mode or corner, or any constraints file that needs the sign-off installation
   * - abstract and layout
     - a macro other than the level, an outline that differs between abstract and GDS, GDS shapes beyond the outline, a pin that the GDS does not draw and label on its layer, a shape of the top's abstract in the notch, a shape of the top's GDS in the notch on any layer and at any depth of its hierarchy (the boundary layer left out), a signal pin that the abstract's obstructions wall in, a pin order file that differs from the abstract, an empty cell other than the SRAM
   * - netlist and views
     - a cell without a timing view, a port that the netlist, the timing view and the abstract do not all carry with one direction
   * - parasitics
     - a driver with a load and no parasitics
   * - constraints
     - a pattern that finds nothing, an unconstrained endpoint or register clock pin not held by case analysis, a port that the layout's session timed and the timer does not
   * - resolved numbers
     - a port slack that differs by more than 0.05 ps from the budgets' on the layout (checked in the layout's own session)

The read-back was seen to fail on these bad inputs of the partition, each on the check named: a parasitics file with one net removed (parasitics, ``u_tx_lanes/phy_tx_data[99]``), constraints with one port pattern misspelled and the PHY output delays removed (constraints, 137 unconstrained endpoints), a netlist with one unknown cell (netlist and views), a pin list of the abstract without one pin (netlist and views), an abstract with a changed size, one pin without direction and a pin order file without one pin (abstract and layout), a GDS with one label removed and one empty cell added (abstract and layout), a missing hand-off folder, and constraints with one input delay 10 ps short (resolved numbers). The check of the top's abstract against the notch was seen to fail on the abstract of release 1.1, whose 39 M7 pin shapes reached 28 nm into the notch, and the check of the top's GDS against the notch on the GDS of the release 1.2 hand-off, with 11,550 shapes on 15 layers: the rail, signal wires and cells along the foot, up to 59 nm over it, and the notch's placement blockage, which the GDS merge had drawn (abstract and layout). On the hand-off of the release 2.0 layouts, the timer's read-back passes in both modes at all three corners for both levels, and the resolved numbers give every port slack within 0.005 ps of the budgets' on the layout (release 2.0, hand-off). The layout read-back passes for both levels, and the top's GDS lies within its outline of 266.976 by 346.734 um and has no shape in the notch (release 2.0, hand-off). The top's core lies 27 nm inside the die at the south and north edges, so that the rails of the first and last rows, the straps and the cell shapes on them end inside the outline (*Kinglet-D2D design specification*, section 7.2). All 14 read-back verdicts of the release 2.0 run pass.

9 East layout
=============

Release 3.0 lays out the release 2.1 design a second time for a neighbour die on the east edge (*Kinglet-D2D design specification*, section 11). The four partitions stand in a column along the whole east edge, ``u_module0`` at the south and ``u_module3`` at the north, and the arm west of them holds the SRAMs and the top's logic. The notch for the mesh stop lies in the northwest. The function, ports, registers, clocks, modes, port budgets, drivers and loads, resets, scan ports and module clocks are those of sections 2 to 7, and the release 2.1 change of ``EVENTS`` is ordinary logic in this layout. The block is handed off as ``d2d_adapter_east`` with four copies of ``d2d_module_east`` (section 9.9). Where a section of the south layout gives figures of its layout, sign-off or hand-off, the east layout's figures are those of its release run (*Kinglet-D2D run record: release 3.0*).

The east layout of release 3.0 is not signed off at the top. Its partition passes the sign-off; its top meets setup (+52.4 ps at SS), hold in both modes, flat timing and every other check, but its static drop reads 24.2% on VDD and 4.78% on VSS against 2.0%, along the row below the notch's foot, in the east strip and in the channel beside the notch, and the DRC finds 40 markers at the partitions' edges (release 3.0 run). A chip can't take the east top until these are closed; the south layout is unaffected.

9.1 Outline
-----------

The outline is given below, in micrometres from the block's origin at its southwest corner.

.. list-table:: Outline of the east layout
   :header-rows: 1
   :widths: 30 70

   * - item
     - extent
   * - bounding box
     - 324.432 by 285.174, 92,519.6 um2, core from y 0.027 to 285.147
   * - partition column
     - x 231.552 to 321.408, each partition 89.856 by 69.12: ``u_module0`` y 0.027 to 69.147, ``u_module1`` 69.147 to 138.267, the clock channel 138.267 to 146.907, ``u_module2`` 146.907 to 216.027, ``u_module3`` 216.027 to 285.147
   * - east strip
     - x 321.408 to 324.432 over the full height, the PHY port buffers of the top
   * - arm
     - x 0 to 231.552, y 0 to 170.667
   * - channel beside the notch
     - x 219.888 to 231.552, from y 170.667 to the north edge
   * - notch
     - x 0 to 219.888, y 170.667 to 285.174, 25,178.7 um2, outside the block

As in the south layout, the abstract and the GDS outline both give the bounding box, and the abstract is a rectangle with no shape in the notch on any layer, pins included. It is open on M3 and M5 between the protocol pins and the notch. The notch has two edges inside the bounding box, its foot and its east side, and both are kept as the south layout keeps its foot. The rows beside the notch start at its east side, and so does the row below the foot, so no rail runs along either edge. The router is kept out of the notch on every routing layer, and the supply straps and their vias end 0.1 um short of both edges. No M7 strap crosses the east side. The nearest strap west of it ends at the foot, and the nearest strap east of it runs the full height. The shape counts of the abstract and the GDS and the distances of the shapes nearest the notch are those of the release 3.0 run.

9.2 Pins
--------

The pins face the edges of the L as listed below. The exact position and layer of each pin shape are in ``d2d_adapter_east_pins.csv`` of the hand-off.

.. list-table:: Pin sides and order of the east layout
   :header-rows: 1
   :widths: 16 12 72

   * - edge
     - layers
     - pins, in order
   * - east
     - M4, M6
     - the PHY pins of module M beside ``u_moduleM``, lanes rising from south to north, each lane's four ``phyM_rx_data`` bits followed by its four ``phyM_tx_data`` bits, with ``phyM_rx_valid`` and ``phyM_tx_valid`` between lanes 16 and 17. ``clk_link`` on M4 in the clock channel.
   * - notch, arm's north edge
     - M3, M5
     - ``fdi_tx_data[k]`` and ``fdi_rx_data[k]`` alternating, bit 0 at the east end and bit 1023 at the west end, with ``fdi_tx_valid``, ``fdi_tx_ready``, ``fdi_rx_valid``, ``fdi_rx_ready`` and ``fdi_phase`` between bits 511 and 512
   * - south, arm only
     - M3, M5
     - from east to west: the scan chains of ``u_module3``, ``u_module2``, ``u_module1`` and ``u_module0``, each ``scan_in`` beside its ``scan_out``; ``scan_clk``, ``scan_mode``, ``scan_en``, ``rst_n``, ``rst_link_n``, ``rst_mgmt_n``; the top's chains 32 to 39; then ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata`` and ``reg_phase``
   * - over the block
     - M7
     - the supply straps ``VDD`` and ``VSS`` (section 9.6)

Each PHY pin lies at the height of its partition's pin and on the same layer, across the east strip from it. ``clk_link`` is at y = 142.599 um, on the M4 track nearest the middle of the clock channel. The 2,053 protocol pins are centred 0.25 um below the notch's foot, from x = 219.388 to 0.5 um, about 9.4 a micrometre, and the mesh stop reaches each on its own layer. The pins of the south edge are spread from x = 231.052 to 0.5 um, so none lies under the partitions. On the arm's edges a pin that would fall within 0.1 um of an M5 strap pair is placed on M3. Every group keeps the order of the south layout, turned with the block.

9.3 Notch and mesh stop
-----------------------

The notch is 219.888 um wide and 114.507 um tall. The protocol pins face it along its foot, and the channel of the crossing nets runs along its east side. The south layout's notch is 106.704 um wide and 236.817 um tall, with the protocol pins along its west side. Neither the block nor the mesh stop can be turned by 90 degrees, so the mesh stop that fits the south layout does not fit the east layout. The east layout needs a mesh stop laid out for its notch, with the protocol side along the mesh stop's south edge in the order of section 9.2. As in the south layout, a placer that keeps blocks apart by their size sees the notch as part of the block (section 1.1).

9.4 Routing over the block
--------------------------

As in the south layout, the chip may route over the block on M8 and M9, which the abstract leaves free over the whole L, and on M7 between the block's supply straps where the abstract leaves it open. The top's own nets from ``u_module2`` and ``u_module3`` cross the partitions on M7 between the straps, and each partition keeps an M6 band along its west edge for them (design specification, section 11.6). The obstructed and open share of each layer and the count of pins walled in by the abstract's own obstructions are those of the release 3.0 hand-off.

9.5 Clocks and timing
---------------------

``clk_link`` enters on the east edge in the clock channel, runs west along it and branches north and south along the partitions' west edges to their clock pins and into the arm. The clocks, their uncertainties and derates, the port budgets, the drivers and loads and the bounds of the resets are those of sections 2.2 and 2.3, since both layouts are signed off against the same limits and constraints. The hand-off constraints are resolved from the east layout's own reference arrivals. Its clock insertion and skew, its reference arrivals, the credit at its outputs and its sign-off slacks are those of the release 3.0 run, and none of the south layout's figures applies to it.

9.6 Supply
----------

The supply pins are the M7 straps, ``VDD`` and ``VSS``, 0.544 um wide at a pitch of 5.4 um for each net as in the south layout. They lie 1.5 um further east, so that one pair stands over the east strip, whose rows no other strap reaches. The drop figures assume the bump array of section 3.1 moved 1.5 um east with the straps and kept off the notch, as listed below.

.. list-table:: Bump array of the east layout's drop figures
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - pitch
     - 43.2 um in x and y for each rail, staggered, ``VSS`` offset from ``VDD`` by half a pitch in both directions
   * - first bump
     - ``VDD`` at (4.588, 21.6) um, ``VSS`` at (25.1, 43.2) um
   * - bumps
     - 41 ``VDD`` and 27 ``VSS``, none over the notch
   * - pad
     - 16 um square, joined to every M7 strap of its net beneath it, one feed point every 2.5 um along the pad
   * - feed points
     - 796 on ``VDD`` and 567 on ``VSS``

The static drop is shared as in section 3.2, 1.0% in each partition and 2.0% at the top. The drop and power figures are those of the release 3.0 run. A chip whose bumps fall elsewhere on the block must run the drop again.

9.7 Scan, resets and module clocks
----------------------------------

The scan ports, the numbering of the chains, the shift clock and the rules of sections 4 and 6 are those of the south layout. The partition's 32 spare flops are scan flops in its chains, four in each (section 9.8), and the top's chains are stitched and reordered on the east layout's placement, so test patterns must be generated from the east layout's netlists. The chain lengths, the lockup latches and the scan shift simulation through every chain of the routed netlists (``make scan-routed-east``) are those of the release 3.0 run. The four-state reset and divider simulations run on the patched RTL (the patches of releases 2.1, 3.1 and 3.2), which both layouts share.

9.8 Spare cells
---------------

Both levels carry groups of spare cells named ``spare_N_*`` after their group N. At both levels the groups are placed after detailed placement and before the clock tree with every working cell locked, so the clock tree, the repairs and the routes include them. The release 2.1 change is part of the logic here, so every spare cell is unused. The groups are listed below.

.. list-table:: Spare groups of the east layout
   :header-rows: 1
   :widths: 18 10 38 12 22

   * - level
     - groups
     - cells of a group
     - flops
     - placed over
   * - ``d2d_module``
     - 16
     - 12: two scan flops (SDFHx1), two NAND2, two NOR2, three inverters, one AO22, a tie-low and a tie-high cell
     - 32, four in each chain
     - the partition's logic cells, in equal shares
   * - ``d2d_adapter``
     - 120
     - 14, as in section 1.5
     - 240, 30 in each chain
     - the registers of ``u_regs``, ``u_tx``, ``u_link``, ``u_rx`` and ``u_status``, in equal shares

Every spare flop at either level is a scan flop with its D pin tied low, clocked from a leaf of the tree of the working flop that follows it in its chain, so it is timed, shifts with its chain and captures 0. A fix that uses it moves only its D pin. In the partition that clock is ``clk_link`` or ``mod_half``. At the top the spare flops are shared among the clocks in proportion to their chained flops, at least one each, where release 2.0 gave each spare flop the clock of its nearest flop. The shares are listed below.

.. list-table:: The top's spare flops by clock
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - chained flops
     - spare flops
     - release 2.0
   * - ``clk_flit``
     - 12,833
     - 235
     - 228
   * - ``clk_mgmt``
     - 138
     - 3
     - 2
   * - ``clk_link``
     - 116
     - 2
     - 10

A new register of another clock needs a spare flop from a group in that clock's logic, since a used spare flop keeps the clock of its tree. What one group can build at each level is given in the *Kinglet-D2D design specification*, section 11.9.

9.9 Hand-off views and read-back
--------------------------------

``make handoff-east`` builds the views of both levels under the RTL's names into ``build/east/handoff/``, as section 8 describes, and then writes them with one scripted rename (``scripts/handoff_rename.py``) into ``build/east/handoff_east/``. There they carry the cell names ``d2d_adapter_east`` and ``d2d_module_east``, so a chip that holds both layouts sees two distinct blocks. The views are listed below, where CELL is ``d2d_adapter_east`` or ``d2d_module_east``.

.. list-table:: Hand-off views of the east layout
   :header-rows: 1
   :widths: 20 80

   * - view
     - file
   * - layout
     - ``d2d_adapter_east.gds``, ``d2d_module_east.gds``
   * - abstract
     - ``d2d_adapter_east.lef``, ``d2d_module_east.lef``
   * - timing
     - ``CELL_slow.lib``, ``CELL_typical.lib``, ``CELL_fast.lib``, with libraries named ``CELL_slow``, ``CELL_typical`` and ``CELL_fast``
   * - netlist
     - ``CELL.v``
   * - parasitics
     - ``CELL_slow.spef``, ``CELL_fast.spef``
   * - constraints
     - ``CELL_MODE_CORNER.sdc``, modes ``func`` and ``shift`` at the slow, typical and fast corners
   * - pin order
     - ``CELL_pins.csv``

The rename changes the cell names only: the GDS structures of both levels and the four references to the partition, the abstract's macro and its FOREIGN, the Liberty library and cell, the netlist's module and the cell of its four partition instances, the parasitics' design and the constraints' ``current_design``. Instance, net and pin names stay as they are, and so does the SRAM's cell, ``fakeram_256x128``, which both layouts share. The rename refuses a view that it can't rename completely and leaves no file for it.

``make handoff-readback-east`` reads the renamed views back with the checks of section 8, against the east layout's notch (x 0 to 219.888 um above y = 170.667 um). The resolved numbers are compared with the port slacks of the layout's own session, written for the views before the rename, which carry the same figures. The read-back adds the check listed below.

.. list-table:: Read-back check of the renamed views
   :header-rows: 1
   :widths: 30 70

   * - check
     - fails on
   * - names
     - a file of either level under its old name, a GDS top cell, partition cell, abstract macro, netlist module, Liberty library or cell, parasitics design or ``current_design`` other than the renamed cell, a top netlist without four instances of ``d2d_module_east``, or any view that still names ``d2d_adapter`` or ``d2d_module``

The verdicts of the read-back are those of the release 3.0 run.

10 Limits of what was checked
=============================

The points below rest on an estimate or were not checked.

- The SRAMs have a typical view only. Their paths are derated by 10% at every corner and their power is taken as about 4.65 mW each (section 3.2), so both are estimates.
- 59 of the 43,968 compare points of the top's equivalence with the RTL rest on 20,000 random cycles of simulation and not on a proof (release 2.0, top). The equivalence of the top's routed netlist with its synthesized netlist decides every register (release 2.0, top).
- The equivalence checks of both levels compare with ``scan_en`` and ``scan_mode`` held at 0, so the scan paths are covered only by the shift simulation of section 5.
- The kit has no LVS deck, so the wiring was traced to the cells' pins without device extraction.
- The kit has no antenna rules, so no antenna check was made at either level.
- The top was timed against the partitions' timing views at sign-off. Flat timing of the two release 2.0 layouts reports 272 figures and misses none (release 2.0, flat timing). 234 of them are held to a target. The other 38 are reported without one. They are the 22 clock insertions in mode ``shift`` and 16 skews from the timer's own report, which also counts the clock gates and dividers.
- Only the R0 orientation, the bump array of section 3.1 and the static drop were analysed.
- The top's GDS lies within its outline and has no shape in the notch (release 2.0, hand-off). How its shapes along the south and north edges and below the foot of the notch (section 1.1) meet the chip's own shapes there, the mesh stop's included, has not been checked.
- The mesh stop has not been placed in the notch, which the abstract's size covers (section 1.1).
- The east layout is analysed in R0 only, with the bump array of section 9.6 and the static drop. No mesh stop has been laid out for its notch or placed in it (section 9.3).
