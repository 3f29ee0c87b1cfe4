First placement of the partition
================================

1 Runs
------

The partition was synthesized at the slow corner with its functional
constraints, and taken through floorplan and placement (``make ci-flow``).
Synthesis gave 17,549 cells with 4,961 registers in 2,608 um2, with the link
clock met by 6 ps in its own estimate. The scan swap added 362 um2 and the taps
28 um2.

The table gives the figures of each run at the slow corner.

=================  ===========================  =========  =========  ==================
Run                Die (um)                     WNS (ps)   TNS (ps)   Utilization
=================  ===========================  =========  =========  ==================
module-place-1     58.86 x 89.64                 n/a        n/a        58.6% (floorplan)
module-place-2     59.184 x 90.18                -30.4      -30.5      57.9% / 60.3%
module-place-3     59.184 x 90.18                -30.4      -30.5      57.9% / 60.3%
=================  ===========================  =========  =========  ==================

2 Findings
----------

The first die was sized from the synthesized area and the scan flops alone.
The layout check failed it::

    FAIL  utilization                  58.6% of 5117 um2 (2999 um2 of cells), target 58%

The taps had been left out of the sizing. The core was widened to 1,076 sites
and raised to 330 rows, at the same aspect ratio, which gives 57.9%.

The grid check on the floorplan first failed on eight tie cells of the scan
outputs, which sat unplaced in the top row (PSM-0039). The check now judges the
floorplan grid as a floorplan, before the cells are placed, and the tie cells
go when the chains are stitched.

The second placement failed the supply check::

    FAIL  supply pins joined           12 open supply pins

The six lockup latches that the stitching adds had no supply connection. The
stitching script now joins them to the supply nets, and module-place-3 passed
every check: pins, band, grid, layers, chains, latches and timed endpoints.

3 Timing
--------

Placed timing at the slow corner, with ideal clocks, 5% derate and the
specification's uncertainty, misses on two endpoints. Both run from the
register slice's index register on ``mod_half`` to the link-side read
register on ``clk_link``::

    Startpoint: u_registers/index[0]$_DFF_P_ (clocked by mod_half)
    Endpoint:   u_registers/link_read[14]$_DFFE_PP_ (clocked by clk_link)
    850.0   data arrival time
    819.6   data required time
    -30.4   slack (VIOLATED)

The path is a read multiplexer of eleven levels that selects one of the
error counters by index, and it gets one link period. It is within 5% of the
period, but the extra insertion of ``mod_half`` after the clock tree comes on
top of it.

4 Not checked
-------------

Clock tree, routing, hold with real clocks, the fast corner and the shift mode
were not run. The early sign-off run on the placed DEF failed its constraint
check on the scan ports, which have a delay in the functional constraints but
no budget in the sign-off configuration.
