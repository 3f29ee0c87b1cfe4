========================================
Kinglet-D2D run record: release 3.1
========================================

Release 3.1 lays out both layouts anew from the RTL with the release 3.1 mends (*Kinglet-D2D design specification*, section 12). Its run began as one ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of ``84be451`` beside the lock, with an empty build folder and 8 threads (run r31). The run's shared steps passed: the south partition rebuilt equal to the release 1.1 run, its spares placed, and the top's netlist synthesized from the patched sources. Its two chains were then stopped after six minutes. The east chain was stopped to take in the soft blockage at the mouth of the channel beside the notch (section 1), and the south chain was stopped with it by mistake, since the command that stopped the east chain matched the parent of both chains. Both chains were then run by make at ``4635440`` in the same clone and build folder, ``make release-south SIGNOFF_RECORD=--record`` (run r31s) and ``make release-east SIGNOFF_RECORD=--record`` (run r31e), side by side and under the run's sign-off lock. ``4635440`` differs from ``84be451`` only in the east floorplan script, which the shared steps and the south chain do not read.

1 Trials before the run
=======================

The south top was first laid out from the release 3.1 netlist in the project's own build (trial south31-t1): its sign-off ``slack`` check passed with setup +32.5 ps and hold +10.3 ps. The east top from the same netlist with the release 3.0 floorplan (trial east31-1) read an overflow of 954 tracks at global route, against 369 in the release 3.0 run, and setup of -66.7 ps at SS on the transmit CRC into ``half_tx_data[1012]`` to ``[1014]``. Its detailed route with the routed repair ran 59 minutes and left 70 violations (31 shorts, 25 end-of-line keep-outs), 57 of them at x 220 to 229 um and y 167 to 173 um, the mouth of the channel beside the notch, where the nets of ``u_module2`` and ``u_module3`` leave the channel and fan out west into the arm among the cells placed up to the notch's foot. The soft placement blockage of the channel was taken 4.32 um below the foot, as at the clock channel's mouth (trial east31-2): overflow 705 tracks and setup +16.9 ps at global route. Its detailed route is that of r31e.

.. list-table:: East top at global route, release 3.1 netlist
   :header-rows: 1

   * - trial
     - channel blockage
     - overflow
     - setup at SS, ``clk_flit`` / ``clk_link`` / ``clk_mgmt``
     - tightest area
   * - east31-1
     - from the notch's foot
     - 954 tracks
     - -66.7 / +74.0 / +165.7 ps
     - 138% at (229.1, 145.9) um
   * - east31-2
     - 4.32 um below the foot
     - 705 tracks
     - +16.9 / +50.5 / +174.6 ps
     - 147% at (230.3, 152.8) um

2 Shared steps and builds
=========================

