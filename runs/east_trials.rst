==================================================
Kinglet-D2D run record: east layout trials
==================================================

The east layout (*Kinglet-D2D design specification*, section 11) was developed in trial builds beside the release builds, each a ``make LAYOUT=east`` of the stages named, with the partition at 4 to 8 threads and the top at 6 or 8. The top lays out the release 2.1 netlist that the south layout's steps synthesize (``make eco21-synth``). This record gives what each trial showed and what changed after it. The release run itself is in *Kinglet-D2D run record: release 3.0*.

1 Partition
===========

The partition's synthesis gave the south layout's netlist byte for byte (18,984 cells). Its first layout (run east-1: no band, top-facing pins from 0.5 um, the release 2.0 margins) routed without violations, but the flow's repair on the extracted routes added 357 hold buffers for one endpoint 6 fs short of its 10 ps margin, and the routed utilization came to 58.1% against 58%. With the routed repair's margin at 5 ps, as at the top, nothing was added and the utilization was 57.8% (east-2). The sign-off of east-2 was run as a trial only, since the band below changed the partition.

The top's first global route without a band overflowed (section 2), so the partition gained a west M6 band of 40 um over its full height, from its core's edge (east-band). The abstract leaves 87% of the band open on M6, the rest being the supply straps. The first routes of the top then left 30 routing violations where the south corner of ``u_module2`` meets the west end of the clock channel, at the partition's first pins 0.5 um above its south edge, so the top-facing pins start 2.5 um above it (east-c1).

.. list-table:: Partition trials
   :header-rows: 1

   * - run
     - change
     - routed setup at SS (``clk_link`` / ``mod_half``)
     - layout checks
   * - east-1
     - first layout
     - +61.8 / +84.2 ps
     - utilization 58.1%, fails
   * - east-2
     - routed hold margin 5 ps
     - +61.7 / +84.2 ps
     - pass, 57.8%
   * - east-c1
     - west band of 40 um, pins from 2.5 um
     - +40.8 / +104.1 ps
     - pass

2 Top: global route
===================

Every trial below was placed, given its tree and routed globally (``make LAYOUT=east place-adapter cts-adapter grt-adapter``). The figures are the global router's overflow and the timing on its routes at SS in ``func``.

.. list-table:: Top trials at global route
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - setup ``clk_flit`` / ``clk_link`` / ``clk_mgmt``
   * - adapter-east-grt-1
     - partitions without band
     - 4,414
     - +134.7 / -54.3 / +137.6 ps
   * - adapter-east-grt-2
     - west band; ``ctl_`` flops beside their partitions
     - 396
     - +91.9 / -122.0 / -6.4 ps
   * - adapter-east-grt-3
     - the flops of every partition input beside their partitions
     - 904
     - -35.4 / -85.4 / -27.8 ps
   * - adapter-east-grt-4
     - no flop moved
     - 739
     - +117.0 / -184.8 / +118.8 ps
   * - adapter-east-grt-5
     - the ``half_tx`` flops beside their partitions
     - 349
     - +87.3 / +31.2 / +110.8 ps

Without a band (grt-1) the global route overflowed by 4,414 tracks, 2,516 of them within 20 um of the foot of the channel beside the notch: the channel's about 690 vertical tracks take the nets of ``u_module3`` and the north of ``u_module2``, about 870. A net from a pin on a partition's west edge reaches the M7 tracks over the partition only along M6, which the partition used for its own wiring. With the band the overflow fell to 396 tracks, left at the foot of the channel and at the west end of the clock channel, where the nets that come south over the partitions turn west.

The plan placed the ``ctl_`` flops by partition. Moved beside their pins after global placement (grt-2), the inverter behind a moved flop, which also feeds the deskew logic, stayed in the arm, and the path into ``u_module3`` ran there and back (``ctl_dsk_arm``, -82.5 ps). Moving every partition input's flop with the cells between it and the pin (grt-3) made the flops' own input paths miss instead: ``module_cfg_reset_n[3]`` to ``ctl_clk_en[2]`` by 85.4 ps, and ``ctl_clk_en[2]`` to the register bridge of ``u_module2`` by 35.4 ps, since those paths have a ``clk_link`` period or less. With no flop moved (grt-4) the crossings into ``u_module3`` missed: the ``half_tx`` flops stood about 100 um south of its pins, beside the flit logic that feeds them, and an INVx1 drove 35.7 fF up the channel (``half_tx_data[843]``, -184.8 ps). Moving the ``half_tx`` flops alone (grt-5) met every class, since their input paths have a whole ``clk_flit`` period, and it also gave the least overflow.

