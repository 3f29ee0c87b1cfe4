=====================================
Kinglet-D2D design specification
=====================================

Kinglet-D2D is the die-to-die adapter of a compute chiplet, built in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C). It joins the protocol layer, which moves 1,024 bits each way in every flit-clock cycle, to four x32 advanced-package PHY modules on its south edge. Each module carries 32 data lanes and 2 repair lanes of 4 bits per link cycle, and the adapter runs them at the 512 Gb/s line rate in both directions. What the adapter shows at its ports and registers is given in the *Kinglet-D2D interface specification*; this document describes how it is built.

1 Levels and units
==================

1.1 Levels
----------

The design has two levels. The top level ``d2d_adapter`` holds the flit datapath, the retry buffer of eight SRAMs and the control units. The partition ``d2d_module`` holds the lane side of one PHY module; it is hardened once and placed four times, as ``u_module0`` to ``u_module3`` from west to east in the south layout and from south to north in the east layout (section 11). The planned sizes below are estimates from the requirements and are corrected by the first synthesis (section 7).

.. table:: Planned sizes

   ===============  ==============  =========================================================
   level            planned cells   main contents
   ===============  ==============  =========================================================
   ``d2d_module``   22,000 each     34 lane checkers and generators, deskew buffer, gearboxes
   ``d2d_adapter``  18,000          protocol registers, receive buffer, CRC, retry control
   total            106,000         plus eight ``fakeram_256x128`` SRAMs
   ===============  ==============  =========================================================

1.2 Partition units
-------------------

The receive path of the partition runs on ``clk_link`` up to its gearbox. It has a PHY input register, one PRBS-23 checker on each of the 34 physical lanes, the receive remap from 34 physical to 32 logical lanes, the marker detector and the deskew buffer of ``DESKEW_DEPTH`` entries of 128 bits, and the pairing gearbox that builds 256-bit slices on ``mod_half``. The transmit path is the reverse: the ``half_tx`` input register on ``mod_half``, the gearbox to two link words, the transmit remap from 32 to 34 lanes, one PRBS-23 generator on each physical lane and the PHY output register. A register slice on ``mod_half`` holds the repair maps, the pattern control, the lane error counters and the deskew status.

1.3 Top units
-------------

The top runs on ``clk_flit`` except where noted. Its units are listed below with their instance names.

.. table:: Top-level units

   ======================  =====================  ==========  =========================================================================
   instance                module                 clock       function
   ======================  =====================  ==========  =========================================================================
   ``u_clocks``            d2d_clock_reset        clk_link    dividers, clock multiplexers, reset synchronizers and stretch
   ``u_tx``                d2d_tx_path            clk_flit    sequence numbers, retry buffer, scheduler, acknowledgement, CRC, striping
   ``u_rx``                d2d_rx_path            clk_flit    capture, destriping, CRC check, receive buffer, sequence and ack/nak
   ``u_link``              d2d_link_fsm           clk_flit    link state machine
   ``u_deskew``            d2d_deskew_ctrl        clk_link    deskew pulse counters and the common read enable
   ``u_module_clocks``     d2d_module_clock_ctrl  clk_link    module clock enables, divider synchronization
   ``u_regs``              d2d_reg_block          clk_mgmt    register port, registers, bridges to the ``cfg_`` ports
   ``u_status``            d2d_status             clk_flit    error and event counters
   ``u_module0`` to ``3``  d2d_module             -           the four partitions
   ======================  =====================  ==========  =========================================================================

The transmit path takes half-flits from the ``fdi_tx`` register, numbers each DATA flit and writes its two halves into the retry buffer as they go out. Its scheduler chooses, in every slot of the pacing cycle, a replayed flit, a new flit, an IDLE flit, a TRAIN flit or a marker, by link state. The acknowledgement fields and the CRC are added after the scheduler, so that every flit leaves with the current acknowledgement and a valid CRC. The half-flit is then striped over the active modules. The receive path captures the slices of all active modules, rebuilds each half-flit, checks its CRC and, for a good flit, applies the sequence and acknowledgement rules before the flit enters the two-flit receive buffer that feeds ``fdi_rx``.

1.4 Wrappers
------------

Every SRAM, clock gate, clock multiplexer and synchronizer sits behind a wrapper, listed below, so that a change of kit touches only these files.

.. table:: Wrappers

   ==================  =====================================================================
   wrapper             contents
   ==================  =====================================================================
   d2d_retry_ram       one ``fakeram_256x128`` single-port SRAM
   d2d_clock_gate      one integrated clock gate (ICGx2)
   d2d_clock_mux       an inverter and an AO22 cell that select the functional or scan clock
   d2d_sync            two flip-flops
   ==================  =====================================================================

2 Clocks
========

2.1 Clock tree
--------------

All functional clocks come from ``clk_link``, so every crossing between them is synchronous and timed. The clocks are listed below.

.. table:: Clocks

   ============  ===============================================  ==========  ==========
   clock         source                                           frequency   period
   ============  ===============================================  ==========  ==========
   ``clk_link``  port, chip PLL                                   1.125 GHz   888.9 ps
   ``mod_half``  divide-by-2 flop in each partition               562.5 MHz   1,777.8 ps
   ``clk_flit``  divide-by-2 at the top                           562.5 MHz   1,777.8 ps
   ``clk_mgmt``  divide-by-4 at the top                           281.25 MHz  3,555.6 ps
   ``scan_clk``  port, test controller, shift mode only           100 MHz     10 ns
   ============  ===============================================  ==========  ==========

The top's dividers are the two flops ``flit_q`` and ``mgmt_q``. ``flit_q`` toggles on every link edge, and ``mgmt_q`` toggles on every edge at which ``flit_q`` rises, so ``clk_mgmt`` rises only where ``clk_flit`` rises. An up-counter's second bit would rise on ``clk_flit``'s falling edge and halve the time of every crossing from ``clk_mgmt``.

In each partition, ``clk_link`` first passes the clock gate controlled by ``ctl_clk_en`` and then feeds the partition's tree and its divider ``u_divider``. While ``ctl_div_sync`` is 1, the divider loads ``ctl_phase``, which the top drives as the value that ``clk_flit`` will take at the next link edge. A misaligned divider is corrected and an aligned one is left as it is, and the divider keeps running during ``rst_link_n``. The top changes ``ctl_clk_en`` only in the link cycle that starts a ``clk_flit`` cycle, so a stopped module always misses an even number of link edges.

2.2 Scan clocking
-----------------

A clock multiplexer stands ahead of every clock tree, after the dividers and the clock gate. In mode ``shift`` (``scan_mode`` and ``scan_en`` at 1) it gives every register ``scan_clk``. Each partition has eight scan chains and the top has eight of its own. Lockup latches separate clock trees within a chain, and no chain ends on the first stage of a synchronizer.

2.3 Crossings
-------------

The crossings between clocks and their budgets are listed below. Each is timed by the sign-off timer in mode ``func``; no crossing carries a false path.

.. table:: Clock crossings

   ========================================  ===========================  ======================================================
   crossing                                  time allowed                 where
   ========================================  ===========================  ======================================================
   ``clk_link`` to and from ``mod_half``     one link period, 888.9 ps    partition gearboxes, register slice counters
   ``mod_half`` to and from ``clk_flit``     one flit period, 1,777.8 ps  ``half_`` and ``cfg_`` ports, registered at both ends
   ``clk_link`` to and from ``clk_flit``     one link period, 888.9 ps    top deskew control, resets, clock control
   ``clk_flit`` to and from ``clk_mgmt``     one flit period, 1,777.8 ps  register block and status counters
   ========================================  ===========================  ======================================================

The gearbox paths get one link period, so the partition's ``clk_link`` tree is built to match the extra insertion of ``mod_half`` behind the divider.

3 Resets and modes
==================

The three reset inputs are asynchronous. Each is synchronized once in ``u_clocks`` by a ``d2d_sync`` and then stretched, so that the internal reset stays asserted for 16 link cycles after the input is released. Under ``rst_n`` the top's dividers keep running for 8 link cycles, so that the registers on the divided clocks take the reset before their clocks stop, and the hold then gives all five divided clocks a common start. Every register resets synchronously, since no ASAP7 scan flop has an asynchronous reset. The partitions receive ``rst_link_n`` and ``rst_cfg_n`` from top flops through register stages of equal length and register them once more. The reset table, the minimum lengths and the behaviour of the ports during reset are given in section 8 of the interface specification.

The modes are ``func`` and ``shift``. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift`` they are 1, every register is clocked by ``scan_clk`` and the chains shift at 100 MHz.

