==============================================
Kinglet-D2D run record: area recovery
==============================================

Release 1.0 signed off both levels, but the routed cells stood over the
specification's utilization at both levels by the layout checks' count:
58.8% in the partition against 58% and 52.6% with the SRAMs at the top
against 52%. The outline goals stay as they are (a partition die of at most
6,216 um2, a top bounding box of at most 92,570 um2), so the routed cells
had to shrink, on the frozen RTL. This record gives where the area went,
the trials that decided what to change, and the reasons. The figures of
release 1.1 itself are in *Kinglet-D2D run record: release 1.1*.

All trials ran on this machine's tools (``tools/``), each in a build folder
of its own. Trials of the partition started from the release's synthesized
netlist, at 4 threads unless noted; at 4 and 8 threads the partition came
out the same, cell for cell (area-m1, area-p1). Trials of the top read the
release's partition views. Run names are those of ``runs/runs.csv``.

1 Where the area went
=====================

``make area-module`` and ``make area-adapter`` dump the cells of each saved
database of a level (``scripts/area_dump.tcl``) and class every cell that a
step adds, removes or resizes by the name that the step gives it
(``scripts/area_breakdown.py``). The classes add up to the routed area
exactly; the script stops if they do not, and it was seen to stop on a
dump with an unparsed line and on a malformed stage argument. It reads
databases and is not a sign-off check. The release's databases had no copy
of the routed stage before each ECO session, so its last row below takes
the flow's routed repair and the ECO sessions together; ``make signoff``
now saves those copies, and the tables of release 1.1 split them
(``build/d2d_module/area/breakdown.rst``, ``build/d2d_adapter/area/breakdown.rst``).

Partition, release run (3,546 um2 routed by the layout checks' count,
taps included, fillers and decaps left out):

================================================  =======  =========
step and class                                    cells    um2
================================================  =======  =========
synthesized netlist                               18,984   2,816.72
floorplan: scan flops in place of plain flops     5,354    +390.31
floorplan: taps and end caps                      1,046    +30.50
global placement: timing-driven placement         888      +71.14
buffers
global placement: port buffers                    854      +63.35
clock tree step: hold buffers                     1,293    +106.07
clock tree step: clock tree buffers               148      +38.55
global route: hold buffers                        131      +9.61
global route: upsizing                            257      +6.84
detailed route and hold ECO: hold buffers         345      +20.12
detailed route and hold ECO: downsizing           349      -8.60
other steps (lockups, ties, rebuilt logic,        --       +0.92
resizing, removed cells)
routed                                            23,689   3,545.54
================================================  =======  =========

Hold buffers were the largest class added after synthesis and the scan
flops: 1,769 cells, 131.8 um2, 3.7% of the routed cells. Of them, 1,001
(78.6 um2) delay the PHY inputs from their input buffers to the capture
registers, 364 (22.7 um2) lie between scan flops in shift mode, and 260
(20.8 um2) lie behind the ``scan_in`` ports. The repair used 652 BUFx2, 320
BUFx4, 446 HB1xp67 and 351 HB2xp67.

Top, release run (11,060 um2 routed outside the partitions and SRAMs):

================================================  =======  =========
step and class                                    cells    um2
================================================  =======  =========
synthesized netlist                               52,040   7,668.48
floorplan: scan flops in place of plain flops     13,076   +953.24
floorplan: taps and end caps                      9,234    +269.26
global placement: timing-driven placement         21,137   +1,904.91
buffers
global placement: port buffers                    3,130    +249.58
global placement: upsizing                        2,082    +36.29
placement repair: design repair buffers           1,320    +96.37
clock tree step: hold buffers                     1,695    +145.73
clock tree step: clock tree buffers               473      +102.21
clock tree step: timing repair buffers added      1,119    +89.90
clock tree step: timing repair buffers removed    4,956    -416.22
clock tree step: downsizing and upsizing          12,088   -88.24
detailed route and ECOs: hold buffers             1,840    +117.34
other steps                                       --       -68.74
routed                                            86,513   11,060.11
================================================  =======  =========

