==========================
Kinglet-D2D release notes
==========================

Each release is named by its tag and by its commit, since a clone does not always carry the tags. A commit cannot hold its own hash, so the hash of a release's commit is written in the commit after it. The figures of a release come from one ``make signoff SIGNOFF_RECORD=--record`` from an empty build folder at the commit named as its run; the commits between that run and the release change only documents and run records.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - tag
     - commit
     - run of its figures
     - record
   * - 3.2
     - ``v3.2``
     - ``3edec79``
     - ``3acf5ab``
     - *Kinglet-D2D run record: release 3.2*
   * - 3.1
     - ``v3.1``
     - ``4635440``
     - ``84be451`` for the shared steps, its two chains at ``4635440``
     - *Kinglet-D2D run record: release 3.1*
   * - 3.0
     - ``v3.0``
     - ``ae767fe``, the run's own commit
     - ``ae767fe``, its last steps at ``a6c40cf``
     - *Kinglet-D2D run record: release 3.0*
   * - 2.1
     - ``v2.1``
     - ``b0c707c``, the run's own commit
     - ``b0c707c``
     - *Kinglet-D2D run record: release 2.1*
   * - 2.0
     - ``v2.0``
     - ``be21884``
     - ``ca782d7``
     - *Kinglet-D2D run record: release 2.0*
   * - 1.2
     - ``v1.2``
     - ``fb196ba``
     - ``0223c82``
     - *Kinglet-D2D run record: release 1.2*
   * - 1.1
     - ``v1.1``
     - ``6070adf``
     - ``e946f85``
     - *Kinglet-D2D run record: release 1.1*
   * - 1.0
     - ``v1.0``
     - ``2c9678c``
     - ``d40752d``
     - *Kinglet-D2D run record: release 1.0*

Since 3.2
=========

Changes on ``main`` after release 3.2 that no release has taken yet. The RTL, the netlists and both layouts are release 3.2's.

.. list-table:: Changes since 3.2
   :header-rows: 1
   :widths: 30 70

   * - area
     - change
   * - testbench
     - ``eco/release33/tb_counter_clear.patch``, applied after the release 3.2 patches: the four counters are written one at a time and all four read after each write, at two points of ``crc_errors`` and at the end of ``partner_reset``, where each counter is above 0 before a write to each of the other three. Before it, a clear of ``CRC_ERRORS`` taken from the write to ``NAKS_SENT`` passed every test. ``eco/release33/mutants.txt`` adds the 24 one-line faults of the counters' clears to the mutant runner (*Kinglet-D2D run record: release 3.2*, section 7).
   * - interface specification
     - Section 9.1 states that a write to a counter clears that counter and no other.

The case has run on the patched RTL, in the sign-off's bench and in the mutant runner, and not on the routed netlists.

3.2
===

Release 3.2 mends the narrow-mode case of the release 3.1 deskew fault and the unknown ``reg_phase`` after power-up, and lays out both tops anew from the mended RTL with two flow changes (*Kinglet-D2D design specification*, section 13). The partitions, clocks, modes, port names and limits are release 3.1's.

3.2.1 Changes
-------------

.. list-table:: Changes since 3.1
   :header-rows: 1
   :widths: 30 70

   * - area
     - change
   * - RTL
     - ``eco/release32/rtl.patch``, applied after the release 3.1 patches: in narrow mode a lower pair of marker words without its upper pair, in ALIGN before a marker is taken, starts the second hunt, and the capture's pair pointer is held on the lower pair while it runs; ``reg_ack`` counts at the first ``clk_mgmt`` edge of a reset only once the register block has left a reset since the dividers last stopped. The interface specification states both rules (sections 6.2 and 8.2).
   * - testbench and checks
     - ``eco/release32/tb_narrow.patch`` and ``tb_narrow_gaps.patch`` add 416 narrow link-ups to ``deskew_arm`` (with and without receive valid gaps, skews 0, 1 and ``DESKEW_DEPTH`` minus 2), and every link-up there also fails on the partner's own ALIGN timeout. The four-state reset simulation judges both phase outputs from the first ``clk_mgmt`` edge after a power-up release, and its fault run plants a ``reg_phase`` fault too. ``eco/release32/mutants.txt`` adds three mutants; the mutant runner skips a caught mutant's later runs.
   * - east layout
     - The soft blockages of the channels are taken off after global placement, before the ``half_tx`` boundary flops move, and the flops stand in three columns in the channel beside the notch, at least 8.64 um above their partition's south edge. The ECO sessions route on the flow's threads, and ``route-adapter-eco`` runs the PHY hold session too.
   * - south layout
     - The clock trees are built of LVT buffers. The shift hold session repairs the registers behind the ``fdi_`` and ``reg_`` inputs at the full margin in both layouts.

3.2.2 Figures
-------------

The figures of the release run (*Kinglet-D2D run record: release 3.2*), south layout in r32s and east layout in r32e.

.. table:: Release figures, south / east layout (3.2)

   ====================================  =============================================
   figure                                south / east
   ====================================  =============================================
   partition sign-off                    PASS 28 / PASS 27
   top sign-off                          OPEN on ``size``, 28 passed / OPEN on ``size``, 28 passed
   top cells (limit 27,000)              50,438 / 50,438
   ``equiv``, registers decided          13,266 of 13,266 / 13,244 of 13,244
   partition setup / hold                +83.6 / +10.3 ps; +55.3 / +10.3 ps
   top setup at SS / hold at FF          +94.4 / +7.2 ps; +112.2 / +1.8 ps (``shift``; ``func`` +7.0)
   static drop, top (limit 2.0%)         1.33% VDD, 1.55% VSS / 1.70% VDD, 1.49% VSS
   DRC, top                              0 in 189 of 945 windows / 0 in 192 of 957 windows
   router's violations, top              0 / 0
   clock slew at TT (60 ps)              29.7 / 41.3 ps top
   power at TT                           109.6 / 111.4 mW top
   flat timing                           272 of 272 / 272 of 272
   mutants, all / control                28 of 30, 20 of 20 / 28 of 30, 20 of 20
   locked testbench, RTL and netlist     15 of 15, 24 of 24 in both
   hand-off read-back                    14 of 14 / 14 of 14
   ====================================  =============================================