4 Link
======

4.1 Line rate and pacing
------------------------

The line rate of 512 Gb/s fills 8 of every 9 link cycles of a module. The transmitter sends its link words in pairs, 16 words in every 18 link cycles, and leaves one pair idle, which the PHY's transmit FIFO absorbs. On the flit clock that is one half-flit in 8 of every 9 cycles, 8 flits in 18 cycles, and the idle slot always falls between two flits. The receiver gets no such pattern: each PHY module drops ``rx_valid`` for one link cycle in about nine, at a phase of its own, so the receive path writes only valid words and pairs them wherever the gaps fall.

4.2 Deskew
----------

Each partition writes valid words into its deskew buffer from the alignment marker on and reports each write on ``ctl_dsk_seen``. The top's ``u_deskew`` counts the reports of each active module and raises the common read enable ``ctl_dsk_go`` when every count is nonzero, so that all active modules read one word in the same link cycle. The round trip of two link cycles means that a skew of ``DESKEW_DEPTH`` minus 2 link cycles is absorbed. The arm rises for every module in one link cycle at any phase of the partner's markers, so where it rises within the skew of a marker, the modules lock on markers 16 flits apart and a buffer overflows. ``u_deskew`` therefore takes the first overflow before the first common read since the arm rose as a second hunt: it drops every arm for 4 link cycles and raises them again, long before the next marker. In narrow mode an arm between a marker's two ``MARKER_WORD0`` words locks both modules on the second one instead, which overflows nothing. The capture in ``u_rx`` sees that as a lower pair of marker words without its upper pair before any marker has been taken in ALIGN (``mislock``), and ``u_deskew`` makes the same second hunt on it, during which the capture's pair pointer is held on the lower pair (``rehunting``). Only one second hunt is made per arm. A later overflow is a deskew error, and the link trains again.

4.3 Retry
---------

The retry protocol is go-back-N over 8-bit sequence numbers with at most 128 unacknowledged flits. The two halves of a DATA flit are stored at SRAM address {sequence[6:0], half}, 1,024 bits across the eight SRAMs, without the acknowledgement fields and the CRC. The buffer is read only on replay, when nothing is written, so one port suffices. The rules are given in section 7 of the interface specification, and their model checking is described in *Kinglet-D2D retry protocol models*.

5 Receive latency
=================

The receive latency is spent as listed below, in link cycles, with no skew between modules. It is counted from a flit's first link word on the PHY inputs to its last half on ``fdi_rx``.

.. table:: Receive latency budget

   ========================================  ========================
   stage                                     link cycles
   ========================================  ========================
   PHY input register                        1
   remap and deskew write                    1
   minimum deskew fill (round trip)          2
   deskew read                               1
   pairing and ``half_rx`` register          2 (3 at the worse phase)
   capture at the top                        2
   second half-flit                          2
   CRC check                                 2
   first half on ``fdi_rx``                  2
   last half on ``fdi_rx``                   2
   total                                     18 (19)
   ========================================  ========================

The limit is 10 flit-clock cycles, which is 20 link cycles, so no stage can be added to this path.

6 Floorplan
===========

6.1 Outline
-----------

The block is L-shaped. The partitions stand in a row along the whole south edge, with their PHY pins to the south, and the top logic and SRAMs fill the west 60% above them. The northeast notch is the mesh stop and lies outside the block. The first estimate of the outline is given below. A partition cell is taken as about 0.125 um2 after scan, so 22,000 cells need about 2,750 um2, which at 58% utilization is about 4,800 um2.

.. table:: Outline, first estimate

   =========================  ============================================================================
   item                       extent
   =========================  ============================================================================
   partition                  56 um wide, 86 um tall, 58% utilization
   partition row              y 3 to 89 um: ``u_module0`` x 0 to 56, ``u_module1`` 56 to 112,
                              clock channel 112 to 118, ``u_module2`` 118 to 174, ``u_module3`` 174 to 230
   south strip                y 0 to 3 um, full width, PHY port buffers of the top
   die                        230 um by 289 um bounding box, 66,470 um2
   west arm                   x 0 to 138 um, y 89 to 289 um, 52% with the SRAMs
   notch                      x 138 to 230 um, y 101 to 289 um, outside the block
   channel under the notch    y 89 to 101 um, 12 um
   =========================  ============================================================================

The top's area follows from its parts. The eight SRAMs cover 8 x 16.72 x 84 = 11,236 um2. The top's own cells are taken as about 4,300 um2, because its registers alone (about 7,000 scan flops) and the two CRC trees exceed the 18,000 planned cells. The free area of the arm, the channel under the notch, the clock channel and the south strip is about 29,900 um2, so the top stands at (11,236 + 4,300) / 29,900 = 52%.

6.2 SRAMs and pins
------------------

The eight SRAMs are turned R90 and stand in one column of four facing pairs on the arm's west side, about 84 um wide and 176 um tall. Each pair's pin edges face a 10 um channel that runs east into the datapath and holds the SRAM drivers and hold buffers, so no SRAM net crosses another SRAM. A 6 um strip along the west edge holds the register port, the register block and the scan ports. The datapath fills the arm's east side, about 48 um wide, where the 2,052 protocol pins (about 11 a micrometre on M4 and M6) meet their registers. The clock enters mid-south at x = 115 um, rises in the clock channel and branches above the partitions to each partition's clock pin and into the arm.

Each partition has its PHY pins along the whole south edge and its top-facing pins in the west 60% of its north edge. Most of ``u_module2``'s interface then lies under the arm, and the rest of it and all of ``u_module3``'s, about 840 nets, cross into the arm at x = 138 um under the notch. The 12 um channel carries about 500 of them on M2, M4 and M6; the others pass over the partitions on M6. Each partition therefore keeps a north band, about 40 um deep, free of its own M6 signal wiring, and its abstract leaves those M6 tracks open.

6.3 Power grid
--------------

Each partition has M1 and M2 rails and M5 and M6 straps at one pitch everywhere, the band included, with its supply pins on M6. The top has M5 and M6 straps in the arm, straps over the SRAMs that reach their supply pins, and M7 straps over the whole die, which are its supply pins. The 3% static drop is shared as 1.0% in a partition and 2.0% at the top, since their drops add, and each SRAM counts 3 mW.

7 Figures measured
==================

7.1 Sizes
---------

The first syntheses corrected the planned sizes, and the deskew depth was then chosen from them. At depth 8 the placed partition held 20,132 cells, and each entry of the deskew buffer costs about 560 synthesized cells, so depth 11, with about 22,070 placed cells, comes nearest the planned 22,000 (*deskew depth* run record). The figures of the current layouts are given below.

.. list-table:: Measured sizes
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``d2d_module`` (release 1.1, partition)
     - ``d2d_adapter`` (release 1.1, top)
   * - synthesized cells, registers
     - 18,984, 5,354
     - 51,975, 13,076
   * - routed cells
     - 21,503 without taps
     - 80,622 with taps, fillers left out
   * - die
     - 65.232 by 95.04 um
     - 266.976 by 346.734 um bounding box
   * - utilization
     - 57.6% routed
     - 51.3% routed, SRAMs counted as used (50.3% by the sign-off command)

The top is about three times the planned 18,000 cells, because its registers alone are 13,076: the three-half transmit input buffer, the scheduler and output registers, the retry read register, the receive buffer of two flits, and the capture and ``fdi_rx`` registers.

7.2 Outline as built
--------------------

The outline keeps the plan's shape at the sizes that the specification's outline goals allow. The partition's die is at most 6,216 um2, which is 58% of its frozen cells on the core plus the core ring. The partition gives up height rather than width. Its data runs from the PHY pins on the south edge to the top-facing pins on the north edge, so a lower partition shortens those paths and keeps the pitch of about 600 pins along the west 60% of the north edge. A narrower one would also narrow the top's row of four partitions by four times as much, and the arm would have to grow taller to keep its area. The partition is 65.232 by 95.04 um (348 rows on the core, 6,200 um2), since one row more gives 6,217 um2. The partition row is 4 x 65.232 um plus the 6.048 um clock channel, 266.976 um wide, and the west arm takes 60% of it (x 0 to 160.272 um). The top's core is the tallest whole number of rows whose bounding box stays within the goal of 92,570 um2, 346.68 um, and it lies 27 nm inside the die at the south and north edges, so that the edge rows' rails, via stacks and cell shapes end inside the box: the die is 346.734 um tall (92,569.7 um2). The SRAMs are not turned: each stands upright and mirrored, with a routing channel east of it for two SRAMs a channel, because the pins of a turned SRAM lie along an edge that M4 runs along and the router reaches none of them (*Kinglet-D2D design review*, section 3). Every other figure of section 6, the pin sides, the band and the grid, is built as planned; the run records give each figure with its run.

