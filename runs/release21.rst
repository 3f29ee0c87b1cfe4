======================================
Kinglet-D2D run record: release 2.1
======================================

Release 2.1 was made by one ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit ``b0c707c``, with an empty build folder, at 8 threads. The run ended with exit status 0 after 6,688 s (111 minutes). It rebuilt release 2.0 and compared it with its digest, made the metal-only ECO of the top and signed it off, ran the locked testbench on the ECO, the project's own checks and the ECO's mutants, and made the hand-off of the ECO's top with its read-back. The clone lay beside the lock, so the sign-off's ``lock`` check ran and passed at both levels. The ECO was developed in the trials of *Kinglet-D2D run record: release 2.1 ECO*, whose layout the release run rebuilt line for line.

1 Release 2.0 rebuilt
=====================

The release 2.0 run left no digest, so a rebuild of its commit ``be21884`` was made first, by ``make signoff`` in a fresh clone at the same 8 threads (run r21-base, exit status 0 after 4,960 s). It was compared with every figure that the release 2.0 run recorded, ``runs/signoff.csv`` and the log lines quoted in *Kinglet-D2D run record: release 2.0*, by ``scripts/release_compare.py`` (``runs/release20_compare.txt``). All 33 recorded figures of the partition and the top were equal, and 12 of the 14 quoted log lines were found. The two others are the verdict lines, which differ only in the ``record`` check: it is not applicable in a recorded run and passed in the rebuild, which was not recorded::

    SIGNOFF PASS d2d_module_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS d2d_adapter: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its digest, cells, placement, pins, routing, routed netlist, GDS with its dates blanked and the final timing lines of the partition, the partition with spares and the top (56 lines), also equalled the digest of the kept release 2.0 build. The GDS files differ byte for byte only in their dates. That digest was then committed as ``runs/release20_digest.txt``, and the release run compared its own rebuild with it::

    Partition rebuilt: 21 lines equal to the release 1.1 run
    SIGNOFF PASS d2d_module_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    Release 2.0 rebuilt: 56 lines equal to its digest

2 ECO
=====

The ECO (``make eco21-adapter``) rewired the spare cells of the table, routed the changed nets with every cell fixed and wrote the final database::

    Metal ECO: 73 pins rewired, 21 nets created, 45 nets to route
    Metal ECO: every cell in its place, 196150 cells
    ECO wires: 46 of 72638 signal nets changed, 21 new, 1 gone; special nets unchanged
    ECO wires: layers with new or changed wires (13): M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    ECO paths (d2d_adapter_func, slow, max): 46 nets, worst slack 335.0 ps
    ECO paths (d2d_adapter_func, fast, min): 46 nets, worst slack 25.1 ps
    ECO paths (d2d_adapter_shift, fast, min): 46 nets, worst slack 25.1 ps

The pieces of wire added and removed per layer are given below (``make eco21-wires``). Every layer changes, so the ECO needs 13 new masks; every base layer is kept.

.. table:: Pieces of wire added and removed by the ECO

   =====  =====  =======
   layer  added  removed
   =====  =====  =======
   M1     93     74
   V1     93     74
   M2     314    230
   V2     159    97
   M3     312    124
   V3     139    33
   M4     203    33
   V4     79     6
   M5     127    18
   V5     33     6
   M6     41     18
   V6     16     10
   M7     8      5
   =====  =====  =======

The picture shows the ECO's nets over the cells of the region that holds them (``make eco21-image``): ``reg_phase`` and group 63 at the top left, the 90 um net to ``u_status``, and groups 1, 7 and 8 around ``u_status`` and ``u_regs`` at the bottom right.

.. image:: release21_eco_nets.png
   :width: 420

3 Sign-off
==========

