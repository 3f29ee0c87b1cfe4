Flat timing
===========

1 Method
--------

The top is timed flat with its four partitions by ``make flat-timing``. One
session per mode and corner links the top's netlist with the partition's
netlist, reads the top's parasitics and the partition's parasitics once for
each copy (``read_spef -path u_module0`` to ``u_module3``), and reads the
top's constraints of the mode with the clock tree taken as built and every
clock propagated. The partition's half-rate clock is not in the top's
constraints, so each copy gets it as the partition's own constraints define
it, on ``u_moduleN/u_half_mux/u_mux/Y`` and named ``mod_half_u_moduleN``. In
mode ``shift`` each copy's clock gate is held open, as the partition's shift
constraints hold it. The sessions write ``build/flat/MODE_CORNER.txt``, and
``build/flat/summary.csv`` holds every figure with its target and result.
The run fails on a missed target, a missing input, a crossing without paths,
a clock net without parasitics and any line of a report that is not read.

The figures are defined as follows.

===================  ===============================================================  ==================
figure               definition                                                       target (ps)
===================  ===============================================================  ==================
setup, hold slack    worst of every endpoint, by capture clock, by level (endpoints   0
                     in the top or in each copy), and from each copy's registers
skew                 spread of the clock latency at the rising-edge register clock    80 in a level,
                     pins of one tree, midway between early and late latency, so      100 across levels
                     the derates cancel
insertion            latest late latency at those pins, from the ``clk_link`` port,   600 ``clk_link``,
                     derates included                                                 715 divided clocks
crossing skew        capture less launch clock network delay, plus the common path    80 in a level,
                     credit, on the 200 worst setup and the 200 worst hold paths of   100 between levels
                     each direction of a crossing in each copy, the largest in size
report_clock_skew    the command's figure less the clock uncertainty that it adds     not held
===================  ===============================================================  ==================