3.2.3 Known misses
------------------

- Neither top is signed off: both are open on ``size`` (50,438 cells against 1.5 times the planned 18,000), which the locked limits hold. The mended RTL synthesizes to 4,730 more cells than release 3.1's for nearly the same area.
- ``reg_phase`` after an acknowledgement just before a short ``rst_n`` breaks the locked testbench's phase rule of release 1.2, which the locked testbench's cases do not reach. Closed after the release, at ``8eec15f``: the locked testbench holds the rule of the interface specification, section 8.2, and passes on the release 3.2 RTL and routed netlists (run r32l).
- The mutant ``nak_in_train`` of the release 3.1 nak mend survives; a hand argument, not a proof, holds it equivalent.
- CI took 1,558 s from a fresh clone of ``3acf5ab``, with the release run beside it, above the 20 minutes aimed at.

3.2.4 Not checked
-----------------

As for 3.0 (section 3.0.4). The east top's trials ran at 6 threads and the south top's at 4; the release run builds both at 8.

3.1
===

Release 3.1 mends five faults of the top's RTL that are seen at the ports, and lays out both layouts anew from the mended RTL (*Kinglet-D2D design specification*, section 12). The partitions, clocks, modes, port names and limits are release 3.0's; the locked limits now hold the planned sizes of the levels.

3.1.1 Changes
-------------

.. list-table:: Changes since 3.0
   :header-rows: 1
   :widths: 30 70

   * - area
     - change
   * - RTL
     - ``eco/release31/rtl.patch``, applied after the release 2.1 patches: a second deskew hunt after an overflow before the first common read; ``ack`` = 0 until the first acceptance after a link reset or the clear of the init rule; ``reg_phase`` changes at the first ``clk_mgmt`` edge of ``rst_n`` after an acknowledgement; no nak outlives ACTIVE or leaves in a TRAIN flit; no replay read is claimed in the cycle of a replay start. The interface specification states the mended rules (sections 4.4, 6.2, 6.4, 7.2, 1, 8.2 and 9.1) and fifteen points that it had left open or stated wrongly.
   * - testbench
     - ``eco/release31/tb_reset.patch`` and ``tb_retry.patch`` add the cases ``deskew_arm``, ``ack_init``, ``reg_reset``, ``nak_retrain`` and ``replay_return``, each first in one of the 12 bench runs, each failing on the RTL of release 3.0, and the phase monitor's rule for ``reg_phase`` during ``rst_n``; ``eco/release31/mutants.txt`` adds eight mutants of the mends to the mutant runner.
   * - south layout
     - The south top is laid out anew from the patched netlist by its release 2.0 flow, in place of the release 2.1 metal ECO on the routed release 2.0 top. That ECO, its wires, paths, pictures, hand-off and the digests of releases 2.0 and 2.1 run at ``v3.0``. The partition stays that of release 1.1 with the spares of release 1.2, checked against the release 1.1 run.
   * - east layout
     - The east top lays out the patched netlist. The soft placement blockage of the channel beside the notch reaches 4.32 um below the notch's foot, where the channel's nets fan out into the arm (trials east31-1 and east31-2).
   * - limits
     - The locked limits give the planned sizes (18,000 cells for the top, 22,000 for the partition), so the size check fails above 1.5 times the plan. The top's 45,690 cells stand open in ``tb/pending`` for both layouts.
   * - flow
     - ``make signoff`` runs the two layouts as chains side by side after the shared steps, every sign-off under one lock. CI runs the lock and design checks of the top's configuration and the simulations of the patched RTL after the mutant runner.

3.1.2 Figures
-------------

The figures of the release run (*Kinglet-D2D run record: release 3.1*), south layout in r31s and east layout in r31e.

.. table:: Release figures, south / east layout (3.1)

   ====================================  =============================================
   figure                                south / east
   ====================================  =============================================
   partition sign-off                    PASS 28 / PASS 27
   top sign-off                          OPEN on ``size``, 28 passed / FAIL on ``routing``, ``lvs``, ``electrical``, 23 passed
   ``equiv``, registers decided          13,254 of 13,254 / 13,231 of 13,231
   partition setup / hold                +83.6 / +10.3 ps; +55.3 / +10.3 ps
   top setup at SS / hold at FF          +32.5 / +10.3 ps; +90.4 / +4.4 ps
   static drop, top (limit 2.0%)         1.33% VDD, 1.55% VSS / 1.70% VDD, 1.43% VSS
   DRC, top                              0 / 0 in 192 of 957 windows
   router's violations, top              0 / 16
   clock slew at TT (60 ps)              33.4 / 39.7 ps top
   power at TT                           110.9 / 111.9 mW top
   flat timing                           262 of 272 / not run
   mutants, all / control                28 of 30, 20 of 20 / 28 of 30, 20 of 20
   locked testbench, RTL and netlist     15 of 15, 24 of 24 in both
   hand-off read-back                    14 of 14 / not made: extraction refuses the shorts
   ====================================  =============================================

