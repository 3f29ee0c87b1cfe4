=====================================
Kinglet-D2D timing budgets
=====================================

Both levels of the adapter are timed from one link clock of 888.9 ps and the clocks divided from it, so every crossing between functional clocks is synchronous and is timed in full. Each level has one set of constraints for mode ``func`` and one for mode ``shift``. A port budget is the delay outside the level, counted from the mean clock arrival at the level's own registers on that clock, so a budget does not move as the clock tree is built. Flat timing counts the top's budgets from the same registers, the top's own, and not from the partitions' registers. The figures below are at the slow corner, in picoseconds. Clocks and their sources are described in the *Kinglet-D2D design specification*, section 2.

1 Clocks and modes
==================

1.1 Clocks
----------

The clocks are defined as listed below. A divided clock is defined on the output of the clock multiplexer behind its divider flop, where its tree starts, and not on the flop itself, which the clock tree builder cannot take as a clock root.

.. table:: Clock definitions

   ============  ==========  =================================  ==========================  ========  =============
   clock         level       defined on                         waveform                    period    setup / hold
   ============  ==========  =================================  ==========================  ========  =============
   ``clk_link``  both        port ``clk_link``                  rises at 0                  888.89    27 / 8
   ``mod_half``  partition   ``u_half_mux/u_mux/Y``             ``clk_link`` divided by 2   1,777.78  53 / 8
   ``clk_flit``  top         ``u_clocks/u_flit_mux/u_mux/Y``    ``clk_link`` edges 1 3 5    1,777.78  53 / 8
   ``clk_mgmt``  top         ``u_clocks/u_mgmt_mux/u_mux/Y``    ``clk_link`` edges 1 5 9    3,555.56  107 / 8
   ``scan_clk``  both        port ``scan_clk``                  rises at 0, shift only      10,000    300 / 8
   ============  ==========  =================================  ==========================  ========  =============

The edges follow from the top's two divider flops. From reset both are 0. ``flit_q`` toggles on every link edge, and ``mgmt_q`` toggles on each link edge at which ``flit_q`` rises. Both therefore rise on the first rising link edge, ``flit_q`` falls on the second and ``mgmt_q`` on the third, which are link clock edges 3 and 5 in the numbering of the generated-clock command (rising edges odd). Every divided clock is taken from the ``clk_link`` port as its source, so its latency includes the clock gate, the multiplexer and the divider flop.

Cell and net delays are derated by 5% early and late. The retry SRAMs (``fakeram_256x128``) have a typical view only and are derated by 10%.

1.2 Modes
---------

The two modes set the test inputs by case analysis as shown below.

.. table:: Modes

   =========  ==============  ============  ================================  ===================================
   mode       ``scan_mode``   ``scan_en``   clocks                            held
   =========  ==============  ============  ================================  ===================================
   ``func``   0               0             ``clk_link`` and divided clocks   ``scan_clk`` at 0
   ``shift``  1               1             ``scan_clk``                      ``clk_link`` at 0
   =========  ==============  ============  ================================  ===================================

2 Top-level budgets
===================

2.1 Ports
---------

The top's port budgets are the specification's. The time left inside the top is the period less the budget and the setup uncertainty, as listed below. For the PHY ports that time is shared with the partitions, which hold the PHY registers (section 3.3).

.. table:: Top-level port budgets

   ==========================================  ============  ===========  ========  ===========
   ports                                       clock         outside      minimum   inside
   ==========================================  ============  ===========  ========  ===========
   ``phy0_`` to ``phy3_``                      ``clk_link``  355          0         507
   ``fdi_``                                    ``clk_flit``  800          0         925
   ``reg_``                                    ``clk_mgmt``  1,960        0         1,489
   ``scan_in``, ``scan_out`` (``func``)        ``clk_link``  444 (views)  0         no setup check
   every port but clocks (``shift``)           ``scan_clk``  5,000        0         4,700
   ==========================================  ============  ===========  ========  ===========

The scan ports carry no traffic in mode ``func``, where ``scan_en`` is 0. Setup from ``scan_in`` and to ``scan_out`` is not checked there (section 4), and their hold is checked from a minimum delay of 0, which is also where the layout flow repairs the hold of the shift paths. The timing views, which serve both modes, keep the maximum delay of 444 ps.

2.2 Crossings inside the top
----------------------------

