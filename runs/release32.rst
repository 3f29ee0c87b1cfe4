========================================
Kinglet-D2D run record: release 3.2
========================================

Release 3.2 mends the narrow-mode case of the release 3.1 deskew fault and the unknown ``reg_phase`` after power-up, and lays out both tops anew from the mended RTL (*Kinglet-D2D design specification*, section 13) with two flow changes found in trials: the east top's boundary flops stay in the channel beside the notch, and the south top's clock trees are built of LVT buffers. Its run is one ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of ``3acf5ab`` with an empty build folder and 8 threads (run r32, chains r32s and r32e).

1 Trials before the run
=======================

The top's netlist of the mended RTL has 50,582 cells and 13,097 registers, against 45,852 and 13,094 for release 3.1, for nearly the same area (32,365 against 32,316 um2). Synthesis now maps 4,231 ``OAI22x1`` as ``AO32x1`` with an ``INVx1`` (4,565 and 4,538 more), and its estimate of the worst path improved from -242 to -146 ps; the same synthesis of the release 3.1 sources gives its 45,852 cells again, so the change follows the RTL, not the tool.

1.1 East top: the boundary flops
--------------------------------

The east top of release 3.1 (run r31e) left 57 violations after its detailed route, most of them just below the notch's foot. Its placement showed the cause. The flops that drive the partitions' ``half_tx`` inputs are moved beside their pins after global placement, and the legalizer shifts no cell into a soft blockage, so with the soft blockages of the channel beside the notch and of the clock channel's mouth still in place, about half the flops of ``u_module2`` and ``u_module3`` and their inverters were pushed out of the channel and piled below the foot, where the crossing nets fan out west. In r31e's placement the box x 212 to 231.6 um, y 152 to 170.7 um held 263 ``u_tx`` flops, 289 inverters and 750 slew and length buffers, in rows 88 to 99% full. A replay of r31e's detailed placement without the soft blockages kept all 420 flops in the channel (left in place with them: 256).

The blockages are therefore taken off once global placement ends, and the flops stand in three columns 3.24 um apart across the channel, none lower than 8.64 um above its partition's south edge, since a single column filled those rows to 60 to 100% (trial east32-t1). The ECO sessions now route on the flow's threads: in r31e the hold session's route on one thread took 40 minutes.

.. list-table:: East top trials (figures at global route; detailed route where run)
   :header-rows: 1

   * - trial
     - netlist, change
     - overflow
     - setup at SS
     - detailed route
   * - r31e
     - 3.1, release flow
     - 705 tracks
     - +16.9 ps
     - 57 violations, 16 after the ECO sessions
   * - east32-t0
     - 3.1, soft blockages off
     - 258 tracks
     - -26.6 ps
     - not run
   * - east32-t1
     - 3.2, soft blockages off
     - 624 tracks
     - -119.9 ps (CRC into ``half_tx_data[1008]`` to ``[1022]``)
     - not run
   * - east32-t2, -t3
     - 3.2, three columns, 8.64 um floor (6 threads)
     - 295 tracks
     - +69.7 ps
     - 0 violations in 110 s, 0 after each ECO session; sign-off routing, lvs and electrical clean, slack 36 of 36

A scripted repair of r31e's routed database, which destroyed the wires of the violating nets and routed them again, took the 16 markers to 89 in one round and was dropped.

1.2 South top: the clock tree's buffers
---------------------------------------

The south top of release 3.1 (r31s) missed 10 of 272 flat-timing figures, because its ``clk_flit`` tree came out at 539.2 ps at SS before the tree match, to which every other group is matched. The flow named no buffers for the tree builder, which built that tree of RVT buffers alone, seven levels deep (551 buffers, leaves of ``BUFx8`` and ``BUFx10`` driving about 26 registers each), where the east top's builder had used LVT and SLVT buffers in six levels (226.5 to 237.1 ps of latency against 368.6 to 374.7 ps). The choice is not driven by timing: without timing the builder still took RVT (543.5 ps). The tree is now built from a list of LVT buffers.

