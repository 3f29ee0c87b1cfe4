=======================================
Kinglet-D2D run record: release 1.2
=======================================

The release run is one ``make signoff SIGNOFF_RECORD=--record`` from an
empty build folder at commit ``0223c82``. It rebuilt both levels of release
1.1 to GDS and views and compared them with the release 1.1 run, applied
the patches of ``eco/`` to a copy of the sources, ran the partition's ECO
and its whole sign-off, the top's ECO and its whole sign-off, the project's
own checks on the ECO, and the hand-off from the ECO with its read-back. It
started at 16:51 UTC, ended at 18:20 UTC with exit status 0, and wrote the
sign-off figures of both ECO configurations to ``runs/signoff.csv``. The
trials that led to it are in *Kinglet-D2D run record: release 1.2 ECO*.

1 Start
=======

::

    Release 1.1 rebuilt: 49 lines equal to the release run

The digest compares each level's cells, placement, pins, routing and routed
netlist and the slack and clock lines of its four final timing reports
with ``runs/release11_digest.txt``, which was written from the build of
the release 1.1 run. Synthesis of the release 1.1 top, run again for its
operator choices, gave the release netlist byte for byte.

2 Sign-off
==========

::

    SIGNOFF PASS d2d_module_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN d2d_adapter_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, faults, record

The top's ``equiv`` check left two registers undecided::

    error registers: 2 of 13084 registers' next states are undecided: u_tx.half_tx_data[1020], u_tx.half_tx_data[508]

They are listed in ``signoff/pending`` with a ``tool:`` reason, and
``make equiv-adapter-eco`` stands in (section 4). The figures below are
those of the two runs beside release 1.1 (*Kinglet-D2D run record:
release 1.1*).

.. table:: Sign-off figures, 1.1 / 1.2

   =================================  =====================  =========================
   figure                             ``d2d_module``         ``d2d_adapter``
   =================================  =====================  =========================
   die area (um2)                     6,199.6 / 6,199.6      92,569.7 / 92,569.7
   cell area (um2), sign-off          3,441.0 / 3,460.2      10,266.2 / 10,428.8
   utilization, sign-off              57.6% / 57.9%          50.3% / 50.5%
   setup at SS, func (ps)             +83.5 / +83.6          +27.2 / +26.9
   hold at FF (ps)                    +10.3 / +10.3          +7.0 / +6.4 (shift)
   static drop                        0.39% / 0.39%          1.58% / 1.58% (11.1 mV)
   power at TT (mW)                   11.7 / 11.7            111.9 / 111.9
   clock slew at TT (ps)              31.3 in 1.2            40.3 / 40.3
   mutants caught, all / control      29 of 30 / 20 of 20    29 of 30 / 18 of 20
                                      in both                in both
   coverage, lines / branches         91.8% / 96.0%          99.9% / 98.7%
                                      in both                and 99.9% / 98.8%
   DRC violations                     0 / 0                  0 / 0
   =================================  =====================  =========================

The ECO's ``frozen`` comparison against release 1.1:

.. table:: ECO against release 1.1, from the sign-off's ``frozen`` check

   ================  ==============  ==============
   figure            ``d2d_module``  ``d2d_adapter``
   ================  ==============  ==============
   cells added       180             1,523
   cells removed     0               0
   cells resized     0               0
   cells moved       0               0
   nets rerouted     43              520
   ================  ==============  ==============

The partition's 180 cells are its 15 spare groups. The top's 1,523 are the
8 new registers and 33 gates of the added logic, 120 spare groups (1,440
cells), 37 buffers that the repair round's design repair put on the new
nets, which run up to 78 um to the chain positions of the new registers,
and 5 hold buffers of the round in ``shift``.

3 ECO stages
============

The added logic's new paths, at the slow corner in ``func`` after its
placement and routing (the layout tool's figures; the stage prints them
10^12 times too large, and they are given here in ps):

.. table:: Slack of the new paths (ps)

   ==================================  =======
   D pin of                            setup
   ==================================  =======
   ``u_regs/inject_request``           +44.8
   ``u_regs/inject_armed_q``           +467.3
   ``u_tx/inject_reset_n_q``           +582.5
   ``u_tx/inject_seen_q``              +1,439.3
   ``u_tx/active_q``                   +607.1
   ``u_tx/partner_active_q``           +538.2
   ``u_tx/inject_armed``               +569.4
   ``u_tx/inject_candidate_q``         +566.0
   ``u_regs/reg_rdata[4]``             +162.9
   ``u_tx/half_tx_data[32]``           +1,115.0
   ==================================  =======

``u_regs/inject_request`` is the closest, on the path from the ``clk_link``
register of ``rst_mgmt_n`` into ``clk_mgmt``.

.. table:: Top's timing through the stages, layout tool's figures (ps)

   ==================================  ==========  ==========  ==========
   after                               setup SS    hold FF     hold FF
                                       func        shift       func
   ==================================  ==========  ==========  ==========
   added logic, spares, notch          +28.2       +8.7        +15.9
   repair round                        +28.2       +10.0       +15.9
   ==================================  ==========  ==========  ==========

The spare stage placed 15 groups in the partition (19.25 um2, at most
3.6 um from their targets) and 120 at the top (153.96 um2, at most 3.8 um),
each with 0 detailed route violations and no existing cell moved. The
notch step cut 39 M7 straps with their pin shapes, 20 M5 straps and 20 via
stacks, and its check passed::

    Notch check: PASS, 80 shapes in the notch, 0 of them pins or grid from M5 up, ...

The top's own chains are 1,636, 1,636, 1,636, 1,636, 1,635, 1,635, 1,635
and 1,635 flops long (1,634 and 1,635 in release 1.1).

4 Own checks and hand-off
=========================

.. table:: Project's own checks on the ECO

   ===============================  ========================================================
   check                            result
   ===============================  ========================================================
   equivalence checker              ECO netlist equal to its resynthesis, register by
                                    register with scan held off; not equal with one added
                                    XNOR turned into an XOR
   layout checks, partition         pass; utilization 57.9% (3,491 um2 of cells), SLVT 1.1%,
                                    30 spare flops
   layout checks, top               pass; 51.7% with the SRAMs, SLVT 1.0%, 240 spare flops,
                                    chains balanced
   flat timing                      272 of 272 figures pass; setup +28.0, hold +10.0 ps
   divider alignment                pass
   four-state reset (release 1.2)   pass
   scan shift, both levels          pass, through every chain of the ECO's netlists
   formal proofs of mutants         pass
   hand-off read-back               14 of 14 logs pass, the top's abstract clear of the notch
   ===============================  ========================================================

5 Not checked
=============

The layout tool's figures in section 3 are not sign-off figures. The bench
does not show which write of the collision sweeps met the collision cycle
itself (*Kinglet-D2D run record: release 1.2 ECO*, section 5). The rail
along the notch's foot and 77 signal shapes up to 59 nm over it stay in
the top's GDS; the hand-off read-back checks the abstract, not the GDS,
for the notch.