8 Release 1.2 ECO
=================

Release 1.2 adds CRC error injection (*Kinglet-D2D interface specification*, section 7.3) to the routed top of release 1.1 as an ECO, gives both levels spare cells for later metal fixes, and takes the top's supply metal out of the notch. The RTL, scripts and layouts of release 1.1 stay as they are, and ``make signoff`` rebuilds them first.

8.1 Start
---------

Both levels of release 1.1 are rebuilt from the committed files and compared with the release run: the number of cells and digests of the placement, pins, routing and netlist of each level, and the slack and clock lines of its final timing reports (``make release11-check`` against ``runs/release11_digest.txt``). Every line must be equal. The RTL and testbench changes of release 1.2 are patches in ``eco/``, applied to a copy of the sources (``make eco-source``). The top is synthesized from that copy for the equivalence proof, with its operators built as release 1.1 built them.

8.2 Added logic
---------------

The change adds the eight registers below to the top and one gate ahead of each of two existing D pins. The logic between them is written as a small module of its own (``eco/d2d_inject_delta.sv``) that reads every register by its inverted output, since each register of the top is a scan flop with only QN, and it is mapped to 33 cells.

.. list-table:: Registers added at the top
   :header-rows: 1
   :widths: 35 15 50

   * - register
     - clock
     - function
   * - ``u_regs/inject_request``
     - ``clk_mgmt``
     - request pulse, set by a write of 1 to ``LINK_CTRL[4]``
   * - ``u_regs/inject_armed_q``
     - ``clk_mgmt``
     - armed state for the read of ``LINK_CTRL``
   * - ``u_tx/inject_reset_n_q``
     - ``clk_flit``
     - ``rst_mgmt_n`` retimed for the receiving end of the request
   * - ``u_tx/inject_seen_q``
     - ``clk_flit``
     - first cycle of the request pulse
   * - ``u_tx/active_q``
     - ``clk_flit``
     - link ACTIVE in the previous cycle, for leaving ACTIVE
   * - ``u_tx/partner_active_q``
     - ``clk_flit``
     - a good IDLE or DATA flit received in ACTIVE
   * - ``u_tx/inject_armed``
     - ``clk_flit``
     - injection armed
   * - ``u_tx/inject_candidate_q``
     - ``clk_flit``
     - the first half of a new DATA flit is in the output register

The gate ahead of ``u_regs/reg_rdata[4]`` adds the armed state to the read of ``LINK_CTRL``, and the gate ahead of ``u_tx/half_tx_data[32]`` inverts bit 32 when the injection fires. The new registers take the names that synthesis gives them from the changed RTL, so that the equivalence proof pairs them. Each is clocked from the leaf of the register whose logic it serves, and goes into the shortest scan chain that holds registers of its clock tree, ahead of the register of that tree nearest to it, which keeps the chains within one flop of each other.

The stage locks every cell of release 1.1, places the new cells into the nearest gaps and routes only the nets that changed. It fails if a cell of release 1.1 moved, changed or went. One repair round follows, at the slow corner in ``func`` for setup and at the fast corner in ``shift`` and ``func`` for hold, in which only the new cells and the cells on their nets may change and no cell of release 1.1 moves.

8.3 Spare cells
---------------

Both levels get groups of spare cells, placed into their routed layouts with every existing cell locked, and spread over the logic by splitting the logic cells into equal shares and placing one group at the centre of each share (at the top over the units ``u_regs``, ``u_tx``, ``u_link``, ``u_rx`` and ``u_status``). A group is 12 cells, 1.283 um2: two DFFHQNx1, two NAND2x1, two NOR2x1, three INVx1, one AO22x1 and a TIELOx1 and TIEHIx1. NAND inputs are tied high and all other inputs low, so that a NAND or NOR becomes an inverter by moving one pin. Spare gates and ties are held against resizing; spare flops are not, since the tree builder stops on such a flop.

A spare flop's D and clock are both tied low, so that it never toggles and no clock tree changes for it. A fix that uses one moves its clock pin to the nearest leaf of the tree it joins. Spare flops are plain flops outside the scan chains: the layout check counts them apart from the scan flops, the scan shift simulation counts scan flops only, and the timing checks see their clock pins held by a constant. The partition's spares change its netlist, so it takes an ECO of its own, and the top's sign-off reads the partition's new layout and views.

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``d2d_module``
     - ``d2d_adapter``
   * - groups
     - 15
     - 120
   * - cells, area
     - 180, 19.25 um2
     - 1,440, 153.96 um2
   * - flops, NAND2, NOR2, inverters, AO22
     - 30, 30, 30, 45, 15
     - 240, 240, 240, 360, 120

The functions below can be built from the cells of one group, or several of them where the cells allow.

.. list-table:: What one spare group can build
   :header-rows: 1
   :widths: 30 70

   * - function
     - cells
   * - flop with QN, flop with Q
     - DFFHQNx1, and an INVx1 for Q (two a group)
   * - flop with enable
     - DFFHQNx1, AO22x1 and two INVx1 (one a group)
   * - NAND2, NOR2
     - as placed (two each)
   * - AND2, OR2
     - NAND2x1 or NOR2x1 with an INVx1, or AO22x1 with one pair held low for AND2
   * - 2:1 multiplexer
     - AO22x1 with an INVx1 on the select (one a group)
   * - XOR2
     - two NOR2x1 and AO22x1
   * - inverter, buffer
     - INVx1, or a NAND2 or NOR2 with one input moved; two INVx1 for a buffer

8.4 Notch
---------

The top's M7 supply straps east of the arm ended 28 nm above the notch's foot in release 1.1, and so did their pin shapes in the abstract. The ECO cuts every supply shape from M5 up back to the foot: 39 M7 straps with their pin shapes, 20 M5 straps, and the 20 via stacks that stood on the rail along the foot. It fails if a pin or a grid shape from M5 up is left in the notch. The rail along the foot itself (M1 and M2, 9 nm over it) stays, since cut back it would be narrower than the minimum width, and so do 77 signal shapes of 12 nets that the router laid up to 59 nm over the foot in release 1.1; neither reaches the abstract, which the hand-off read-back checks for any shape in the notch.

9 Release 2.0
=============

Release 2.0 lays the top out anew from RTL that holds the function of release 1.2, with the outline, pins, partition and SRAM places, clocks and constraints of release 1.1. The partition keeps its release 1.2 layout: its release 1.1 build is rebuilt and compared with the release 1.1 run (21 digest lines of the partition, ``make release11-check``), and its spare stage is run on it as in release 1.2. The top is built and signed off against the partition's views with spares, which are the views it hands off. The top is made so that its next change can be made by metal alone and proved. The figures below are those of the release 2.0 run (*Kinglet-D2D run record: release 2.0*), except where a trial is named.

9.1 CRC units
-------------

``d2d_crc16`` is synthesized in a run of its own, with its parity trees rebuilt as balanced trees and fixed budgets at its ports: the data arrives 700 ps and the result is needed 477 ps before the end of a flit-clock period, which leaves the unit 600 ps. The top's synthesis reads that netlist for both instances (``u_tx/u_crc`` and ``u_rx/u_check/u_crc``) as a kept module, whose cells no logic or timing around it changes. The unit's cells then depend only on its own text and settings. A narrower budget of 400 ps met its timing with 48% of its cells in SLVT; 600 ps leaves 0.6%.

The boundary was read in a synthesis trial with timing at SS before layout (``make crc-units``). The table compares the paths through each unit with the unit built inside the top's run, as release 1.1 built it.

.. list-table:: Paths through the CRC units after synthesis, SS
   :header-rows: 1
   :widths: 30 25 25 20

   * - unit
     - fixed netlist
     - built inside the top's run
     - cells of the unit on the path
   * - ``u_tx/u_crc``
     - +931.8 ps, 2,659 cells
     - +480.9 ps, 2,185 cells
     - 11 and 13
   * - ``u_rx/u_check/u_crc``
     - +876.0 ps, 2,659 cells
     - +531.3 ps, 4,709 cells
     - 12 and 10

