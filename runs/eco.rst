==========================================
Kinglet-D2D run record: release 1.2 ECO
==========================================

The ECO of release 1.2 was developed on the build of the release 1.1 run
(``e946f85``), with its stages run one at a time. This record gives what each
trial showed and what changed after it. The release run itself is in
*Kinglet-D2D run record: release 1.2*.

1 Start
=======

Release 1.1 was rebuilt from the committed files in a clean work tree
(run eco-rebuild, both levels to GDS and views, 35 minutes at 8 threads).
The digest of both levels, cells, placement, pins, routing, routed netlist
and the slack and clock lines of the final timing reports, equalled that of
the release run in all 48 lines. With one cell of the partition moved by
one site in a copy of its DEF, the comparison failed on the placement line::

    < d2d_module placement 5fdb037f31ddcf87
    > d2d_module placement af0fbdfdc0f750bf

Synthesis of the release 1.1 RTL, run again with its operator choices
written, gave a netlist equal byte for byte to the release's.

2 Added logic
=============

The mapped added logic is 33 cells. The first trial (eco-t1) placed the
new cells with the cells of release 1.1 free, and the placement moved six
of them to make room; the stage then failed on its own check. With every
cell of release 1.1 locked, no cell moved (eco-t2).

In eco-t2 each new register went into the chain of the register it was
placed beside. Chains 32 and 33 grew to 1,637 and 1,640 flops while the
others stayed at 1,634 and 1,635, and the layout check failed "chains
balanced". Each register now goes into the shortest chain that holds
registers of its clock tree (eco-t3), which gave lengths of 1,635 and
1,636. The register that it is put ahead of lies up to 78 um away, which
lengthens only the scan wire.

.. table:: Timing of the top's ECO stages in eco-t3, layout tool's figures (ps)

   ==========================  ==========  ==========  ==========
   after                       setup SS    hold FF     hold FF
                               func        shift       func
   ==========================  ==========  ==========  ==========
   release 1.1 (start)         +28.5       ..          ..
   added logic, spares, notch  +28.2       +8.7        +15.9
   repair round                +28.2       +10.0       +15.9
   ==========================  ==========  ==========  ==========

In eco-t2 the repair round left the cells beside the added ones free to
move, and one of them moved by 54 nm; the sign-off's ``frozen`` check
failed on it. The round now locks every cell of release 1.1 and lets it
only be resized.

3 Spares and notch
==================

The spare stage on the release 1.1 layouts (eco-spares) added 15 groups to
the partition and 120 to the top, with 0 detailed route violations and no
existing cell moved, and the router rerouted 12 existing nets of the
partition and 99 of the top beside the spares. The layout check "no plain
flops" failed on the spare flops until it counted them apart.

The notch check of the first trial (eco-notch) failed after the cut on 80
shapes: the M1 and M2 rail along the foot, 9 nm over it, which cut back
would be narrower than the minimum width, and 77 signal shapes of 12 nets
up to 59 nm over the foot, laid by the router in release 1.1. Neither
reaches the abstract, so the check now fails only on pins and grid shapes
from M5 up. On the release 1.1 layout it fails on 98 of them; after the cut
it passes. The hand-off read-back's new check of the top's abstract failed
on the release 1.1 hand-off::

    FAIL  abstract off notch  39 shapes overlap the notch (160.272,109.917;266.976,346.734): ['VDD pin M7 (262.016,0.018;262.56,109.945) 0.028 um in', ...

and passed on the abstract of the cut layout, which differs from release
1.1's only in the 39 M7 pin shapes. The router's DRC check over the changed area found no violation
before and after the cut. The 20 via stacks that the cut removed fed 110
cells on the rail along the foot, which lost up to 3.2 mV, and the block's
worst drop was unchanged (a copy of the sign-off's drop script on the
trial's DEF).

4 Equivalence
=============

The sign-off's equivalence check of the top's ECO (eco-equiv) left
registers undecided in each of three resynthesis attempts:

.. table:: Resynthesis attempts against the ECO netlist

   ========================================  ===========  ======================================
   resynthesis of the release 1.2 RTL        XOR cells    undecided registers
   ========================================  ===========  ======================================
   as release 1.1's                          1,694        1: ``u_tx.half_tx_data[1020]``
   operators built as release 1.1's          ..           2: ``half_tx_data[1020]``, ``[508]``
   hardest rewrites left out                 1,858        59
   ========================================  ===========  ======================================

Release 1.1's netlist has 1,827 XOR cells. The resynthesis builds the
parity trees of the CRC by timing, and any change of the RTL text draws
them anew: without the injection's XOR, with only the new registers added,
the count was 1,750. The check stops at 50,000 conflicts. Its own remaining
miter, rerun at 2,000,000 conflicts, had every output decided. The
equivalence checker proved the ECO netlist equal to the second resynthesis register by register
in 7 s, with scan held off, and found the netlist not equal with one added
XNOR turned into an XOR. The second resynthesis was kept, and the check is
listed in ``signoff/pending``.

5 Testbench
===========

The cases of CRC injection were written from the interface specification.
Eleven of 13 RTL mutations of the new logic failed the bench; the two that
pass (the drop on ``rst_mgmt_n`` retimed, and the request register without
its reset) change nothing at the ports, since ``rst_mgmt_n`` also clears
``enable``, which drops the injection itself. The first version of the
collision sweeps counted, through names inside the adapter, the writes that
met the firing cycle and the cycle in which the link leaves ACTIVE: the
firing cycle was met in the first row of its sweep and the leaving cycle in
the fourth. The sign-off's bench may not reach inside the design, and its
gate simulation runs the bench on netlists, so that count was taken out;
the sweeps keep their rows, and judge each write by its outcome alone.

6 Sign-off trials
=================

The partition's ECO (eco-so-module) passed 28 checks; its ``record`` check
failed, since ``runs/signoff.csv`` had no row for it before a recorded run.
The top's ECO (eco-so-adapter, with the release 1.1 testbench) passed 28
checks, with ``equiv`` open; ``levels`` failed on the partition's unrecorded
report and ``record`` on the missing row. The hand-off from both ECO
layouts passed its read-back in 14 of 14 logs.