The shared steps of r31 rebuilt the south partition equal to the release 1.1 run and synthesized the top from the patched sources::

    Partition rebuilt: 21 lines equal to the release 1.1 run
    cells 45852, registers 13094 (the top's netlist of both layouts)

.. list-table:: Tops as built in r31s and r31e
   :header-rows: 1

   * - stage
     - south top (r31s)
     - east top (r31e)
   * - spares
     - 120 groups, 240 scan spare flops, 30 a chain
     - 120 groups, 240 scan spare flops, 30 a chain
   * - global route
     - overflow 567 tracks
     - overflow 705 tracks
   * - detailed route with the routed repair
     - no violation
     - 57 violations (19 shorts, 23 end-of-line keep-outs) in 35 minutes, at the clock channel's mouth beside ``u_module2`` (x 228 um, y 144 to 148 um), in the arm just below the notch's foot (x 216 to 223 um, y 160 to 171 um) and at the west edge of ``u_module2`` and ``u_module3`` (x 232 um, y 204 to 216 um)
   * - ECO sessions
     - scan, design, setup and hold; worst hold in ``shift`` at FF +12.0 ps
     - scan, design, setup, hold and PHY hold; their incremental routes left 16 violations; worst func hold at FF +10.1 ps
   * - final, SS ``func`` setup / FF hold
     - +36.2 / +11.6 ps (``func``), +12.1 ps (``shift``)
     - +79.4 / +10.1 ps (``func``), +9.2 ps (``shift``)

The south top routed without violations. The east top's detailed route did not converge in the arm at the notch's foot and at the partitions' west edges, where the nets of ``u_module2`` and ``u_module3`` enter the arm; each ECO session's incremental route worked on the leftover violations on one thread, which took the hold session 40 minutes.

3 Sign-off
==========

Both partitions passed. The south top passed every check but ``size``, which the locked limits fail at 45,690 cells against 1.5 times the planned 18,000 and which stands open in ``tb/pending``::

    SIGNOFF PASS d2d_module_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2d_module_east: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN d2d_adapter (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  size         1 of 2 items passed, 35 s
            fail cells: 45690 cells (at most 27000), buffers and ties aside; 18000 planned
            ir   drop/VDD: 1.3316 % (at most 2), 9.32 mV at u_module3; drop/VSS: 1.5514 % (at most 2), 10.9 mV at u_module2
            equiv registers: 13254 of 13254 registers' next states proved equal to the synthesised netlist
            drc  the deck ran on 189 of the die's 945 windows; 0 markers outside the rules that stock blocks break too

The east top failed::

    SIGNOFF FAIL d2d_adapter_east (not signed off): 23 passed; failed: routing, ir, drc, lvs, electrical; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  routing      4 of 9 items passed, 1947 s
            fail shorts: 14 shorts: _015099_ to _015142_ on M2 at 220.275 168.660 um, _013305_ to _015225_ on M2 at 220.185 170.172 um, ...
    FAIL  lvs          6 of 7 items passed, 437 s
    FAIL  electrical   6 of 13 items passed, 597 s
            fail slew/func/SS: 63 pins over; worst max_length24857/A 0.7194 ns (at most 0.32), u_module3/half_tx_data[10] 0.6441 ns (at most 0.3189)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: fdi_rx_ready, scan_out[34]
    FAIL  ir           2 of 3 items passed, 2120 s
            drop/VDD: 1.6953 % (at most 2), 11.9 mV at u_module3; drop/VSS: 1.433 % (at most 2), 10 mV at clkbuf_leaf_0_clk_link
            fail pending/*: nothing fails under the pending row d2d_adapter_east:ir: remove the row
    FAIL  drc          3 of 4 items passed, 2584 s
            the deck ran on 192 of the die's 957 windows; fail pending/*: nothing fails under the pending row d2d_adapter_east:drc: remove the row
    PASS  slack        36 of 36 items passed (setup +90.4 ps at SS, hold +4.4 ps in shift and +5.7 ps in func at FF)

Static drop and DRC passed in this whole sign-off of the committed east flow, with the partitions' power counted (11.77 mW each), and failed only because their rows in ``tb/pending`` had nothing left to cover; the rows are removed. The DRC deck ran on 192 of 957 windows and found none of the router's 17 violations, which lie outside them. The equivalence check decided 13,231 of 13,231 registers, and the mutants were caught 28 of 30 and 20 of 20.

4 Own checks and the testbenches
================================

The project's own checks ran beside the top sign-offs, and the locked testbench, pictures, hand-off and read-back beside the east top's sign-off, each by make in the release clone.

.. list-table:: The project's own checks of r31s and r31e
   :header-rows: 1

   * - check
     - result
   * - layout checks, south top
     - every check passed; utilization with SRAMs 51.5%, SLVT 1.2%, channels at most 11.88 um
   * - notch, south top
     - PASS, no shape in the notch
   * - flat timing, south
     - 262 of 272 figures pass: ``clk_link`` insertion 605.3 ps against 600 (567.8 without derates); crossing skew ``mod_half`` to ``clk_flit`` 102.7 to 109.1 ps against 100 for ``u_module0``, ``u_module1`` and ``u_module3`` (``u_module2`` 82.4 ps); ``clk_flit`` to ``clk_mgmt`` 82.9 and 83.9 ps against 80; gearbox crossing 53.2 ps; skew across the hierarchy 72.8 ps
   * - scan shift through the routed netlists, south
     - 5,354 of 5,354 partition flops and 34,750 of 34,750 in the top with its partitions, spare flops included; the east layout 5,386 of 5,386 and 34,878 of 34,878
   * - CRC units, south
     - both units equal to a synthesis of the release 1.1 RTL (2,659 cells each), and unequal to the units built inside the top's run, as expected
   * - own checks, east (layout, notch, flat timing, scan shift)
     - layout checks passed at every stage (utilization with SRAMs 51.1%, SLVT 1.5%, channels at most 11.664 um); notch PASS; flat timing not run, since the flow wrote no parasitics of the layout with its shorts; scan shift through the routed netlists 5,386 of 5,386 and 34,878 of 34,878
   * - patched RTL (four-state reset, divider, whole testbench with the white-box sweeps, mutants, formal proofs), r31e
     - reset and divider simulations pass; testbench 12 of 12; mutants 15 of 19 caught, 2 proved equivalent, ``nak_in_train`` and ``nak_waits`` open as listed at ``4635440`` (``nak_exit`` at ``e9fd52a`` catches ``nak_waits``: 16 of 19 in CI)
   * - locked testbench, unpatched, on the patched RTL and the routed netlists
     - south: bench 15 of 15, gatesim 24 of 24; east: bench 15 of 15, gatesim 24 of 24
   * - hand-off and read-back
     - south: 14 of 14 read-back verdicts pass; east: not made, since extraction refuses the layout with its shorts (28 faults, RCX-0577)

5 Faults of the run
===================

The first chains of r31 were stopped six minutes in. The east chain was stopped on purpose, to take in the channel's soft blockage; the command that stopped it matched the text of the shell that ran both chains and stopped the south chain too. The south chain's own checks failed on flat timing, so the chain stopped after the south top's sign-off without its locked testbench, pictures and hand-off; those, and the east chain's steps after its sign-off, were run by make beside the east top's sign-off. The scan shift simulation and the CRC units of the south layout, which come after flat timing in ``make own-checks``, were run by make after it.
