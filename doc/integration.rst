==================================
Kinglet-D2D integration notes
==================================

The die-to-die adapter is handed to chiplet integration as one hard block, ``d2d_adapter``, that contains four copies of the hardened partition ``d2d_module``. These notes list the views that are handed over, what the chip must provide at the block's boundary and how software brings the link up. The ports and registers are specified in the *Kinglet-D2D interface specification*.

1 Hand-off views
================

``make handoff`` builds the views of both levels from a clean checkout into ``build/handoff/``. They are listed below.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 25 40 35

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
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, as signed off
   * - pin order
     - ``LEVEL_pins.csv``
     - pin name, side, layer and position, read from the routed layout

The timing views of a partition are written from constraints without ``set_driving_cell``, because the driving cell of the clock port would otherwise be counted into every arc. The partition's views carry both ``clk_link`` and ``scan_clk``, so the top's shift mode sees the scan ports.

2 Boundary
==========

2.1 Placement
-------------

The block is L-shaped. Its bounding box and the notch, which the mesh stop occupies, are given by the layout and recorded in the run records. The four PHY modules abut the south edge, each under its own partition, with the PHY pins of module M in lane order under ``u_moduleM``. The protocol pins face the notch on the east edge of the west arm, and the register port, resets and scan ports lie on the arm's west edge. ``clk_link`` enters at the middle of the south edge, between modules 1 and 2.

2.2 Supplies
------------

The block's supply pins are its M7 straps, ``VDD`` and ``VSS``. The chip grid must reach them over the whole block. The static drop is shared as 2.0% of the supply at the top and 1.0% in each partition, so the chip's own grid must keep its drop at the block's M7 pins to what is left of the chip's budget.

2.3 Clock and resets
--------------------

``clk_link`` comes from the chip PLL at 1.125 GHz. It is the only functional clock; the block makes ``clk_flit`` and ``clk_mgmt`` itself and shows their phase on ``fdi_phase`` and ``reg_phase``. The protocol and register sides of the chip must be clocked from the same PLL output and time their ports against these phases. The three reset inputs are asynchronous and must each be held for at least 4 ``clk_link`` cycles.

2.4 Timing at the ports
-----------------------

The budgets below are those of the specification, counted from the mean clock arrival at the block's port registers. The chip must meet the other side of each.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 25 20 55

   * - ports
     - clock
     - time inside the block, input and output
   * - ``phyM_*``
     - ``clk_link``
     - 355 ps
   * - ``fdi_*``
     - ``clk_flit``
     - 800 ps
   * - ``reg_*``
     - ``clk_mgmt``
     - 1,960 ps
   * - every port in shift
     - ``scan_clk``
     - 50% of 10 ns

``fdi_rx_ready`` drives the load enable of the receive output register directly and must arrive within its budget; it is not registered at the boundary, because valid/ready requires it to act in the cycle it is seen.

2.5 Scan
--------

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``. Bits 8M to 8M+7 are the eight chains of module M, and bits 32 to 39 are the top's own chains. The chains shift on ``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1. ASAP7's scan flops have only an inverted output, so a chain of odd length delivers its pattern inverted. The chain lengths are given by the stitching report of each level.

3 Link bring-up
===============

Both dies run the same sequence under their own software, and the link comes up once both have done so. After ``rst_n``, software programs each module's ``RX_REPAIR`` and ``TX_REPAIR`` from the lane test of the package, then writes ``LINK_CTRL.enable`` = 1. The link then trains, aligns and becomes ACTIVE, shown in ``LINK_STATUS.state``. A lane test at power-up is made with ``LINK_CTRL.hold_train`` = 1 and ``PATTERN_CTRL.check_en`` = 1: the partner's lane patterns run until ``hold_train`` is cleared, and the ``LANE_ERRORS`` counters show the failed lanes. A width change needs ``LINK_CTRL.narrow`` written with the same value on both dies.