3.1.3 Known misses
------------------

- Neither top is signed off. Both fail ``size`` (45,690 cells against 1.5 times the planned 18,000), which the locked limits now hold.
- The east top's detailed route leaves violations where the nets of ``u_module2`` and ``u_module3`` enter the arm (57 after the routed repair, 16 after the ECO sessions), so ``lvs`` finds 14 shorts and ``electrical`` 63 slew misses and 2 unbuffered ports, and ``routing`` reads 17 violations, and its hand-off can't be extracted. No scripted repair of the routed database was tried within the release.
- The south layout's flat timing misses 10 of 272 figures: ``clk_link`` insertion 605.3 ps against 600, crossing skew between partition and top up to 109.1 ps against 100, and 83.9 ps between ``clk_flit`` and ``clk_mgmt`` against 80.
- In narrow mode, an arm that rises between a marker's two ``MARKER_WORD0`` words ends ALIGN by its timeout; this has the cause of the mended deskew fault and is not mended.
- ``reg_phase`` after an acknowledgement just before a short ``rst_n`` breaks the locked testbench's phase rule, which the locked testbench's cases do not reach, and it is unknown in four-state simulation for one ``clk_mgmt`` cycle after a power-up reset.
- The mutant ``nak_in_train`` of the nak mend survives; a hand argument, not a proof, holds it equivalent.
- The run's first chains were stopped, the east one to take in the channel's soft blockage and the south one by mistake with it; both ran again by make at ``4635440``. The steps after the top sign-offs (the locked testbench, pictures, hand-off) were run by make beside the east top's sign-off, outside the chains.
- CI took 1,427 s from a fresh clone of ``79c3255``, above the 20 minutes aimed at.

3.1.4 Not checked
-----------------

As for 3.0 (section 3.0.4). The review sweeps of the mends (narrow mode, skews up to ``DESKEW_DEPTH`` minus 2 with gaps, retrains in the second hunt) ran outside the tree and are not part of the testbench. The south top's clock tree was not rebuilt to bring the flat timing back within its targets.

3.0
===

Release 3.0 is a second layout of the design of release 2.1 for a chiplet whose neighbour die lies to its east: ``d2d_adapter_east`` with four ``d2d_module_east`` on its east edge, signed off in R0 (*Kinglet-D2D design specification*, section 11). ASAP7 cells can't be turned by 90 degrees, so the south layout could not serve that edge. Function, clocks, modes, port names, limits and targets are release 2.1's. The south layout stays in use and is rebuilt unchanged against its digests by every release run.

3.0.1 Changes
-------------

