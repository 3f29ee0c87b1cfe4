=================================================
Kinglet-D2D run record: outline at the goals
=================================================

Both levels were moved from their first outline to the outline that the
specification's goals allow: a partition die of at most 6,216 um2 and a top
bounding box of at most 92,570 um2. The runs below were built from a clean
folder on the RTL with the deskew fixes of the interface specification
(section 6.2), with the machine's tools of the versions in ``tools/``.

1 Partition (module-route-8, module-signoff-7)
==============================================

The partition gives up height. Its data runs from the PHY pins on the south
edge to the top-facing pins on the north edge, so a lower block shortens
those paths and keeps the pitch of its 600 north pins, while each
micrometre of width would cost the top's row of four partitions four. At
the full width of 65.232 um, 348 rows of core give a die of 6,199.6 um2,
and one row more gives 6,217.3 um2, over the goal.

The first build stopped at the abstract: the check of the north band found
M6 shapes of the abstract reaching 0.54 um into the band. The band now
starts inside a pair of straps (y = 55.04 um, straps from 54.909 to 55.581
um), and the abstract merges the wires below the band that reach the VSS
strap with it. The check now judges only the part of a shape inside the
band, and its open share counts overlapping shapes once (87% of the band
open, against 88% at the old outline).

The figures of the partition at the two outlines are given below, from the
project's own report on the extracted layout and from the sign-off command.

===============================  ===================  ===================
figure                           first outline        module-route-8
===============================  ===================  ===================
die (um)                         65.232 x 99.09       65.232 x 95.04
die area (um2), goal 6,216       6,463.8              6,199.6
global route overflow (total)    3                    6
detailed route violations        0                    0
setup, slow, func (ps)           +115.7 / +77.6       +77.6 (report)
hold, fast, func (ps)            +13.3 (sign-off)     +7.2 (sign-off)
utilization, layout check        56.2%                58.7%
utilization, sign-off            55.7%                58.7%
static drop (sign-off)           0.38%                0.52%
===============================  ===================  ===================

The whole sign-off run of module-route-8 (module-signoff-7, with the
testbench of the previous commit) ended::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS d2d_module: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

with die_area_um2 6,199.6, setup +76.0 ps and hold +7.2 ps, and 28 of 30
and 19 of 20 mutants caught (the same three survivors). The routed
utilization of 58.7% misses the specification's 58% by 0.7 points and is
listed in ``signoff/pending``: the goal was derived from the frozen 3,503
um2 of cells at exactly 58%, and a whole row more would break the goal.

2 Top
=====

2.1 The signed-off scripts rebuilt (adapter-route-11r)
------------------------------------------------------

The scripts of adapter-route-11 were run again from a clean folder on this
machine, at the old outline. The flow's final report read setup -159.2 ps
(``clk_link``) and -212.6 ps (``clk_flit``) at the slow corner in func,
where adapter-route-11 had read +6.0 and +10.1 ps. The worst paths all
run from ``u_module0/cfg_ack`` into the register block's bridge::

    455.2 1606.9 ^ u_module0/cfg_ack (d2d_module)
     94.2 1701.2 ^ hold32766/Y (HB4xp67_ASAP7_75t_R)
     76.1 1777.3 ^ hold32767/Y (HB3xp67_ASAP7_75t_R)