The same trial shows the property with the change that broke release 1.2's proof. The top synthesized from the release 1.1 RTL (release 1.2's RTL patch taken back) gives CRC units equal to the release 2.0 units, cell for cell and net for net. Built inside the top's run, the units of the two RTL versions differ (2,185 against 2,191 cells in ``u_tx/u_crc``, 4,709 against 4,632 in ``u_rx/u_check/u_crc``), which is what left two registers undecided in release 1.2.

9.2 Spare cells
---------------

The top's spares are a stage of the flow, after detailed placement and before the clock tree, so they are counted in the utilization and the tree and the repairs see them. The groups are spread as in release 1.2, by equal shares of the registers of ``u_regs``, ``u_tx``, ``u_link``, ``u_rx`` and ``u_status``, and placed with every working cell locked. A group is the 14 cells below, 1.633 um2. NAND inputs are tied high and all other inputs low. Gates, buffer and delay cell are held against resizing; the flops are not, since the tree builder stops on such a flop.

.. list-table:: Cells of one spare group at the top
   :header-rows: 1
   :widths: 35 15 50

   * - cell
     - count
     - inputs
   * - SDFHx1 (scan flop, QN only)
     - 2
     - D tied low; CLK, SE and SI as below
   * - NAND2x1
     - 2
     - tied high
   * - NOR2x1
     - 2
     - tied low
   * - INVx1
     - 3
     - tied low
   * - AO22x1
     - 1
     - tied low
   * - BUFx4
     - 1
     - tied low
   * - HB4xp67 (hold delay)
     - 1
     - tied low
   * - TIELOx1, TIEHIx1
     - 1 each
     - 

A spare flop takes the clock net and the scan enable of the nearest working flop in a chain that still takes spares, and goes into that chain just ahead of it. Before the tree the clock net is its tree's ungated root, so the tree builder gives the spare flop a leaf of its own. Each chain takes an equal share of the 240 spare flops, 30 each, so the chains stay balanced, and the chain order after the tree (section 9.4) treats them as any member. A later change turns a spare flop into a working register by moving its D pin from the tie to the new logic: clock, scan enable and chain position are already in place. A spare flop is clocked by the tree of its chain neighbour, so a register of another clock needs a spare in a group of that clock's logic. Of the 120 groups, 61 lie in ``u_tx``, 56 in ``u_rx``, one in ``u_link`` and two in ``u_regs``. Of the 240 spare flops, 228 are clocked by the ``clk_flit`` tree, 10 by the ``clk_link`` tree and 2 by the ``clk_mgmt`` tree, as many as release 1.2 added in ``clk_mgmt``.

.. list-table:: What one spare group at the top can build
   :header-rows: 1
   :widths: 30 70

   * - function
     - cells
   * - scanned register with QN
     - SDFHx1 with its D moved (two a group)
   * - scanned register with Q
     - SDFHx1 and an INVx1
   * - register with enable
     - SDFHx1, AO22x1 and two INVx1 (one a group)
   * - register with synchronous reset
     - SDFHx1 and a NOR2x1 on D (the reset and the inverted data)
   * - NAND2, NOR2
     - as placed (two each)
   * - AND2, OR2
     - NAND2x1 or NOR2x1 with an INVx1, or AO22x1 with one pair held low for AND2
   * - 2:1 multiplexer
     - AO22x1 with an INVx1 on the select
   * - XOR2
     - two NOR2x1 and AO22x1
   * - inverter
     - INVx1, or a NAND2 or NOR2 with one input moved
   * - buffer for a long rewired net
     - BUFx4
   * - hold delay on a rewired net
     - HB4xp67, about 35 ps at the fast corner

The partition's spares are those of release 1.2 (section 8.3): plain flops with their clock and D tied, outside its chains. A partition change that needs a new register is therefore not metal-only until the partition is next laid out.

9.3 Notch
---------

Nothing of the top is drawn in the notch on any layer. The notch's foot lies on a row boundary, so the channel's top row ends at the arm's east edge like the rows above it, and no rail is drawn along the foot. Wiring obstructions on every routing layer start at the foot, so the router keeps its own spacing to it. After the power grid, its straps and their vias are cut back 0.1 um short of the foot, the largest minimum spacing of the grid's layers, and a strict check fails any shape of the block in the notch. The placement blockage over the notch is taken off the routed database before the GDS is written, since the merge would draw it. The same check on the final database (``make notch-adapter``) finds no shape in the notch; on release 1.2's final database it fails with 80 shapes (the rail, 3 shapes, and 77 signal shapes of 12 nets). The hand-off read-back checks the GDS as well as the abstract.

9.4 Scan and hold
-----------------

The hold buffers of the release 1.1 top, read by source, come to 294.7 um2 added, 136.9 um2 of them the scan paths' share: 4.5 um2 on scan inputs after the tree, 8.5 on the extracted routes, and the 123.9 um2 of the hold repair in ``shift`` (*Kinglet-D2D cell area by origin*, release 1.1). Only 269 of the shift repair's 2,001 buffers sat on scan inputs; the rest repaired port paths that ``shift`` times against the mean arrival of ``scan_clk``. Their causes were read from the paths:

* The ``scan_clk`` spine was routed as signal nets, so the partitions at its east end, ``u_module2`` and ``u_module3``, came out 28 to 32 ps later against the top's registers than placement estimated, and their PHY inputs failed hold in ``shift`` (409 buffers). The spine's nets are now clock nets, routed on the clock layers that the estimate assumes.
* The scan tree's rounds aimed up to 45 ps past the latest group, which took every tree from about 585 ps to 660 to 681 ps in ``shift`` at SS. On-chip variation takes a share of that common delay from every port path's hold slack. The target no longer passes the latest group, a round that widens the spread is taken back, and every partition gets one stage beside its pin.
* The scan ECO on the extracted routes could only add delay ahead of an early partition; it now also takes stages away from a late one.
* The chains were stitched by location before the tree, so a link often joined flops on two leaves, with the capture clock up to 14 ps later than the launch. After the tree, each run of flops between lockup latches or chain ends is reordered by fast-corner clock arrival, leaf by leaf and latest first, in 30 um bands, keeping every chain's flops, ends, length and lockup latches.

No margin setting changed. The release 2.0 top's hold buffers come to 176.3 um2, 2.7 um2 of them the scan paths' share: the hold repair in ``shift`` on the extracted routes adds none.

10 Release 2.1
==============

Release 2.1 changed the status registers of the top by metal alone, on the routed top of release 2.0. From release 3.1 both layouts lay out the patched RTL anew (section 12), and the south top no longer carries this ECO; its scripts and tables stay in the tree and run at ``v3.0``. The RTL and testbench of release 2.0 stay as they are; the change is a patch of the RTL, and the new cases a patch of the testbench, both applied to a copy (``make eco21-source``). ``make`` rebuilds release 2.0, compares it with the release 2.0 digest (``make release20-check``), and then rewires spare cells of the routed top from a table (``make eco21-adapter``). The partition is that of release 2.0. The figures below are those of the release 2.1 run (*Kinglet-D2D run record: release 2.1*), except where a trial is named.

10.1 Change
-----------

The change is written in the interface specification, sections 7.3, 9.1 and 10. In RTL it is the following.

* ``u_status`` keeps a copy of ``reg_phase``, the ``clk_mgmt`` phase register, taken at every ``clk_flit`` edge (``phase_q``). ``reg_phase`` changes at every ``clk_mgmt`` edge, so the two differ exactly at the first ``clk_flit`` edge of each ``clk_mgmt`` cycle, and an ``EVENTS`` clear is taken only there. The register has no reset: it follows ``reg_phase``, which is 0 under ``rst_n``, one ``clk_flit`` edge later.
* ``EVENTS[5]`` (``injected``) is set by ``inject_sent``, the term ``inject_fire`` and the three terms that set ``half_tx_valid`` for the next cycle (transmit path out of link reset, ``valid_q``, state not RESET). It is reset with the other bits by the management reset, which ``rst_n`` and ``rst_mgmt_n`` both assert.
* ``event_clear`` gains bit 5, a ``clk_mgmt`` register loaded from ``wdata_q[5]`` by a write of ``EVENTS``, and ``EVENTS`` reads six bits.

The other ``clk_mgmt`` pulses that ``clk_flit`` logic reads were checked for the same fault. The counter clears (``counter_clear``) act at both ``clk_flit`` edges of their ``clk_mgmt`` cycle, so an increment at either edge is lost, which is the write's precedence that the interface specification gives (section 10), and they are left as they are. The injection request (``inject_request``) arms only at its first ``clk_flit`` edge already (``inject_seen_q``). Every other ``clk_mgmt`` output read on ``clk_flit`` is a level (``link_enable``, ``hold_train``, ``narrow_request``, the ``retrain_toggle`` toggle, the partition bridges' ``access_req``), which no second edge changes.

