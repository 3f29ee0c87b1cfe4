========================================
Kinglet-D2D run record: release 3.0
========================================

Release 3.0 was made by one ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of ``ae767fe`` beside the lock, with an empty build folder and 8 threads (run r30). It started at 12:00 and stopped after 5,423 s with exit status 2, at the sign-off of the east top, which failed on static drop and DRC. The steps after that sign-off (the locked testbench on the east netlists, pictures, hand-off and read-back) and the east top's layout checks were then run by make at ``a6c40cf`` on the same build folder (run r30b), since the run at ``ae767fe`` gave the east steps the south partition's views (section 5). Two earlier starts of the run, at ``bb5682b`` and ``a61902c``, were stopped within 20 minutes to take in the abstract's notch fix and the hold ECO's change (*Kinglet-D2D run record: east layout trials*).

1 South layout
==============

The south layout was rebuilt beside the east layout's build and compared with its three digests::

    Partition rebuilt: 21 lines equal to the release 1.1 run
    Release 2.0 rebuilt: 56 lines equal to its digest
    Release 2.1 rebuilt: 28 lines equal to its digest

The release 2.1 digest (``runs/release21_digest.txt``) was written from the release 2.1 run's own build. A rebuild of ``3417068`` by ``make signoff`` in a fresh clone gave the same 28 lines, and its sign-off figures equalled all 33 that the release 2.1 run recorded (``runs/release21_compare.txt``, with the release 2.1 logic's checks of this run for the lines of the bench and mutant steps).

2 East layout: build
====================

The partition and the top were built by ``make build-east`` (``LAYOUT=east``), beside the south layout's top, in 22 minutes.

.. list-table:: East layout as built in r30
   :header-rows: 1

   * - stage
     - ``d2d_module`` (partition)
     - ``d2d_adapter`` (top)
   * - synthesis
     - 18,984 cells, the south layout's netlist
     - the release 2.1 netlist of ``make eco21-synth``, 50,693 cells
   * - spares
     - 16 groups, 32 scan spare flops, 4 a chain; 28 ``clk_link``, 4 ``mod_half``
     - 120 groups, 240 scan spare flops, 30 a chain; 235 ``clk_flit``, 3 ``clk_mgmt``, 2 ``clk_link``
   * - placement
     - 
     - the flops of 1,029 ``half_tx`` inputs beside their partition pins, 2,058 cells moved
   * - global route
     - no overflow
     - overflow 369 tracks; 54 nets over a slew or load limit repaired, 6 left over
   * - detailed route
     - no violation
     - no violation; setup +12.8 ps and hold -22.3 ps on the extracted routes before the flow's repair
   * - ECO sessions
     - 
     - design: 2 nets; setup: +36.8 ps; hold in ``shift`` at FF: +9.6 ps, 4,127 endpoints of the protocol and register inputs at the full margin
   * - final, SS ``func`` setup / FF hold
     - +56.0 / +11.7 ps
     - +35.3 / +4.5 ps (``func``), +9.6 ps (``shift``)

3 Sign-off
==========