Here the largest class was the buffers that timing-driven global placement
adds and keeps: 1,905 um2, 17% of the top's routed cells, added when the
placement was still spreading (GPL-0107 at an overflow of 0.44), while the
repair after the tree found 77 ps of setup in hand at the slow corner and
took 416 um2 of them out again. Hold buffers came next, 3,535 cells and
248 um2, of which 1,305 (86 um2) delay the partitions' PHY outputs to the
top's output ports.

2 Partition
===========

The partition's trials, each routed to the end with the layout checks
(``check-module-final``), are given below. Setup is at the slow corner and
hold at the fast corner in mode ``func``, both from the project's report on
the extracted routes (``final/func.*.summary.rpt``).

==========  ===========================================  =========  ===========  ========  =======
run         change from the release settings             routed     utilization  setup     hold
                                                         um2                     (ps)      (ps)
==========  ===========================================  =========  ===========  ========  =======
area-m0     none, at 4 threads                           3,546      58.8%        +92.8     +11.7
area-m1     hold repair may use HB3xp67 and HB4xp67      3,471      57.6%        +84.5     +10.9
area-m3     m1, and spare slack given for area in        3,492      57.9%        +9.2      +14.4
            placement and setup repair
area-m4     m1, and no buffers kept by timing-driven     3,459      57.4%        +74.5     +13.7
            placement (``-keep_resize_below_overflow
            0``)
area-m5     m1, and a hold margin of 5 ps in place of 10 3,476      57.7%        +95.8     +12.0
area-m6     m1, and synthesis at effort high             3,468      57.5%        +52.4     +13.1
area-p1     m1 at 8 threads, with views and sign-off     3,471      57.6%        +84.5     +10.9
==========  ===========================================  =========  ===========  ========  =======

area-m2 was meant to take the hold margin to 5 ps, but the setting was given
in the environment, where the flow's configuration wins over it, and the
run repeated area-m1 cell for cell; area-m5 gave it on make's command line.

Decisions:

- Delay cells (area-m1, kept). The platform bars every ``*xp*`` cell, yet
  the hold repair took HB1xp67 and HB2xp67 anyway and padded the rest with
  BUFx2 and BUFx4. At the fast corner HB4xp67 gives about 35 ps for
  0.102 um2 and HB3xp67 27 ps for 0.087 um2, where BUFx2 gives 14 ps for
  0.073 um2 and BUFx4 19 ps for 0.102 um2: 1.6 to 1.8 times the delay for
  the area. With those two freed for the hold repair (``HOLD_DELAY_CELLS``
  in the Makefile, read by the flow's repair steps and the ECO sessions),
  the hold buffers fell from 1,769 cells and 131.8 um2 to 629 cells and
  58.3 um2, with the same 10 ps of hold in hand. The PHY inputs now take
  442 of them (44.0 um2).
- Hold margin (kept at 10 ps). With 5 ps the repair after the tree put in
  454 hold buffers against 490, but the routed cells came out at
  3,476 um2 against 3,471 (area-m5): the repair on the extracted routes
  then added what the tree step had left. The margin buys the 4 to 6 ps
  by which flat timing reads hold inside a partition worse than the
  partition alone (*Kinglet-D2D run record: flat timing*), and costs no
  area that these runs could measure.
- Hold at the boundary by the clock arrival (not done). The PHY inputs
  need about 40 ps of data delay at the fast corner, because their
  budgets count from the partition's mean clock arrival and the 5% derates
  split the launch and the capture over some 160 ps of insertion. Clocking
  their 300 capture registers that much ahead of the tree would take them
  off the mean arrival from which the port budgets are counted, and
  would change the timing views that the top is balanced to. After the
  change of delay cells these buffers are 44 um2, 1.3% of the cells, and
  the partition meets its utilization without them; this was left as it
  is and not tried.
- Timing-driven placement buffers (not taken at this level). Placing
  without them (area-m4) saved a further 12 um2 for 10 ps of setup; the
  partition meets its utilization without that.
- Giving slack for area (rejected). The placer's and the setup repair's
  setting that gives spare slack for area left 9.2 ps of setup and more
  area (area-m3).
- Synthesis (kept as it is). Effort high gave a netlist 29.8 um2 smaller
  (2,786.9 against 2,816.7 um2), but after routing only 3 um2 less and
  32 ps less setup (area-m6). The balanced goal at medium effort stays.
- Setup downsizing on the routed database (not needed). The resizing of
  all repairs together came to -2.0 um2 in the release's partition (their
  downsizing outweighed their upsizing), so a scripted downsizing has
  little to give back; the setup of +84 ps was left in hand.