.. list-table:: South top trials (clock tree on r31s's placement, figures estimated from placement parasitics)
   :header-rows: 1

   * - trial
     - buffers
     - ``clk_flit`` before the match
     - insertion
     - worst crossing skew
   * - south32-t0
     - left to the builder
     - 539.2 ps
     - 590.9 ps
     - 100.9 ps
   * - south32-t1
     - SLVT
     - 363.7 ps
     - 440.8 ps
     - 69.4 ps
   * - south32-t2
     - LVT
     - 405.8 ps
     - 447.0 ps
     - 66.4 ps
   * - south32-t4
     - LVT and SLVT
     - 369.7 ps
     - 438.9 ps
     - 69.5 ps

LVT was taken over SLVT because the SLVT tree came 15 to 21 ps after the partitions' own trees at FF, against 6 to 8 ps, and needed 1,111 hold buffers against 925. On the release 3.2 netlist with the release 3.1 flow (south32-b0) the tree came out at 520.5 ps and flat timing passed 270 of 272 (``clk_flit`` to ``clk_mgmt`` 80.4 ps against 80). With LVT (south32-run1) it passed 272 of 272, with insertion 447.5 ps and crossing skew at most 77.9 ps, but the faster tree left the sign-off's shift hold at +1.6 ps on ``fdi_tx_data[338]`` into ``u_tx/entry_data[0][338]``. The shift hold session therefore repairs the registers behind the ``fdi_`` and ``reg_`` inputs at the full margin in both layouts, as it already did in the east one (south32-run2: hold +7.2 ps, setup +94.4 ps).

2 Shared steps and builds
=========================

The shared steps rebuilt the south partition equal to the release 1.1 run and synthesized the top from the patched sources::

    Partition rebuilt: 21 lines equal to the release 1.1 run
    cells 50582, registers 13097, area 32365.039

.. list-table:: Tops as built in r32s and r32e
   :header-rows: 1

   * - stage
     - south top (r32s)
     - east top (r32e)
   * - clock tree, slow corner after the match
     - 402.4 to 419.8 ps (``clk_flit`` 402.8 ps)
     - 407.6 to 447.8 ps (``clk_flit`` 407.6 ps)
   * - global route
     - overflow 903 tracks
     - overflow 295 tracks
   * - detailed route with the routed repair
     - no violation
     - no violation
   * - ECO sessions, worst shift hold at FF after the hold session
     - +9.7 ps (``shift``)
     - +2.8 ps (``shift``), +10.1 ps after the PHY hold session (``func``)

3 Sign-off
==========

Both partitions passed, and so did every check of both tops but ``size``, which the locked limits fail at 50,438 cells against 1.5 times the planned 18,000 and which stands open in ``tb/pending``::

    SIGNOFF PASS d2d_module_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2d_module_east: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN d2d_adapter (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN d2d_adapter_east (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  size         1 of 2 items passed, 27 s
            fail cells: 50438 cells (at most 27000), buffers and ties aside; 18000 planned
            ir   drop/VDD: 1.3304 % (at most 2), 9.31 mV at u_module3; drop/VSS: 1.5543 % (at most 2), 10.9 mV at u_module2
            drc  the deck ran on 189 of the die's 945 windows; 0 markers outside the rules that stock blocks break too
            slack setup +94.4 ps at SS (u_module0/phy_tx_data[125] to phy0_tx_data[125]), hold +7.2 ps in shift at FF (u_module0/cfg_rdata[29] into u_regs), +10.7 ps in func

The east top's figures: setup +112.2 ps at SS, hold +1.8 ps in ``shift`` at FF (``func`` +7.0 ps), static drop 1.70% VDD and 1.49% VSS with the partitions counted, DRC 0 markers in 192 of 957 windows, clock slew 41.3 ps at TT, power 111.4 mW at TT, ``equiv`` 13,244 of 13,244 registers, mutants 28 of 30 and 20 of 20, coverage 99.9% of lines and 98.8% of branches. Its ``routing``, ``lvs`` and ``electrical`` checks, which failed in release 3.1, pass. The east top's shift hold of +1.8 ps is the smallest margin of the release (``u_module0/cfg_rdata`` into ``u_regs``); the hold session holds partition-to-top functional pins at 2 ps.

4 Own checks and the testbenches
================================

The project's own checks ran beside the top sign-offs, and the locked testbench, pictures, hand-off and read-back after them, each within the chains of the run. The whole run ended with exit status 0 after 3 hours 56 minutes, most of it in the six sign-offs, which hold one lock in turn.

.. list-table:: The project's own checks of r32s and r32e
   :header-rows: 1

   * - check
     - result
   * - layout checks, south top
     - every check passed; utilization with SRAMs 51.1%, SLVT 1.6%, channels at most 11.88 um; notch PASS, no shape in the notch
   * - flat timing, south
     - 272 of 272 figures pass: ``clk_link`` insertion 447.5 ps (limit 600), ``clk_flit`` 468.3 ps and ``clk_mgmt`` 460.1 ps (715); crossing skew ``mod_half`` to ``clk_flit`` at most 77.9 ps at FF (100); gearbox crossing 53.2 ps (80); ``clk_flit`` to ``clk_mgmt`` at most 59.7 ps (80); skew across the hierarchy 19.9 ps (100)
   * - scan shift through the routed netlists, south
     - 5,354 of 5,354 partition flops and 34,753 of 34,753 in the top with its partitions, spare flops included
   * - own checks, east (layout, notch, flat timing, scan shift)
     - layout checks passed at every stage (utilization with SRAMs 51.0%, SLVT 2.1%, channels at most 11.664 um); notch PASS; flat timing 272 of 272 figures pass (``clk_link`` insertion 469.2 ps, divided clocks at most 463.3 ps, crossing skew partition to top at most 74.5 ps, gearbox crossing 42.2 ps, ``clk_flit`` to ``clk_mgmt`` at most 69.6 ps, skew across the hierarchy 37.9 ps); scan shift through the routed netlists 5,386 of 5,386 and 34,881 of 34,881
   * - patched RTL (four-state reset with its planted faults, divider, whole testbench with the white-box sweeps, mutants, formal proofs), r32e
     - reset simulation passes, and its fault run catches both planted faults (``fdi_phase`` and ``reg_phase``); divider simulation passes; testbench 12 of 12; mutants 19 of 22 caught, 2 proved equivalent, ``nak_in_train`` open as listed; the formal proofs and their controls as expected
   * - locked testbench, unpatched, on the patched RTL and the routed netlists
     - south: bench 15 of 15, gatesim 24 of 24; east: bench 15 of 15, gatesim 24 of 24
   * - hand-off and read-back
     - south: 14 of 14 read-back verdicts pass; east: 14 of 14

5 Not checked
=============

The east top's trials ran at 6 threads and the south top's at 4; the release run builds both at 8, and its figures are those above. Both tops' layouts at 8 threads reproduced the trials' figures closely (the east top's global route 295 tracks, setup +112.2 ps at sign-off as in east32-t3; the south top's flat timing as in south32-run2). The CI of ``3acf5ab`` (16 of 16 steps in 1,558 s) ran beside this run. As in release 3.1, the release 2.1 white-box sweeps ran on the patched RTL only, and the DRC deck ran on 189 and 192 windows of the two tops, not on the whole dies.

6 The locked testbench with the phase rule of section 8.2 (run r32l)
=====================================================================

The locked testbench now holds the rule of the interface specification, section 8.2: after an acknowledgement at the last ``clk_mgmt`` edge before the internal reset of ``rst_n``, the change of ``reg_phase`` at that reset's first ``clk_mgmt`` edge is taken as no first rise, and ``reg_phase`` must be 0 again at the next ``clk_mgmt`` edge. ``tb/d2d_tb.sv`` is that locked copy, and ``eco/release31/tb_reset.patch`` no longer carries the rule, so the patched sources of ``make eco21-source`` are the same files as before, line for line (``diff -r`` of the trees made at ``b24e90c`` and at ``8eec15f``: no difference). The RTL, the netlist and both layouts are unchanged, so run r32l ran the locked testbench's bench and gatesim checks at ``8eec15f`` (``make signoff-adapter-locked`` and ``make LAYOUT=east signoff-adapter-locked``, 8 threads, one after the other, 11 min 45 s together) on the patched RTL and on the routed netlists of run r32, in a copy of r32's build folder.

.. list-table:: Locked testbench of ``8eec15f`` on the release 3.2 RTL and netlists (r32l)
   :header-rows: 1

   * - layout
     - bench (RTL)
     - gatesim (routed netlist)
   * - south
     - ``PASS  bench        15 of 15 items passed, 276 s``
     - ``PASS  gatesim      24 of 24 items passed, 391 s``
   * - east
     - ``PASS  bench        15 of 15 items passed, 223 s``
     - ``PASS  gatesim      24 of 24 items passed, 309 s``

Both runs end ``SIGNOFF PARTIAL`` with the two checks passed and the others not run, as ``--only bench,gatesim`` asks; their figures are those of r32 (throughput 2.25 both ways, receive latency 9 cycles, 6,985 bench cycles). The sign-off's ``lock`` check of the top passes 3 of 3 items at ``8eec15f``.

A probe outside the tree, not repeatable from committed files, aimed a top register access at each of the 36 timings of the design review's stimulus (the acknowledgement 0 to 11 link cycles before a reset of 4 to 6 link cycles) and ran it inside the locked testbench on the patched RTL: with the phase monitor of ``8eec15f`` it gave 0 errors in 36 cases for each of the three reset kinds, and with the monitor before it 7 errors in 5 cases of ``rst_n`` (0 for the other two kinds), the errors that the design review's row K2 names.

7 The counters' clears (runs r32c and CI at ``4465acd``)
=========================================================

A write to one of the four counters ``CRC_ERRORS``, ``NAKS_SENT``, ``REPLAYS`` and ``LOST_FLITS`` clears that counter and no other (interface specification, section 9.1). Before ``c7781a2`` no case of the testbench told the counters' clears apart: every write to ``CRC_ERRORS`` came with one to ``NAKS_SENT``, so a ``crc_errors`` cleared by ``counter_clear[1]`` in place of ``counter_clear[0]`` (``d2d_status``, line 44) passed every test of CI. ``eco/release33/tb_counter_clear.patch``, applied after the release 3.2 patches, writes the four counters one at a time and reads all four after each write, at three points of the bench:

.. list-table:: Points of the counter clear case, with the counters read before the writes (run r32c)
   :header-rows: 1

   * - point
     - counters before (``CRC_ERRORS``, ``NAKS_SENT``, ``REPLAYS``, ``LOST_FLITS``)
     - order of the writes
   * - ``crc_errors``, adapter idle, after the drain
     - 4, 4, 0, 0
     - ``LOST_FLITS``, ``REPLAYS``, ``NAKS_SENT``, ``CRC_ERRORS``
   * - ``crc_errors``, partner idle, after a drain added there
     - 4, 1, 4, 0
     - ``LOST_FLITS``, ``CRC_ERRORS``, ``NAKS_SENT``, ``REPLAYS``
   * - end of ``partner_reset``, after its drain
     - 17, 3, 0, 14
     - ``CRC_ERRORS``, ``NAKS_SENT``, ``REPLAYS``, ``LOST_FLITS``

Each counter is above 0 at one point at least before a write to each of the other three, so a write that misses its own counter and a write that clears another one as well are both seen. The case fails where a counter that it needs above 0 reads 0. ``eco/release33/mutants.txt`` lists the 24 one-line faults of the clears in ``d2d_status``: each counter's clear taken from another write's bit in place of its own (``_from_``) or as well (``_also_``), ``crc_from_bit1`` being the fault of line 44.

.. list-table:: Runs of the counter clear case
   :header-rows: 1

   * - run
     - what ran
     - result
   * - r32c
     - the sign-off's bench of the top (``signoff run signoff/d2d_adapter.toml --only bench -j 4``) on the patched sources of ``4465acd``, built without the white-box sweeps
     - ``PASS  bench        15 of 15 items passed, 322 s``; the figures of r32 (throughput 2.25 both ways, receive latency 9 cycles, 6,985 bench cycles); the counters before the writes as in the table above
   * - CI at ``4465acd``
     - the mutant runner (``make eco21-mutants``), whose unmutated design runs all 12 runs of the patched testbench with the white-box sweeps, and the rest of ``make ci``
     - ``ECO mutants: 43 of 46 caught, 2 proved equivalent, 12 runs each``; all 24 mutants of the clears caught, 18 by ``crc_errors`` and the 6 of ``LOST_FLITS`` by ``ack_init,partner_reset``; the unmutated design passes all 12 runs; ``nak_in_train`` open and ``sent_not_valid`` and ``sent_state_reset`` proved equivalent as before; CI 16 of 16 steps in 1,886 s, the mutant runner 1,141 s

The RTL, the netlists and both layouts are those of r32, so no layout ran again. The case ran on the patched RTL only: the sign-off's gate simulation of the top, which runs the patched testbench on the routed netlists, runs in the release run, and none ran after ``4465acd``. The locked testbench, which is unchanged, has no such case.