Dividers, clock gates and SRAMs are no sinks of a tree and are left out of
skew and insertion. The divider flops and the clock gates are clocked ahead
of their trees by design (*Kinglet-D2D timing budgets*, section 3.2), so
report_clock_skew, which counts them, is given for comparison only. Each
crossing also gives the skew of the same register pairs without derates,
which separates an offset between two trees from the derates. In mode
``shift`` every register is on ``scan_clk``, and each tree (the link and
half-rate trees of each copy, the top's link, flit and management trees) is
measured on its own, since lockup latches join the trees within a chain.

2 Runs
------

Before the top was routed, its database stood in as a netlist with
parasitics estimated from the placement (``make flat-timing-estimate``),
in flat-1 to flat-4. Those figures are estimates and no sign-off figures.
flat-5 reads the first routed top. Its own extraction in the flow stopped
on 20 shorts between signal nets, so its parasitics were extracted again
from the same database with the shorted nets kept; no clock net is among
the 20.
flat-6 is ``make flat-timing`` with its default inputs, on the next routed
top, which the flow extracted without fault. flat-7 is the same command on
the top routed again from the clock tree on, with its trees matched to the
partition's views written with wire delay and the routed ECO stage. flat-8
to flat-11 are the same command on the later layouts of
``runs/adapter_route.rst``; flat-11's figures stand, in ``build/flat/``. The partition is read
as routed: its netlist ``build/d2d_module/final/final.v`` with the flow's
extracted parasitics ``6_final.spef``, the same for every copy. The runs are
listed below with the first 16 digits of each input's sha256.

=======  ======================================  ===================================  ========================
run      top netlist and parasitics              partition netlist and parasitics     result
=======  ======================================  ===================================  ========================
flat-1   placed top (``3_place.odb``),           964aa820fa36eaa6, e61886f21717e952   no clock tree at the top
         placement estimate 3f21208e5403cb6b
flat-2   clock tree (``4_cts.odb``), placement   964aa820fa36eaa6, e61886f21717e952   44 of 264 figures fail
         estimate f14c4c2fd0c2cfe9,
         2d3f89244478e769
flat-3   clock tree with the ``scan_clk`` spine  1bb2c70b2c411b07, f5623b8f96e1124e   27 of 264 figures fail
         (``4_cts.odb`` 7b08ac912f583c46),       (the partition for deskew depth 11)
         placement estimate 40e3ca53fbd066f7
flat-4   clock tree on the outline for that      1bb2c70b2c411b07, f5623b8f96e1124e   24 of 264 figures fail
         partition (``4_cts.odb``
         67b6e3e6e7be6b9e), placement estimate
         19be3c73c132877f, 3160c70a1bd08a6e
flat-5   routed top, ``build/d2d_adapter/final/  1bb2c70b2c411b07, f5623b8f96e1124e   38 of 264 figures fail
         final.v`` aa2094fac37d22f2, extracted
         from ``6_final.odb`` 95ed062a830225ae
         with its 20 shorts kept,
         cafce33104fac8d3
flat-6   routed top without shorts,              1bb2c70b2c411b07, f5623b8f96e1124e   25 of 264 figures fail
         ``build/d2d_adapter/final/final.v``
         c9f49fd027b5d2f0, the flow's
         ``6_final.spef`` df63e9ca5041a468
flat-7   top routed again with the routed ECO,   1bb2c70b2c411b07, f5623b8f96e1124e   every one of 264 figures
         ``build/d2d_adapter/final/final.v``                                          passes
         16614dd5af94241a, the flow's
         ``6_final.spef`` 8711ee64bf9329d0
flat-8   adapter-route-7, hashes not kept        1bb2c70b2c411b07, f5623b8f96e1124e   8 of 264 figures fail
         (its databases were lost with the
         machine)
flat-9   adapter-route-9, ``final.v``            1bb2c70b2c411b07, f5623b8f96e1124e   11 of 264 figures fail
         e230b442113ea2f2, ``6_final.spef``
         cdb7dd2fbdc38d4f
flat-10  adapter-route-10 (trim trial, dropped)  1bb2c70b2c411b07, f5623b8f96e1124e   10 of 264 figures fail
flat-11  adapter-route-11, ``final.v``           1bb2c70b2c411b07, f5623b8f96e1124e   3 of 264 figures fail,
         bab80ec829f9722d, ``6_final.spef``                                           one path
         86bba6ed1620e834
=======  ======================================  ===================================  ========================

3 Findings
----------

3.1 Placed top (flat-1)
~~~~~~~~~~~~~~~~~~~~~~~

flat-1 served to develop the script. The top had no clock tree yet, so its
clocks reached 20 ns of latency and no top figure means anything. It showed
that the estimate, written with the constraints read, left every clock net
of the top without wire, and the top's clock latency came out 190 ps short
against a timing session on the same database. The estimate is now written
without the constraints, and every flat run checks that each clock net at
the registers has wire capacitance.

3.2 Clock-tree top (flat-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

flat-2 reads the top's clock-tree database through its placement estimate
(netlist sha256 f14c4c2fd0c2cfe9, parasitics 2d3f89244478e769). The
partition's own figures hold in every copy, and its link and half-rate trees
stay matched flat. The figures in mode ``func`` are listed below for each
copy, in ps, with the worse direction of each crossing.

=========  ======  =========  =========  =========  =======  =========  =========  =====
copy       corner  link skew  half skew  half       link to  half to    setup      hold
                                         insertion  half     flit       slack      slack
=========  ======  =========  =========  =========  =======  =========  =========  =====
u_module0  slow    6.7        5.2        550.1      43.0     **111.3**  +49.5      +40.3
u_module1  slow    6.7        5.2        541.0      43.0     **105.7**  +4.2       +40.3
u_module2  slow    6.7        5.2        540.7      43.0     **105.6**  **-17.8**  +40.3
u_module3  slow    6.7        5.2        539.0      43.0     **104.0**  **-18.2**  +40.3
u_module0  fast    7.1        5.1        311.0      23.0     48.5       +221.8     +14.8
u_module1  fast    7.1        5.1        302.7      23.0     58.9       +190.3     +15.5
u_module2  fast    7.1        5.1        302.5      23.0     58.5       +171.1     +15.5
u_module3  fast    7.1        5.1        304.9      23.0     57.3       +161.3     +15.5
=========  ======  =========  =========  =========  =======  =========  =========  =====

The half-rate crossing between the partitions and the top misses its
100 ps by 4 to 11 ps at the slow corner. Without derates the partition's
``mod_half`` registers are clocked 34 to 54 ps after the top's ``clk_flit``
registers there, and the derates add about 55 ps on the 450 ps of tree that
the two ends do not share::

    crossing mod_half>clk_flit u_module0   400 paths, capture less launch -111.3 to +9.6 ps, without derates -54.1 to -46.7
    crossing clk_flit>mod_half u_module0   400 paths, capture less launch -21.7 to +110.7 ps, without derates +36.1 to +53.7

At the fast corner the offset turns round (the partition's registers 6 to
24 ps earlier), so the partition's tree and the top's scale differently
between the corners. The top's tree was matched against the latency of the
partition's timing view, which the flat run places about 50 ps later at the
slow corner. The top's own crossings, ``clk_link`` to ``clk_flit`` and
``clk_flit`` to ``clk_mgmt``, stay within 64 ps.

The setup misses of ``u_module2`` and ``u_module3`` (-17.8, -18.2 ps) and
of the top (-22.0 ps) end at scan inputs in mode ``func``, and the worst
hold of the design (-269.1 ps, also in the top's own clock-tree report) is
the scan input of ``u_clocks/divider_hold``. In mode ``shift`` every copy misses
hold, by 98 to 173 ps at the slow corner, from its link tree to its
half-rate tree::

    99.5  397.3   34.9   34.9 ^ scan_clk (in)
     0.6   64.7  613.8  652.5 ^ u_module3/scan_half_delay_0/Y (BUFx4_ASAP7_75t_R)
    ...
                     -172.5   slack (VIOLATED)

The top's ``scan_clk`` was one unbuffered net of 100 fF with a 400 ps slew
at the partition pins. Inside each partition that edge drives the link
multiplexer and the first of the two buffers that delay ``scan_clk`` into
the half-rate multiplexer, and the small buffer takes 614 ps on it against
the multiplexer's 355. The partition was timed alone with a BUFx4 on its
port, so the top must give ``scan_clk`` a tree of its own to each partition
pin.

3.3 Clock-tree top with the scan clock spine (flat-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flat-3 reads the top's next clock-tree database, in which ``scan_clk`` has
a spine of buffers to the partition pins, with the partition as routed for
a deskew depth of 11. The figures of each copy are listed below, in ps.

=========  ======  =========  =========  =========  =======  =========  =========  =====  =====
copy       corner  link skew  half skew  half       link to  half to    setup      hold   shift
                                         insertion  half     flit       slack      slack  hold
=========  ======  =========  =========  =========  =======  =========  =========  =====  =====
u_module0  slow    9.4        3.7        561.7      44.1     **123.4**  +59.1      +39.3  +39.3
u_module1  slow    9.4        3.7        552.0      44.1     **117.9**  +37.0      +39.3  +39.3
u_module2  slow    9.4        3.7        551.9      44.1     **117.5**  +14.2      +39.3  +39.3
u_module3  slow    9.4        3.7        550.1      44.1     **116.5**  **-11.0**  +39.3  +39.3
u_module0  fast    11.6       2.7        314.5      24.7     42.5       +224.3     +5.9   +13.9
u_module1  fast    11.6       2.7        305.9      24.7     52.6       +196.7     +13.9  +11.2
u_module2  fast    11.6       2.7        305.8      24.7     51.9       +179.9     +13.9  +8.8
u_module3  fast    11.6       2.7        308.1      24.7     50.1       +161.6     +12.3  +3.7
=========  ======  =========  =========  =========  =======  =========  =========  =====  =====

The spine cleared the hold misses in mode ``shift`` (now +3.7 to +39.3 ps
in the partitions). The half-rate crossing between the partitions and the
top misses its 100 ps by 16 to 23 ps at the slow corner, more than in
flat-2, because this top's tree was matched against the earlier partition::

    crossing mod_half>clk_flit u_module0   400 paths, capture less launch -123.4 to -2.8 ps, without derates -66.7 to -59.9
    crossing clk_flit>mod_half u_module0   400 paths, capture less launch -7.8 to +123.0 ps, without derates +50.4 to +66.0

Without derates the partition's half-rate registers stand 60 to 67 ps after
the top's flit registers at the slow corner and within 10 ps of them at the
fast corner. The setup misses end at scan inputs in mode ``func`` (-52.8 ps
at the top, -11.0 ps in ``u_module3``) and at the scan outputs of
``u_module2`` and ``u_module3`` (-1.8, -36.7 ps). The worst hold of the
design is at the top's lockup latch ``scan_lockup_divider_0`` (-175.9 ps at
the slow corner, -92.8 ps at the fast corner).

3.4 Clock-tree top on the new outline (flat-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flat-4 reads the clock-tree database of the top laid out again around the
larger partition. The figures of each copy are listed
below, in ps.

=========  ======  =========  =========  =========  =========  =======  =========  =========  =====  =====
copy       corner  link skew  half skew  link       half       link to  half to    setup      hold   shift
                                         insertion  insertion  half     flit       slack      slack  hold
=========  ======  =========  =========  =========  =========  =======  =========  =========  =====  =====
u_module0  slow    9.4        3.7        **600.8**  601.3      44.1     **116.3**  +23.3      +39.3  +39.3
u_module1  slow    9.4        3.7        **601.5**  602.0      44.1     **116.9**  **-12.3**  +39.3  +39.3
u_module2  slow    9.4        3.7        **602.1**  602.6      44.1     **119.4**  **-86.0**  +39.3  +39.3
u_module3  slow    9.4        3.7        578.4      578.9      44.1     96.0       **-92.3**  +39.3  +39.3
u_module0  fast    11.6       2.7        343.5      340.1      24.7     48.3       +210.9     +6.9   +13.9
u_module1  fast    11.6       2.7        344.5      341.0      24.7     50.2       +186.7     +6.0   +11.6
u_module2  fast    11.6       2.7        345.0      341.5      24.7     47.3       +148.5     +5.6   +7.5
u_module3  fast    11.6       2.7        336.8      333.3      24.7     56.6       +132.7     +13.8  +0.9
=========  ======  =========  =========  =========  =========  =======  =========  =========  =====  =====

The top's own figures follow, with the skew of ``clk_link`` over the whole
design beside them.

======  =========  =========  =========  =========  =========  =========  ========  ========  =========  =====
corner  link skew  flit skew  mgmt skew  link skew  flit       mgmt       link and  flit and  setup      hold
                                         design     insertion  insertion  flit      mgmt      slack      slack
======  =========  =========  =========  =========  =========  =========  ========  ========  =========  =====
slow    3.1        42.9       4.0        56.7       588.4      551.7      48.6      47.4      **-83.4**  +25.2
fast    3.5        38.3       4.0        35.8       380.9      342.5      64.4      35.3      +144.9     +9.6
======  =========  =========  =========  =========  =========  =========  ========  ========  =========  =====

The half-rate crossing still misses at the slow corner in ``u_module0`` to
``u_module2``, by 15 to 19 ps. Without derates the partitions' half-rate
registers stand 45 to 57 ps after the top's flit registers there
(``u_module3`` 23 to 35 ps, which passes at 96.0 ps)::

    crossing mod_half>clk_flit u_module2   400 paths, capture less launch -117.3 to +18.1 ps, without derates -54.2 to -46.6
    crossing clk_flit>mod_half u_module2   400 paths, capture less launch -18.0 to +119.4 ps, without derates +46.6 to +56.6

The partitions' link-clock insertion reaches 600.8 to 602.1 ps with the late
derate, against 600, and 562 ps without derates. The hold misses of flat-3
are gone. Setup still misses in mode ``func`` on scan paths only: the scan
inputs of link and half-rate registers in the partitions (-12.3 to
-92.3 ps) and the paths from the partitions' last scan flops to the top's
``scan_out`` ports (-8.7 to -83.4 ps), worse the further east the copy
stands.

3.5 Routed top (flat-5)
~~~~~~~~~~~~~~~~~~~~~~~

flat-5 is the first run on a routed top, whose layout still held 20
shorts. The figures of each copy are listed below, in ps.

=========  ======  =========  =========  =========  =========  =======  =========  =========  =====  =========
copy       corner  link skew  half skew  link       half       link to  half to    setup      hold   shift
                                         insertion  insertion  half     flit       slack      slack  hold
=========  ======  =========  =========  =========  =========  =======  =========  =========  =====  =========
u_module0  slow    9.4        3.7        580.1      580.6      44.1     **121.2**  +61.0      +39.3  +39.3
u_module1  slow    9.4        3.7        567.6      568.1      44.1     **109.3**  +21.9      +39.3  +30.8
u_module2  slow    9.4        3.7        570.0      570.5      44.1     **111.7**  **-23.5**  +39.3  +39.3
u_module3  slow    9.4        3.7        552.9      553.4      44.1     94.4       **-64.4**  +39.3  **-21.3**
u_module0  fast    11.6       2.7        329.5      326.1      24.7     52.0       +231.2     +1.0   +13.9
u_module1  fast    11.6       2.7        319.0      315.5      24.7     62.0       +198.2     +11.6  **-7.5**
u_module2  fast    11.6       2.7        320.9      317.5      24.7     60.5       +173.2     +9.6   +9.5
u_module3  fast    11.6       2.7        308.0      304.6      24.7     70.4       +145.1     +13.9  **-34.6**
=========  ======  =========  =========  =========  =========  =======  =========  =========  =====  =========

The top's own figures follow, with the skew of ``clk_link`` over the whole
design beside them.

======  =========  =========  =========  =========  =========  =========  =========  =========  =========  ==========
corner  link skew  flit skew  mgmt skew  link skew  flit       mgmt       link and   flit and   setup      hold
                                         design     insertion  insertion  flit       mgmt       slack      slack
======  =========  =========  =========  =========  =========  =========  =========  =========  =========  ==========
slow    6.1        **129.0**  3.5        56.5       656.9      511.2      **148.6**  **163.0**  **-84.6**  **-71.9**
fast    5.1        **123.8**  4.2        33.8       461.2      314.5      **159.7**  **147.9**  +144.2     **-100.5**
======  =========  =========  =========  =========  =========  =========  =========  =========  =========  ==========

The partitions' trees stay matched flat (link to half-rate within 44 ps with
the derates, within 11 ps without), and every insertion is within its
target, the link clock at 580 ps at most with the late derate (542 ps
without). Three findings remain.

Routing moved one branch of the top's ``clk_flit`` tree about 100 ps late.
Its registers (``u_tx/flit_q``, ``u_tx/u_sched/sel_entry``) are clocked up to
613 ps against 484 ps at the earliest flit register, so the flit tree's skew
is 129 ps against 80 (43 ps on the clock-tree estimate of flat-4). Most of
the delay is on one net of the tree, ``clknet_4_1_0__015269_`` (57.5 fF to
three buffers), whose far load ``clkbuf_5_7__f__015269_`` switches 171 ps
after its driver::

     3   57.5   22.2   50.1 1361.0 v clkbuf_4_1_0__015269_/Y (BUFx12f_ASAP7_75t_SL)
    14   25.2   38.7  171.0 1531.9 v clkbuf_5_7__f__015269_/Y (BUFx12f_ASAP7_75t_SL)
    31   19.6   30.3   44.3 1576.3 v clkbuf_leaf_67__015269_/Y (BUFx8_ASAP7_75t_SL)

The same branch sets the top's crossings into ``clk_flit``: 148.6 ps from
``clk_link`` and 163.0 ps from ``clk_mgmt`` (100.5 and 114.7 ps without
derates) against 80, and the top's worst hold, -71.9 ps at the slow corner
and -100.5 ps at the fast corner on scan inputs of ``u_tx/entry_data``.

The half-rate crossing between the partitions and the top misses at the
slow corner in ``u_module0`` to ``u_module2``, by 9 to 21 ps; ``u_module3``
passes at 94.4 ps. Without derates the partitions' half-rate registers stand
36 to 58 ps after the top's flit registers there, and the derates on the
tree that the two ends do not share add the rest::

    crossing mod_half>clk_flit u_module0   400 paths, capture less launch -121.2 to +18.3 ps, without derates -58.0 to -47.4
    crossing clk_flit>mod_half u_module0   400 paths, capture less launch -18.5 to +120.4 ps, without derates +47.2 to +54.8

The remaining slack misses are on port paths. In mode ``func`` the setup
misses are the scan inputs of the chain heads in ``u_module2`` and
``u_module3`` (-23.5, -64.4 ps) and their last scan flops to ``scan_out``
(-78.7, -84.6 ps). In mode ``shift`` the hold misses of ``u_module1`` and
``u_module3`` (-7.5 to -34.6 ps) end at PHY input registers
(``rx_phy_word``) and start outside the copy, while every path from the
copies' own registers meets hold. The port delays count from the mean clock
arrival of the flat design, the partitions included (section 5), so these
port paths are not judged as the top's own sign-off judges them.

3.6 Routed top (flat-6)
~~~~~~~~~~~~~~~~~~~~~~~

flat-6 reads the routed top that the flow extracted without fault, with the
partition of deskew depth 11. These figures stand. Those of each copy are
listed below, in ps; "setup from copy" is the worst path that starts at the
copy's own registers.

=========  ======  =========  =========  =========  =========  =======  =========  ==========  =========  =====  =========
copy       corner  link skew  half skew  link       half       link to  half to    setup       setup      hold   shift
                                         insertion  insertion  half     flit       slack       from copy  slack  hold
=========  ======  =========  =========  =========  =========  =======  =========  ==========  =========  =====  =========
u_module0  slow    9.4        3.7        560.1      560.6      44.1     **112.8**  **-124.0**  **-36.0**  +39.3  +39.3
u_module1  slow    9.4        3.7        559.6      560.1      44.1     **111.9**  +24.7       **-49.4**  +39.3  +39.3
u_module2  slow    9.4        3.7        561.3      561.8      44.1     **115.2**  **-31.7**   **-83.8**  +39.3  +29.6
u_module3  slow    9.4        3.7        538.7      539.2      44.1     92.3       **-58.3**   **-79.2**  +39.3  +25.6
u_module0  fast    11.6       2.7        320.7      317.2      24.7     48.6       +176.5      +204.0     +8.6   +13.9
u_module1  fast    11.6       2.7        320.0      316.5      24.7     47.0       +210.5      +186.0     +9.4   +13.9
u_module2  fast    11.6       2.7        321.1      317.7      24.7     46.9       +158.9      +161.3     +8.2   **-5.1**
u_module3  fast    11.6       2.7        314.0      310.6      24.7     50.0       +151.9      +179.2     +13.9  **-14.1**
=========  ======  =========  =========  =========  =========  =======  =========  ==========  =========  =====  =========

The top's own figures follow, with the skew of ``clk_link`` over the whole
design beside them.

======  =========  =========  =========  =========  =========  =========  =========  ========  ========  =========  =====  =========
corner  link skew  flit skew  mgmt skew  link skew  link       flit       mgmt       link and  flit and  setup      hold   shift
                                         design     insertion  insertion  insertion  flit      mgmt      slack      slack  hold
======  =========  =========  =========  =========  =========  =========  =========  ========  ========  =========  =====  =========
slow    4.9        59.4       2.4        41.9       518.5      560.5      517.8      55.6      54.0      **-83.8**  +28.3  **-24.5**
fast    6.4        39.2       4.6        23.6       300.6      356.4      322.8      51.8      30.6      +161.3     +9.6   **-6.7**
======  =========  =========  =========  =========  =========  =========  =========  ========  ========  =========  =====  =========

Every skew and insertion meets its target, and so do the crossings inside
the partitions and inside the top. The late flit branch of flat-5 is gone
(flit skew 59.4 ps). Three groups of misses remain.

The half-rate crossing misses at the slow corner in ``u_module0`` to
``u_module2``, by 12 to 15 ps; ``u_module3`` passes at 92.3 ps. Without
derates the partitions' half-rate registers stand 46 to 56 ps after the
top's flit registers there::

    crossing mod_half>clk_flit u_module2   400 paths, capture less launch -115.2 to +11.6 ps, without derates -55.6 to -48.5
    crossing clk_flit>mod_half u_module2   400 paths, capture less launch -11.7 to +115.2 ps, without derates +47.9 to +56.3

The offset has one cause. The top's tree was matched against the latency of
the partition's timing view, about 241 ps from the clock pin to the
registers at the slow corner, while flat timing puts the registers 285 to
290 ps behind the pin. A session of the partition alone on its extracted
parasitics agrees with the flat run (292 ps from its port, 290 ps on
sign-off's own extraction). The partition's view, report and hold repair
scripts extract the parasitics without handing them to the timer, which then
times without the wires, so the view's clock latency lacks its wire delay. The same offset sets the functional setup miss
from ``u_module0`` and ``u_module1`` to ``u_deskew/count[0][3]``
(``ctl_dsk_seen``, -36.0 and -49.4 ps), which the top's own report, timed
against the view, does not list among its failures (its one failing
link-clock endpoint, -1.3 ps, is in ``u_module3``).

The other setup misses are scan port paths in mode ``func``: the scan
inputs of the chain heads in ``u_module0``, ``u_module2`` and ``u_module3``
(-124.0, -31.7, -58.3 ps), the chains of ``u_module2`` and ``u_module3`` to
``scan_out`` (-83.8, -79.2 ps), and a scan input in ``u_rx/u_buffer``
(-18.4 ps). In mode ``shift`` hold misses at ``u_clocks/u_mgmt_sync``'s
first stage from ``rst_mgmt_n`` (-24.5 ps at the slow corner, -6.7 ps at
the fast corner) and at PHY input registers of ``u_module2`` and
``u_module3`` from their ports (-5.1, -14.1 ps at the fast corner). Every
path from the copies' own registers meets hold in both modes. The port
delays count from the mean clock arrival of the flat design (section 5), so
these port paths are not judged as the top's own sign-off judges them.

3.7 Top routed again (flat-7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flat-7 reads the top routed again from its clock tree on, after the
partition's views were written with the wire delay of its tree (the cause
found in flat-6), with the ``scan_clk`` spine rebuilt and the routed ECO
stage of ``make route-adapter``. Every one of the 264 figures passes. Those
of each copy are listed below, in ps.

=========  ======  =========  =========  =========  =========  =======  =========  ======  =========  =====  =====
copy       corner  link skew  half skew  link       half       link to  half to    setup   setup      hold   shift
                                         insertion  insertion  half     flit       slack   from copy  slack  hold
=========  ======  =========  =========  =========  =========  =======  =========  ======  =========  =====  =====
u_module0  slow    9.4        3.7        495.9      496.4      44.1     98.5       +75.1   +27.1      +39.3  +39.3
u_module1  slow    9.4        3.7        504.4      504.9      44.1     90.8       +41.0   +33.0      +39.3  +39.3
u_module2  slow    9.4        3.7        501.1      501.7      44.1     97.4       +18.0   +45.6      +39.3  +39.3
u_module3  slow    9.4        3.7        498.5      499.0      44.1     96.5       +29.0   +10.1      +39.3  +39.3
u_module0  fast    11.6       2.7        285.0      281.5      24.7     89.5       +227.5  +245.2     +13.9  +13.9
u_module1  fast    11.6       2.7        289.0      285.6      24.7     85.9       +213.7  +211.9     +13.0  +13.9
u_module2  fast    11.6       2.7        286.4      283.0      24.7     91.1       +188.5  +198.0     +13.9  +13.9
u_module3  fast    11.6       2.7        289.8      286.3      24.7     87.0       +191.5  +183.0     +13.9  +13.9
=========  ======  =========  =========  =========  =========  =======  =========  ======  =========  =====  =====

The top's own figures follow, with the skew of ``clk_link`` over the whole
design beside them.

======  =========  =========  =========  =========  =========  =========  =========  ========  ========  =======  =====  =====
corner  link skew  flit skew  mgmt skew  link skew  link       flit       mgmt       link and  flit and  setup    hold   shift
                                         design     insertion  insertion  insertion  flit      mgmt      slack    slack  hold
======  =========  =========  =========  =========  =========  =========  =========  ========  ========  =======  =====  =====
slow    7.6        58.6       2.2        38.8       523.3      583.7      510.4      56.6      65.6      +1.7     +31.8  +31.8
fast    7.8        45.3       2.7        28.1       300.0      370.2      313.6      61.2      47.4      +153.3   +3.1   +6.6
======  =========  =========  =========  =========  =========  =========  =========  ========  ========  =======  =====  =====

The half-rate crossing between the partitions and the top now passes, with
1.5 ps to spare at the worst (``u_module0``, 98.5 ps against 100). Without
derates the partitions' half-rate registers stand 30 to 43 ps ahead of the
top's flit registers at the slow corner, where flat-6 had them 46 to 56 ps
behind::

    crossing mod_half>clk_flit u_module0   400 paths, capture less launch -26.0 to +98.1 ps, without derates +27.6 to +42.9
    crossing clk_flit>mod_half u_module0   400 paths, capture less launch -98.5 to +29.7 ps, without derates -41.5 to -29.6

The least setup slack of the design is +1.7 ps, at the slow corner in mode
``func``, on the path to ``scan_out[39]``, whose output delay counts from
the flat design's mean clock arrival (section 5). The margins that are
left are narrow: 1.5 ps on the crossing skew, 1.7 ps of setup and 3.1 ps of
hold at the fast corner.

3.8 Later layouts (flat-8 to flat-11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flat-8 read adapter-route-7, whose scan stitch, bottom row and edge metal
were new. 256 of 264 figures passed. It failed the crossing skew between
``u_module0`` and ``clk_flit`` (103.9 ps at the slow and 100.7 ps at the
fast corner, against 100), setup at the slow corner in mode ``func`` at
-13.0 ps from ``scan_in[25]`` into ``u_module3`` and hold at the fast
corner in mode ``shift`` at -6.0 ps from ``fdi_tx_data[430]`` into
``u_tx/entry_data``; the last two are port budgets, which count here from
the flat design's mean arrival (section 5).

flat-9 read adapter-route-9, the same layout built again on a new machine.
253 of 264 figures passed; the crossing skew between ``clk_flit`` and
``u_module1`` to ``u_module3`` failed in eight figures at 100.1 to
103.9 ps, and hold at the fast corner in mode ``func`` at -8.1 ps, from
``scan_in[34]`` into ``u_tx/entry_data[2][894]``, a port budget as above.
Without derates, the partitions' half-rate registers arrived between 490.2
and 499.7 ps at the slow corner, the top's ``clk_flit`` registers between
518.3 and 541.0 ps, and the crossing to ``u_module1`` read +40.5 ps (slow)
and +63.6 ps (fast) without derates, 103.9 and 100.5 ps with them.

flat-10 read a trial that swapped delay stages to faster threshold
voltages; its crossing skew was no better (100.6 to 103.9 ps at the fast
corner) and it failed setup at -63.9 ps on PHY outputs behind new hold
cells. The trial was dropped (``runs/adapter_route.rst``, section 19).

flat-11 reads adapter-route-11, in which ``u_module1`` to ``u_module3`` got
one more delay stage ahead of their clock pins. 261 of 264 figures pass.
The three that fail are one path: setup at the slow corner in mode
``func``, -18.6 ps, from ``scan_in[25]`` into the scan input of
``u_module3/u_rx_gearbox/half_rx_data[35]``, whose input budget of 444 ps
counts from the flat design's mean ``clk_link`` arrival (554.4 ps); the
sign-off command's slack check of the same layout, which counts from the
top's own registers, read +6.3 ps at the slow corner. The figures of each
copy, in ps:

=========  ======  =========  =========  =========  =========  =======  =========  ======  =========  =====  =====
copy       corner  link skew  half skew  link       half       link to  half to    setup   setup      hold   shift
                                         insertion  insertion  half     flit       slack   from copy  slack  hold
=========  ======  =========  =========  =========  =========  =======  =========  ======  =========  =====  =====
u_module0  slow    9.4        3.7        544.7      545.2      44.1     92.6       +39.0   +54.9      +39.3  +39.3
u_module1  slow    9.4        3.7        567.8      568.3      44.1     78.4       +26.1   +18.0      +39.3  +39.3
u_module2  slow    9.4        3.7        568.6      569.2      44.1     74.9       +0.8    +10.3      +39.3  +39.3
u_module3  slow    9.4        3.7        559.8      560.3      44.1     80.2       -18.6   +43.6      +39.3  +39.3
u_module0  fast    11.6       2.7        317.0      313.6      24.7     94.7       +212.2  +250.9     +13.6  +13.9
u_module1  fast    11.6       2.7        322.0      318.6      24.7     90.2       +205.5  +218.6     +13.9  +13.9
u_module2  fast    11.6       2.7        322.9      319.5      24.7     91.6       +178.2  +193.5     +13.9  +13.9
u_module3  fast    11.6       2.7        318.1      314.7      24.7     94.6       +157.2  +192.2     +13.9  +13.9
=========  ======  =========  =========  =========  =========  =======  =========  ======  =========  =====  =====

The top's own figures, with the skew of ``clk_link`` over the whole design:

======  =========  =========  =========  =========  =========  =========  =========  ========  ========  =======  =====  =====
corner  link skew  flit skew  mgmt skew  link skew  link       flit       mgmt       link and  flit and  setup    hold   shift
                                         design     insertion  insertion  insertion  flit      mgmt      slack    slack  hold
======  =========  =========  =========  =========  =========  =========  =========  ========  ========  =======  =====  =====
slow    4.5        22.3       2.0        32.7       558.0      589.5      566.9      63.4      54.4      +8.6     +39.3  +39.3
fast    4.6        20.8       7.5        22.4       326.4      386.6      355.4      69.7      48.5      +152.3   +7.9   +9.7
======  =========  =========  =========  =========  =========  =========  =========  ========  ========  =======  =====  =====

Insertion figures include the derates (``clk_link`` 568.6 ps against 600,
the divided clocks 589.5 ps against 715). The narrowest margins that pass
are 5.3 ps on the crossing skew (``u_module0``, fast corner), 0.8 ps of
setup into ``u_module2`` and 7.9 ps of hold at the fast corner.

4 Fault check
-------------

The check was run once on a partition netlist with one link-tree leaf buffer
(``clkbuf_leaf_78__04969_``, BUFx10) changed to a hold buffer (HB4xp67), with
the top of flat-2. The run failed as it must, on every copy and at both
corners, and 52 figures that passed in flat-2 failed.

=====================================  ==========  ==========
figure (slow corner, ``u_module2``)    flat-2      fault
=====================================  ==========  ==========
skew of ``clk_link``                   6.7         214.8
insertion of ``clk_link``              546.3       782.2
crossing ``mod_half`` to ``clk_link``  43.0        277.8
hold slack                             +40.3       -239.6
=====================================  ==========  ==========

A second, unplanned case came from a partition that was routed again while
a run read it: the parasitics of the new layout against the netlist of the
old one. That run failed on 616 clock nets without wire at the registers.
A missing input stops the run before any session starts
(``flat timing: build/d2d_adapter/final/final.v is missing``), and a line
that the figures' parser did not know failed the first run of the parser.

5 Not checked
-------------

The routed top of flat-5 held 20 shorts between signal nets, and its
figures rest on an extraction that kept the shorted nets. flat-6 and flat-7 read
the flow's own extraction of the top and of the partition, not sign-off's, which
agreed within 2 ps on the partition's clock. The partition's extraction has
one set of rules for the slow and the fast corner. The SRAMs have a typical
view only, which serves both corners, and their figures are estimates. The
port budgets of the top's constraints count from the mean arrival of all
``clk_link`` registers, partitions included, where sign-off at the top counts
its own registers only. The insertion of ``scan_clk`` has no target and is
given only.