- Port buffers and the clock tree (kept). Of the 854 port buffers, 724
  are BUFx2, the smallest buffer, and the sign-off command's electrical
  check wants a buffer at every switching port. The clock tree's 148
  buffers (38.6 um2) set the insertion and skew that the top is balanced
  to; they were left alone.

3 Top
=====

The top's trials ran to the global route on the release's partition views,
with the project's reports on placement and global-route parasitics; the
chosen one was then routed to the end. Overflow is the global router's
total after its extra iterations.

==========  ==========================================  ===========  =========  ==============  ===================
run         change from the release settings            cells after  overflow   setup at the    hold at the global
                                                        the tree                global route    route, fast, func
                                                        (um2)                   (ps)            (ps)
==========  ==========================================  ===========  =========  ==============  ===================
area-a0     none, at 4 threads                          10,958       3,336      +23.1           +2.0
area-a1     hold repair may use HB3xp67 and HB4xp67     10,882       3,143      -18.9 (1 end)   +1.7
area-a2     a1, and no buffers kept by timing-driven    10,314       10,959     -129.4 (7 ends) +2.9
            placement
area-a4     a1, buffers of timing-driven placement      10,324       1,966      -416.1 (33      +6.0
            taken out after it, inset core                                      ends)
==========  ==========================================  ===========  =========  ==============  ===================

area-a3 kept the placement's buffers at ``-keep_resize_below_overflow
0.2`` (the placer kept its one repair pass, 1,769 um2) and was stopped at
the tree as a repeat of area-a1.

Decisions:

- Delay cells (kept, as in the partition): 77 um2 less after the tree
  (area-a1).
- Buffers of timing-driven placement (taken out after placement). Placing
  without them (area-a2) saved 568 um2, but the cells then stood
  otherwise: the wire grew 4%, global routing overflowed three times as
  much as the release (4.9% of the die over the routable share, around the
  corner of the arm and the channel under the notch), and detailed routing
  began with 15,023 violations and still had 6,054 after four passes
  (release: 6,436 and 449), so it was stopped. Taking the buffers out once
  the placement is done (``flow/scripts/adapter_post_place.tcl``, area-a4)
  keeps the cells where the buffered nets put them: 20,649 buffers were
  taken out, the design repair of the next step buffered the long wires
  and slew again, and the repair after the tree buffered for setup. The
  cells after the tree came to 10,324 um2, and global routing overflowed
  less than in the release (1,966 against 3,336). Setup at the global
  route read -416 ps on a few long nets of ``u_tx`` (``flit_q`` to
  ``half_tx_data``, and ``half_tx_data`` into ``u_module3``), routed round
  the crowded corner; the flow's repair on the extracted routes mended
  them.
