Partition views timed with their wires
======================================

Flat timing of the routed top (run flat-6 in the flat timing record) found
the partitions' half-rate registers 46 to 56 ps later than the top's
``clk_flit`` registers without derates, where the top's tree had been
matched to the partition's timing view. The view script, the partition's own
report and its fast-corner hold repair extracted the routed parasitics
without handing them to the timer, so the views were timed without wires. A
partition session on sign-off's own extraction gave about 290 ps from the
clock pin to the registers, against about 241 ps in the view.

The three scripts now extract with ``-for_timing``. The views of the routed
partition at deskew depth 11 (module-route-7) were written again at
07:31 UTC (``make views-module``). The arc from ``clk_link`` to
``half_rx_data[0]`` in the slow view is given below for the smallest load
and input slew.

====================  ==============
view                  delay (ps)
====================  ==============
before, no wires      312.6
after, with wires     388.1
====================  ==============

The top's clock tree must be matched again to these views, and flat timing
repeated, before the half-rate crossing rows of the pending list can move.
The partition's own sign-off is not changed by this: it extracts the layout
itself.