3 Top: detailed route
=====================

The detailed route of grt-5's layout (adapter-east-route-1) ended with 64 violations after 16.5 minutes. They came in three groups:

* 25 M6 spacing violations between the ends of the VSS straps in the east strip and the PHY wires beside them, one every strap, at x = 321.44 um: the top's M6 straps ran up to the partitions' east edges.
* about 30 in the corner where ``u_module2`` meets the west end of the clock channel, at its first pins.
* a sliver of an M7 VDD strap, 72 nm wide, left where the notch's east side cut the strap that straddled it (``Rect Only``).

So the M6 straps stop 0.3 um short of the partitions, the M5 and M7 strap offsets moved to 4.2 and 3.5 um (one pair of each over the east strip, none across the notch's side), and the partition's pins start 2.5 um above its south edge (east-c1).

4 Top: the layout of the release
================================

The trial east-c3 took every change above and the soft blockage at the clock channel's west end, and went from synthesis to GDS and views at 6 threads. Its detailed route ended without violations. The flow's repair on the extracted routes read setup at +42.0 ps, and the ECO sessions then changed it as listed below.

.. list-table:: ECO sessions of east-c3 at SS in ``func`` (``shift`` at FF for the hold session)
   :header-rows: 1

   * - session
     - change
     - setup / hold after
   * - scan
     - one delay stage each ahead of ``u_module0`` to ``u_module2``
     - +779.7 / +24.2 ps (``shift``, SS)
   * - design
     - 63 nets over their slew limit, 145 buffers, then rounds of routing until no violation was left
     - +8.4 / +22.8 ps
   * - setup
     - repair towards +25 ps
     - +26.3 / +24.3 ps
   * - hold
     - ``shift`` at FF, functional pins at 2 ps
     - +2.7 ps (``shift``, FF)

The design session cost 34 ps of setup and left 7 pins over the slew limit, up to 13.3 ps, all on crossing nets that detour through the two funnels. So the nets over a limit on the global routes, and only those, are now repaired before the detailed route (``adapter_grt_repair.tcl``): on east-c3's global routes 73 nets took 197 buffers, 4 stayed over, and setup on the global routes rose from -175.8 to -5.1 ps.

East-c3 at final read setup +26.2 ps (``clk_flit``) and +34.3 ps (``clk_link``) at SS in ``func``, hold +5.3 ps at FF in ``func`` and +2.7 ps in ``shift``. Its layout checks, the notch check and the scan shift simulation through every chain of both routed netlists (34,871 flops, spare flops included) passed. Its flat timing passed 270 of 272 figures: the crossing skew between ``u_module2``'s ``mod_half`` and the top's ``clk_flit`` read 101.5 and 107.2 ps against 100 with derates (49.7 and 56.7 ps without), and the other partitions 89.2 to 97.3 ps, where the south layout reads 64 to 69 ps. The top's ``clk_flit`` flops that exchange data with the partitions stand near the clock's entry and arrive early against the partitions, which are matched to the mean of the whole ``clk_flit`` tree.

Two faults of the scripts showed in east-c3 and were mended before the release run: the top's abstract counted the M7 supply straps that end at the notch's foot as pins facing the notch, which opened M7 over the whole arm (2,134 pins counted for 2,053), and ``scan_chains.tcl`` stopped at an inverter pair on a partition chain.

The first release run of the east layout (at ``a61902c``) read the ``shift`` hold at FF at +2.1 ps, on ``fdi_tx_data[559]`` into ``u_tx/entry_data[2][559]``, as in the south layout. The ports' delays in ``shift`` start from the mean arrival of ``scan_clk`` at the registers, and that register's clock arrives 45.5 ps after it. The hold ECO held every functional data pin at 2 ps in hand, so as not to lengthen its functional paths, and that rule, not the clock, kept these paths at a few picoseconds: their func budgets of 800 ps (protocol) and 1,960 ps (register port) leave them hundreds of picoseconds of setup. The east layout's hold ECO now repairs the 4,127 endpoints of the protocol and register inputs at the full margin of 10 ps. Run again on east-c3's database before its hold session, it gave +9.3 ps at FF in ``shift``, with setup at SS (+26.2 / +34.3 ps) and hold in ``func`` unchanged. That run was stopped and made again from ``ae767fe`` with the change.
