==========================================
Kinglet-D2D run record: release 2.1 ECO
==========================================

The metal-only ECO of release 2.1 was developed on a copy of the build of the release 2.0 run, with its stages run one at a time at 4 or 8 threads. This record gives what each trial showed and what changed after it. The release run itself is in *Kinglet-D2D run record: release 2.1*.

1 Finding the spares
====================

The nets that the change needs were read from the routed netlist of release 2.0 before any script was written. Each ``EVENTS`` bit is an AO32 (reset, the bit, the clear's QN; reset, the event) into the bit's flop, so the clear of bits 0 to 4 is changed at the AO32's A3 pin alone. The write strobe of ``event_clear[4:0]`` is one AND4 with five loads, ``wdata_q[5]`` runs past the register block as a buffered net in true polarity, and the complements of ``inject_fire`` and of the ``half_tx_valid`` term are the outputs of two OR3 cells. The read data of ``EVENTS`` comes into ``reg_rdata`` through an AND4 of OA332 terms and one inverter, so bit 5 is joined there by two NANDs.

Everything that changes lies within 15 um of (52, 111) um, except ``reg_phase`` at (27, 172) um and the source register of ``wdata_q[5]`` near the register port. Spare groups 1, 7 and 8 lie 8 to 13 um from ``u_status``, and group 1 holds the top's two spare flops on ``clk_mgmt``, on the leaf of ``reg_rdata``. Group 63 lies 8 um from ``reg_phase``. The phase copy and its XNOR were put there, with the group's BUFx4 driving the one net that crosses the 90 um to ``u_status``. The table of connections is ``eco/release21/rewire.txt``.

2 Trials
========

.. list-table:: Trials of the ECO
   :header-rows: 1
   :widths: 12 48 40

   * - run
     - change
     - result
   * - eco21-t1
     - the table applied with every cell fixed, the 45 changed nets routed by the router's incremental session, the flow's final report
     - no cell moved (196,150 checked in the session); 0 violations; setup +65.4 ps and hold +27.5 ps at SS in the session; sign-off ``frozen`` 0 added, removed, resized or moved, 46 nets rerouted; ``equiv`` 13,087 of 13,087 registers; every metal and via layer M1 to M7 changed
   * - eco21-t2
     - the router's signal layers set to M2 to M4 for the session
     - stopped: the detailed router read every existing wire above M4 as a fault (319,592 violations in its first pass); the setting applies to the whole design, not to the nets routed
   * - eco21-t3
     - the ECO's nets alone held to M2 to M4 (``ECO_TOP_LAYER``)
     - no new wire above M4, but three existing nets that gain or lose a pin are redrawn from end to end and lose 19 pieces on M5, 18 on M6 and 5 on M7, so the same 13 layers change
   * - eco21-t4
     - as eco21-t3, with the wires of nets that only gain pins kept (``ECO_KEEP_WIRES``)
     - the same: the router redraws every net whose pins change, kept wire or not

The release uses eco21-t1's settings, since t3 and t4 change the same masks with longer wires on the lower layers.

3 Timing
========

The worst path through each ECO net was read in both modes at both corners on eco21-t1 (``make eco21-paths``). No new path is short at FF, so no spare delay cell was used.

.. table:: Worst paths through the ECO's nets, eco21-t1

   =======  ======  ==========  ============================================================
   mode     corner  worst (ps)  path
   =======  ======  ==========  ============================================================
   func     SS      +335.0      ``mgmt_reset_n`` through the ``EVENTS`` write strobe into ``event_clear[5]``
   func     FF      +25.1       ``phase_q`` (``spare_63_ff0``) to the next flop's scan input
   shift    SS      +4,224.2    every ECO net
   shift    FF      +25.1       the same scan link
   =======  ======  ==========  ============================================================

The sign-off of eco21-t1 without the function group read setup +57.9 ps at SS in ``func`` (release 2.0 +57.6 ps), hold +10.0 ps at FF in ``func`` and +2.5 ps in ``shift`` (release 2.0 +2.2 ps), drop 1.56%, power 109.9 mW, with every timing, layout, logic and deck check passing (runs so21-logic, so21-tl and so21-decks). Flat timing of the ECO passed 272 of 272 figures.

4 Checks of the scripts
=======================

Each check that the project wrote for this release was seen to fail once:

* ``make release20-check`` against the release 1.2 build differs in its first lines.
* ``scripts/release_compare.py`` with one recorded figure changed by its last digit reports it and exits 1.
* The four-state reset simulation, which now reads every top register after reset, fails on the patched RTL with the ``EVENTS`` reset taken out (read data of 0x000C unknown in bits 5 to 0).
* ``scripts/eco_mutants.py`` under the locked bench caught 1 of 11 mutants of the added logic (``clear_never``), and the patched bench is judged by the same runner.