The hold buffers came from the shift-mode hold ECO at the fast corner,
which found 40 endpoints under its 10 ps margin (the worst at +0.6 ps, the
bridge's D pins) and inserted 1,345 buffers::

    [INFO RSZ-0046] Found 40 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1345 hold buffers.

A session in shift mode sees no func setup, so nothing stopped it from
lengthening those paths by up to 500 ps at the slow corner.

2.2 First runs at the new outline (adapter-route-12 to -14)
-----------------------------------------------------------

The top at 266.976 x 346.68 um read -410.9 ps at its first build
(adapter-route-12), by the same cause: 4,554 hold buffers for 435
endpoints, because the scan tree step had left the partitions 33 to 82 ps
ahead of the top's registers in shift mode.

adapter-route-13 held the functional D pins and the partitions' top-facing
inputs out of the shift hold repair. Setup came back to +17.6 ps, but shift
hold failed at -14.2 ps from the PHY inputs into ``u_module2``, which the
scan tree had left 24 ps after the top's registers. adapter-route-14 let
the scan tree step round to the nearest stage and go on for six rounds. It
chased its own overshoot (every stage adds about 32 ps, so the spread can't
fall below the spread of the latencies modulo one stage), and on the
extracted routes ``u_module0`` was still 53 ps early: its PHY outputs
failed hold in shift, and the hold buffers on them took func setup to
-163.1 ps.

2.3 Trim on the extracted routes (adapter-route-15, -16)
--------------------------------------------------------

The scan tree step now stops when a round no longer closes the spread by 5
ps, and a new ECO session on the routed top measures each partition's
``scan_clk`` arrival on the extracted routes and puts whole delay stages
ahead of the early ones, towards 8 ps after the top's registers::

    ECO scan: u_module0 at 613.1 ps against the top's 668.4 ps, 2 stages
    ECO scan: u_module1 at 636.2 ps against the top's 668.4 ps, 1 stages
    ECO scan after: u_module0 at 677.6 ps
    ECO scan after: u_module1 at 668.6 ps

The shift hold repair then runs twice: at 10 ps on every path but the
functional ones, and at 2 ps on all. On adapter-route-15 it had nothing to
do (shift hold +3.7 ps before and after). Setup read +4.8 ps, one path far
below its peers: ``u_tx/half_tx_data[877]``, a single-drive flop whose QN
drives 19 fF towards ``u_module3`` at a slew of 298 ps, where the next path
reads +63 ps. A setup ECO at the slow corner in func, towards 25 ps, was
added ahead of the hold ECO (adapter-route-16).

The figures of the top's runs are given below, from the project's report
on the extracted layout.

=================  ==========  ==========  ==========  ==========  ==========  ==========
figure             route-11r   route-12    route-13    route-14    route-15    route-16
=================  ==========  ==========  ==========  ==========  ==========  ==========
setup, SS (ps)     -212.6      -410.9      +17.6       -163.1      +4.8        +63.0
hold func, FF      +11.7       +12.5       +9.9        +10.6       +9.4        +9.4
hold shift, FF     +15.9       +12.5       -14.2       -25.6       +3.7        +4.0
=================  ==========  ==========  ==========  ==========  ==========  ==========

adapter-route-16 has a bounding box of 92,555.2 um2 against the goal's
92,570, 0 violations after detailed routing and 2,913 overflows on the
derated capacity of the global route (1,954 at the old outline). The
layout check holds it at 52.3% with the SRAMs against 52%, listed in
``signoff/pending``.

2.4 Sign-off of the new outline (adapter-route-17)
--------------------------------------------------

The whole sign-off run of adapter-route-16, with the testbench of that
time, failed routing on 8 end-of-line keep-out markers on M3, two at each
partition's last PHY pin (``phy_tx_data[135]``, x = 64.62 um from the
partition's corner)::

    Lef58EolKeepOut/M3: inst:u_module0 and net2697 at 64.620 3.020 um

The partition's abstract copy had kept the partition's own wire above the
pin as an obstruction, 24 nm beyond the cleared band, and the top's wire
that ended in the pin came within the keep-out of it. The router does not
count a marker against an obstruction, so it routed clean. The copy now
clears the south band to 0.1 um past the pins and puts the other metal in
it back as before. It also failed slack on the scan ports in func, whose
setup exception was not yet committed, and was stopped before its last
checks.

adapter-route-17 was built from the floorplan with the new abstract copy,
the scan exceptions and every ECO above. Its whole sign-off run (commit
``262d180``) passed 27 checks, routing among them with 0 markers, and
failed crossings alone: with their setup cut in func, the 32 paths from
``scan_in`` into the partitions' chains read as asynchronous crossings with
no entry. They are now listed as a static crossing in func, and the
crossings check alone then passed 4 of 4 on the same layout. Its figures:
setup +41.9 ps at the slow corner, hold +10.8 ps (shift, fast), die 92,555
um2 against the goal's 92,570 (goals 4 of 4), static drop 1.58% (11.0 mV)
against 2.0%, clock slew 35 ps, 113.2 mW at the typical corner, 0 DRC
markers, 29 of 30 and 18 of 20 mutants. Flat timing of adapter-route-17
with module-route-8 passed 272 of 272 figures, with crossing skews of 89.2
to 94.3 ps per partition instance against 100 and 45.1 to 46.5 ps in the
gearbox against 80.

2.5 Release attempts
--------------------

The first ``make signoff`` from a clean folder stopped at the top's
synthesis with no rule for its netlist: the make had exported the
provisional views' path, found before the partition's views existed, to
every later step. The steps after the partition's build now read the path
again. The second attempt signed off the partition (SIGNOFF PASS) and
failed the top's electrical check::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_mgmt_n, rst_n

The repair after the clock tree had taken out the input buffers of the two
resets, whose paths have slack to spare. Input port buffers are now held
while that repair and the routed setup ECO run, and the release run was
started again from a clean folder.

3 Worst paths
=============

The worst setup paths of adapter-route-16 at the slow corner in func are
sorted into the classes below, from the report's 20 worst endpoints of each
path group. No path of the scan ports, the CRC trees or the retry SRAMs is
among them.

==================================================  =============  =============
class                                               route-15 (ps)  route-16 (ps)
==================================================  =============  =============
half-rate crossing into ``u_module3``               +4.8           +86.8
clock control into partitions (``ctl_div_sync``,    +63.0          +63.0
``ctl_phase``, ``ctl_clk_en``)
scan lockup into the register block                +78.4          +78.4
link reset into the retry read register             +86.4          +86.4
partition outputs (``cfg_ack``, PHY data)           +121.4         +121.4
==================================================  =============  =============

The one path with a cause, the single-drive flop on a long net, was mended
by the setup ECO. The clock control paths into ``u_module3`` are the
longest nets of the top (the module clock control stands in the arm's
southwest), and keep their +63 ps.