The partition's sign-off passed as in release 2.0, now with ``lock`` run. The sign-off of ``d2d_adapter_eco`` passed every check, ``frozen`` with the base layers, placement, clock tree, pins, pin order and outline unchanged, ``equiv`` against the patched RTL synthesized by the release 2.0 synthesis with every register decided (13,087, the three used spare flops among them), and ``levels`` on the partition's run above::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 234 s
    PASS  slack        36 of 36 items passed, 451 s
    PASS  equiv        6 of 6 items passed, 818 s
    PASS  bench        15 of 15 items passed, 968 s
    PASS  gatesim      24 of 24 items passed, 1591 s
    PASS  mutants      2 of 2 items passed, 2449 s
    PASS  drc          3 of 3 items passed, 2493 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS d2d_adapter_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` counted 0 cells added, removed, resized and moved and 46 nets rerouted. The sign-off testbench is the locked one with the release 2.1 patches and without the white-box sweeps (section 4). Its mutants caught 28 of 30 (one other proved equivalent) and 20 of 20 control mutants, so both partition control mutants that survived at the top in release 2.0 are now caught, by the cases of ``tb_partition.patch``. Two mutants survived: ``clear_first`` stuck at 1, which is the release 2.0 clear and which only the white-box sweeps catch, and ``hold_delay[7]`` stuck at 0 into ``module_ready``, which survived in release 2.0 as well. Coverage was 99.9% of lines and 98.8% of branches.

.. list-table:: Sign-off figures of release 2.1
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``d2d_module``
     - ``d2d_adapter_eco``
   * - setup at SS, ``func``
     - +83.6 ps
     - +57.9 ps (release 2.0 +57.6 ps)
   * - hold at FF, ``func`` / ``shift``
     - +10.3 ps
     - +10.0 / +2.5 ps (release 2.0 +10.0 / +2.2 ps)
   * - utilization
     - 57.9%
     - 50.1% with SRAMs
   * - static drop
     - 0.39%
     - 1.56%
   * - power at TT
     - 11.7 mW
     - 109.9 mW
   * - clock slew at TT
     - 31.3 ps
     - 30.7 ps
   * - coverage, lines / branches
     - 91.8% / 96.0%
     - 99.9% / 98.8%
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

The worst path of each class at SS and FF in both modes, from the sign-off's slack items; none runs through a net of the ECO (section 2 lists those).

.. table:: Worst paths by class, release 2.1 top

   =========================  =========  =========================================================================
   class, mode, corner        slack      path
   =========================  =========  =========================================================================
   setup, ``func``, SS        +57.9 ps   ``scan_lockup_32_1`` to ``u_regs/wdata_q[13]`` scan input
   output setup, ``func``, SS +225.7 ps  ``u_module2`` to ``phy2_tx_data[120]``
   hold, ``func``, FF         +10.0 ps   ``u_clocks/mgmt_q`` to ``scan_lockup_divider_1``
   output hold, ``func``, FF  +56.0 ps   ``u_rx/u_buffer/rx_data[850]`` to ``fdi_rx_data[850]``
   setup, ``shift``, SS       +720.0 ps  ``rst_mgmt_n`` to its synchronizer's first stage
   hold, ``shift``, FF        +2.5 ps    ``fdi_tx_data[703]`` to ``u_tx/entry_data[1][703]``
   =========================  =========  =========================================================================

The locked testbench, unpatched, ran on the patched RTL and on the ECO's routed netlist (``make signoff-adapter-eco-locked``) and passed::

    PASS  bench        15 of 15 items passed, 233 s
    PASS  gatesim      24 of 24 items passed, 346 s

4 Testbench
===========

The testbench patches were written from the interface specification apart from the RTL patch. They change three lines of the locked testbench, ``tb/d2d_tb.sv``, each widening an ``EVENTS`` mask or clear to bit 5; every other change adds lines.

.. table:: Lines of the locked testbench that the patches change

   =====  ===============================================================  ===========================
   line   locked                                                           patched
   =====  ===============================================================  ===========================
   844    ``reg_wr(REG_EVENTS, 32'h1F);``                                  ``32'h3F``
   954    ``expect_reg(REG_EVENTS, 32'h1F, 0, "EVENTS after reset");``     ``32'h3F``
   1102   ``expect_reg(REG_EVENTS, 32'h1F, 0, "EVENTS after write of ones");``  ``32'h3F``
   =====  ===============================================================  ===========================

The cases sweep each event across both ``clk_flit`` edges of a clearing write, set ``EVENTS[5]`` by a fired injection at both widths, sweep the first protocol flit across each drop (``enable`` written 0, retrain, width change, deskew error, ``rst_link_n``, ``rst_n``, ``rst_mgmt_n``, the last being the case that ``tb/pending`` lists for the release 2.0 testbench), and check ``EVENTS`` across the resets. The sweeps read inside the adapter to aim at ``clk_flit`` edges and to count which edges they met. The sign-off's ``design`` check refuses a testbench that reaches inside, and its gate simulation can't build one, so those sweeps are compiled only with ``D2D_TB_WHITEBOX`` (``tb_whitebox.patch``) and run on the patched RTL in the project's own run::

    test=crc_errors                    PASS
    test=resets,start_reset=4          PASS
    12 passed, 0 failed

The first reading of section 7.3's sentence on the drop at ``rst_mgmt_n`` flagged a half that fires in the cycle ending at the second edge that sees the reset, at five sweep offsets. The formal proof ``inject_drop`` allows that half; section 7.3 now says so edge by edge, and ``tb_drop.patch`` moves the bound to it. The case still fails on the mutation that removes the retimed term of the drop, with halves leaving corrupted two edges later.

The mutants of the added logic (``eco/release21/mutants.txt``) were run against the whole testbench (``make eco21-mutants``)::

    ECO mutants: 8 of 11 caught, 12 runs each

The three survivors are in the set term of ``EVENTS[5]``: without ``valid_q``, without the state term, and with ``inject_fire``'s nak term taken out. They are listed in ``tb/pending``. After this run a case that passes a flit over for a nak was added to the testbench (commit ``551b9f1``); it catches the third, and CI at that commit runs it.

5 Project checks and hand-off
=============================

The project's own checks of release 2.1 all passed (``make own-checks-eco21``), and the hand-off of the ECO's top was read back in full (``make handoff-eco21 handoff-readback-eco21``).

.. list-table:: The project's own checks in the release run
   :header-rows: 1
   :widths: 35 65

   * - check
     - result
   * - layout checks, partition with spares
     - every check passed
   * - layout checks, ECO top
     - every check passed; 50.9% with SRAMs, SLVT 2.0%; 13,084 of 13,084 working and 240 of 240 spare flops chained, chains of 1,665 and 1,666
   * - notch, ECO top
     - 0 shapes in the notch
   * - flat timing, ECO top with the partitions
     - 272 of 272 figures pass; setup +65.4 ps, hold +3.6 ps; ``clk_link`` skew 56.7 ps; insertion 470.2 ps (``clk_link``) and 461.6 ps (``clk_flit``); crossing skew partition to top 65.2, 68.5, 67.6 and 66.0 ps; gearbox crossing 53.2 ps
   * - divider alignment, patched RTL
     - pass
   * - four-state reset, patched RTL
     - pass, 210 checks, every top register read known after reset
   * - scan shift
     - pass through every chain of the placed partition and top and of the ECO's routed netlist (34,740 flops), the used spare flops included
   * - whole release 2.1 testbench, patched RTL
     - 12 of 12 runs pass
   * - mutants of the added logic
     - 8 of 11 caught, 3 listed in ``tb/pending``
   * - CRC units
     - as in release 2.0: +931.8 / +876.0 ps through the fixed units, +480.9 / +531.3 ps built inside the top's run
   * - formal proofs
     - every proof and cover passes and every control fails
   * - hand-off read-back
     - 14 of 14 logs pass, from the ECO's top and the partition with spares

6 Not run or open
=================

- The white-box sweeps were not run on the routed netlist.
- The two mutants ``sent_not_valid`` and ``sent_state_reset`` survive, with no case or proof.
- The whole-top picture with the ECO's nets was not written (the viewer's GUI-0078 at 0.44 um a pixel); the picture above is of the region that holds them.
- The ECO needs 13 new masks (section 2).

