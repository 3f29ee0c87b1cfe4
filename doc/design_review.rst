=============================
Kinglet-D2D design review
=============================

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. A second review of the plan added cases S1 to S4. Each row below gives the failing case, its severity, the fix now in the design and the test or run that covers it. The last column names the testbench run (``+test=NAME``) or layout run that covers the row.

Every testbench run named below passes on the RTL and on the netlists in the sign-off command's bench and gate simulation checks, and the divider alignment simulation passes. Of the layout runs, the release run's whole sign-off passes at both levels, which covers R8 (static drop 0.40% in the partition against 1.0% and 1.58% at the top against 2.0%) and R15 (port skew 5.2 ps against 44 ps in the partition). The top's detailed route closed with no violation. The utilization script held the routed top at 52.6% against 52% and the partition at 58.8% against 58% in release 1.0 (R9); after the area recovery of release 1.1 it holds them at 51.3% and 57.6% (*Kinglet-D2D run record: release 1.1*), since the outline goals leave no more area.

1 Findings
==========

The findings of the first review are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Words paired by link-cycle parity and a deskew buffer written every cycle mispair words when each PHY module drops ``rx_valid`` at its own phase.
     - Deskew written only with valid words, lockstep reads, elastic pairing outside ``DESKEW_DEPTH``, receive buffer that accepts a gap between halves.
     - bench ``workload``: gaps at random phases per module; ``rx_cycles_per_flit``
   * - R2
     - serious
     - Replayed flits carried stale acknowledgements, and idle flits had no CRC source.
     - Sequence number and payload stored; acknowledgement and CRC added after the scheduler.
     - bench ``crc_errors``; retry models
   * - R3
     - serious
     - ``fdi_rx_ready`` falling between halves duplicated a first half or withdrew valid without a transfer.
     - Valid/ready holds each half; two-flit receive buffer; nak only for a good flit that finds it full.
     - bench ``rx_ready``; RTL assertions on ``fdi_rx`` hold
   * - R4
     - serious
     - Pattern generators ahead of the transmit remap left the spare lanes without a pattern and shifted the seeds above a repair.
     - Remap first, then 34 generators on the physical lanes.
     - bench ``lanes``
   * - R5
     - serious
     - The retry buffer's full signal came two assignments late, so flit X+128 overwrote unacknowledged flit X.
     - Assigned sequence numbers counted, ``fdi_tx_ready`` dropped early, no write to an unacknowledged address.
     - bench ``window``; RTL assertion on retry-buffer writes; retry models
   * - R6
     - serious
     - A register access in flight when a module's clock stops never completes or completes late with stale data.
     - Stop waits for an idle ``cfg_`` handshake; no access to a module whose stop is pending; the top answers stopped modules.
     - bench ``module_stop``
   * - R7
     - serious
     - Upright SRAMs in two rows forced every SRAM net and two partitions' buses over the eastern SRAMs on M6.
     - SRAMs turned R90 in one column of facing pairs, pin channels running east.
     - first top global route
   * - R8
     - serious
     - A partition band without M6 straps drops about 25 mV.
     - M6 straps at normal pitch through the band.
     - sign-off IR check of the partition
   * - R9
     - serious
     - The top's registers and CRC trees exceed the planned cells, and the first outline gave 54% to 57%.
     - One shared CRC generator and one checker; outline from about 4,300 um2 of top cells.
     - first top synthesis; utilization script
   * - R10
     - serious
     - At a skew of ``DESKEW_DEPTH`` minus 2, a marker on the wrong phase was overwritten before it was read.
     - Elastic pairing; a deskew error when a marker entry would be overwritten.
     - bench ``skew``
   * - R11
     - minor
     - The latency count stopped at the first half.
     - Counted to the last half at the worse phase: 18 of 20 link cycles.
     - bench ``latency``
   * - R12
     - minor
     - An up-counter's second bit rises on ``clk_flit``'s falling edge.
     - ``clk_mgmt`` rises only where ``clk_flit`` rises.
     - divider alignment simulation
   * - R13
     - minor
     - An asynchronous reset could move ``ctl_clk_en`` inside a cycle.
     - Clock enable and divider synchronization reset synchronously on a flit-start cycle.
     - divider alignment simulation
   * - R14
     - minor
     - Up to 1,188 nets crossed under the notch.
     - Top-facing pins in the west 60% of each partition; band sized at the first global route.
     - first top global route
   * - R15
     - minor
     - PHY registers at the far end of a tree missed the port-skew bar.
     - Port registers held near their clock's mean arrival.
     - sign-off clocks check of the partition

2 Second review
===============