The crossings between the top's own clocks get one period of the faster clock, less the setup uncertainty of the capturing clock, as listed below for the worse direction.

.. table:: Top-level crossings

   ========================================  ==============  =============================================
   crossing                                  time allowed    paths
   ========================================  ==============  =============================================
   ``clk_link`` to and from ``clk_flit``     836             deskew control, reset stages, clock control
   ``clk_flit`` to and from ``clk_mgmt``     1,671           register block and status counters
   ``clk_flit`` to the partitions            1,225           ``half_`` and ``cfg_`` registers to the pins
   ``clk_link`` to the partitions            200 to 462      ``ctl_`` and reset stages to and from the pins
   ========================================  ==============  =============================================

The retry SRAMs are on ``clk_flit``. With the derate, read data leaves an SRAM about 264 ps after its clock (240 ps in the typical view), which leaves about 1,430 ps for the read path to its register. A write must arrive 55 ps before the clock edge. These SRAM figures rest on the typical-only view and are estimates.

2.3 Asynchronous resets
-----------------------

``rst_n``, ``rst_link_n`` and ``rst_mgmt_n`` are asynchronous. Each is sampled by a two-stage synchronizer on ``clk_link`` in ``u_clocks``, and its wire to the first stage is bounded to 888 ps, without clock latency. The first stage has no hold requirement against these inputs. In mode ``shift`` the tester holds the resets still, and they are timed like every other port.

3 Partition budgets
===================

The partition's ports on ``half_``, ``cfg_``, ``ctl_`` and ``rst_`` face top-level registers only, so their budgets are a division of each crossing between the two levels. Each crossing first loses the capture clock's setup uncertainty and the 100 ps of clock skew that the specification allows between partition and top. The top's share and the skew make up the partition's input and output delay. Minimum delays are 0 at every port. Hold across the boundary is closed at the top against the partition's timing views, and checked in flat timing.

3.1 Half-rate crossing
----------------------

The ``half_`` and ``cfg_`` ports cross between ``clk_flit`` at the top and ``mod_half`` in the partition, with a register at both ends, in one flit-clock period. The period is divided as listed below.

.. table:: Half-rate crossing

   ==================================================  ========
   item                                                ps
   ==================================================  ========
   flit-clock period                                   1,777.8
   setup uncertainty                                   53
   skew between partition and top                      100
   top: clock-to-output and the route to the pin       1,225
   partition: pin to register, or register to pin      400
   ==================================================  ========

About three quarters of the time goes to the top. Its boundary registers stand in the datapath on the east side of the west arm, and the routes from them reach up to about 150 um to the pins of ``u_module0`` over the SRAM column, and of ``u_module3`` under the notch. In the partition each ``half_`` and ``cfg_`` register is placed near its pin in the north band, so 400 ps is ample for a buffered route of about 40 um and the register's own delays. The partition's input and output delay is 1,225 + 100 = 1,325 ps.

3.2 Link-clock ports
--------------------

The ``ctl_`` ports and the two resets are on ``clk_link``. After the uncertainty of 27 ps and the skew of 100 ps, 762 ps remain, and they are divided as listed below.

.. table:: Link-clock ports

   =========================================================  =====  ===========  ===============
   ports                                                      top    partition    outside delay
   =========================================================  =====  ===========  ===============
   ``ctl_dsk_arm``, ``ctl_dsk_go`` (inputs)                   362    400          462
   ``ctl_dsk_seen``, ``ctl_dsk_err`` (outputs)                462    300          562
   ``rst_link_n``, ``rst_cfg_n``                              462    300          562
   ``ctl_clk_en``, ``ctl_div_sync``, ``ctl_phase``            200    562          300
   =========================================================  =====  ===========  ===============

The deskew outputs and the resets get the larger share at the top. ``u_deskew`` gathers ``ctl_dsk_seen`` from four partitions that span the 230 um row and counts the reports of each, and each reset stage feeds all four partitions. In the partition these ports meet one register near the pin. ``ctl_dsk_go`` and ``ctl_dsk_arm`` are the reverse case: the top drives them from one flop over the row, while in the partition ``ctl_dsk_go`` steers the deskew read pointer and counters in the cycle in which it arrives. The first synthesis of the partition gave about 330 ps of logic behind ``ctl_dsk_go``, so the partition keeps 400 ps for these two inputs.

