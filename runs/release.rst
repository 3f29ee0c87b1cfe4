=======================================
Kinglet-D2D run record: release 1.0
=======================================

The release run is one ``make signoff SIGNOFF_RECORD=--record`` from an
empty build folder at commit ``d40752d``: both levels from synthesis to GDS
and views, the sign-off command whole on each level in turn, the project's
own checks, the hand-off and its read-back. It started at 03:04 UTC and
wrote its sign-off figures to ``runs/signoff.csv``. Two earlier attempts
stopped, and their causes are in the outline record (section 2.5).

1 Sign-off
==========

Both levels ended in SIGNOFF PASS::

    SIGNOFF PASS d2d_module: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the two runs are given below.

=================================  ====================  ====================
figure                             ``d2d_module``        ``d2d_adapter``
=================================  ====================  ====================
die area (um2), goal               6,199.6, at most      92,555.2, at most
                                   6,216                 92,570
setup, slow, func (ps)             +92.0                 +57.9
hold, fast (ps)                    +10.7 (func)          +6.0 (shift), +10.4
                                                         (func)
utilization (sign-off)             58.8%                 50.9% with SRAMs
static drop                        0.40% (2.8 mV)        1.58% (11.1 mV)
clock slew at TT (ps)              31.6                  29.6
power at TT (mW)                   11.9                  113.2
DRC markers beyond a stock block   0                     0
mutants, all / control             29 of 30 / 20 of 20   29 of 30 / 18 of 20
lines / branches covered           91.8% / 96.0%         99.9% / 98.7%
=================================  ====================  ====================

The partition's one survivor is the receive gearbox's ``newer`` mutant,
which the formal proof ``rx_gearbox`` shows equivalent. The top's
survivors are ``module_ready`` (proof ``module_ready``), and ``done``
inverted and ``error`` into ``load`` in ``u_module1``, which the
partition's own testbench catches and the top's bridge hides.

2 Project checks
================

The project's own checks ran after the sign-off, on the same layouts:

- layout checks: every check passed at both levels but the routed
  utilization, listed as open: 58.8% in the partition against 58% and
  52.6% with the SRAMs at the top against 52%, by the checks' own count
  (taps included); SLVT 1.0% and 0.1%;
- flat timing: 272 of 272 figures pass, setup +54.8 ps and hold +5.8 ps
  over both modes, crossing skew 77.1, 94.3, 94.8 and 82.4 ps between the
  top and ``u_module0`` to ``u_module3`` against 100, gearbox crossing
  53.6 ps against 80, partition skew 9.1 ps (``clk_link``) and 5.6 ps
  (``mod_half``) against 80, top skew 41.1 ps against 100, insertion
  556.1 ps (``clk_link``) and 581.8 ps (``clk_flit``) against 600 and 715;
- scan shift through every chain of both placed and routed netlists,
  divider alignment and four-state reset: PASS;
- formal proofs of the two equivalent mutants: PASS, and both controls
  fail as they must.

3 Hand-off
==========

``make handoff`` wrote the views of both levels and the constraints of
each level, mode and corner with the port budgets' reference resolved to
numbers, each checked by a second session against the budgets' own slacks.
``make handoff-readback`` then read each level as the chip team would::

    Read-back d2d_module layout: PASS
    Read-back d2d_adapter layout: FAIL, 1 checks
    Read-back d2d_adapter func slow: PASS
    Hand-off read-back: 1 of 14 failed

All 12 timer read-backs passed, and every one of the top's 3,320 signal
pins is now open to the outside on its layer (the abstract's obstructions
are cut back over the notch and in front of the protocol pins). The one
failure is the top's GDS, which reaches beyond the bounding box::

    FAIL  layout within outline    top cell spans (0,-0.023;266.976,346.703), 12.281 um2 outside the outline

The top's core is its whole die, so the rails of the first and last rows,
the straps and the cell shapes on them lie half a rail beyond the south
and north edges. Moving the core inside the die would change the row grid
that the partitions, SRAMs and pins are placed on, and was not tried for
this release. The miss is listed in ``signoff/pending``.