The partition passed; the top failed on static drop and DRC::

    SIGNOFF PASS d2d_module_east: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  ir           0 of 2 items passed, 1346 s
            fail drop/VDD: 24.207 % (at most 2), 169 mV at max_length22932 (66.771, 170.397)
            fail drop/VSS: 4.7781 % (at most 2), 33.4 mV at clkbuf_leaf_1_clk_link (229.554, 216.027)
    FAIL  drc          3 of 5 items passed, 2321 s
            fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (231.58, 86.36) in d2d_adapter, (231.58, 99.28) in d2d_adapter; stock blocks have none
            fail rule/V5.S.1-2-3: 38 of 'Min. spacing between V5 : 33nm' at (321.35, 198.00) in d2d_adapter, (321.35, 184.11) in d2d_adapter, (321.35, 184.56) in d2d_adapter and 35 more; stock blocks have none
    PASS  equiv        6 of 6 items passed, 568 s
    SIGNOFF FAIL d2d_adapter_east (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures of the east layout (r30)
   :header-rows: 1

   * - figure
     - ``d2d_module_east``
     - ``d2d_adapter_east``
   * - verdict
     - PASS, 27 checks
     - FAIL: ``ir``, ``drc``; 27 checks passed
   * - setup at SS, ``func``
     - +55.3 ps
     - +52.4 ps
   * - hold at FF, ``func`` / ``shift``
     - +10.3 / +11.1 ps
     - +5.5 / +7.9 ps
   * - utilization
     - 57.7%
     - 50.2%
   * - static drop, limit 1.0% / 2.0%
     - 0.31%
     - 24.2% VDD, 4.78% VSS
   * - DRC
     - 0
     - 40 markers in 192 of 957 windows
   * - clock slew at TT, limit 60 ps
     - 31.1 ps
     - 47.3 ps
   * - power at TT
     - 11.77 mW
     - 111.28 mW
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - coverage, lines / branches
     - 91.8% / 96.0% by its own bench
     - 99.9% / 98.8%
   * - die
     - 6,210.8 um2
     - 92,519.6 um2

The drop has three places, read from the sign-off's voltages of every cell. The row just below the notch's foot, VDD 24.2%: the arm's M5 straps stop one rail short of the foot, so that row's VDD rail is fed only from the channel beside the notch, 220 um away at its far end (352 cells over 2%). The channel beside the notch, VSS 4.78% (VDD 1.27%): the staggered bumps put no VSS bump over it, and its VSS comes along two M7 and M5 straps from the arm (6,877 cells over 2%). The east strip, VDD 3.40% and VSS 3.27%: its rows join no other strap, and of its one M5 and M7 pair only the VSS strap has a bump over it, so its VDD is fed along the strip from the clock channel (5,167 cells over 2% on VDD, 5,017 on VSS). Elsewhere the drop is at most 1.74% on VDD and 1.95% on VSS. The DRC markers lie at the partitions' edges: 38 V5 spacings 58 nm inside the east edge of ``u_module2``, where the top's PHY wires meet the partition's pins, and 2 M3 corner spacings on the west edge of ``u_module1``. No fix was tried within the release.

The worst path of each class, from the top's final timing reports (extracted parasitics):

.. list-table:: Worst paths of the east top (r30)
   :header-rows: 1

   * - mode, corner
     - check
     - slack
     - path
   * - ``func``, SS
     - setup
     - +35.3 ps
     - ``u_tx/flit_q[380]`` to ``u_tx/half_tx_data[1012]``, a ``half_tx`` flop beside ``u_module3``
   * - ``func``, SS
     - setup, ``ctl_`` class
     - +43.4 ps
     - ``u_deskew/ctl_dsk_go[3]`` to ``u_module3/ctl_dsk_go``
   * - ``func``, FF
     - hold
     - +4.5 ps (``clk_mgmt``), +7.0 ps (``clk_flit``)
     - the worst ``clk_flit`` path: ``scan_in[36]`` to ``u_rx/u_buffer/rx_data[258]/SI``
   * - ``shift``, SS
     - hold
     - +22.5 ps
     - ``reg_addr[8]`` to ``u_regs/addr_q[8]``
   * - ``shift``, FF
     - hold
     - +9.6 ps
     - a register of the partition bridge, ``u_regs/g_bridge[0].u_bridge/access_rdata[9]``; the ``fdi_tx_data`` paths, at +2.1 ps in the run at ``a61902c``, are no longer the worst

4 Own checks and the release 2.1 logic
======================================

.. list-table:: The project's own checks of r30 and r30b
   :header-rows: 1

   * - check
     - result
   * - layout checks, partition (r30)
     - every check passed; utilization 57.7%, SLVT 0.1%
   * - layout checks, top (r30b)
     - every check passed; utilization with SRAMs 50.9%, SLVT 2.4%, channels 8.64 / 11.664 / 3.024 / 5.95 / 10.26 um
   * - notch (r30)
     - PASS, no shape in the notch
   * - flat timing (r30)
     - 272 of 272 pass; crossing skew partition to top at most 93.1 ps (``u_module1``), gearbox 42.2 ps, ``clk_link`` insertion 482.7 ps, skew across the hierarchy 51.0 ps
   * - scan shift through the routed netlists (r30)
     - 5,386 of 5,386 partition flops, 34,871 of 34,871 in the top with its partitions, spare flops included
   * - locked testbench, unpatched (r30b)
     - bench 15 of 15, gatesim 24 of 24
   * - release 2.1 logic (r30)
     - mutants 9 of 11 caught and 2 proved equivalent; whole testbench 12 of 12; formal proofs and controls as expected; four-state reset and divider pass
   * - hand-off and read-back under the east names (r30b)
     - 30 files renamed; 14 of 14 read-back verdicts pass, the names checked in every file
   * - hold buffers by source (``make area-adapter``, ``make area-module``, ``LAYOUT=east``)
     - top 73.75 um2 (577 cells at the tree, 274 on the extracted routes, 55 in the ``shift`` ECO; scan share 3.66 um2); partition 54.94 um2 (scan share 9.93 um2)

5 Faults of the run
===================

``make signoff`` runs the east steps from a make that has found and exported the south partition's views (``MODULE_VIEWS``), and the sub-makes with ``LAYOUT=east`` kept them. The east build and sign-offs were not affected, since those steps unset it, but the top's layout checks at the floorplan, placement and final stages read the south partition's timing view, and the hand-off would have packed the south partition's views. ``a6c40cf`` makes every east step read the views afresh; the layout checks, pictures, hand-off and read-back of r30b are those of the fixed steps.
