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

5 Static drop and DRC after release 3.0
=======================================

The release 3.0 run failed the east top's sign-off on static drop (24.2% VDD, 4.78% VSS) and DRC (40 markers), and no fix was tried in it (*Kinglet-D2D run record: release 3.0*). The trials below started from that run's synthesis and partition views, copied into a trial folder, and ran the top from its floorplan (``make LAYOUT=east floorplan-adapter place-adapter cts-adapter grt-adapter route-adapter final-adapter``) at 8 threads, with sign-off runs of their own (``signoff run signoff/d2d_adapter_east.toml``, whole or ``--only``) into folders of their own.

What the release run showed, read from its drop maps and the GDS:

* The VDD rail at y = 170.397 um, between the two rows below the notch's foot, joined no strap west of the channel beside the notch: the grid's via stacks in the arm stop at the rail below it (169.857 um), short of the notch's obstructions, and the row above it was already cut back to the channel. The cells of the row below it read up to 24.2%.
* The east strip's rows meet the grid only in the clock channel: the partitions fill the column from the die's south edge to its north edge, and the strip's one M5 and M7 pair runs 140 um each way from there. Its drop rose from 1.3% at the clock channel to 3.40% VDD and 3.27% VSS at its ends.
* The channel beside the notch meets the grid only at the notch's foot, and no VSS bump lies over it (a VDD bump does). Its VSS drop rose from 1.9% at the foot to 4.78% at y = 216 um.
* The 38 V5 markers lie at x = 321.35 um in ``u_module2``: the top's router took an M5 track 36 nm inside the partition's PHY edge to change layer onto the M6 pins, and its V5 cuts stood 24 nm from the partition's own on the next track. The abstract holds no cut layers. The 2 M3 markers are of the same kind on the west edge of ``u_module1``.

.. list-table:: Trials after release 3.0
   :header-rows: 1

   * - run
     - change
     - global route: overflow, setup ``clk_flit`` / ``clk_link`` / ``clk_mgmt`` at SS
     - result
   * - east-fix-1
     - the arm's second row below the foot trimmed; M2, M3 and M5 closed 0.1 um deep along the partitions' pin edges in the top's copy of the abstract; the VSS straps of M7 beside both seams of the partition column widened over the seams and joined by V6 to the partitions' VSS pins; the east strip's VDD strap widened to 1.75 um
     - 472 tracks, +90.0 / +70.5 / +101.3 ps
     - detailed route: 4 RECTONLY violations on M7, where the widened pieces met the straps; DRC (default windows): the V5 and M3 markers gone, 3 markers of M7.W.2 (M7 at most 0.64 um wide)
   * - east-fix-2
     - the widened straps over their whole length
     - 458 tracks, +29.0 / +49.9 / +95.7 ps
     - routed without violations; its sign-off was stopped once east-fix-1's DRC showed that M7 may not be widened
   * - east-fix-3
     - in place of the widened M7 straps, six M6 supply straps across the partition column in the partitions' insets (design specification, section 11.7)
     - 409 tracks, +97.5 / +46.5 / +106.4 ps
     - routed without violations; whole sign-off: 27 checks passed, ``drc`` and ``ir`` among them; ``slack`` failed on func hold at FF, -1.2 ps on 53 PHY inputs of the partitions (``phy1_rx_data[74]`` into ``u_module1``)
   * - east-fix-4
     - east-fix-3's routed database with a hold session in func at FF on the partitions' PHY inputs alone, at 10 ps in hand
     - (routed database of east-fix-3)
     - ``slack`` passed: setup +95.2 ps, hold +4.8 ps; static drop 1.70% VDD and 1.68% VSS with the partitions' power (below)

The sign-off figures of static drop in east-fix-1 and east-fix-3 leave out the partitions' power: the top counts each partition with the power of the partition's own sign-off run, which the trial runs did not find, so the partitions counted 0 W (``u_module0`` 0.0 W in the drop runs' power lists, against 11.77 mW in the release 3.0 run). Without it east-fix-3 read at most 0.96% VDD and 0.45% VSS in the east strip, 1.66% VSS in the channel beside the notch and 1.30% VSS elsewhere; east-fix-1 at most 1.50% VDD and 1.62% VSS. A trial configuration, not committed, that names the release 3.0 partition run's report under the partition's ``[[macro]]`` then gave each partition its 11.77 mW, and the drop of east-fix-4 (``--only levels,power,ir``) read:

.. list-table:: Static drop of east-fix-4, partitions' power included (limit 2.0%)
   :header-rows: 1

   * - place
     - release 3.0 run, VDD / VSS
     - east-fix-4, VDD / VSS
   * - arm's last row below the notch's foot
     - 24.2% / 1.65%
     - 0.42% / 1.05%
   * - channel beside the notch
     - 1.27% / 4.78%
     - 0.78% / 1.68%
   * - east strip
     - 3.40% / 3.27%
     - 1.03% / 0.78%
   * - elsewhere
     - 1.74% / 1.95%
     - 1.70% / 1.31%
   * - worst
     - 24.2% at ``max_length22932`` / 4.78% at ``clkbuf_leaf_1_clk_link``
     - 1.70% (11.9 mV) at ``u_module3`` / 1.68% (11.8 mV) at ``clkbuf_leaf_1_clk_link``

East-fix-3's flow read func hold at FF +4.0 ps on those PHY inputs, where sign-off read -1.2 ps. They come from the ports through one input buffer, and only the flow's repair on the extracted routes, at 5 ps in hand, had covered their func hold. The hold ECO runs in ``shift``, which times them against ``scan_clk``. The east layout now ends its ECO with a session in func at FF that repairs those endpoints alone at 10 ps in hand (``ECO_KIND=phy_hold``); on east-fix-3's routed database it raised the flow's func hold at FF from +4.0 to +9.5 ps, setup unchanged.