10.2 Spare cells used
---------------------

Three spare flops and 21 spare gates of four groups are used, each where it stands (section 9.2). The table lists what each becomes. A flop keeps its clock, its scan enable and its place in its chain; its QN drives the logic as well as the next flop's scan input.

.. list-table:: Spare cells of release 2.1
   :header-rows: 1
   :widths: 22 18 60

   * - cells
     - group
     - function
   * - ``spare_63_ff0``
     - 63, ``clk_flit``
     - ``phase_q``: D from ``reg_phase``
   * - ``spare_63_inv0``, ``spare_63_mux0``, ``spare_63_buf0``
     - 63
     - ``eco21_first_n``, low at the first ``clk_flit`` edge of a ``clk_mgmt`` cycle: the AO22 as an XNOR of ``reg_phase`` and ``phase_q``, the BUFx4 on the 90 um to ``u_status``
   * - ``spare_7_inv0``
     - 7
     - ``eco21_first``, its complement
   * - ``spare_1_mux0``, ``spare_8_mux0``
     - 1, 8
     - the kept term of ``EVENTS[0]`` and ``EVENTS[2]``: the AO22 as an OR of the clear's QN and ``eco21_first_n``, into the A3 pin of the bit's AO32
   * - ``spare_7_inv1``, ``spare_7_nand1``, ``spare_8_inv0``, ``spare_8_nand0``, ``spare_8_inv1``, ``spare_8_nand1``
     - 7, 8
     - the same for ``EVENTS[1]``, ``EVENTS[3]`` and ``EVENTS[4]``, as a NAND of the clear and ``eco21_first``
   * - ``spare_1_ff0``, ``spare_1_nand0``, ``spare_1_inv0``
     - 1, ``clk_mgmt``
     - ``event_clear[5]``: D from the ``EVENTS`` write strobe, the AND4 that loads ``event_clear[4:0]``, and ``wdata_q[5]``
   * - ``spare_7_ff0``, ``spare_7_nor0``, ``spare_7_nor1``, ``spare_8_nor0``, ``spare_7_mux0``
     - 7, 8, ``clk_flit``
     - ``EVENTS[5]``: the set term from the complements of ``inject_fire`` and of the ``half_tx_valid`` term, the clear at the first edge, the kept term, and the management reset into the AO22
   * - ``spare_1_inv1``, ``spare_1_nand1``, ``spare_7_nand0``
     - 1, 7
     - read data bit 5: the ``EVENTS`` read select and ``EVENTS[5]`` joined into the term of ``reg_rdata[5]`` ahead of its AO32; the inverter that fed that pin is left with no load

No cell is added, removed, moved, resized or renamed, and no delay cell was needed: the worst hold slack of a path through the ECO's nets is +25.1 ps at FF in both modes.

10.3 Routing
------------

The 73 rewired pins make 21 new nets and change 24 others, among them the tie nets of the four groups. One net is left without pins and is removed (the inverter's output above). Every cell is held in place while the router draws the 45 nets, on the routed database with its fillers (``flow/scripts/adapter_metal_eco.tcl``); the flow's final report then writes the database, netlist, parasitics and GDS. Every metal and via layer from M1 to M7 carries new or changed wires, so the ECO needs 13 new masks and keeps every base layer. A trial that held the ECO's nets to M2 to M4 (``ECO_TOP_LAYER``) still changed M5 to M7: the router redraws a net whose pins change from end to end, and three long nets that gain or lose a pin (the buffered copy of ``wdata_q[5]``, the inverted copy of ``reg_phase`` and the clear of ``EVENTS[1]``) lose their pieces there.

11 Release 3.0: east layout
===========================

A chiplet places one adapter on each edge that faces a neighbour die. ASAP7 cells have symmetry X and Y only, so the south layout can't be turned by 90 degrees for an east or west edge. Release 3.0 is a second layout of the same design with its four partitions on its east edge, placed and signed off in R0. Its RTL is that of release 2.1 (the release 2.0 RTL with the release 2.1 patch), so the release 2.1 change is ordinary logic here and uses no spare cell. Its clocks, modes, port names, limits and targets are those of the south layout. It is built and signed off under the RTL's module names, ``d2d_adapter`` and ``d2d_module``, in a build folder of its own (``LAYOUT=east``). Only the hand-off views carry the names ``d2d_adapter_east`` and ``d2d_module_east``, which one scripted rename gives them, so that a chip holding both layouts sees two distinct modules. The instances ``u_module0`` to ``u_module3`` stand from south to north.

The east layout starts from the south layout turned counterclockwise by 90 degrees with its rows kept horizontal. The PHY edge moves from south to east, the arm from the west side to the south side, and the notch from the northeast to the northwest. Every size is then derived again on the grid and within the goals of the south layout, as below. Turned by 180 degrees, the east layout would serve a west edge, after the checks that the *Kinglet-D2D integration notes* give for a turned block (section 1.4). What this section does not name, among it the CRC units and the scan and hold scheme, is built as in release 2.0 (sections 9.1 to 9.4). The figures were derived before the first layout run.

11.1 Grid
---------

The partitions abut in y, so the pins of each instance lie on the top's tracks only if its offset from the top's core edge is a multiple of the row height (0.27 um) and of the M4 and M6 pitches (0.048 and 0.064 um). The least common multiple is 8.64 um, which is 32 rows, 180 M4 tracks and 135 M6 tracks. The partition pitch and the clock channel are both multiples of it. The top lays its rows and tracks from its core's south edge at y = 0.027 um and the partition from its own origin, so the partition's pins on M4 and M6 meet the top's tracks in all four instances. In x every edge stays on the top's 0.432 um grid, which the sites (0.054 um) and the M3 and M5 tracks (0.036 and 0.048 um) share, as in the south layout (section 7.2).

11.2 Partition
--------------

The partition is the south partition turned. Its PHY pins are on its east edge and its top-facing pins on its west edge, so its data runs along the rows. Its height of 69.12 um (8 x 8.64 um, 256 rows) is the multiple of the grid nearest the south partition's pin edge of 65.232 um, which keeps the pin pitch close to the south layout's. Its width is then the largest multiple of 0.432 um whose die stays within the goal of 6,216 um2. This is 89.856 um (208 steps), 6,210.8 um2, since 90.288 um would give 6,240.7 um2. The core lies 0.54 um inside the die on every side. The two partitions are compared below.

.. list-table:: Partition, south and east layouts
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - south layout
     - east layout
   * - die
     - 65.232 by 95.04 um, 6,199.6 um2
     - 89.856 by 69.12 um, 6,210.8 um2
   * - core
     - 64.152 by 93.96 um, 6,027.7 um2
     - 88.776 by 68.04 um, 6,040.3 um2
   * - sites by rows
     - 1,188 by 348
     - 1,644 by 252
   * - frozen cells of 3,503 um2 on the core
     - 58.1%
     - 58.0%
   * - PHY pins (274)
     - south edge, M3 and M5
     - east edge, M4 and M6
   * - top-facing pins (617)
     - west 60% of the north edge, M3 and M5
     - south 60% of the west edge, M4 and M6
   * - ``clk_link`` and ``scan_clk``
     - centre of the north edge, M5
     - centre of the west edge, M4
   * - M6 band for the top's nets
     - north, 40 um deep, full width
     - west, from the core's edge to 40 um (39.46 um deep), full height (section 11.6)
   * - supply pins
     - M6 straps
     - M6 straps

The PHY pins cover the whole east edge with the lanes rising from south to north, each lane's four ``phy_rx_data`` bits followed by its four ``phy_tx_data`` bits, and ``phy_rx_valid`` and ``phy_tx_valid`` between lanes 16 and 17. The top-facing pins fill the west edge from y = 2.5 to 41.272 um in the south layout's order, split by the two clock pins at the centre of the edge. They start 2.5 um above the south edge, since in the top the south corner of ``u_module2`` meets the west end of the clock channel, and with pins from 0.5 um the router left 30 violations in that corner (*Kinglet-D2D run record: east layout trials*). Every pin lies on a track of its layer, so the top's wires into it stay on their grid.

11.3 Outline
------------

The partition column sets the top's height. It is 4 x 69.12 + 8.64 = 285.12 um tall, which is the core's height of 1,056 rows. The core lies 27 nm inside the die at the south and north edges as in the south layout, so the die is 285.174 um tall. The width is the largest multiple of 0.432 um whose bounding box stays within the goal of 92,570 um2. This is 324.432 um (751 steps), 92,519.6 um2, since 324.864 um would give 92,642.8 um2. The outline is given below, in micrometres from the block's origin at its southwest corner.

.. list-table:: Outline of the east layout
   :header-rows: 1
   :widths: 28 72

   * - item
     - extent
   * - bounding box
     - 324.432 by 285.174, 92,519.6 um2; core from y 0.027 to 285.147
   * - partition column
     - x 231.552 to 321.408: ``u_module0`` y 0.027 to 69.147, ``u_module1`` 69.147 to 138.267, clock channel 138.267 to 146.907, ``u_module2`` 146.907 to 216.027, ``u_module3`` 216.027 to 285.147
   * - east strip
     - x 321.408 to 324.432 (3.024), full height, the PHY port buffers of the top
   * - arm
     - x 0 to 231.552, y 0 to 170.667
   * - south strip
     - y 0.027 to 5.967 across the arm (22 rows), the register port, the register block and the scan ports
   * - SRAM row
     - y 5.967 to 90.207 across the arm (section 11.4)
   * - datapath
     - y 90.207 to 170.667 across the arm, and x 216.704 to 231.552 beside the SRAM row
   * - channel beside the notch
     - x 219.888 to 231.552 (11.664), y 170.667 to the north edge
   * - notch
     - x 0 to 219.888, y 170.667 to 285.174, 114.507 tall, 25,178.7 um2, outside the block

The notch's foot lies on the row boundary 632 rows above the core's edge, the one that keeps the area on the core outside the partitions and the notch nearest the south layout's. At y = 170.667 um that area is 42,486 um2 against the south layout's 42,490 um2. One row lower it would be 42,427 um2, and one row higher 42,545 um2. It is divided as listed below.

.. list-table:: Free area on the core
   :header-rows: 1
   :widths: 34 40 26

   * - part
     - size (um)
     - area (um2)
   * - south strip
     - 231.552 by 5.94
     - 1,375.4
   * - SRAMs
     - 8 x 16.72 by 84
     - 11,235.8
   * - SRAM channels
     - 8 x 10.26 by 84.24
     - 6,914.4
   * - rest of the SRAM row
     - 0.864 west of it, 14.848 east of it, 0.24 above each SRAM
     - 1,355.7
   * - datapath above the SRAM row
     - 231.552 by 80.46
     - 18,630.7
   * - channel beside the notch
     - 11.664 by 114.48
     - 1,335.3
   * - clock channel
     - 89.856 by 8.64
     - 776.4
   * - east strip
     - 3.024 by 285.12
     - 862.2
   * - total
     - 
     - 42,485.9

The top's 10,807 um2 of cells (release 2.0's frozen figure) and the SRAMs' 11,236 um2 stand at 22,043 / 42,486 = 51.9% of it, as in the south layout.

