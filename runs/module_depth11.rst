Partition at deskew depth 11
============================

1 Runs
------

The deskew buffer grew from 8 to 11 entries, and the partition was rebuilt
from a new synthesis through GDS and views with the flow's scripts unchanged
(``make synth-module floorplan-module place-module cts-module grt-module
route-module final-module views-module``). Synthesis gave 19,023 cells with
5,354 registers in 2,818 um2, against 17,350 cells, 4,968 registers and
2,609 um2 at depth 8. Its own estimate missed the link clock by 33 ps, which
placement repaired.

The runs below are those of ``runs.csv``. Each stage was judged before the
next was started.

=================  ======================================  ===========  ===========
Run                stage                                   setup (ps)   hold (ps)
=================  ======================================  ===========  ===========
module-synth-4     synthesis                               -32.9 est.   n/a
module-place-5     placement, ideal clocks                 +48.2        -9.4
module-cts-4       clock tree, placement parasitics        +45.2        +9.8
module-grt-6       global route, its parasitics            +76.7        +9.6
module-route-7     GDS, sign-off slack and electrical      +76.2        +13.3
=================  ======================================  ===========  ===========

2 Die size
----------

At depth 8 the floorplan was sized for 58% at the floorplan (57.9%), and the
routed partition ended at 63.4%, because the clock tree, the hold buffers and
timing repair added 645 um2 (2,609 um2 synthesized, 3,254 um2 routed, a
growth of 1.247). The die is now sized for the routed cells. With the same
growth, 2,818 um2 synthesized become about 3,515 um2 routed, and with about
32 um2 of taps that fills 56.5% of a core of 6,288 um2.

The core is 64.152 um by 98.01 um (1,188 sites by 363 rows), at the aspect
ratio of the first estimate (1.53). The die is 65.232 um by 99.09 um, so its
width is 151 steps of the top's 0.432 um grid. The pins keep their sides
(PHY pins south, top-facing pins in the west 60% of the north edge, clocks at
its centre), and the north M6 band stays 40 um tall.

The layout check now also runs on the routed database and holds it to the
specification's utilization, with clock, hold and repair buffers and taps
but without fillers and decaps (``make check-module-final``, run by
``final-module``). On the depth-8 layout it fails as it should::

    FAIL  routed utilization           63.4% of 5177 um2 (3283 um2 in 21741 cells), target 58%

On that layout it also showed a scan link through a pair of inverters that
timing repair had left between two flops of chain 2. The chain tracer now
passes inverters as it passes buffers. On the new layout every check
passes::

    PASS  routed utilization           56.2% of 6288 um2 (3535 um2 in 23620 cells), target 58%
    PASS  chains cover every flop      5354 of 5354 scan flops chained, lengths 669 669 669 670 669 669 669 670

3 Figures
---------

The figures of the last depth-8 layout (route-6 in the routing and sign-off
records) and of the new layout (route-7) are compared below. Slack, skew,
insertion and crossing skew come from the partition's own report on
extracted parasitics, the lines marked sign-off from ``make
signoff-module-se``. Latencies are the mean at the registers. The depth-8
figures of the partition's own report were read before its extraction was
handed to the timer, so they lack the wire delay. The depth-11 ones were
read again with it, and agree with sign-off within 1.2 ps of slack.

===========================================  ========================  ========================
figure                                       depth 8 (route-6)         depth 11 (route-7)
===========================================  ========================  ========================
die (um)                                     59.184 x 90.18            65.232 x 99.09
core area (um2)                              5,177                     6,288
synthesized cells, registers                 17,350, 4,968             19,023, 5,354
synthesized area (um2)                       2,609                     2,818
utilization at the floorplan                 57.9%                     51.5%
utilization placed                           60.5% (place-4)           53.8%
routed cells, cell area (no taps)            20,749, 3,254 um2         22,529, 3,503 um2
utilization routed (with taps)               63.4%                     56.2%
hold buffers                                 1,602                     1,622
setup SS, ``clk_link`` / ``mod_half``        +97.5 / +145.3 ps         +75.0 / +115.7 ps
setup FF, ``clk_link`` / ``mod_half``        +207.8 / +277.6 ps        +185.4 / +250.8 ps
hold SS, ``clk_link`` / ``mod_half``         +12.9 / +32.4 ps          +39.0 / +39.3 ps
hold FF, ``clk_link`` / ``mod_half``         -3.0 / +8.1 ps            +15.2 / +13.8 ps
TNS, setup at SS and FF                      0                         0
setup sign-off, SS / TT / FF                 +69.0 / +147.3 / +186.3   +76.2 / +148.0 / +184.6
hold sign-off, SS / TT / FF                  +40.2 / +26.3 / +15.3     +38.3 / +24.0 / +13.3
skew SS, ``clk_link`` / ``mod_half``         4.8 / 3.6 ps              9.4 / 3.7 ps
skew FF, ``clk_link`` / ``mod_half``         2.7 / 2.2 ps              11.6 / 2.7 ps
insertion SS, ``clk_link`` / ``mod_half``    222.5 / 194.5 ps          287.5 / 292.9 ps
insertion FF, ``clk_link`` / ``mod_half``    120.1 / 109.8 ps          157.9 / 160.0 ps
largest clock latency, sign-off              282 ps                    291 ps
gearbox crossing skew, SS                    -31.0 to +32.8 ps         -12.2 to +8.5 ps
gearbox crossing skew, FF                    -11.9 to +13.0 ps         -7.9 to +4.6 ps
port registers off the mean, SS              within 2.6 ps             within 4.9 ps
port skew, sign-off (bar 44 ps)              15.6 ps                   8.0 ps
clock slew at the registers, sign-off        29.2 ps                   31.1 ps
global route                                 3 edges over derated      2 edges over derated
                                             capacity, no overflow     capacity, no overflow
