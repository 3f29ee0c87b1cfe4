Partition routing
=================

1 Runs
------

The partition was taken from the matched clock tree (cts-3 in the clock tree
record) through global routing, detailed routing, fillers and GDS
(``make grt-module route-module final-module``), and its views were written
(``make views-module``). Global routing left one to two edges over the
router's derated capacity, each with free tracks, and no overflow of the
real tracks. The busiest spot (18 um, 82 um, under the north-edge pins) was
at 92% of what detailed routing can fill, and M6 was at 10%. Every detailed
route ended with no violation.

The figures below are from the partition's own report on extracted
parasitics, except the last row, which is sign-off's (``make
signoff-module-se``). Crossing skew is the capture latency less the launch
latency over the gearbox register pairs, at the slow corner.

=========  ===================  =============  ===========  ==========  ===========  ===========
Run        crossing skew (ps)   setup SS (ps)  hold SS      hold FF     cells        utilization
=========  ===================  =============  ===========  ==========  ===========  ===========
route-1    -49 to +52           +101.7         -48.1        -29.4       not counted  not counted
route-2    -11 to +14           +105.1         -22.7        -19.1       20,681       63.5%
route-3    -11 to +14           +105.1         +13.8        -4.0        20,936       not counted
route-4    -11 to +14           +75.7          +25.4        +1.3        25,227       68.9%
route-5    -32 to +34           +62.3          +38.3        +13.0       21,011       63.6%
=========  ===================  =============  ===========  ==========  ===========  ===========

2 Findings
----------

In route-1 the two trees, matched within 15 ps on placement estimates, came
apart once extracted: the link tree fell from 330 ps to 257 ps and the
half-rate tree from 321 ps to 213 ps, so the half-rate registers were
clocked 44 ps early::

    clk_link     4353    253.6    257.0    261.1      7.6
    mod_half      614    209.4    212.7    213.9      4.5
    crossing mod_half>clk_link    9373 pairs, capture less launch +42.0 to +51.8 ps

The estimates of the tree and repair steps now follow the extraction rules,
and in route-2 the extracted trees stayed within 14 ps of each other.

Hold still failed on ports at the north edge whose registers lie at the
south edge (``scan_in[6]`` and ``scan_in[7]`` to the first flops of their
chains, ``rst_link_n`` to ``link_reset``) and, at the fast corner, on three
lockup latches::

    Startpoint: scan_in[6] (input port clocked by clk_link)
    Endpoint: rx_phy_word[96]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_link)
      -22.7   slack (VIOLATED)

A repair on the extracted routes was added after detailed routing (route-3),
which mended the slow corner. With both corners loaded it read the fast
corner about 18 ps better than a session of that corner alone, and left
4 ps of hold. Raising its margin to 30 ps (route-4) met hold but added 4,546
hold buffers and 5 points of utilization. That run was dropped. Its sign-off
check also found ``scan_out[0]`` joined straight to the logic of its chain's
last flop::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

route-5 keeps the repair at a margin of 10 ps, adds a fast-corner hold repair
on the routed database in a session of its own (``flow/scripts/module_eco.tcl``,
run by ``route-module``), and gives each scan output a buffer when the chains
are stitched. Sign-off's slack and electrical checks pass on it::

    PASS  electrical   13 of 13 items passed, 102 s
    PASS  slack        30 of 30 items passed, 102 s
    figures: period_ns=0.88889 setup_slack_ns=0.062321 hold_slack_ns=0.013015

3 Figures of the routed partition
---------------------------------

Sign-off's worst slack for each mode and corner on route-5 is listed below, in
picoseconds.

======  ========  ========  ========  ========  ========  ========
mode    setup SS  hold SS   setup TT  hold TT   setup FF  hold FF
======  ========  ========  ========  ========  ========  ========
func    +62.3     +38.3     +142.5    +23.2     +181.9    +13.0
shift   +4,256.8  +39.0     +4,396.4  +24.4     +4,471.2  +14.0
======  ========  ========  ========  ========  ========  ========

The clocks of route-5, on extracted parasitics, are given below in
picoseconds. Skew is over all registers of the clock, and the port registers
are held against the clock's mean arrival.

============  ==========  =========  ======  ==============  ===========
clock         corner      insertion  skew    port registers  bar
============  ==========  =========  ======  ==============  ===========
``clk_link``  SS          227.0      6.1     within 3.2      44
``mod_half``  SS          196.7      3.3     within 2.4      89
``clk_link``  FF          122.9      4.2     within 2.0      44
``mod_half``  FF          111.2      1.1     within 0.7      89
============  ==========  =========  ======  ==============  ===========

The gearbox crossings see -32 to +34 ps of launch-to-capture skew at the slow
corner and -12 to +13 ps at the fast one, against 80 ps.

4 Not checked
-------------

The partition's own report read port hold at the fast corner up to 20 ps
lower than sign-off (-6.6 ps against +13.0 ps on route-5), so its hold
figures are used only to compare runs. The matched trees drifted from 11 ps
apart on estimates to 28 ps apart once extracted in route-5. The
cross-level skew and the flat timing with the top are not run yet.