- area-a4 to the end (8 threads, on the release's partition views):
  detailed routing converged to 0 violations; after the flow's repair and
  the four ECO sessions, setup at the slow corner read +45.8 ps
  (``clk_link``) and the setup ECO, which aims at 25 ps, had nothing to
  do; hold at the fast corner read +12.3 ps in ``func`` and +10.9 ps in
  ``shift``. The layout checks all passed, with 10,518 um2 of cells and
  51.3% with the SRAMs, and no shape of its GDS lay outside the box.
- The scan tree's delay stages and the clock tree (kept). The scan_clk
  spine and the trees' delay stages come to 5.5 um2 in all, and the clock
  tree buffers to 100 um2 that set the top's insertion; they were left as
  they are. The change of section 5 took 16 delay stages out of the
  matching.
- Hold margin, port buffers, synthesis: as in the partition.
  The top's 1,403 output and 1,549 input buffers are mostly BUFx2
  already. A routed downsizing was not needed once the placement buffers
  were gone.

4 The top's layout inside its box
=================================

The release's top GDS reached up to 23 nm past its bounding box on the
south and north edges: the M1 and M2 rails of the edge rows (9 nm), the
cells' shapes in those rows (poly 22 nm), the via stacks of the M5 straps
onto the rails (23 nm) and the M7 straps' ends (9 nm). The core was the
whole die.

The core now lies 27 nm inside the die at the south and north edges, on
the same number of rows: the die is 266.976 by 346.734 um, 92,569.6 um2
against the goal of 92,570. ``initialize_floorplan`` starts rows on the
die's own grid of row heights, so ``flow/scripts/adapter_tracks.tcl`` (the
flow's ``MAKE_TRACKS``) lays the 1,284 rows again from the core's edge,
sets the core area to them, and makes the platform's tracks with every y
offset moved by the inset, so that the M2 tracks keep their place on the
rows' pin grid; it checks both and was seen to stop on an inset that does
not match the core (area-f2). The partitions, the notch, the SRAM column
and the pins are placed from the core's edge. The SRAMs, snapped onto the
M4 tracks, now move down by half a pitch (24 nm) where they moved up
before, so that the upper row stays inside the core; in release 1.0 their
abstracts reached 24 nm above the core (the SRAM has no layout of its own).
Leaving the edge rows empty with their rails cut was the other way, but
the M7 and M5 straps would still have ended on the die's edge.

The partition's GDS lies inside its box already: its core is inset by
0.54 um.

5 The first release run and the top's clock insertion
=====================================================

The first ``make signoff SIGNOFF_RECORD=--record`` of release 1.1 (commit
``54ec127``, from an empty build folder) built the partition as area-p1
(SIGNOFF PASS, 27 checks) and the top on the new partition views (SIGNOFF
PASS, 29 checks: 10,327.7 um2 of cells by the sign-off command's count,
setup +27.4 ps, hold +8.9 ps, 112.1 mW, drop 1.60%). Flat timing then
failed 11 of its 272 figures, and the run stopped there:

- insertion of ``clk_link`` at the slow corner 606.5 ps against 600, at
  the top's register ``u_clocks/module_link_reset_n[1]``;
- crossing skew between each partition's ``mod_half`` and the top's
  ``clk_flit`` 100.9 to 109.1 ps at the slow corner and 102.0 ps at the
  fast one (``u_module2``) against 100, of which 32.9 to 42.1 ps and
  64.3 ps without the derates.

Every tree of the top starts behind the link multiplexer in ``u_clocks``,
which clocks the flit and management dividers. The tree builder takes the
multiplexer for one more sink of the port's net, beside the four
partitions' clock pins, and lays a string of buffers ahead of it: 274 ps
to the multiplexer at the slow corner in this run (small RVT buffers stood
in the string), against 235 ps in release 1.0. The flit tree behind the
dividers was therefore the latest group (551.4 ps against 397 to 405 ps
for the partitions), and the matching delayed every other group up to it.
The derates grow with that insertion, and the placement without the
placement buffers had made the string 39 ps longer.

``adapter_post_cts.tcl`` now feeds the link multiplexer from the root
buffer of the port's tree and takes out the buffers of the string that
drive nothing. Two trials ran from the first run's placement of the top,
on its partition, to the end and through flat timing:

==========  ==========================================  ============  ============  ==============  ==========
run         change                                      insertion     crossing      setup, slow     flat
                                                        clk_link /    skew,         (ps, report /   figures
                                                        clk_flit      partitions    flat)           passing
                                                        (ps, slow)    to clk_flit
                                                                      (ps)
==========  ==========================================  ============  ============  ==============  ==========
first run   none                                        606.5 /       100.9 to      +28.8 / --      261 of 272
                                                        627.5         109.1
area-t1     link multiplexer on the root                451.4 /       74.1 to 86.1  +28.5 / +28.3   272 of 272
                                                        472.7
area-t2     t1, and one delay stage more ahead of       459.3 /       73.9 to 79.3  -- / -53.5      266 of 272
            each partition, chosen on the gaps plus                                 (PHY ports)
            the offset by which flat timing had read
            the partitions earlier than the estimate
==========  ==========================================  ============  ============  ==============  ==========

After the change the groups matched at about 408 ps at the slow corner
with 16 delay stages fewer (none ahead of the partitions). area-t2 moved
the partitions' clocks later by one stage, and their PHY ports then
missed setup in flat timing by up to 53.5 ps, so only the change of
area-t1 was kept. area-t3 repeated the clock tree step of area-t1 with the
committed script and gave the same matched arrivals.
