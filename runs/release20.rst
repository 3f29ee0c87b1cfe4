======================================
Kinglet-D2D run record: release 2.0
======================================

Release 2.0 was made by one ``make signoff SIGNOFF_RECORD=--record`` in a
fresh clone of commit ``ca782d7``, with an empty build folder, at 8 threads.
The run ended with exit status 0 after 4,844 s (81 minutes). It rebuilt the
partition of release 1.1 and compared it with the release 1.1 run, placed
the partition's spares and signed it off, laid the top out from synthesis
and signed it off against the partition's views with spares, ran the
project's own checks and the cell area by origin, and made the hand-off with
its read-back. The layouts and figures equal those of the trial r20-t2
(*Kinglet-D2D run record: release 2.0 development*), which was built from
the same scripts.

1 Partition
===========

The rebuilt partition equalled the release 1.1 run in all 21 of its digest
lines, and its synthesized netlist was the same byte for byte::

    Partition rebuilt: 21 lines equal to the release 1.1 run
    Spares: 15 groups, 180 cells, 19.25 um2, at most 3.6 um from their targets
    Spares: 0 detailed route violations, 0 existing cells moved, 0 faults
    SIGNOFF PASS d2d_module_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

``record`` wrote the run's figures to ``runs/signoff.csv``. ``lock`` had
nothing to compare in the clone, whose parent folder holds no lock; it
passed 3 of 3 items in the work tree (section 5).

2 Top
=====

The spare stage, the chain order and the notch check of the flow::

    Spares: 120 groups, 1680 cells, 195.96 um2, at most 5.0 um from their targets
    Spares: 240 spare flops in the scan chains, each ahead of a working flop at most 122.6 um from its group
    Scan order: 13324 flops in 49 runs, 10807 scan inputs moved, 0 buffers left idle removed, links between leaves 3132 before and 555 after
    Notch check: PASS, 0 shapes in the notch, 0 of them failing, special 0; signal 0; pin 0; cell 0, deepest 0.000 um

The sign-off of the top passed every check, ``equiv`` with every register
decided and ``levels`` on the partition's run above::

    PASS  equiv        6 of 6 items passed, 126 s
    PASS  slack        36 of 36 items passed, 636 s
    PASS  mutants      2 of 2 items passed, 2201 s
    PASS  drc          3 of 3 items passed, 2336 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS d2d_adapter: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures of release 2.0
   :header-rows: 1

   * - figure
     - ``d2d_module``
     - ``d2d_adapter``
   * - setup at SS, ``func``
     - +83.6 ps
     - +57.6 ps
   * - hold at FF, ``func`` / ``shift``
     - +10.3 ps
     - +10.0 / +2.2 ps
   * - utilization
     - 57.9%
     - 50.1% with SRAMs
   * - static drop
     - 0.39%
     - 1.56% (10.9 mV)
   * - power at TT
     - 11.7 mW
     - 109.9 mW
   * - clock slew at TT
     - 31.3 ps
     - 30.7 ps
   * - coverage, lines / branches
     - 91.8% / 96.0%
     - 99.9% / 98.8%
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 18 of 20
   * - synthesized cells
     - 18,984
     - 50,623

The hold slack of +2.2 ps in ``shift`` lies on ports ``fdi_tx_data`` into
the transmit entry registers, which the shift-mode hold ECO holds at 2 ps
in hand so as not to lengthen their functional paths. The surviving
mutants are those of release 1.2: at the top the partition's two control
mutants (``done`` inverted in the register slice, ``error`` stuck at 0 into
the deskew unit's ``load``), which the partition's bench catches, and one
mutant of the module clock control that ``make formal`` proves equivalent.

3 Own checks
============

.. list-table:: The project's own checks in the release run
   :header-rows: 1

   * - check
     - result
   * - layout checks, partition with spares
     - every check passed, 57.9%, SLVT 1.1%
   * - layout checks, top, floorplan / placement / final
     - every check passed; 50.9% with SRAMs and SLVT 2.0% at the end; chains of 1,665 and 1,666 flops; 13,084 of 13,084 working and 240 of 240 spare flops chained
   * - notch, final database
     - 0 shapes in the notch
   * - flat timing
     - 272 of 272 figures pass; setup +64.9 ps, hold +3.6 ps; ``clk_link`` skew 56.6 ps; insertion 470.1 ps (``clk_link``) and 461.5 ps (``clk_flit``); crossing skew partition to top 65.1, 68.5, 67.6 and 66.0 ps (``u_module0`` to ``u_module3``); gearbox crossing 53.2 ps
   * - divider alignment, four-state reset
     - pass, on the head's RTL
   * - scan shift, placed and routed netlists
     - pass through every chain of both levels
   * - CRC units
     - equal across the release 1.1 and 2.0 RTL (2,659 cells each), unequal when built inside the top's run; paths +931.8 / +876.0 ps against +480.9 / +531.3 ps
   * - formal
     - every proof and cover passes and every control fails (``rx_gearbox``, ``module_ready``, ``inject_drop``, ``inject_request``, ``inject_collision``)
   * - cell area by origin
     - 176.30 um2 of hold buffers added, 2.68 um2 of them the scan paths' share (*Kinglet-D2D cell area by origin*)
   * - hand-off read-back
     - 14 of 14 logs pass; no shape of the abstract (56,569) or of the GDS (42 layers, the boundary layer left out) in the notch

4 Hold buffers by source
========================

Measured the same way on both releases by ``make area-adapter``:

.. list-table:: Hold buffers of the top, release 1.1 and 2.0
   :header-rows: 1

   * - stage
     - 1.1, scan share
     - 1.1, all
     - 2.0, scan share
     - 2.0, all
   * - after the clock tree, both corners, ``func``
     - 4.49 um2
     - 73.34 um2
     - 0.74 um2
     - 86.79 um2
   * - on the extracted routes, both corners, ``func``
     - 8.51 um2
     - 97.53 um2
     - 1.94 um2
     - 89.51 um2
   * - hold ECO, fast, ``shift``
     - 123.87 um2
     - 123.87 um2
     - none added
     - none added
   * - total
     - 136.88 um2
     - 294.73 um2
     - 2.68 um2
     - 176.30 um2

The scan share is 2% of release 1.1's, and the total 60%. The functional
repairs after the tree and on the routes grew by 5.4 um2 together, since
the spine now routed as clock nets lengthens the ``clk_link`` root along the
arm's edge (design specification, section 9.4).

5 Outside the run
=================

The sign-off's ``lock`` check passed 3 of 3 items in the work tree at the
release commit, and the read-back of release 1.2's hand-off with the same
script failed "GDS off notch" with 11,550 shapes on 15 layers, up to 59 nm
over the foot beside the notch's placement blockage. The strict notch check
on release 1.2's final database failed with 80 shapes. CI from a fresh clone
of ``ca782d7`` passed its 12 steps in 1,397 s.