The clock-control inputs end at the clock gate ``u_link_gate`` and the divider ``u_divider``, which are clocked ahead of the partition's tree. Their clock edge arrives one partition insertion delay earlier than the mean arrival from which the budget counts, so that insertion is spent out of the partition's 562 ps. At an insertion of about 300 ps (an estimate), about 260 ps remain for the route from the pin to the gate or the divider. The top therefore drives these three ports from flops placed beside each partition's pins, with 200 ps for the flop and one short route.

3.3 PHY ports
-------------

The PHY budget of 355 ps is the specification's at both levels, but at the top the PHY ports reach the partition pins through one buffer in the south strip, and the partition's PHY registers may be clocked up to 100 ps away from the top's mean arrival. The partition's constraints therefore apply 355 + 25 + 100 = 480 ps outside the partition, which leaves 382 ps for the path from the pin to the PHY register, or from the register to the pin.

3.4 Summary
-----------

The partition's budgets, as its constraints set them and its sign-off configuration holds them, are listed below. The PHY entry of the sign-off configuration stays the specification's 355 ps.

.. table:: Partition port budgets

   ==========================================================  ============  ===========  ========  ===========
   ports                                                       clock         outside      minimum   inside
   ==========================================================  ============  ===========  ========  ===========
   ``phy_rx_``, ``phy_tx_``                                    ``clk_link``  480          0         382
   ``half_``, ``cfg_``                                         ``mod_half``  1,325        0         400
   ``ctl_dsk_arm``, ``ctl_dsk_go``                             ``clk_link``  462          0         400
   ``ctl_dsk_seen``, ``ctl_dsk_err``                           ``clk_link``  562          0         300
   ``rst_link_n``, ``rst_cfg_n``                               ``clk_link``  562          0         300
   ``ctl_clk_en``, ``ctl_div_sync``, ``ctl_phase``             ``clk_link``  300          0         562
   ``scan_in``, ``scan_out`` (``func``)                        ``clk_link``  444 (views)  0         no setup check
   every port but clocks (``shift``)                           ``scan_clk``  5,000        0         4,700
   ==========================================================  ============  ===========  ========  ===========

4 Exceptions
============

The constraints contain no false path, multicycle path or clock group on a crossing between functional clocks, and the setup exceptions of the scan ports hold only in mode ``func``. Every exception is listed below with its reason.

.. table:: Timing exceptions

   =========  =========  ===============================================  =================================================================
   level      mode       exception                                        reason
   =========  =========  ===============================================  =================================================================
   both       both       divided clocks on multiplexer outputs            a clock on a divider flop's own output stops the tree builder
   both       ``func``   ``scan_mode`` and ``scan_en`` at 0               functional mode
   both       ``func``   ``scan_clk`` at 0                                the test controller runs ``scan_clk`` in shift mode only
   both       ``func``   no setup check from ``scan_in`` or to            ``scan_en`` at 0 selects the functional input of every scan flop, so
                         ``scan_out`` (left out of the timing views)      no register takes ``scan_in``, as the equivalence of the netlist with
                                                                          the RTL under ``scan_en`` at 0 proves, and the test controller reads
                                                                          ``scan_out`` in shift mode only
   both       ``shift``  ``scan_mode`` and ``scan_en`` at 1               shift mode
   both       ``shift``  ``clk_link`` at 0                                the multiplexers pass ``scan_clk``, so the link clock reaches no
                                                                          register
   partition  ``shift``  ``u_link_gate/u_icg/ENA`` at 1                   the clock gate ignores its enable while ``scan_mode`` is 1, and
                                                                          its check would be clocked by the held link clock
   top        ``func``   maximum delay of 888 ps, without clock latency,  the resets are asynchronous and each enters a two-stage
                         from ``rst_n``, ``rst_link_n``, ``rst_mgmt_n``   synchronizer
   top        ``func``   no hold check from the three resets              a synchronizer's first stage has no hold requirement against an
                                                                          asynchronous input
   =========  =========  ===============================================  =================================================================

The constraints name these instances and pins, and the RTL and the flow must keep their names: ``u_half_mux/u_mux/Y`` and ``u_link_gate/u_icg/ENA`` in the partition, and ``u_clocks/u_flit_mux/u_mux/Y`` and ``u_clocks/u_mgmt_mux/u_mux/Y`` at the top.