11.4 SRAMs and datapath
-----------------------

The arm is laid out by the flow of the data. Transmit half-flits enter on the protocol pins along the arm's north edge. Each DATA flit is numbered and written into the SRAMs, and every flit then passes the scheduler and gains its acknowledgement fields and CRC on its way to the partitions (sections 1.3 and 4.3). The SRAMs are read only on replay, towards the partitions. Received slices come from the partitions and leave on ``fdi_rx`` at the north edge. The datapath therefore lies between the protocol pins and the SRAMs, across the whole arm, and the SRAMs stand in one row south of it, off the through paths.

A turned SRAM's pins lie along an edge that M4 runs along, and the router reaches none of them (section 7.2). Every SRAM therefore stands upright and mirrored (MY), with its M4 pins on its east edge, as in the south layout. The eight SRAMs stand in one row from x = 0.864 um at a pitch of 26.98 um, each 16.72 um wide with a channel of 10.26 um east of it, so the row ends at x = 216.704 um. They stand from y = 5.967 um in slots of 84.24 um (312 rows), each moved by at most half an M4 pitch (0.024 um) so that every pin lies on an M4 track. Each SRAM has a channel of its own, where the south layout shares one between two SRAMs. The channel holds the SRAM's drivers and hold buffers and opens north onto the datapath, so no SRAM net crosses another SRAM.

The datapath also fills the 14.848 um between the last channel and the partitions. The pins of ``u_module0`` and of the south half of ``u_module1`` face the SRAM row, and their nets reach the datapath along that strip and over the SRAMs on M5 to M7, since the SRAMs obstruct M1 to M4 only.

11.5 Pins
---------

The pins of the top face the edges of the L as listed below. The order along each edge is the south layout's, turned with the block, so the lanes rise from south to north.

.. list-table:: Pin sides and order of the east layout
   :header-rows: 1
   :widths: 16 12 72

   * - edge
     - layers
     - pins, in order
   * - east
     - M4, M6
     - the PHY pins of module M beside ``u_moduleM``, each at the y of its partition pin and on the same layer, lanes rising from south to north, each lane's four ``phyM_rx_data`` bits followed by its four ``phyM_tx_data`` bits, with ``phyM_rx_valid`` and ``phyM_tx_valid`` between lanes 16 and 17. ``clk_link`` on M4 at y = 142.599 um, the track nearest the middle of the clock channel.
   * - notch, arm's north edge
     - M3, M5
     - ``fdi_tx_data[k]`` and ``fdi_rx_data[k]`` alternating, bit 0 at the east end and bit 1023 at the west end, with ``fdi_tx_valid``, ``fdi_tx_ready``, ``fdi_rx_valid``, ``fdi_rx_ready`` and ``fdi_phase`` between bits 511 and 512
   * - south, arm only
     - M3, M5
     - from east to west: the scan chains of ``u_module3``, ``u_module2``, ``u_module1`` and ``u_module0``, each ``scan_in`` beside its ``scan_out``; ``scan_clk``, ``scan_mode``, ``scan_en``, ``rst_n``, ``rst_link_n``, ``rst_mgmt_n``; the top's chains 32 to 39; then ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata`` and ``reg_phase``
   * - over the block
     - M7
     - the supply straps ``VDD`` and ``VSS``

The 2,053 protocol pins stand 0.25 um inside the arm, from x = 0.5 to 219.388 um, about 9.4 a micrometre against 8.7 on the south layout's arm edge. They are reached from the notch on their own layer. The partitions' chains sit at the east end of the south edge, nearest the partitions, because they only pass through the top and run furthest, and the register port, which has the longest budget, sits at the west end. On the arm's edges a pin whose slot falls within 0.1 um of an M5 strap pair goes on M3.

11.6 Routing channels
---------------------

The channel beside the notch is 11.664 um wide (27 steps of the grid), against the 11.88 um of the south layout's channel under the notch. Its rows start at the notch's east side, and the row below the foot starts there too, so that no rail runs along the foot (section 9.3). A soft blockage keeps global placement out of it and still takes repair buffers and taps, as in the south layout.

The channel carries south into the arm the nets of every partition pin above the foot. These are the 617 top-facing pins of ``u_module3``, about 250 of ``u_module2`` and the four clock pins of the two, about 870 nets in all. It has about 690 vertical tracks after the straps (324 on M3, 229 on M5 and 136 on M7), of which about 500 can be used, as many as the south layout's channel was planned to take (section 6.2). The other nets, about 370, cross ``u_module3`` and ``u_module2`` on the top's M7 between its straps and turn into the arm over ``u_module2`` below the foot or in the clock channel. M7 runs north and south, so a net from a pin on a partition's west edge reaches the M7 tracks over the partition only along M6. Each partition therefore keeps a west band, from its core's edge to 40 um over its whole height, free of its own M6 signal wiring, and its abstract leaves those M6 tracks open between the straps (87% of the band). The band runs the full height, so that nets which come south on M7 can also turn west into the arm along the M6 tracks of ``u_module1``'s north part, where no pin lies. It starts at the core's edge, so that the partition still reaches its own M6 pins in the margin. Without it, the first global route of the top overflowed by 4,414 tracks, most of them at the channel's foot (*Kinglet-D2D run record: east layout trials*). The band covers 2,727 um2 of the partition, against the 2,609 um2 of the south layout's band.

The clock channel is 8.64 um tall and 89.856 um long. It holds the entry of ``clk_link`` and takes nets that come south on M7 over ``u_module2`` west into the arm on M4 and M6.

