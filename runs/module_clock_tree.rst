Partition clock tree
====================

1 Runs
------

The partition was synthesized again after the register slice change, placed,
and taken through the clock tree with timing repair at the slow and fast
corners (``make synth-module floorplan-module place-module cts-module``).
Synthesis gave 17,392 cells with 4,968 registers in 2,608 um2. Its own
estimate missed the link clock by 34 ps on the lane checkers' error counters,
which placement repaired: the placed partition met setup by 28.5 ps at the
slow corner with ideal clocks (19,109 cells, 3,101 um2, 60.5%). The early
sign-off run on the placed DEF gave SIGNOFF PARTIAL with no failure, once
the scan ports had their budget in mode ``func``.

Each clock tree run below is judged by the partition's own report, one
session per mode and corner, on placement parasitics. Latencies are the mean
at the registers from the ``clk_link`` port, at the slow corner.

=========  ============  ============  ==================  ============  ============  =============
Run        ``clk_link``  ``mod_half``  crossing skew       setup (ps)    hold (ps)     hold buffers
=========  ============  ============  ==================  ============  ============  =============
cts-1      228           551           +318 to +327        +3.0          -147.2        4,052 (limit)
cts-2      452           452           -3.5 to +2.8        -4.2          +16.4         1,395
cts-3      325           312           -15 to +15          +67.0         +20.7         1,262
=========  ============  ============  ==================  ============  ============  =============

2 Findings
----------

The first tree (cts-1) was built per clock with a skew bound of 30 ps and
met it on both trees (6 ps each). The half-rate tree starts behind the
divider flop and its multiplexer, so its registers were clocked 322 ps after
the link registers::

    clock       sinks      min     mean      max     skew
    clk_link     4354    225.1    228.1    231.2      6.1
    mod_half      614    546.5    550.6    553.0      6.5
    crossing clk_link>mod_half     309 pairs, capture less launch +318.1 to +327.0 ps

Every link-to-half gearbox path then needed over 300 ps of hold delay, and
repair stopped at its buffer limit with 12 half-rate endpoints still 147 ps
short.

The link tree is now built to match. After the tree, the divider's clock pin
is moved to the root of the link clock (the output of ``u_link_mux/u_mux``),
and the divider, its inverter and the half-rate multiplexer are placed beside
it. Buffers are then added one at a time between that root and the link tree
until the mean arrivals of the two trees cross (cts-2: seven stages of
32 ps). scan_clk gets the delay of the divider path on its way into the
half-rate multiplexer, so the trees also arrive together in shift mode.

cts-2 matched the trees within 3 ps, but at 452 ps of insertion. The port
budgets count from the mean arrival, while the clock gate is clocked at the
root, so the gate's enable lost the 220 ps that the tree had grown::

    Startpoint: ctl_clk_en (input port clocked by clk_link)
    Endpoint: u_link_gate/u_icg (rising clock gating-check end-point clocked by clk_link)
       -4.2   slack (VIOLATED)

The divider path was shortened instead of accepted: the divider flop, its
inverter and the half-rate multiplexer get the fastest cells of their kind
(``SDFHx4``, ``INVx4``, ``AO22x2``, all SLVT). The divider path fell from
183 ps to 68 ps, three stages matched the trees, and cts-3 met setup and
hold in both modes at both corners.

3 Not checked
-------------

The clock gate and the divider are clocked at the root, 150 to 220 ps ahead
of the mean, by design. Sign-off's clocks check counts the divider among the
port registers of ``clk_link``, so it is listed there as a register clocked
apart (sign-off record).
