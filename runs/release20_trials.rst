=================================================
Kinglet-D2D run record: release 2.0 development
=================================================

The top of release 2.0 was developed on a build whose partition is the
release 1.2 partition (its release 1.1 build with the spare stage), with
each stage of the top run one at a time at 8 threads. This record gives
what each trial showed and what changed after it. The release run itself is
in *Kinglet-D2D run record: release 2.0*.

1 Sources and the partition
===========================

The RTL and testbench patches of release 1.2 were folded into ``rtl/`` and
``tb/``. The folded testbench equals the locked one, and the sign-off's lock
check passed 3 of 3 items. The partition's synthesis with the changed
synthesis script gave a netlist equal byte for byte to release 1.1's. The
partition was rebuilt from the committed files in a folder of its own (run
r20-module, 4 threads) and its 21 digest lines equalled those of the
release 1.1 run.

2 CRC units
===========

The CRC unit synthesized alone met a 400 ps budget between fixed port
delays with 48% of its 2,950 cells in SLVT, a 600 ps budget with 0.6% of
2,659 cells and an 800 ps budget with 0.04% of 2,418. The 600 ps budget was
kept, since the paths through the unit have time to spare in the top. Read
in a synthesis trial with timing at SS (run r20-crc, ``make crc-units``):

.. list-table:: Paths through the CRC units, synthesis trial at SS
   :header-rows: 1

   * - unit
     - fixed netlist
     - built inside the top's run
   * - ``u_tx/u_crc``
     - +931.8 ps
     - +480.9 ps
   * - ``u_rx/u_check/u_crc``
     - +876.0 ps
     - +531.3 ps

The top synthesized from the release 1.1 RTL gave CRC units equal to those
of the release 2.0 top; with the units built inside the top's run, the units
of the two RTL versions differed::

    CRC unit u_tx/u_crc: equal, 2659 cells
    CRC unit u_rx/u_check/u_crc: equal, 2659 cells
    CRC unit u_tx/u_crc: differs, 2185 against 2191 cells, 10801 lines in one netlist only
    CRC unit u_rx/u_check/u_crc: differs, 4709 against 4632 cells, 24682 lines in one netlist only

The synthesis estimate of the whole top fell from -84.7 ps in release 1.1
to -121.1 ps on the retry timer, a path outside the CRC units that release
1.1 also met only after placement.

3 First layout (r20-t1)
=======================

The first layout used the notch changes, the spare stage (before its chains
were balanced) and release 1.1's scan scripts. At global route it had 1,426
overflows and 1.15 m of wire, against 2,047 and 1.35 m in release 1.1,
and setup at SS was +40.2 ps against -8.8 ps. Detailed routing left no
violation. The notch check found no shape of the block in the notch, and
failed on release 1.2's final database with 80 shapes (the rail along the
foot and 77 signal shapes of 12 nets).

The whole sign-off of r20-t1 (run r20-so1) passed 28 checks, ``equiv``
among them with every register decided. ``levels`` failed, since the
partition had no sign-off run of its own in that build, and ``record``
failed on figures unlike release 1.1's recorded row (setup +63.8 ps against
+27.2 ps, 50,623 synthesized cells against 51,975). The power figure,
62.8 mW, left out the partitions' own runs for the same reason as
``levels``; the top's own cells and SRAMs came to 38.8 mW against 41.0 mW
in release 1.2. The spare flops stood in unbalanced chains of 1,659 to
1,674 flops, and were then shared out 30 to each chain.

4 Scan paths' hold buffers
==========================

The hold buffers of release 1.1, read by source on its saved databases,
come to 294.7 um2 added, 136.9 um2 of them the scan paths' share. Only 269
of the 2,001 buffers of the shift-mode hold ECO sat on scan inputs; the
others repaired port paths that ``shift`` times against ``scan_clk``. The
causes were read from the paths at the fast corner in ``shift`` and are
given in the design specification, section 9.4. Each fix was tried on a
rebuild from release 1.1's placement through the tree, the routes and all
four ECO sessions (4 threads):

.. list-table:: Hold buffers by fix, rebuilt from release 1.1's placement
   :header-rows: 1

   * - trial
     - scan share (um2)
     - all hold buffers (um2)
   * - release 1.1 scripts (equal to release 1.1)
     - 136.9
     - 294.7
   * - scan ECO trimming both ways
     - phy2 and phy3 buffers 29.8 to 15.9
     -
   * - and the tree's target no later than its latest group
     - 65.2
     - 227.6
   * - and the chains ordered by clock arrival
     - 25.1
     - 199.0
   * - and one stage beside each partition's pin
     - 45.5
     - 209.3
   * - and the spine routed as clock nets
     - 4.5
     - 217.5
   * - the same with the 240 spare flops
     - 6.4
     - 156.9

The partitions' stage added buffers again, because a partition's pin was
driven from the spine's last repeater only, with 65 ps and 42 ps of clock
slew at the fast corner once routed, over the 60 ps that sign-off allows
at the typical one; the stage was kept. Routed as clock nets, the spine
shares M4 to M6 with the ``clk_link`` root along the arm's edge, which
routed 242 to 295 um against 204 to 211 um before, and the functional
trees came 1 to 17 ps later at the fast corner. The repair on the extracted
routes then took 90 to 146 um2, against 97.5 um2 in release 1.1. The
functional repairs pad nearly every end to about 10 ps once they run, so
their area moves from trial to trial by tens of um2.

5 Second layout (r20-t2)
========================

The second layout was built from synthesis with the chain order, the scan
tree changes and balanced spare chains (1,665 and 1,666 flops, 240 spare
flops chained). Setup at SS in ``func`` was +64.9 ps, hold at FF +10.5 ps in
``func`` and +3.6 ps in ``shift``, the latter on ports ``fdi_tx_data`` into
the transmit entry registers, which the shift-mode ECO holds at 2 ps in hand
so as not to lengthen functional paths. The shift-mode hold ECO added no
buffer. Hold buffers came to 176.3 um2, 2.7 um2 of them the scan paths'
share. Utilization was 50.9% with the SRAMs. Flat timing passed 272 of 272
figures, and the scan shift simulation passed through every chain of both
levels. The layout checks failed at first on the notch, whose placement
blockage the final stage now takes off; they take the notch from the flow's
settings since then, and passed.

The sign-off of r20-t2 without the bench and the decks' whole run
(run r20-so2) is given in *Kinglet-D2D run record: release 2.0*, with the
release run that followed.