The notch has two edges inside the bounding box, its foot and its east side, and both are treated as the south layout treats its foot (section 9.3). Nothing of the top is drawn in the notch, the wiring obstructions on every routing layer start at both edges, and the straps and their vias are cut back 0.1 um short of them. No M7 strap crosses the east side. The nearest strap west of it, at x = 219.228 to 219.772 um, ends at the foot, and the nearest east of it, at x = 220.316 to 220.86 um, runs the full height.

11.7 Power grid and clock tree
------------------------------

The power grid is that of the south layout. The top has M1 and M2 rails, M5 and M6 straps at a pitch of 5.4 um in the arm and the channels, M5 straps at 2.7 um across each SRAM's M4 supply pins joined to the M6 straps, and M7 straps at 5.4 um over the whole block, which are its supply pins. The rows of the east strip join no other strap, since partitions and die edge cut them off, so the first M5 and M7 straps are centred 4.2 and 3.5 um from the west edge instead of 0.3 and 2.0 um. One VDD and VSS pair of each then lies over the strip (M5 at x = 322.74 to 323.052 um, M7 at 321.828 to 323.46 um), joined by the strip's pieces of the M6 straps. At 3.0 um an M7 strap straddled the notch's east side, and the notch cut left a sliver of it 72 nm wide. The M6 straps stop 0.3 um short of the partitions, since their ends in the east strip broke the M6 spacing to the PHY wires beside the partitions' pins 25 times in the first detailed route. The partitions are joined from the top's M7 straps to their own M6 straps, which run along their rows, so every M7 strap crosses them as in the south layout. The 3% static drop is shared as in section 6.3.

Release 3.0.1 changes the grid in two kinds of place, where the release 3.0 run read more than the top's 2.0% of static drop (*Kinglet-D2D run record: east layout trials*, trials east-fix-1 to east-fix-3):

- **The arm's last row below the notch's foot.** The grid's via stacks stop short of the notch's obstructions, so the VDD rail at y = 170.397 um, between the two rows below the foot, joined no strap west of the channel beside the notch. The cells of the row below it were fed along that rail from the channel and read 24.2%. That row is now trimmed to the channel as the row above it was, and the arm's top row is 169.857 to 170.127 um, between rails that both join the straps.
- **The east strip and the channel beside the notch.** Each meets the rest of the grid along its own straps only: the east strip, whose rows the partitions cut off from the arm, in the clock channel alone, and the channel beside the notch at the notch's foot alone, with no VSS bump over it. They read 3.40% VDD and 3.27% VSS, and 4.78% VSS, highest at the ends farthest from those feeds. M7 can't join them sideways to the partitions' grid: no M7 shape may be wider than 0.64 um (M7.W.2), and a first trial that widened the VSS straps over the seams of the column to 2.1 and 2.7 um broke that rule (east-fix-1). M6 over the partitions is theirs, except in the insets along their north and south edges, where a partition has no M6 at all: its M6 lies between 0.832 and 68.512 um of its height, the ends being PHY pins. So six M6 supply straps of 0.288 um cross the partition column there, from x = 220.0 um, 0.1 um east of the notch's side, to 324.35 um:

  .. list-table:: Supply straps across the partition column
     :header-rows: 1

     * - where
       - free heights (um)
       - straps (um)
     * - die's south edge, below ``u_module0``
       - up to 0.82
       - VSS 0.396 to 0.684, the grid's first VSS strap carried across the column
     * - between ``u_module0`` and ``u_module1``
       - 68.58 to 69.94
       - VSS 68.75 to 69.038, VDD 69.134 to 69.422
     * - between ``u_module2`` and ``u_module3``
       - 215.50 to 216.82
       - VSS 215.6 to 215.888, VDD 215.984 to 216.272
     * - die's north edge, above ``u_module3``
       - from 284.58
       - VSS 284.7 to 284.988

  Each clears the partitions' M6 by at least 40 nm and the grid's own M6 straps by 96 nm, and is joined by V6 arrays of 0.544 by 0.288 um to every M7 strap of its net that crosses it, which the bumps above the partitions feed, and by V5 arrays to the M5 straps of its net in the channel and the east strip. The east strip and the channel are then fed every 70 um or less of their length instead of from one place.

The top's copy of the partition's abstract also closes M2, M3 and M5 in a band 0.1 um deep along the partition's west and east edges, which carry pins on M4 and M6 only. The abstract has no cut layers, and in the release 3.0 run the top's router put V5 cuts on an M5 track 36 nm inside the east edge, 24 nm from the partition's own V5 cuts on the next track (38 markers of V5.S.1-2-3), and an M3 wire inside the west edge within the M3 corner spacing of the partition's own (2 markers of M3.S.6). The top now reaches those pins on their own layers and changes layer outside the partition.

``clk_link`` enters on the east edge in the clock channel, runs 92.88 um west along it and branches north and south along the partitions' west edges to their clock pins and into the arm. From the channel's west end the clock pins of ``u_module0`` and ``u_module3`` lie about 108 um away and those of ``u_module1`` and ``u_module2`` about 39 um. In the south layout the clock rose about 98 um in its channel and branched 101 and 36 um. The divided clocks, the trees and their matching are built as in release 2.0.

11.8 Control paths
------------------

The ``ctl_`` paths between the top and its farthest partition were the top's longest nets in the south layout. In the trial of its outline at the goals, the clock control paths into ``u_module3`` read +63 ps, driven from the arm's southwest (*Kinglet-D2D run record: outline at the goals*, section 3). In the east layout the partitions' ``ctl_`` pins lie at about y = 41, 110, 188 and 257 um, 216 um apart at the ends against 202 um along the south layout's row. Those of ``u_module2`` and ``u_module3`` face the channel beside the notch, 17 and 86 um north of the arm.

The paths keep their budgets (*Kinglet-D2D timing budgets*, section 3.2). The top has 200 ps for ``ctl_clk_en``, ``ctl_div_sync`` and ``ctl_phase``, 362 ps for ``ctl_dsk_arm`` and ``ctl_dsk_go``, and 462 ps for ``ctl_dsk_seen``, ``ctl_dsk_err`` and the two resets. The plan placed the top's flops on these paths by partition, beside each partition's pins. In the trials that did so, the flops' own input paths, which have a ``clk_link`` period or less and start at the clock and reset logic in the arm, missed by up to 85 ps, and the inverter behind a moved flop, which also feeds the deskew logic, stayed in the arm and sent the path back and forth (*Kinglet-D2D run record: east layout trials*). The crossings that missed when left to the placer were instead the ``half_tx`` inputs of ``u_module3``, whose flops stood about 100 um south of its pins and whose input paths have a whole ``clk_flit`` period. So the flops that drive the partitions' ``half_tx`` inputs, with the buffers and inverters between them and the pins, are placed beside their partition's pins after global placement, and the ``ctl_`` flops are left to the timing-driven placer. The ``ctl_`` class is listed from sign-off and flat timing in the release run record.

11.9 Spare cells
----------------

The spares are built as in release 2.0 (section 9.2), with two changes. The partition's spare flops become scan flops in its chains, and the top's spare flops are shared out by clock.

The partition's spares become a stage of its flow, after detailed placement and before the clock tree, as at the top. Its 16 groups are each the release 2.0 partition group with SDFHx1 scan flops in place of the two plain flops, 12 cells of 1.429 um2. One group is placed at the centre of each of 16 equal shares of the partition's logic cells, with every working cell locked. A spare flop takes the clock net and the scan enable of a working flop in a chain that still takes spares, and goes into that chain just ahead of it. The spare flops are shared out by clock as at the top (below): of the partition's 5,354 chained flops, 614 are clocked by ``mod_half`` and 4,740 by ``clk_link``, so 4 of the 32 spare flops take the ``mod_half`` tree and 28 the ``clk_link`` tree, where the nearest flop alone gave all 32 to ``clk_link``. The 32 spare flops give each of the eight chains four, so the chains stay balanced. A partition change that needs a new register can then be made by metal alone, which the plain flops of release 2.0, outside the chains and with their clock tied, did not allow.

The top keeps release 2.0's 120 groups of 14 cells, spread by equal shares of the registers of ``u_regs``, ``u_tx``, ``u_link``, ``u_rx`` and ``u_status``, and 30 spare flops in each chain. Its spare flops are shared out by clock rather than each taking its nearest flop's clock, which gave ``clk_mgmt`` 2 of 240 in release 2.0. Each clock net of the chained flops gets a share of the 240 in proportion to its flops, at least one, and its spare flops go to the free group places nearest its flops. The clock with the most flops takes the rest. ``clk_mgmt`` thus gets spare flops in proportion to the top's ``clk_mgmt`` registers. In the first placement 138 of the 13,087 chained flops are clocked by ``clk_mgmt`` and 116 by ``clk_link``, so 3 of the 240 spare flops are clocked by the ``clk_mgmt`` tree, 2 by the ``clk_link`` tree and 235 by the ``clk_flit`` tree (release 2.0: 2, 10 and 228). The groups of both levels are listed below.