The cases of the second review are listed below. Each held for the plan as it stood and was fixed in the specification before the RTL was written.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A link reset of one die alone restarts its sequence numbers while the partner keeps its own, so flits are lost silently or replayed forever.
     - An ``init`` flag in TRAIN flits; the partner clears its sequence and retry state, counts the loss, and no DATA flit is sent until both sides are ACTIVE again.
     - bench ``partner_reset``
   * - S2
     - serious
     - Acknowledgements travelled only in flits that found the receive buffer full and were discarded with them, which can deadlock both sides.
     - The acknowledgement fields of every good flit are taken, even when its payload is discarded; IDLE and TRAIN flits never occupy the buffer.
     - bench ``rx_ready``; retry models
   * - S3
     - serious
     - A partition cannot tell whether the others hold a word, so lockstep reads drift apart under independent gaps.
     - ``ctl_dsk_seen`` pulses once per word written; the top counts them and drives ``ctl_dsk_go`` as the common read enable.
     - bench ``skew`` and ``workload``
   * - S4
     - serious
     - ``ctl_div_sync`` as a held level stops ``mod_half`` during ``rst_link_n``, which hangs a ``cfg_`` access made while the link is held in reset.
     - A ``ctl_phase`` input: while ``ctl_div_sync`` is 1 the divider loads it, so ``mod_half`` keeps running.
     - bench ``resets``; divider alignment simulation

3 Changes after the review
==========================

Two changes of the plan were forced by layout runs and were checked against the failing cases above. They are listed below.

