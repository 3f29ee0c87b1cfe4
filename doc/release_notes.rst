=================================
Kinglet-D2D release notes, 1.0
=================================

Release 1.0 of the die-to-die adapter ``d2d_adapter`` contains the RTL of both levels, the testbenches, the constraints of modes ``func`` and ``shift``, the layout flow with its scripts, and the routed layouts of the partition ``d2d_module`` and of the top with four copies of it, built from a clean checkout by ``make signoff``. The hand-off views (GDS, abstracts, Liberty at three corners, routed netlists, parasitics per corner, resolved constraints per mode and corner, pin order) are made by ``make handoff`` and read back by ``make handoff-readback``. The integration notes (*Kinglet-D2D integration notes*) describe how the block is placed on a chiplet.

1 Contents
==========

The release differs from the first signed-off layouts as listed below.

.. list-table:: Changes since the first signed-off layouts
   :header-rows: 1
   :widths: 30 70

   * - area
     - change
   * - outline
     - The partition is 65.232 by 95.04 um (6,200 um2, the specification's goal at most 6,216 um2), and the top's bounding box is 266.976 by 346.68 um (92,555 um2, the goal at most 92,570 um2).
   * - RTL
     - A deskew error in ACTIVE retrains the link at once, and an overflowing write leaves the deskew count at ``DESKEW_DEPTH``. Each change has the failing testbench run ``test=skew,deskew_overflow`` as its reason.
   * - interface specification
     - Exact register access times, the deskew overflow in ACTIVE, the ``cfg_ack`` cycle of the partition, no ``ctl_dsk_seen`` after an overflow, when ``ctl_div_sync`` may move ``mod_half``, and the partition's clocking in scan mode.
   * - constraints
     - Setup from ``scan_in`` and to ``scan_out`` is cut in mode ``func``, where ``scan_en`` is 0, and their hold stays timed.
   * - layout flow
     - The partitions' ``scan_clk`` is trimmed on the extracted routes, the hold repair in mode ``shift`` keeps its buffers off functional paths, a setup repair at the slow corner aims at 25 ps, the partition's abstract copy is cleared 0.1 um past the PHY pins, and the top's abstract is opened over the notch.
   * - verification
     - A testbench of the partition alone, formal proofs of the two equivalent mutants, and reset tests at every ``clk_mgmt`` phase and length.

2 Figures
=========

The figures of the release run (*Kinglet-D2D run record: release 1.0*) are given below. Both levels end in SIGNOFF PASS of the sign-off command.

.. table:: Release figures

   ===================================  =========================  =========================
   figure                               ``d2d_module``             ``d2d_adapter``
   ===================================  =========================  =========================
   die area, goal                       6,199.6 um2, 6,216         92,555.2 um2, 92,570
   setup at SS, func                    +92.0 ps                   +57.9 ps
   hold at FF                           +10.7 ps                   +6.0 ps
   static drop, limit                   0.40%, 1.0%                1.58%, 2.0%
   power at TT                          11.9 mW                    113.2 mW
   mutants caught, all and control      29 of 30, 20 of 20         29 of 30, 18 of 20
   lines and branches covered           91.8%, 96.0%               99.9%, 98.7%
   flat timing                          272 of 272 figures pass, crossing skew at most 94.8 ps
   ===================================  =========================  =========================

3 Known misses
==============

The items below are open in 1.0. Each stands in ``signoff/pending`` or in the run records with its figure.

- The routed utilization by the layout checks' count is 58.8% in the partition against 58% and 52.6% with the SRAMs at the top against 52%. The outline goals were derived from the frozen cells at exactly those shares, so both cannot hold once routing adds cells. The sign-off command reads 58.8% and 50.9%.
- Two control mutants of the partition's RTL survive the top's own mutants check (``done`` inverted in the register slice and ``error`` stuck at 0 into the deskew unit's ``load``). The partition's testbench catches both.
- The top's abstract is a rectangle, because the kit's technology file defines no overlap layer for an L-shaped outline. It is open over the notch and in front of the protocol pins on every layer.
- The top's GDS reaches up to 23 nm beyond the bounding box on the south and north edges (rails, straps and cell shapes), because its core is the whole die. The hand-off read-back fails on that one check of its 14 logs, so ``make signoff`` ends with a failure of ``make handoff-readback``.

4 Not checked
=============

The sign-off command and the project's own checks leave the following unproved or estimated.

- The SRAMs have a typical timing view only, so their paths at the slow and fast corners and their power are estimates, with 10% derates.
- A few compare points of the top's equivalence rest on 20,000 cycles of random simulation and not on a proof.
- ASAP7 has no LVS deck. The metal and vias of the GDS were traced to the cells' pins, and no device was extracted.
- The kit has no antenna rules, so no antenna check was run.
- The block was signed off in orientation R0 only. Its abstract has no symmetry statement, and no other orientation was timed or routed.
- The equivalence of the top's ``module_ready`` mutant rests on a reading of the RTL that ``module_ready`` feeds only each bridge's start, not on a tool.
- The partition testbench was not run on gate-level netlists outside the sign-off command's own gate simulation, and reset pulses shorter than the specified 4 link cycles were not tested.
- No silicon exists. Power and drop come from the sign-off command's static analysis with the activity of the testbench's workload.