.. list-table:: Changes since 2.1
   :header-rows: 1
   :widths: 30 70

   * - area
     - change
   * - names and sources
     - The east layout is built and signed off under the RTL's module names in ``build/east`` (``make LAYOUT=east``), with its own flow settings (``flow/d2d_module_east``, ``flow/d2d_adapter_east``) and sign-off configurations (``d2d_module_east``, ``d2d_adapter_east``, ``d2d_adapter_east_locked``), which include the locked limits unchanged. It lays out the netlist that ``make eco21-synth`` makes from the patched sources. Only its hand-off views carry the names ``d2d_adapter_east`` and ``d2d_module_east``, from one rename (``scripts/handoff_rename.py``) that the read-back checks.
   * - partition
     - 89.856 by 69.12 um, on the 8.64 um grid of rows, M4 and M6; PHY pins on its east edge and top-facing pins on its west edge, both on M4 and M6; a west M6 band of 40 um that lets the top's nets reach M7 over the partitions; spare groups placed after detailed placement, whose 32 spare flops are scan flops in its chains, shared out by clock (28 ``clk_link``, 4 ``mod_half``).
   * - top
     - 324.432 by 285.174 um, the partitions in a column on the east edge with the clock channel between ``u_module1`` and ``u_module2``, the notch in the northwest with an 11.664 um channel beside it, the SRAMs upright in one row along the arm's south side, the protocol pins along the notch's foot and the register, reset and scan pins along the arm's south edge. The flops that drive the partitions' ``half_tx`` inputs stand beside their partition's pins; the nets over a slew limit on the global routes are repaired before the detailed route; M5 and M7 straps are offset so that a pair of each lies over the east strip; the top's 240 spare flops are shared out by clock (235 ``clk_flit``, 3 ``clk_mgmt``, 2 ``clk_link``).
   * - hold in ``shift``
     - The east layout's hold ECO repairs the paths from the protocol and register inputs at the full margin, since their func budgets leave them hundreds of ps of setup; the ``shift`` hold on ``fdi_tx_data`` no longer rests on a few picoseconds.
   * - release 2.1
     - The two surviving mutants of the added logic on ``inject_sent`` are proved equivalent by ``make formal`` (``inject_sent``, with failing controls), and the mutant runner reports them as such (``eco/release21/equivalent.txt``). The release 2.1 ECO has a digest of its own (``runs/release21_digest.txt``), written after a rebuild was compared with its run's record (``runs/release21_compare.txt``).
   * - flow
     - ``make signoff`` rebuilds the south layout against its three digests (release 1.1's partition, release 2.0, the release 2.1 ECO) beside the east layout's build, then signs off the east partition and top, runs the locked testbench on the east netlists, the project's own checks, pictures and the hand-off with its read-back. The top's supply bumps are a file per layout (``signoff/d2d_adapter.power.toml``, ``signoff/d2d_adapter_east.power.toml``).
   * - CI
     - The top's sign-off checks in CI are ``lock`` and ``design``, since the mutant runner builds the same release 2.1 testbench; CI adds the east partition's flow to placement and the early sign-off of both east levels.

3.0.2 Figures
-------------

The figures of the release run (*Kinglet-D2D run record: release 3.0*) beside those of the south layout in release 2.1.

.. table:: Release figures, south layout (2.1) / east layout (3.0)

   ====================================  =============================================
   figure                                south / east
   ====================================  =============================================
   partition sign-off                    PASS 28 / PASS 27
   top sign-off                          PASS 30 / FAIL on ``ir`` and ``drc``, 27 passed
   ``equiv``, registers decided          13,087 of 13,087 in both
   partition setup / hold                +83.6 / +10.3 ps; +55.3 / +10.3 ps
   top setup at SS, ``func``             +57.9 / +52.4 ps
   top hold at FF, ``func`` / ``shift``  +10.0 / +2.5; +5.5 / +7.9 ps
   utilization, sign-off                 57.9% / 57.7% partition; 50.1% / 50.2% top
   static drop, top (limit 2.0%)         1.56% / 24.2% VDD, 4.78% VSS
   static drop, partition (1.0%)         0.39% / 0.31%
   DRC                                   0 / 0 partition; 0 / 40 markers top
   clock slew at TT (60 ps)              30.7 / 47.3 ps top
   power at TT                           109.9 / 111.3 mW top
   flat timing                           272 of 272 in both
   crossing skew, partition to top       69 / 93.1 ps (limit 100)
   mutants, all / control                28 of 30, 20 of 20 in both
   hand-off read-back                    14 of 14 / 14 of 14 under the east names
   hold buffers, top                     176.3 / 73.75 um2
   ====================================  =============================================

3.0.3 Known misses
------------------

- ``d2d_adapter_east`` is not signed off. Its static drop reads 24.2% on VDD and 4.78% on VSS against 2.0%: the row just below the notch's foot is fed only from the channel, the east strip has one strap pair and no VDD bump over it, and the channel beside the notch no VSS bump. Its DRC reads 40 markers, 38 of V5 spacing at the east edge of ``u_module2`` and 2 of M3 corner spacing at the west edge of ``u_module1``. Both are listed in ``tb/pending``; no fix was tried within the release.
- The plan's J4 placed the ``ctl_`` flops by partition; the layout places the ``half_tx`` flops by partition instead, after trials in which the moved ``ctl_`` flops' own paths missed (*Kinglet-D2D run record: east layout trials*). The ``ctl_`` class reads +43.4 ps at SS.
- The plan's J9 gave the partition no M6 band; the east partition keeps a west band of 40 um, without which the top's first global route overflowed by 4,414 tracks.
- The run at ``ae767fe`` gave the east steps the south partition's views; the east top's layout checks, the locked testbench, pictures, hand-off and read-back were run again at ``a6c40cf`` on the release build.
- CI took 2,533 s from a fresh clone of ``a61902c``, with the release run beside it, above the 20 minutes aimed at.
- As in 2.1: the white-box sweeps run on the patched RTL only; the sign-off's mutant ``clear_first`` stuck at 1 survives the sign-off testbench; 59 compare points of the top's ``rtl`` check rest on random simulation; the south top's abstract is a rectangle.

3.0.4 Not checked
-----------------

As for 1.1 (section 1.1.4). No metal-only change has been tried on the east layout's spares. The east partition's hand-off views were read back in r30b only. A turn of the east layout by 180 degrees for a west edge has not been laid out.

2.1
===

Release 2.1 changes the status registers of the top by metal alone, on the routed top of release 2.0 (*Kinglet-D2D design specification*, section 10). The clear of an ``EVENTS`` bit now acts at the first ``clk_flit`` edge of its ``clk_mgmt`` cycle only, so an event at either edge stays, and ``EVENTS[5]`` (``injected``) tells that an armed injection has fallen on a flit (interface specification, sections 7.3, 9.1 and 10). Spare cells are rewired where they stand; no cell is added, removed, moved, resized or renamed. The partition is that of release 2.0. Both levels end in SIGNOFF PASS, the ECO's ``equiv`` deciding every register, the used spare flops included.

2.1.1 Changes
-------------

.. list-table:: Changes since 2.0
   :header-rows: 1
   :widths: 30 70

   * - area
     - change
   * - fault of release 2.0
     - A write of 1 to an ``EVENTS`` bit reaches ``u_status`` as a ``clk_mgmt`` register, 1 at two ``clk_flit`` edges, so an event at the first edge was set and cleared again. Bits 0 to 4 of release 2.0 have this fault (``tb/pending``). The patched bench's sweep of each event across both edges fails on the release 2.0 RTL.
   * - sources
     - ``rtl/`` and ``tb/`` stay release 2.0's. The RTL change and the new bench cases are patches in ``eco/release21``, kept apart from release 1.2's, applied to a copy by ``make eco21-source``.
   * - layout
     - ``make eco21-adapter`` rewires 73 pins of three spare flops and 21 spare gates in groups 1, 7, 8 and 63 from a table, routes the 45 changed nets with every cell fixed, and writes the final database, netlist, parasitics and GDS. Every metal and via layer from M1 to M7 carries new or changed wires, so 13 masks change; no base layer does.
   * - flow
     - ``make signoff`` rebuilds release 2.0 and compares it with its digest (``runs/release20_digest.txt``, written from a rebuild once its figures matched the release run's record), makes the ECO and signs it off as ``d2d_adapter_eco``, runs the locked bench on the ECO's RTL and netlist, the project's own checks and the ECO's mutants, and hands off the ECO's top.
   * - verification
     - The four-state reset simulation reads every top register after reset. ``scripts/eco_mutants.py`` plants 11 mutants of the added logic. Top-level cases catch the two partition control mutants that survived at the top in earlier releases.

2.1.2 Figures
-------------

The figures of the release run (*Kinglet-D2D run record: release 2.1*) beside those of release 2.0. The partition is release 2.0's and its figures are unchanged.

.. table:: Release figures of the top, 2.0 / 2.1

   ====================================  ========================================
   figure                                ``d2d_adapter`` / ``d2d_adapter_eco``
   ====================================  ========================================
   sign-off                              PASS 28 / PASS 30
   ``equiv``, registers decided          13,084 of 13,084 / 13,087 of 13,087
   ``frozen``: cells added, removed,     - / 0, 0, 0, 0; 46 nets rerouted
   resized, moved
   layers with new or changed wires      - / 13 (M1 to M7, V1 to V6)
   utilization, sign-off                 50.1% / 50.1% with SRAMs
   setup at SS, ``func``, at least +25   +57.6 / +57.9 ps
   hold at FF, ``func`` / ``shift``      +10.0 / +2.2; +10.0 / +2.5 ps
   ECO paths, setup at SS / hold at FF   - / +335.0 / +25.1 ps
   static drop, limit 2.0%               1.56% / 1.56%
   power at TT                           109.9 / 109.9 mW
   flat timing                           272 of 272 / 272 of 272 pass
   mutants, all / control                29 of 30, 18 of 20 / 28 of 30, 20 of 20
   coverage, lines / branches            99.9% / 98.8% in both
   hand-off read-back                    14 of 14 / 14 of 14 logs
   ====================================  ========================================

2.1.3 Known misses
------------------

- The sweeps of the ``EVENTS`` clears and of the drops read inside the adapter to aim at ``clk_flit`` edges. The sign-off's ``design`` check refuses a testbench that does, and its gate simulation can't build one, so they run on the patched RTL only (``make eco21-bench-whitebox``), outside the sign-off testbench and not on the routed netlist (``tb/pending``).
- The sign-off's own mutant of the added logic, ``clear_first`` stuck at 1 (the release 2.0 clear), survives the sign-off testbench, since the sweeps that catch it are white-box; the whole testbench catches it (``clear_both_edges`` in ``make eco21-mutants``).
- Three mutants of the added logic survived the release run's testbench, all in the set term of ``EVENTS[5]``: without ``valid_q``, without the state term, and without the nak term of ``inject_fire``. A case added after the release run (commit ``551b9f1``) catches the third. The first is probably equivalent; no case or proof was made for the first two (``tb/pending``).
- The ECO changes every metal and via layer from M1 to M7, so it needs 13 new masks. Holding its nets to M4 did not reduce them, since the router redraws every net whose pins change.
- The interface specification's sentence on the drop at ``rst_mgmt_n`` (section 7.3) was ambiguous and is now stated edge by edge; the release 2.1 testbench first failed on it at five sweep offsets, and the RTL is unchanged.
- As in 2.0: hold at FF in ``shift`` is met by a few picoseconds on ``fdi_tx_data``; the release 2.0 testbench can't catch the mutation of the drop on the retimed ``rst_mgmt_n``; 59 compare points of the top's ``rtl`` check rest on random simulation; the top's abstract is a rectangle.

2.1.4 Not checked
-----------------

As for 1.1 (section 1.1.4). The white-box sweeps were not run on the routed netlist. No second metal-only change has been tried on release 2.1.


2.0
===

Release 2.0 is the next tapeout of the top: laid out anew from RTL that holds the function of release 1.2, with the outline, pins, partition and SRAM places, clocks and constraints of release 1.1, and built so that its next change can be made by metal alone and proved (*Kinglet-D2D design specification*, section 9). The partition keeps its release 1.2 layout. Both levels end in SIGNOFF PASS, the top's equivalence check deciding every register.

2.0.1 Changes
-------------

.. list-table:: Changes since 1.2
   :header-rows: 1
   :widths: 30 70

   * - area
     - change
   * - sources
     - The RTL and testbench patches of release 1.2 are folded into ``rtl/`` and ``tb/``; the testbench equals the locked one. ``eco/`` keeps release 1.2's patches as its record, and ``make crc-units`` takes the RTL patch back to rebuild release 1.1's RTL.
   * - CRC units
     - ``d2d_crc16`` is synthesized in a run of its own with balanced parity trees and fixed port budgets, and read into the top's synthesis as a fixed netlist for both units. The top synthesized from the release 1.1 RTL gives the same units.
   * - spare cells
     - A stage of the top's flow after detailed placement: 120 groups, each of two scan flops with D tied, stitched into the chains and clocked from their neighbour's tree, two NAND2, two NOR2, three inverters, an AO22, a BUFx4 and an HB4 delay cell (195.96 um2 in all). The partition keeps its release 1.2 spares.
   * - notch
     - Nothing of the top is drawn in the notch on any layer: the channel's top row ends at the arm's edge, routing obstructions start at the foot, the straps are cut 0.1 um short of it, and the notch's placement blockage is taken off before the GDS. The hand-off read-back checks the GDS as well as the abstract.
   * - scan and hold
     - The chains are reordered after the tree by clock arrival, the ``scan_clk`` spine is routed as clock nets, the scan tree no longer overshoots its latest group, and the scan ECO can take stages away from a late partition. The scan paths' share of hold buffers fell from 136.9 um2 to 2.7 um2.
   * - verification
     - ``make formal`` gains three proofs of the injection logic (``inject_request``, ``inject_drop``, ``inject_collision``), each with failing controls; ``make crc-units`` compares the CRC units across releases; the layout checks count spare flops apart.
   * - flow
     - ``make signoff`` rebuilds the partition of release 1.1, compares it with the release 1.1 run (its 21 digest lines), places its spares, and builds and signs off the release 2.0 top against the partition's views with spares. The release 1.2 top ECO targets are gone from the Makefile; the ECO scripts stay for a change that needs new cells.

2.0.2 Figures
-------------

The figures of the release run (*Kinglet-D2D run record: release 2.0*) beside those of releases 1.1 and 1.2. The partition's figures are those of its layout with spares in 1.2 and 2.0.

.. table:: Release figures of the top, 1.1 / 1.2 / 2.0

   ====================================  ==================================
   figure                                ``d2d_adapter``
   ====================================  ==================================
   sign-off                              PASS 29 / OPEN, 29 pass / PASS 28
   ``equiv``, registers undecided        0 / 2 / 0
   synthesized cells                     51,975 / 51,933 / 50,623
   utilization, layout checks, 52%       51.3% / 51.7% / 50.9% with SRAMs
   utilization, sign-off                 50.3% / 50.5% / 50.1% with SRAMs
   spare groups                          none / 120 / 120
   setup at SS, ``func``, at least +25   +27.2 / +26.9 / +57.6 ps
   hold at FF, ``func`` / ``shift``      +15.4 / +7.0; +15.4 / +6.4; +10.0 / +2.2 ps
   hold buffers added, scan share        294.7, 136.9 / not measured / 176.3, 2.7 um2
   static drop, limit 2.0%               1.58% / 1.58% / 1.56%
   power at TT                           111.9 / 111.9 / 109.9 mW
   flat timing                           272 of 272 pass in each release
   ``clk_link`` insertion, limit 600     451.4 / 451.6 / 470.1 ps
   shapes in the notch, GDS              rail and 77 signal shapes / the same / none
   hand-off read-back                    14 of 14 / 14 of 14 / 14 of 14 logs
   ====================================  ==================================

The partition's figures are unchanged from release 1.2: SIGNOFF PASS (27 checks, with ``record`` not applicable in a recorded run), 57.9%, setup +83.6 ps, hold +10.3 ps, drop 0.39%, 11.7 mW.

2.0.3 Known misses
------------------

- The mutation that removes the drop of an armed injection on ``rst_mgmt_n`` retimed to ``clk_flit`` was to be proved equivalent at the ports, and is not: with the reset reaching ``clk_flit`` one cycle before the ``clk_mgmt`` edge that clears ``enable``, a flit can leave with the injection one cycle later than the original allows (``make formal``, ``inject_drop``, whose control finds the trace). The bench does not catch it and is locked at release 1.2, so the case can't be added; the row stands in ``tb/pending``. ``inject_drop`` proves the original's drop cycle, which the interface specification now states.
- Hold at the fast corner in ``shift`` is met by 2.2 ps at sign-off, on ports ``fdi_tx_data`` into the transmit entry registers, which the shift-mode ECO holds at 2 ps in hand.
- The functional hold repairs grew by 5.4 um2 over release 1.1's, since the ``scan_clk`` spine, now routed as clock nets, lengthens the ``clk_link`` root along the arm's edge.
- Only two of the 240 spare flops are clocked by ``clk_mgmt``; a change that needs more registers there is not metal-only.
- As before: 59 compare points of the top's equivalence with the RTL rest on random simulation, two control mutants of the partition survive at the top, and the top's abstract is a rectangle.

2.0.4 Not checked
-----------------

As for 1.1 (section 1.1.4). The next change has not been tried as a metal-only change on the release 2.0 layout, so the spare table is what the cells allow, not what a rewiring script was seen to build.

2.0.5 Earlier releases
----------------------

Releases 1.1 and 1.2 still build from their own commits. For release 1.1, check out ``v1.1`` (``6070adf``) with an empty build folder and run ``make signoff``; for release 1.2, check out ``v1.2`` (``fb196ba``) and run ``make signoff``, which rebuilds release 1.1, compares it with its run and applies the ECO. The testbench that the lock now holds is release 1.2's, so the sign-off's ``lock`` check of either commit fails against today's lock (release 1.1's testbench lacks the injection cases, and release 1.2's ``tb/`` holds release 1.1's testbench with the patch applied in the build folder); every other check runs. Their figures are those that their own release runs recorded, given in sections 1.2.2 and 1.1.2 and in *Kinglet-D2D run record: release 1.2* and *release 1.1*.

1.2
===

Release 1.2 adds CRC error injection to the routed top of release 1.1 as an ECO, gives both levels spare cells for later metal fixes, and cuts the top's supply metal back out of the notch (*Kinglet-D2D design specification*, section 8). No cell of release 1.1 moved or went at either level. The partition ends in SIGNOFF PASS; the top ends in SIGNOFF OPEN, with the equivalence check open on two registers (section 1.2.3).

1.2.1 Changes
-------------

.. list-table:: Changes since 1.1
   :header-rows: 1
   :widths: 30 70

   * - area
     - change
   * - function
     - ``LINK_CTRL[4]`` ``inject_crc`` arms one injection, which inverts bit 32 of the first half of the next new DATA flit once the partner is ACTIVE, so that the partner's CRC check, its nak and this side's replay can be shown in a running link (*Kinglet-D2D interface specification*, section 7.3). The RTL and testbench changes are patches in ``eco/``; ``rtl/`` and ``tb/`` hold release 1.1.
   * - top ECO
     - Eight new scan flops and 33 gates added to the routed top, with every cell of release 1.1 locked, then one setup and hold repair round limited to the new cells and their neighbours.
   * - spare cells
     - 15 groups in the partition and 120 at the top, each of two flops, two NAND2, two NOR2, three inverters and an AO22 with their tie cells; the partition takes an ECO and a sign-off of its own, and the top reads its new layout and views.
   * - notch
     - 39 M7 supply straps with their pin shapes, 20 M5 straps and 20 via stacks cut back to the notch's foot; the hand-off read-back fails an abstract with any shape in the notch.
   * - flow
     - ``make signoff`` rebuilds release 1.1, compares it with the release 1.1 run (``runs/release11_digest.txt``), and then makes the ECO; ``make signoff-release11`` keeps the release 1.1 run.

1.2.2 Figures
-------------

The figures of the release run (*Kinglet-D2D run record: release 1.2*) beside those of 1.1.

.. table:: Release figures, 1.1 / 1.2

   ===================================  =============================  =============================
   figure                               ``d2d_module``                 ``d2d_adapter``
   ===================================  =============================  =============================
   sign-off                             PASS 27 / PASS 28 checks       PASS 29 / OPEN, 29 checks pass
   cells added, moved, removed by ECO   180, 0, 0                      1,523, 0, 0
   nets rerouted by the ECO             43                             520
   spare groups                         15 (19.25 um2)                 120 (153.96 um2)
   utilization, layout checks, target   57.6% / 57.9%, 58%             51.3% / 51.7% with SRAMs, 52%
   utilization, sign-off                57.6% / 57.9%                  50.3% / 50.5% with SRAMs
   setup at SS, func                    +83.5 / +83.6 ps               +27.2 / +26.9 ps
   hold at FF                           +10.3 / +10.3 ps               +7.0 / +6.4 ps
   static drop, limit                   0.39% / 0.39%, 1.0%            1.58% / 1.58%, 2.0%
   power at TT                          11.7 / 11.7 mW                 111.9 / 111.9 mW
   flat timing, setup / hold            272 of 272 pass in both        +28.3 / +28.0, +10.1 / +10.0 ps
   hand-off read-back                   14 of 14 / 14 of 14 logs       notch check new in 1.2
   ===================================  =============================  =============================

1.2.3 Known misses
------------------

- The sign-off's equivalence check of the top's ECO leaves ``u_tx.half_tx_data[1020]`` and ``u_tx.half_tx_data[508]`` undecided, since its solver stops at a fixed conflict limit and every resynthesis of the changed RTL builds the CRC's XOR trees in another form than release 1.1's. Three resynthesis attempts missed (*Kinglet-D2D run record: release 1.2 ECO*, section 4). The equivalence checker proves the ECO netlist equal to the resynthesized netlist register by register with scan held off, and the row stays in ``signoff/pending``.
- The sign-off's ``[frozen]`` comparison of pins reads no supply pins, so the cut M7 supply pins can't be listed under ``except`` as planned; the notch step's report and the hand-off read-back stand in.
- The rail along the notch's foot (M1 and M2, 9 nm over it) and 77 signal shapes of 12 nets, up to 59 nm over it, stay in the top's GDS as in release 1.1. They lie in no abstract.
- The bench's collision sweeps judge each write by its outcome; the ports do not show which write met the collision cycle itself. Two mutations of the new logic change nothing at the ports, since ``rst_mgmt_n`` also clears ``enable``.
- The ECO stage prints the slack of the new paths 10^12 times too large; the run record gives them in ps.
- As in 1.1: two control mutants of the partition survive at the top, the top's abstract is a rectangle, the top's hold buffers were not worked on, and the drop figures' bump pads near the foot of the notch reach over it.

1.2.4 Not checked
-----------------

As for 1.1 (section 1.1.4). The hand-off read-back checks the top's abstract, not its GDS, for shapes in the notch.

1.1
===

Release 1.1 is the area recovery of release 1.0 on the frozen RTL and testbenches. Both levels now meet the specification's utilization by the layout checks' count inside their outline goals, and the top's layout lies inside its bounding box, so the hand-off read-back passes all 14 logs. ``signoff/pending`` is empty.

1.1.1 Changes
-------------

.. list-table:: Changes since 1.0
   :header-rows: 1
   :widths: 30 70

   * - area
     - change
   * - hold repair
     - The layout flow's hold repair, at both levels and in the ECO sessions, may use the delay cells HB3xp67 and HB4xp67, which give 1.6 to 1.8 times the delay of BUFx2 for their area. The partition's hold buffers fell from 131.8 to 58.3 um2 with the same 10 ps of hold in hand.
   * - top placement
     - The buffers that timing-driven placement adds and keeps (1,905 um2 in 1.0) are taken out once the placement is done; the design repair and the repair after the tree buffer what the placed design needs.
   * - top clock tree
     - The link multiplexer ahead of every tree of the top is fed from the root buffer of the clock port's tree, not from a string of buffers that the tree builder laid ahead of it. Insertion fell from 556.1 / 581.8 ps to 451.4 / 472.7 ps (``clk_link`` / ``clk_flit``).
   * - top outline
     - The core lies 27 nm inside the die at the south and north edges, on the same 1,284 rows; the die is 266.976 by 346.734 um (92,569.7 um2, goal at most 92,570 um2). Rows and tracks are laid from the core's edge.
   * - records and tools
     - ``make area-module`` and ``make area-adapter`` give the cell area of each level by origin, and ``make signoff`` runs them; the routed database is saved before each ECO session; the picture tools are named in ``tools/tools.mk``.

1.1.2 Figures
-------------

The figures of the release run (*Kinglet-D2D run record: release 1.1*) beside those of 1.0 (*Kinglet-D2D run record: release 1.0*). Both levels end in SIGNOFF PASS in both releases.

.. table:: Release figures, 1.0 / 1.1

   ===================================  =============================  =============================
   figure                               ``d2d_module``                 ``d2d_adapter``
   ===================================  =============================  =============================
   die area, goal                       6,199.6 / 6,199.6 um2, 6,216   92,555.2 / 92,569.7 um2,
                                                                       92,570
   cells, layout checks' count          3,545.5 / 3,471.5 um2          11,060.1 / 10,535.7 um2
   utilization, layout checks, target   58.8% / 57.6%, 58%             52.6% / 51.3% with SRAMs, 52%
   utilization, sign-off                58.8% / 57.6%                  50.9% / 50.3% with SRAMs
   setup at SS, func                    +92.0 / +83.5 ps               +57.9 / +27.2 ps
   hold at FF                           +10.7 / +10.3 ps               +6.0 / +7.0 ps
   static drop, limit                   0.40% / 0.39%, 1.0%            1.58% / 1.58%, 2.0%
   power at TT                          11.9 / 11.7 mW                 113.2 / 111.9 mW
   flat timing                          272 of 272 pass in both        crossing skew at most 94.8 /
                                                                       86.1 ps
   hand-off read-back                   13 of 14 / 14 of 14 logs pass
   ===================================  =============================  =============================

1.1.3 Known misses
------------------

- Two control mutants of the partition's RTL survive the top's own mutants check (``done`` inverted in the register slice and ``error`` stuck at 0 into the deskew unit's ``load``). The partition's testbench catches both.
- The top's abstract is a rectangle, because the kit's technology file defines no overlap layer for an L-shaped outline. It is open over the notch and in front of the protocol pins on every layer.
- The top's setup at the slow corner is +27.2 ps, against +57.9 ps in 1.0: the setup ECO aims at 25 ps, and the binding paths run from the arm to ``u_module3``.
- The top's hold buffers grew from 248.4 to 293.7 um2, most of them from the hold repair of mode ``shift`` on the routed layout; they were not worked on.
- The top's M7 supply straps east of the arm end at y 109.945 um, 28 nm above the foot of the notch (109.917 um), so their pin shapes in the abstract reach that far into the notch. Release 1.0 had the same overlap (109.918 against 109.89). It was found by reading the hand-off abstract and was not mended.
- The drop figures take each bump's pad as 16 um square and put feed points only on the block's straps, so the pads of the bumps nearest the foot of the notch reach over the notch. Only their feed points on the arm's straps count, which is how the chip's bumps would feed the block, but no chip-level grid was analysed.

1.1.4 Not checked
-----------------

As for 1.0 (section 1.0.4), but for the top's GDS, which now lies inside its bounding box.

1.0
===

Release 1.0 of the die-to-die adapter ``d2d_adapter`` contains the RTL of both levels, the testbenches, the constraints of modes ``func`` and ``shift``, the layout flow with its scripts, and the routed layouts of the partition ``d2d_module`` and of the top with four copies of it, built from a clean checkout by ``make signoff``. The hand-off views (GDS, abstracts, Liberty at three corners, routed netlists, parasitics per corner, resolved constraints per mode and corner, pin order) are made by ``make handoff`` and read back by ``make handoff-readback``. The integration notes (*Kinglet-D2D integration notes*) describe how the block is placed on a chiplet.

1.0.1 Contents
--------------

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

1.0.2 Figures
-------------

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
   flat timing                          272 of 272 figures pass    crossing skew at most 94.8 ps
   ===================================  =========================  =========================

1.0.3 Known misses
------------------

The items below were open in 1.0; release 1.1 closed the first and the last. Each stands in ``signoff/pending`` or in the run records with its figure.

- The routed utilization by the layout checks' count is 58.8% in the partition against 58% and 52.6% with the SRAMs at the top against 52%. The outline goals were derived from the frozen cells at exactly those shares, so both cannot hold once routing adds cells. The sign-off command reads 58.8% and 50.9%.
- Two control mutants of the partition's RTL survive the top's own mutants check (``done`` inverted in the register slice and ``error`` stuck at 0 into the deskew unit's ``load``). The partition's testbench catches both.
- The top's abstract is a rectangle, because the kit's technology file defines no overlap layer for an L-shaped outline. It is open over the notch and in front of the protocol pins on every layer.
- The top's GDS reaches up to 23 nm beyond the bounding box on the south and north edges (rails, straps and cell shapes), because its core is the whole die. The hand-off read-back fails on that one check of its 14 logs, so ``make signoff`` ends with a failure of ``make handoff-readback``.

1.0.4 Not checked
-----------------

The sign-off command and the project's own checks leave the following unproved or estimated.

- The SRAMs have a typical timing view only, so their paths at the slow and fast corners and their power are estimates, with 10% derates.
- A few compare points of the top's equivalence rest on 20,000 cycles of random simulation and not on a proof.
- ASAP7 has no LVS deck. The metal and vias of the GDS were traced to the cells' pins, and no device was extracted.
- The kit has no antenna rules, so no antenna check was run.
- The block was signed off in orientation R0 only. Its abstract has no symmetry statement, and no other orientation was timed or routed.
- The equivalence of the top's ``module_ready`` mutant rests on a reading of the RTL that ``module_ready`` feeds only each bridge's start, not on a tool.
- The partition testbench was not run on gate-level netlists outside the sign-off command's own gate simulation, and reset pulses shorter than the specified 4 link cycles were not tested.
- No silicon exists. Power and drop come from the sign-off command's static analysis with the activity of the testbench's workload.
