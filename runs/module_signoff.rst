Partition sign-off
==================

1 Runs
------

The routed partition was signed off whole three times (``make
signoff-module``). The first run took the layout of route-5 in the routing
record. The second took a layout rebuilt from a new synthesis (route-6),
after the register slice's counters were padded to every lane number, and
was run with ``--record``, which wrote ``runs/signoff.csv``. The third ran
on the same layout with the testbench's newer runs. Each took 12 to 14
minutes.

The results of the three runs are listed below.

============  ====================================  ====================================  ====================================
check         first run                             second run                            third run
============  ====================================  ====================================  ====================================
structure     fail: lockup latches, unread inputs   pass                                  pass
rtl           fail: 16 ``link_read`` bits           pass                                  pass
clocks        fail: port skew of the divider        pass                                  pass
gatesim       fail: top outputs high in reset       pass                                  fail: resets test, seed 2 and ones
coverage      fail: 83.6% lines, 83.8% branches     fail: the same                        pass
mutants       fail: 43.3% all, 15% control          fail: 46.7% all, 20% control          fail: 76.7% all, control passes
record        error: no ``runs/signoff.csv``        written                               fail: one new bench figure
other checks  pass (20)                             pass (24)                             pass (23)
============  ====================================  ====================================  ====================================

The third run ended in SIGNOFF FAIL on mutants, gatesim and record. The
mutant and gate-level misses stand on the pending list with their figures,
and the new bench figure (``bench_rx_latency_cycles``) was recorded with
``--only bench --record``. The partition is not signed off.

2 Findings
----------

The structure check listed the six lockup latches of the scan chains and
twenty register port inputs that no register reads::

    fail latch: 6 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
    fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input": cfg_addr[0], cfg_addr[1], cfg_wdata[15], ...

Both are by design. The register port carries byte addresses of 32-bit
registers, and the partition's registers implement write data bits 14 to 8
and 6 to 0 alone. Both lists now stand in the sign-off configuration with
that reason.

The clocks check counted the divider flop among the port registers of
``clk_link``, since ``ctl_div_sync`` and ``ctl_phase`` reach it::

    fail port_skew/func/SS/clk_link: 0.22064 ns (at most 0.044444), u_divider/half_q$_DFF_P_/CLK at 0.06876, mean 0.2894; 1 of 298 port registers over

The divider is clocked at the root of the link clock on purpose (clock tree
record), and its input paths are timed from that early clock. It is listed
as a register clocked apart, with that reason. Every other port register lay
within 16 ps of its clock's mean arrival.

The rtl check failed on a netlist synthesized before the register slice's
last change. The partition was synthesized again and rebuilt. The new
placement put the divider inside a scan chain, where it launched 200 ps
early into the next flop's scan input (hold -174 ps at the slow corner), so
the stitching now ends a chain with the divider. The clock tree had also
copied the clock gate and its multiplexer five times, which left most of the
link tree ahead of the delay stages. The tree is now built without copies
of gates.

The first run's gate-level failures were on the top's outputs
(``fdi_tx_ready`` and ``reg_ack`` high in reset from cycle 9), and passed in
the second run with the top's current RTL and bench.

In the first two runs, coverage and mutants failed on what the bench
exercised: no run enabled the lane pattern checkers, read ``DESKEW_STATUS``
or wrote ``PATTERN_CTRL``. With the bench's newer runs coverage passes and
7 of 30 mutants survive, 4 of them in the lane checkers' counters and clear.

In the third run the bench's resets test failed on both netlists, from random
start 2 and from all ones, while the RTL passed it::

    fail synth/test=resets: fails from seed2, ones: BENCH FAIL 785 errors, first: partner to adapter:
      flit 2000011b delivered, 20000105 expected (lost, repeated or out of order)

The first error follows an ``rst_n`` of 11 link cycles at cycle 5010. It is
not yet diagnosed.

3 Figures
---------

The figures of the second and third runs, on the same layout, are listed
below.

=====================================  ==============================
figure                                 value
=====================================  ==============================
setup slack, func SS / TT / FF         +69.0 / +147.3 / +186.3 ps
hold slack, func SS / TT / FF          +40.2 / +26.3 / +15.3 ps
setup slack, shift SS / FF             +4,287.6 / +4,487.4 ps
hold slack, shift SS / TT / FF         +40.2 / +26.3 / +15.3 ps
clock latency (largest)                282 ps
port skew                              15.6 ps (bar 44 ps)
clock slew at the registers            29.2 ps (limit 60 ps)
cells placed, area, utilization        20,749, 3,254 um2, 63.4%
wire length, vias                      95,647 um, 184,871
router violations                      0
power                                  11.08 mW (clock 2.51 mW)
static IR drop                         0.40% (2.83 mV), limit 1.0%
=====================================  ==============================

Sign-off's clock skew figure (218 ps) counts the divider flop, which is
clocked at the root. Without it, the partition's own report gives 4.8 ps
for ``clk_link`` and 3.6 ps for ``mod_half`` at the slow corner, and -31 to
+33 ps of launch-to-capture skew at the gearbox crossings.

4 Not checked
-------------

The second run was made from a copy of the working tree, because the
project held two pending lists (``tb/pending`` and ``signoff/pending``),
which sign-off refuses. The copy joined the two lists and changed nothing
else. Flat timing with the top, the cross-level skew and the top's own use
of the views are not run yet.