.. list-table:: Spare groups of the east layout
   :header-rows: 1
   :widths: 16 10 22 14 38

   * - level
     - groups
     - cells, area
     - flops
     - placed over
   * - ``d2d_module``
     - 16
     - 192, 22.86 um2
     - 32, 4 a chain
     - the partition's logic cells, in equal shares
   * - ``d2d_adapter``
     - 120
     - 1,680, 195.96 um2
     - 240, 30 a chain
     - the registers of ``u_regs``, ``u_tx``, ``u_link``, ``u_rx`` and ``u_status``, in equal shares

A partition group lacks the top's buffer and hold delay cell. The functions below can be built from the cells of one group at each level.

.. list-table:: What one spare group of the east layout can build
   :header-rows: 1
   :widths: 26 46 14 14

   * - function
     - cells
     - partition
     - top
   * - scanned register with QN
     - SDFHx1 with its D moved
     - two
     - two
   * - scanned register with Q
     - SDFHx1 and an INVx1
     - two
     - two
   * - register with enable
     - SDFHx1, AO22x1 and two INVx1
     - one
     - one
   * - register with synchronous reset
     - SDFHx1 and a NOR2x1 on D (the reset and the inverted data)
     - two
     - two
   * - NAND2, NOR2
     - as placed
     - two each
     - two each
   * - AND2, OR2
     - NAND2x1 or NOR2x1 with an INVx1, or AO22x1 with one pair held low for AND2
     - yes
     - yes
   * - 2:1 multiplexer
     - AO22x1 with an INVx1 on the select
     - one
     - one
   * - XOR2
     - two NOR2x1 and AO22x1
     - one
     - one
   * - inverter
     - INVx1, or a NAND2 or NOR2 with one input moved
     - yes
     - yes
   * - buffer for a long rewired net
     - BUFx4 at the top, two INVx1 in the partition
     - one
     - one
   * - hold delay on a rewired net
     - HB4xp67, about 35 ps at the fast corner
     - none
     - one

A spare flop at either level is clocked by the tree of its chain neighbour, so a register of another clock needs a spare in a group of that clock's logic. The partition's trees are those of ``clk_link`` and ``mod_half``.

11.10 South and east layouts compared
-------------------------------------

The two layouts differ as listed below. Everything else is the same design.

.. list-table:: South and east layouts
   :header-rows: 1
   :widths: 22 39 39

   * - figure
     - south layout
     - east layout
   * - bounding box
     - 266.976 by 346.734 um, 92,569.7 um2
     - 324.432 by 285.174 um, 92,519.6 um2
   * - core rows
     - 1,284
     - 1,056
   * - partition die
     - 65.232 by 95.04 um, 6,199.6 um2
     - 89.856 by 69.12 um, 6,210.8 um2
   * - partition core, sites by rows
     - 1,188 by 348
     - 1,644 by 252
   * - partitions
     - row along the south edge, west to east
     - column along the east edge, south to north
   * - clock channel
     - 6.048 um wide, between ``u_module1`` and ``u_module2``
     - 8.64 um tall, between ``u_module1`` and ``u_module2``
   * - strip for the PHY port buffers
     - south, 2.97 um
     - east, 3.024 um
   * - arm
     - west, x 0 to 160.272 um, above the partitions
     - south, y 0 to 170.667 um, west of the partitions
   * - notch channel
     - under the notch, 11.88 um
     - beside the notch, 11.664 um
   * - notch
     - northeast, 106.704 by 236.817 um, 25,269.3 um2
     - northwest, 219.888 by 114.507 um, 25,178.7 um2
   * - free area on the core
     - 42,490 um2
     - 42,486 um2
   * - utilization, top with SRAMs
     - 51.9%
     - 51.9%
   * - utilization, partition
     - 58.1%
     - 58.0%
   * - SRAMs
     - two rows of four on the arm's west side, two a channel
     - one row of eight along the arm's south side, one a channel
   * - partition's M6 band
     - north, 40 um deep
     - west, 40 um deep, full height
   * - PHY pins and ``clk_link``
     - south edge, M3 and M5
     - east edge, M4 and M6
   * - protocol pins
     - arm's east edge, M4 and M6
     - arm's north edge, M3 and M5
   * - register port, resets, scan
     - west edge, M4 and M6
     - south edge of the arm, M3 and M5


12 Release 3.1
==============

Release 3.1 mends five faults of the top's RTL that are seen at the ports, and lays out both layouts anew from the mended RTL. The release 2.0 RTL and the locked testbench stay as they are. The mends are the patch ``eco/release31/rtl.patch``, applied after the release 2.1 patches to a copy of the sources (``make eco21-source``), and their cases the patches ``eco/release31/tb_*.patch``. One synthesis of that copy (``make eco21-synth``) gives the top's netlist, which the south top (``make build-adapter``) and the east top (``make LAYOUT=east build-adapter``) lay out with the flow settings of releases 2.0 and 3.0. The partitions are unchanged: the south layout keeps the partition of release 1.1 with the spares of release 1.2, and the east layout the east partition of release 3.0, each rebuilt by ``make``.

.. list-table:: Mends of release 3.1
   :header-rows: 1
   :widths: 22 38 40

   * - unit
     - rule (interface specification)
     - change
   * - ``u_deskew``
     - no deskew error at a skew up to ``DESKEW_DEPTH`` minus 2, whatever the phase of the arm (section 6.2)
     - the first overflow before the first common read since the arm rose drops every arm for 4 link cycles and hunts again, once per arm (``REHUNT_CYCLES``)
   * - ``u_rx/u_check``, ``u_tx``
     - ``ack`` = 0 until the receiver has accepted a flit after its link reset or the clear (sections 4.4 and 6.4)
     - ``ack_valid_out`` is cleared with ``ack_seq_out`` and set by the first acceptance, and the header's ``ack`` bit takes it in place of a constant 1
   * - ``u_clocks``
     - one ``reg_ack`` for each request around ``rst_n`` (sections 1, 8.2 and 9.1)
     - after an acknowledgement at the last ``clk_mgmt`` edge before the internal reset, ``reg_phase`` changes once more at the first edge of the reset
   * - ``u_rx/u_check``, ``u_tx/u_sched``
     - an outstanding nak does not outlive ACTIVE, and no TRAIN flit carries a nak (section 7.2)
     - ``nak_pending`` is cleared while the link is not ACTIVE, and a waiting nak is dropped there and stamped only into IDLE, DATA and replayed flits
   * - ``u_tx/u_retry``
     - a replay starts with the oldest unacknowledged flit (section 7.1)
     - no replay read is claimed in the cycle of a replay start, which moves the pointer to the oldest flit


13 Release 3.2
==============

Release 3.2 mends the narrow-mode case of the deskew fault of release 3.1 and the unknown ``reg_phase`` after power-up, and lays out both tops anew. The mends are the patch ``eco/release32/rtl.patch``, applied after those of release 3.1, and their checks the testbench patches ``eco/release32/tb_narrow.patch`` and ``tb_narrow_gaps.patch`` and the four-state reset simulation. The partitions are unchanged. Two settings of the layouts change with it. The east top takes the soft blockages of its channels off after global placement, so that the flops that drive the partitions' ``half_tx`` inputs, moved beside their pins, stay in the channel beside the notch, in three columns at least 8.64 um above their partition's south edge. The south top builds its clock trees of LVT buffers, which keeps its ``clk_flit`` tree, to which the other trees and the partitions' clock pins are matched, at about 400 ps at SS.

.. list-table:: Mends of release 3.2
   :header-rows: 1
   :widths: 22 38 40

   * - unit
     - rule (interface specification)
     - change
   * - ``u_rx/u_capture``, ``u_deskew``
     - in narrow mode too, every module locks on the same marker whatever the phase of the arm (section 6.2)
     - a lower pair of marker words without its upper pair in ALIGN, before a marker is taken, starts the second hunt, and the pair pointer is held on the lower pair while it runs
   * - ``u_clocks``
     - ``reg_phase`` is known from the first ``clk_mgmt`` edge after power-up (sections 1 and 8.2)
     - ``reg_ack`` counts in the first edge of a reset only once the register block has left a reset since the dividers last stopped (``mgmt_live``, a ``clk_link`` register)