.. list-table:: Changes of the plan
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R7a
     - serious
     - The SRAMs turned R90, the fix of R7, have their M4 pins in a row along a horizontal edge at a 48 nm pitch, along which M4 runs, so the router reached none of their 2,120 pins (top run record, pin access).
     - Every SRAM upright and mirrored, with a routing channel east of each and two SRAMs a channel, so that no SRAM net crosses another SRAM; two rows of facing pairs on one channel overflowed 6,736 times, the column with a channel each 1,977 times, then 1,301 on the taller arm.
     - top global and detailed routes (run record of the top's routing)
   * - R9a
     - serious
     - The top synthesized to about 52,000 cells (13,076 flops), three times the planned 18,000, so the outline of 230 by 289 um cannot hold it at 52%.
     - The outline re-derived from the measured cells and the partition of deskew depth 11, keeping the L shape, the notch and the 60% arm; the planned top size in the specification corrected to the measured count.
     - utilization script on the placed and routed top

4 Cases found after RTL freeze
==============================

The cases below were found by testing after RTL freeze: two points where the RTL did not follow the interface specification, and the mutants that survived the sign-off command's mutants check at adapter-route-11. Each RTL change has a failing testbench run as its reason, and no mutant led to a change of the design.

.. list-table:: Cases after RTL freeze
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - A deskew overflow in ACTIVE returned the link to TRAIN only through the receive timeout, 127 to 171 link cycles later, while every slice after the lost word was misaligned.
     - A deskew error in ACTIVE is a retrain, as in ALIGN (interface specification, section 6.2).
     - bench ``deskew_overflow`` (in the run ``test=skew,deskew_overflow``), failing on the frozen RTL
   * - F2
     - minor
     - After an overflowing write, ``DESKEW_STATUS`` read an occupancy of 12 on a buffer of 11 entries.
     - The overflowing write replaces the oldest word and the count stays at ``DESKEW_DEPTH``.
     - bench ``deskew_overflow``; partition bench ``overflow``
   * - M1
     - minor
     - Mutant: ``done`` inverted in the register slice, which acknowledges a ``cfg_`` access one ``mod_half`` cycle later. The top's bridge waits for a ``clk_mgmt`` edge, so ``reg_ack`` does not move.
     - The exact ``cfg_ack`` cycle at the partition's port stated in the interface specification (section 2).
     - partition bench ``registers``; not caught by the top's bench
   * - M2
     - minor
     - Mutant: ``error`` stuck at 0 into ``load`` in the deskew unit, so the partition goes on writing after an overflow. The top drops ``ctl_dsk_arm`` within a few cycles, which hides it.
     - No ``ctl_dsk_seen`` after an overflow until ``ctl_dsk_arm`` falls, stated in the interface specification (section 2).
     - partition bench ``overflow``; not caught by the top's bench
   * - M3
     - minor
     - Mutant: ``scan_clk`` inverted at the half-rate clock multiplexer, so the ``mod_half`` registers capture on the falling edge in scan mode.
     - Scan-mode clocking of every register at the rising edge of ``scan_clk`` stated in the interface specification (section 2).
     - partition bench ``scan``
   * - M4
     - minor
     - Mutant: the reset value of the deskew unit's ``armed`` inverted, which the adapter hides because it drops ``ctl_dsk_arm`` before the partition's link reset.
     - The reset table's rule (the link reset clears the deskew) tested with ``ctl_dsk_arm`` held at 1.
     - partition bench ``resets``
   * - M5
     - minor
     - Mutant: ``waiting == 2'd1`` stuck at 1 into the receive gearbox's ``newer``.
     - None needed: equal to the original wherever ``mod_half`` is realigned only while the gearbox is cleared, which the interface specification now requires of the top (section 2).
     - formal proof ``rx_gearbox`` with a control that must fail
   * - M6
     - minor
     - Mutant: ``hold_delay[7]`` stuck at 0 into the top's ``module_ready``.
     - None needed: once the reset has reached every register, it differs only where no bridge can start an access.
     - formal proof ``module_ready`` with a control that must fail; that ``module_ready`` feeds only each bridge's start was read from the RTL, not proved


5 Release 1.2 change
====================

The change of release 1.2 (*Kinglet-D2D design specification*, section 8) was reviewed once before work, with the requirements, the plan and the landed design of release 1.1, across ordinary operation, limits, errors and mode changes, and the budgets. Each row gives the failing case, the fix now in the design and the test or run that covers it. The bench cases run in the top's release 1.2 bench (the patch of ``eco/``), inside its twelve runs.

.. list-table:: Release 1.2 review
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - An injection on the first flit in ACTIVE reaches a partner still in ALIGN, which counts the bad flit but sends no nak. One during a nak-started replay is dropped by a partner whose nak is outstanding, so recovery waits for the replay timer and about 128 flits go twice. One on an IDLE flit with nothing outstanding gets a nak but no replay, and one on the flit that carries this side's only nak loses that nak.
     - Injection only on the next new DATA flit that the transmitter plans after a good IDLE or DATA flit was received in ACTIVE, never on a replayed, IDLE, marker, TRAIN or nak-carrying flit (interface specification, section 7.3).
     - bench ``crc_errors``: armed in TRAIN, in ALIGN (also with the partner held in ALIGN), in ACTIVE with no traffic, during a replay of a full window and with a nak pending (a sweep in which six nak-carrying flits are passed over); each checks the partner's ``CRC_ERRORS`` and naks, ``REPLAYS``, ``NAKS_SENT``, the read-back and the scoreboard, and the partner fails any injection on another kind of flit
   * - E2
     - serious
     - A toggle-based request flips when ``rst_mgmt_n`` resets only the register side after an odd number of arm writes, so the flit side arms unasked and an arm made in TRAIN survives to corrupt the first flit after the next enable.
     - A pulse crossing with both ends reset by ``rst_mgmt_n``, retimed to ``clk_flit`` on the receiving side; ``enable`` written 0, ``rst_mgmt_n``, a link reset and leaving ACTIVE each drop the armed state.
     - bench ``resets``: ``rst_mgmt_n`` at eight link-cycle offsets from the last arming write (each ``clk_mgmt`` phase twice), after one and after two arms, in ACTIVE and in TRAIN, with ``LINK_CTRL`` read at once and no injection after re-enable; ``rst_n`` and ``rst_link_n`` with an injection armed; the four-state reset simulation of the release 1.2 RTL
   * - E3
     - serious
     - Bits 512 to 1,007 of a half leave only through modules 2 and 3 at full width, and at two modules they reach the link in the half's second cycle, so an inversion there, or one present only in the first cycle, never reaches the partner.
     - Bit 32 of the first half, inverted after its CRC and ahead of the striping register, which leaves on module 0 at both widths.
     - bench ``crc_errors``: one injection in traffic at four modules and one at two, each one partner CRC error, one nak, one replay; the partner checks that the bad flit differs from its replayed copy in bit 32 alone
   * - E4
     - serious
     - An ECO that copies the resynthesized cones and sweeps the dead gates removes the old cones of the changed D pins and of the read multiplexer, and cutting the M7 straps changes the top's supply pins, so the ``[frozen]`` comparison fails.
     - The logic change is additive: new flops and gates ahead of two existing D pins, with every cell of release 1.1 locked; the stage fails if one moved or went.
     - top sign-off of the ECO: ``frozen`` with ``cells_removed`` and ``cells_moved`` 0 as goals; the supply pins can't be listed under ``except`` (``signoff/pending``)
   * - E5
     - serious
     - The router moves neighbouring wires and clock trunks next to the transmit registers and CRC paths, and the new scan connections need hold buffers in ``shift``, so rerouting only the changed nets cannot hold the timing.
     - One scripted setup and hold repair round on the new cells and their neighbours ends the ECO stage.
     - top sign-off timing in both modes at SS and FF, flat timing of the ECO's netlists, the scan shift simulation through every chain of the ECO's netlists
   * - E6
     - minor
     - The top bench already holds the twelve runs that the sign-off allows, and its partner is a model, not a second adapter.
     - New cases go into existing runs; the partner model follows the interface specification.
     - the bench's run list, unchanged
   * - E7
     - minor
     - The partition has about 25 um2 left under 58% and the top about 280 um2 under 52%, and the plan kept the partition's netlist while adding spares to it.
     - Spares sized to the headroom (15 groups in the partition), and an ECO of the partition with a sign-off of its own and a new GDS for the top.
     - layout checks' utilization of both ECO layouts; partition sign-off ``frozen`` with ``spare_*`` as the exception
   * - E8
     - minor
     - A write of ``LINK_CTRL`` rewrites ``enable``, ``hold_train`` and ``narrow``, and a write of 1 can meet the injection firing or the link leaving ACTIVE in the same cycle.
     - Read-modify-write stated; one result for each collision (interface specification, section 10).
     - bench ``crc_errors``: the write swept across the firing cycle and across the link leaving ACTIVE, both outcomes seen, a write of 1 with ``retrain`` and with ``enable`` 0; bench ``module_stop``: a write of 1 with a width change
   * - E9
     - minor
     - Flits of ALIGN leave a few cycles after the state becomes ACTIVE.
     - The injection is chosen on the flit kind that the transmitter plans.
     - bench ``crc_errors``: armed in ALIGN

6 Release 2.0 plan
==================

The plan of release 2.0 (*Kinglet-D2D design specification*, section 9) was reviewed once before work, with the requirements, the whole plan and the landed design of release 1.2, across ordinary operation, limits, errors and mode changes, and the budgets. Each row gives the failing case, the fix now in the design and the run or test that covers it, with the figures of the release 2.0 run (*Kinglet-D2D run record: release 2.0*).

.. list-table:: Release 2.0 review
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - The release 1.2 change, made again by metal alone on a release 2.0 layout, needs eight registers in their clock's chains. Spare flops with D and clock tied, outside every chain, can't become such registers, and a layout check that passes over ``spare_*`` would pass a used spare as an unscanned working register. The 1.2 change also needed 37 buffers on nets up to 78 um and 5 hold buffers.
     - Spare flops are scan flops with D tied, clocked from a leaf of their neighbour's tree and stitched into its chain, 30 to each chain; each group holds a BUFx4 and an HB4 delay cell. The next change is a rewiring script judged by ``[frozen]`` with its base layers kept.
     - layout checks: 240 of 240 spare scan flops chained apart from 13,084 working ones, chains of 1,665 and 1,666, a plain spare flop fails at the top; ``make scan-routed`` through the chains that hold them; the spare table (design specification, section 9.2)
   * - G2
     - serious
     - The CRC unit synthesized alone came out as a chain about 230 gates deep, and kept as a module inside the top's run its trees were still drawn by the timing around it, which the release 1.2 change moved. A trial change in the register block would not have shown the property failing.
     - ``d2d_crc16`` is synthesized in a run of its own with its trees rebuilt and fixed port budgets, and read into the top as a fixed netlist; the trial is the release 1.1 RTL against release 2.0's, the change in ``u_tx`` that broke release 1.2's proof.
     - ``make crc-units``: both units equal between the release 1.1 and 2.0 RTL, unequal when built inside the top's run; sign-off ``equiv`` of release 2.0 with every register decided
   * - G3
     - serious
     - The 293.7 um2 of the top's hold buffers in release 1.1 is every hold buffer. Half of it can't be met by fixing scan alone, and chain order, lockup latches and ``scan_clk`` arrival don't reach functional hold at the ports.
     - The scan paths' share, in ``shift`` and on scan inputs in ``func``, comes to at most half of release 1.1's share measured the same way, and the total falls below 293.7 um2.
     - ``make area-adapter`` by source on both releases: release 1.1 136.9 um2 of 294.7 um2 added; release 2.0 2.7 um2 of 176.3 um2
   * - G4
     - serious
     - No databases are committed, so a head that builds only release 2.0 could neither build nor sign off the partition, and a top configuration that reads the release 1.1 partition views would sign off the top against a partition other than the one it hands off.
     - The head keeps the partition's release 1.1 build, its digest check and its spare stage, and its synthesis gives the same netlist whatever the top's synthesis changes; the top is signed off against the partition's views with spares.
     - ``make release11-check`` in the release run (21 lines equal); the partition's netlist equal byte for byte after the synthesis script changed; the top's configuration names ``build/d2d_module_eco/views``
   * - G5
     - minor
     - The notch's foot lies on a row boundary, so the rail shared there can't be cut back.
     - The channel's top row ends at the arm's edge under the notch; the ``fdi_`` pins at the foot are reached from inside.
     - ``make notch-adapter`` (no shape in the notch; 80 on release 1.2's database); the hand-off read-back of the GDS, which fails on release 1.2's hand-off
   * - G6
     - minor
     - The CRC boundary costs setup on the flit register to half-flit register paths and on the receive check, which has no stage to spare.
     - The cost is read in a synthesis trial with timing before layout.
     - ``make crc-units`` at SS: +931.8 ps and +876.0 ps through the fixed units, +480.9 ps and +531.3 ps built inside the top's run
   * - G7
     - minor
     - The lock now holds the release 1.2 testbench, so a sign-off of the release 1.1 or 1.2 commit fails its ``lock`` check against today's lock, though both still build.
     - The release notes say how an earlier release is rebuilt and which figures its own release run recorded.
     - *Kinglet-D2D release notes*, section 2.0
   * - G8
     - minor
     - A write that meets the firing cycle crosses from ``clk_mgmt`` to ``clk_flit`` through the pulse crossing, so neither unit alone reaches the collision.
     - One proof with both clocks over the register block, the crossing and the transmit injection logic.
     - ``make formal``: ``inject_collision``, whose covers reach both collisions and whose assertions hold, with failing controls; ``inject_drop`` and ``inject_request``, the two mutations that the ports don't show, proved equivalent with failing controls

7 Release 2.1 plan
==================

The plan of release 2.1 (*Kinglet-D2D design specification*, section 10) was reviewed once before work, with the requirements, the plan and the landed design of release 2.0, across ordinary operation, limits, resets and mode changes, and the checks and budgets. Each row gives the failing case, the fix and the run or test that covers it, with the figures of the release 2.1 run (*Kinglet-D2D run record: release 2.1*).

.. list-table:: Release 2.1 review
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - With an injection armed and the link idle, software writes ``EVENTS`` = 0x20. The clear is a ``clk_mgmt`` register, so ``u_status`` sees it at two ``clk_flit`` edges; a firing at the first edge sets the bit and the second clears it, so software reads 0 while the partner counts a CRC error. Bits 0 to 4 of release 2.0 lose an event the same way, against the interface specification's rule that the event wins.
     - The clear of every ``EVENTS`` bit acts at the first ``clk_flit`` edge of its ``clk_mgmt`` cycle only, found by a ``clk_flit`` copy of ``reg_phase``. The other ``clk_mgmt`` pulses read on ``clk_flit`` were checked: the counter clears keep their two edges, which the specification's write precedence asks for, and ``inject_request`` already arms at its first edge (design specification, section 10.1).
     - the patched bench's sweep of each event across both edges of a clearing write, which fails on the release 2.0 RTL; ECO mutants ``clear_both_edges``, ``clear_never`` and ``clear_second_edge``; sign-off ``equiv`` of the ECO deciding every register; the row of the release 2.0 fault in ``tb/pending``
   * - H2
     - serious
     - ``inject_fire`` is masked by no drop or reset. Under ``rst_link_n`` the inverted half sits in a register whose valid is cleared, so nothing leaves, yet a bit set on ``inject_fire`` would report an injection; with ``enable`` written 0 the drop comes in the firing cycle while the half still leaves; at ``rst_mgmt_n`` section 7.3 allows one corrupted flit at the reset's first edge, while the reset clears the bit.
     - ``EVENTS[5]`` is set on ``inject_fire`` with the terms behind ``half_tx_valid``; a reset wins over a firing in the same cycle; the interface specification states every case (sections 7.3 and 10).
     - the patched bench's cases of each drop swept across the firing cycle, the resets and the clear; ECO mutants ``sent_in_reset``, ``sent_not_valid``, ``sent_state_reset``, ``sent_on_nak``, ``injected_never``, ``injected_kept``, ``clear5_from_bit4`` and ``read5_zero``
   * - H3
     - serious
     - The release 2.0 run recorded no digest. A digest written from a new rebuild would compare the rebuild with itself, and ``[frozen]`` would judge the ECO against a base other than the one released.
     - A rebuild of the release commit at its thread count was compared with every figure of the release run's record before the digest was committed with its generator; ``make signoff`` compares each rebuild with it.
     - ``runs/release20_compare.txt`` (33 of 33 figures equal, the quoted log lines found but the two verdict lines, which differ only in the record check); ``make release20-check`` in the release run
   * - H4
     - serious
     - The design has the 12 bench runs that the bench check takes, so new cases must go into existing runs, and existing checks mask and clear ``EVENTS`` with 0x1F, which would leave bit 5 set into later cases. The bench patch is a patch of locked code, so a patch that dropped a check would pass unseen.
     - The bench patch is written from the interface specification apart from the RTL patch; every line of the locked bench that it changes is listed in the run record; the locked bench runs unpatched on the ECO's RTL and routed netlist.
     - ``make signoff-adapter-eco-locked`` (bench and gatesim of the locked bench on the 2.1 RTL and routed netlist); the list of changed lines (*Kinglet-D2D run record: release 2.1*)
   * - H5
     - minor
     - ``tb/pending`` is one file for every configuration, so the row of the drop on ``rst_mgmt_n`` can't leave it while the release 2.0 bench lacks the case.
     - The row stays and says that the patched bench covers it.
     - ``tb/pending``
   * - H6
     - minor
     - ``eco/`` holds release 1.2's patches, already part of release 2.0, so a step that applied every patch there would fail.
     - The release 2.1 patches are kept apart in ``eco/release21``.
     - ``make eco21-source`` in the release run from a clean checkout
   * - H7
     - minor
     - The ``shift`` hold on ``fdi_tx_data`` is met by 2.2 ps, and an incremental route that touched those nets would have no repair if delay cells served new paths only.
     - A spare delay cell may be used on any path that the ECO's routing moves.
     - sign-off timing of the ECO in both modes; the worst path through each ECO net (hold +25.1 ps at FF in both modes), so no delay cell was used

8 Release 3.0 plan
==================

The first plan of release 3.0 was a faster grade of the same block, with ``clk_link`` at 1.25 GHz. It was reviewed once before work, with the requirements, the plan, its draft limits and the landed design of release 2.1, and it was dropped because the grade changes the function (J1). The plan that replaced it, a second layout of the release 2.1 design for an east edge (*Kinglet-D2D design specification*, section 11), was reviewed once across ordinary operation, limits and errors, and the budgets. The findings of the first review that bear on the east layout are kept with those of the second. Each row gives the failing case, the fix as built and the run or test that covers it. The release 3.0 run has not been made yet, so a row that it covers names the check of that run. Figures of the trial runs come from *Kinglet-D2D run record: east layout trials*.

.. list-table:: Release 3.0 review
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - J1
     - serious
     - The transmitter sends 16 link words in 18 link cycles, and the PHY's transmit port has no ready. At 1.25 GHz that is 4.44 Gb/s a lane into a 4 GT/s module, whose FIFO overflows within microseconds. A grade that keeps the function in cycles needs faster modules, which the requirements don't have.
     - The faster grade is dropped. Release 3.0 is the east layout, with the clocks of the south layout.
     - none needed: the grade was not built
   * - J2
     - serious
     - The grade's draft port budgets scaled the delays outside the block with the period (720 ps and 1,764 ps for 800 ps and 1,960 ps), although the block would sit beside the same mesh stop and wires.
     - None needed: the east layout keeps the clocks and the locked port budgets.
     - the sign-off configurations ``d2d_module_east`` and ``d2d_adapter_east``, which include the locked limits of both levels unchanged
   * - J3
     - serious
     - At the kept outline the partition stands at 57.9% of 58%, and the draft raised the top's cell ceiling from 36,000 to 40,000, which relaxes a limit.
     - None needed: the east layout reuses the locked limits unchanged, so no ceiling moves.
     - the sign-off configurations ``d2d_module_east`` and ``d2d_adapter_east``, as for J2
   * - J4
     - serious
     - The ``ctl_`` paths from the top's clock leaves, at about 470 ps of insertion, to the partitions' clock roots read +63 ps in the trial of the south outline at the goals and are the top's longest nets. They don't scale with the period, and a column of partitions can lengthen them.
     - The class is named with its budgets from the timing budgets (design specification, section 11.8). The flops that drive the partitions' ``half_tx`` inputs stand beside their partition pins (``ADAPTER_BOUNDARY_PINS``). The ``ctl_`` flops are placed by the timing-driven placer, not by partition as planned (see below).
     - sign-off timing of ``d2d_adapter_east`` and flat timing of the east layout in the release 3.0 run, with the ``ctl_`` paths listed as a class from the sign-off timing
   * - J5
     - serious
     - Cells renamed to ``d2d_adapter_east`` and ``d2d_module_east`` at synthesis break the locked testbench (``d2d_adapter dut``), the partition's sign-off testbench at ``dut.u_module0``, the sign-off's ``levels``, ``rtl`` and ``gatesim`` checks, the synthesis blackbox and the project's scripts, which all find the design by module name.
     - The east layout is built and signed off under the RTL's names in a build folder of its own (``LAYOUT=east``, ``build/east``). Only the hand-off views get the ``_east`` names, from one scripted rename (``scripts/handoff_rename.py``) that refuses a view it can't rename completely. The read-back with ``HANDOFF_SUFFIX=_east`` checks that every view names the new cells and that no file names a level without the suffix.
     - sign-off of ``d2d_module_east`` and ``d2d_adapter_east``, ``make handoff-east`` and ``make handoff-readback-east`` in the release 3.0 run
   * - J6
     - serious
     - Partitions abutting in y at 65.34 um (242 rows) put every instance but one off the M4 (0.048 um) and M6 (0.064 um) tracks. Off-track pins on those layers gave 2,016 violations in an earlier top route, and a clock channel of 6.048 um is not a whole number of rows either.
     - The partition is 69.12 um tall and the clock channel 8.64 um, both multiples of 8.64 um, the least common multiple of the row height and the M4 and M6 pitches. The top lays its rows and tracks from its core's south edge and the partition from its origin, so every instance's M4 and M6 pins lie on the top's tracks (design specification, section 11.1). The floorplan stops if the column does not fill the core's height.
     - global and detailed route of ``d2d_adapter_east`` with no off-track pin access, and DRC in its sign-off, in the release 3.0 run
   * - J7
     - serious
     - Folding the release 2.1 patches into ``rtl/`` and ``tb/`` leaves the head unable to rebuild release 2.0 against its digest or to make the release 2.1 ECO, though the south layout stays in use.
     - ``rtl/``, ``tb/``, the lock and the release 2.1 steps stay. The east layout lays out the netlist that ``make eco21-synth`` makes from the patched copy and is signed off with the patched testbench. The locked testbench, unpatched, also runs on its RTL and routed netlist (``make signoff-adapter-locked LAYOUT=east``). The release 2.1 ECO gets a digest of its own.
     - ``make signoff`` in the release 3.0 run: ``make release20-check`` and ``make release21-check`` on the rebuilt south layout, and SIGNOFF PASS of the east layout
   * - J8
     - minor
     - A turned copy of the south block stands the SRAMs at R90, whose pins the router could not reach (R7a).
     - The SRAMs stand upright and mirrored (MY) in one row of eight along the arm's south side, each with a channel of its own that opens north onto the datapath, which lies between them and the protocol pins. Each is moved by at most 0.024 um so that its pins lie on M4 tracks (design specification, section 11.4).
     - global and detailed route of ``d2d_adapter_east`` in the release 3.0 run, with no SRAM pin left unreached
   * - J9
     - minor
     - The nets of the modules beside the notch now run north to south, which M6 can't carry over the partitions, and the mesh stop can't be turned either.
     - The crossing nets run on vertical layers in the 11.664 um channel beside the notch and over the partitions on the top's M7. Unlike the plan, each partition keeps a west M6 band over its full height, and its top-facing pins start 2.5 um above its south edge (see below). The integration notes say that the notch needs a mesh stop laid out for it.
     - global route congestion (overflow of 4,414 tracks without the band in adapter-east-grt-1, 349 with it in adapter-east-grt-5); detailed route and DRC of ``d2d_adapter_east`` in the release 3.0 run; *Kinglet-D2D integration notes*, section 9.3
   * - J10
     - minor
     - The first draft held the partition only to setup met, below the +25 ps that release 2.0 set for both levels, and its rule for a missed target did not say that the design would then not be signed off.
     - The partition's setup target is +25 ps at SS in ``func``, as at the top. A target missed after three different, well-founded attempts is listed with its best figure and its limiting path, and the README then says that the east layout is not signed off.
     - sign-off timing of ``d2d_module_east`` in the release 3.0 run, read against +25 ps (the trial east-c1 gave +40.8 ps on ``clk_link`` and +104.1 ps on ``mod_half`` after routing); the README

The layout departs from the reviewed fix in two rows, both after trial runs.

In J9 the plan gave the partition no M6 band, since the crossing nets were to pass over the partitions on the top's M7. M7 runs north and south, so a net from a pin on a partition's west edge reaches the M7 tracks over the partition only along M6, and the partition's own M6 wiring left it no room there. The first global route of the top overflowed by 4,414 tracks, most of them at the foot of the channel beside the notch (adapter-east-grt-1). Each partition therefore keeps a west band over its full height, from its core's edge to 40 um from its west edge, free of its own M6 signal wiring but with its M6 straps, and its abstract leaves those tracks open between the straps. Through the band the nets from the pins of ``u_module2`` and ``u_module3`` cross the partitions on the top's M7 instead of crowding the channel. With the band and the ``half_tx`` flops moved, the overflow was 349 tracks (adapter-east-grt-5), left at the channel's foot and at the west end of the clock channel for the detailed router. The partition's top-facing pins also start 2.5 um above its south edge instead of 0.5 um, because the detailed router left 30 violations where the south corner of ``u_module2`` meets the west end of the clock channel (adapter-east-route-1).

In J4 the plan placed the top's flops on the ``ctl_`` paths by partition. The layout moves only the flops that drive the partitions' ``half_tx`` inputs, with the buffers and inverters between flop and pin, beside their partition pins, and leaves the ``ctl_``, ``cfg_`` and ``rst_`` flops to the timing-driven placer. Left to the placer, the flops of ``u_module3``'s ``half_tx`` inputs stood about 100 um south of its pins, beside the logic that feeds them, and the crossing into the partition missed by up to 185 ps at global route (adapter-east-grt-4). Moving the ``ctl_``, ``cfg_`` and ``rst_`` flops as well made their own input paths, which have a ``clk_link`` period or less, fail by up to 85 ps (adapter-east-grt-2 and -3). With the ``half_tx`` flops alone moved, ``clk_link`` met by +31.2 ps at global route (adapter-east-grt-5). The ``ctl_`` paths are therefore held by timing rather than by placement, and the release 3.0 run lists them as a class from the sign-off timing.

9 Release 3.1 mends
===================

The five mends of release 3.1 were reviewed once, against the interface specification and the faults that they answer, with the RTL before and after them and the testbench, by working cases through the RTL and in simulation. The review's own stimuli ran outside the tree. Each row gives the failing case, the fix or the reason for none, and what covers it.

.. list-table:: Release 3.1 review
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - K1
     - medium
     - With two modules a marker half-flit brings each module two ``MARKER_WORD0`` and ``MARKER_WORD1`` pairs. An arm that rises between the two ``MARKER_WORD0`` words locks the modules on the second, nothing overflows, so the second hunt does not start, and ALIGN ends by its timeout (2 of 80 narrow link-ups at skew 0, on the RTL before the mends and after them).
     - release 3.2: a lower pair of marker words without its upper pair, in ALIGN before a marker is taken, starts the second hunt, and the capture's pair pointer is held on the lower pair while it runs (interface specification, section 6.2)
     - ``deskew_arm``, 66 narrow link-ups at skews 0, 1 and ``DESKEW_DEPTH`` minus 2 (2 fail on the release 3.1 RTL); mutants ``mislock_never``, ``restart_split_only`` and ``rehunt_keeps_pair``
   * - K2
     - high
     - After an acknowledgement at the last ``clk_mgmt`` edge before a ``rst_n`` of 4 to 7 link cycles, the extra change of ``reg_phase`` falls after ``rst_n`` rises, which the locked testbench's phase rule of release 1.2 fails (7 errors in 5 of 36 cases of a stimulus that aims the acknowledgement at the reset); after a power-up reset ``reg_phase`` is unknown for one ``clk_mgmt`` cycle in four-state simulation.
     - for the phase rule: no change of the RTL alone keeps the release 1.2 phase rule, the sampling of a held request at edge 20 and the access times together, so the rule changes; the interface specification, sections 1 and 8.2, states the rule as built, and the locked testbench takes the one change of section 8.2 as no first rise and requires ``reg_phase`` to be 0 again at the next ``clk_mgmt`` edge. For the power-up, release 3.2: ``reg_ack`` counts at the first edge of a reset only once the register block has left a reset since the dividers last stopped
     - the locked testbench's phase monitor, which passes on the patched RTL and on the routed netlists of both layouts (run r32l, *Kinglet-D2D run record: release 3.2*, section 6); ``reg_reset``; the four-state reset simulation judges both phase outputs from the first ``clk_mgmt`` edge after a power-up release (it fails on the release 3.1 RTL at link edges 12 to 15, and on its planted ``reg_phase`` fault)
   * - K3
     - none
     - The second hunt at skews up to ``DESKEW_DEPTH`` minus 2 with and without receive gaps, a skew of ``DESKEW_DEPTH`` minus 1, retrains and width changes during the 4-cycle drop, the ``ack`` bit against every acceptance over about 100,000 headers, naks around the exit from ACTIVE and ``NAKS_SENT``, and the replay's first flit at each return to ACTIVE held in every case tried.
     - none needed
     - ``deskew_arm``, ``ack_init``, ``nak_retrain``, ``nak_exit``, ``replay_return``