router violations                            0                         0
===========================================  ========================  ========================

The tree match put two delay stages of 33.4 ps ahead of the link tree
(three at depth 8), and the two trees met within 4 ps on estimates and
5 ps once extracted at the slow corner. Global routing left its busiest
spot at (18.2, 87.8) um under the north pins, at 97% of what detailed
routing can fill, with M6 at 12% of its tracks. The routed repair added 260
hold buffers and resized 502 cells. The fast-corner session after it found
nothing left to repair (fast-corner hold +13.8 ps on its own extraction).

4 Views
-------

The views of route-7 were written as soon as the routed layout had passed
sign-off's slack, electrical and clocks checks (``make views-module``, each
corner in a session of its own, from the views constraints). The abstract
is 65.232 um by 99.09 um, and its north band is open on M6 but for the
supply straps (16 band blockages taken out, 88% of the band open).

================================  ====================================  =================================
view                              written                               arcs related to
================================  ====================================  =================================
``d2d_module_slow.lib``           2026-12-23 07:39:43 UTC               ``clk_link`` 1,745, ``scan_clk`` 1,742
``d2d_module.lef``                2026-12-23 07:39:44 UTC               n/a
``d2d_module_typical.lib``        2026-12-23 07:40:05 UTC               ``clk_link`` 1,745, ``scan_clk`` 1,742
``d2d_module_fast.lib``           2026-12-23 07:40:26 UTC               ``clk_link`` 1,745, ``scan_clk`` 1,742
``d2d_module.gds``, ``.v``        2026-12-23 07:40:26 UTC               n/a
================================  ====================================  =================================

5 Not checked
-------------

The views were written a second time at 07:39 to 07:40 UTC, with the
extraction handed to the timer, because the first set had been timed
without wires. Flat timing with the top and the cross-level skew were not
run on the new views.

6 Whole sign-off
----------------

The new layout was signed off whole once (``make signoff-module`` with
``--record``, run module-signoff-4), which wrote ``runs/signoff.csv``. Every
layout and timing check passed. The run ended in SIGNOFF FAIL on the
testbench runs that the bench, coverage and gate-level checks make::

    FAIL  bench        12 of 14 items passed
            fail run/test=lanes: BENCH FAIL 4 errors, first: TRAIN_LEN 16: TRAIN lasts 17 to 19 flit cycles on the PHY pins
            fail run/test=resets: BENCH FAIL 1 errors, first: after rst_n fdi_phase first rises at edge 18 and reg_phase at edge 1, 18 and 20 expected
    ERROR coverage     1 of 2 items passed
    FAIL  gatesim      19 of 22 items passed
    PASS  drc          3 of 3 items passed
            note: 14677 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed

Mutants caught 80% against 85% (24 of 30, control 75%), which stays open on
the pending list. The lanes and resets runs fail on the RTL as well as on
both netlists, so they do not come from the layout. The testbench in the working tree at the
time of the run was not the committed one. The misses stand on the pending
list with their figures.

The layout figures of the whole run are listed below.

=====================================  ==============================
figure                                 value
=====================================  ==============================
setup slack, func SS / TT / FF         +76.2 / +148.0 / +184.6 ps
hold slack, func SS / TT / FF          +38.3 / +24.0 / +13.3 ps
setup slack, shift SS / TT / FF        +4,273.5 / +4,405.5 / +4,479.0 ps
clock latency (largest)                291 ps
port skew                              8.0 ps (bar 44 ps)
clock slew at the registers            31.1 ps (limit 60 ps)
cells placed, area, utilization        22,529, 3,503 um2, 56.2%
wire length, vias                      106,236 um, 202,100
router violations, DRC                 0, 0
power                                  11.91 mW (clock 2.76 mW)
static IR drop                         0.38% (2.64 mV), limit 1.0%
=====================================  ==============================

Sign-off's clock skew figure (235 ps) counts the divider flop, which is
clocked at the root, as at depth 8 (218 ps).

6 Whole sign-off after the testbench's last changes
---------------------------------------------------

Once the testbench's loss accounting under ``rst_n`` and its new runs were
committed, the whole sign-off of the same layout (module-route-7) was run
twice (``make signoff-module``). The first run, with ``--record``, passed
every check but coverage and gatesim, whose only failures were the pending
rows for the lanes and resets runs, under which nothing failed any more::

    fail pending/run: nothing fails under the pending row d2d_module:coverage:run: remove the row
    fail pending/*/test=resets: nothing fails under the pending row d2d_module:gatesim:*/test=resets: remove the row

The rows were removed, and the second run, without ``--record``, ended::

    PASS  gatesim      24 of 24 items passed, 801 s
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS d2d_module: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The mutants left three survivors (the scan clock input of the half-rate clock
multiplexer, one term of the receive gearbox, and the deskew buffer's armed
flag at reset), within the bars of 26 of 30 and 14 of 20.
