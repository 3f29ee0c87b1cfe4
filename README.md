# Kinglet-D2D

Kinglet-D2D is the UCIe die-to-die adapter of a compute chiplet, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). It joins the protocol layer, 1,024 bits each way per flit-clock cycle, to four x32 advanced-package PHY modules at the 512 Gb/s line rate, with CRC, go-back-N retry over a retry buffer of eight SRAMs, lane repair and deskew. The top level `d2d_adapter` holds four copies of the hardened partition `d2d_module`, one per PHY module, and is signed off in modes `func` and `shift` at both levels.

<img src="runs/adapter_layout.png" alt="Routed top d2d_adapter" width="320">

The routed top (run adapter-route-11, 266.976 um by 354.78 um bounding box) is shown above: the four partitions along the south edge, the SRAMs and the top's logic in the west arm, and the notch of the mesh stop to the northeast.

## Status

Both levels are signed off: the sign-off command's whole run ends in SIGNOFF PASS for the partition `d2d_module` (module-signoff-6) and for the top `d2d_adapter` (adapter-route-11, second whole run), in modes `func` and `shift` at the slow, typical and fast corners (`runs/adapter_route.rst`, sections 21 and 22). Both layouts were built from a clean folder by the scripts of commit `6397007`, and both runs were made from the checkout of commit `dbcba71`. RTL freeze is commit `96328cf` (deskew depth 11); a later RTL change needs a reason from a report, a review or a failing test.

The project's own checks on the same layouts: the scan shift simulation passes through every chain of both routed netlists (34,492 of 34,492 scan flops at the top), the layout checks pass at both levels, and the divider alignment and four-state reset simulations pass. These items stay open:

- Flat timing (flat-11, `runs/flat_timing.rst`) passes 261 of 264 figures, every skew, insertion and crossing skew among them. The three that fail are one path, listed in `signoff/pending`: setup at -18.6 ps at the slow corner in mode `func` from `scan_in[25]` into a chain head of `u_module3`, whose port budget counts in flat timing from the mean arrival of every `clk_link` register, the partitions' included. The sign-off command, which counts from the top's own registers, reads +6.3 ps for the same layout.
- The top's setup margin at sign-off is small (+6.3 ps), since the partitions' trees were delayed by one stage to bring the half-rate crossings within 100 ps in flat timing.
- The mutants check passes, but seven mutants survived it at the two levels (`runs/adapter_route.rst`, section 21). A test now catches one of them, which the second whole run of the top confirms. Three are equivalent within the adapter, and for the other three no behaviour that the interface specification states was found to separate them, so they stay without a test.
- Two points where the RTL may not follow the interface specification, found while testing a survivor and not changed after RTL freeze: a deskew overflow in ACTIVE returns the link to TRAIN only through the receive timeout, where the specification says the top returns it to TRAIN on a deskew error, and `DESKEW_STATUS` then reads an occupancy of 12 on a buffer of 11 entries.
- Notes of the sign-off command that limit what was proved: the SRAMs have a typical view only, so their paths and power are estimates; 59 of 43,773 compare points of the top's equivalence rest on random simulation; the kit has no LVS deck, so wiring was traced to the cells' pins without device extraction.

The figures below are those of the runs named, recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| throughput each way | 2.25 flit-clock cycles per flit | 2.25 both ways | bench `workload` |
| receive latency | at most 10 flit-clock cycles | 9 | bench `latency` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | module-signoff-6 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | adapter-route-11, second whole run |
| partition setup / hold, SS to FF, 5% OCV | met | +76.2 / +13.3 ps | module-signoff-5 |
| top setup / hold, SS to FF, 5% OCV | met | +6.3 / +15.1 ps | adapter-route-11, whole run |
| partition utilization | 58% | 56.2% routed | module-route-7 |
| top utilization | 52% | 51.8% routed, SRAMs counted | adapter-route-11, `check-adapter-final` |
| partition IR drop | 1.0% | 0.38% (2.6 mV) | module-signoff-5 |
| top static IR drop | 2.0% | 1.48% (10.4 mV) | adapter-route-11, whole run |
| top clock slew at TT | 60 ps | 31.3 ps | adapter-route-11, whole run |
| DRC | none beyond a stock block's | 0 at both levels | module-signoff-5, adapter-route-11 |
| partition clock skew per domain | 80 ps | 9.4 / 3.7 ps (`clk_link` / `mod_half`) | flat-11 |
| gearbox crossing skew in a partition | 80 ps | 44.1 ps | flat-11 |
| half-rate crossing skew, partition to top | 100 ps | 92.6, 90.2, 91.6, 94.6 ps (`u_module0` to `u_module3`, worse corner) | flat-11 |
| insertion `clk_link` / divided clocks | 600 / 715 ps | 568.6 / 589.5 ps | flat-11 |
| top skew across the hierarchy | 100 ps | 32.7 ps (`clk_link`) | flat-11 |
| flat setup / hold, both modes | met | -18.6 ps (one scan port path, open) / +7.9 ps | flat-11 |
| SLVT share | at most 28% | 0.4% partition, 0.6% top routed | module-route-7, adapter-route-11 |
| top power | none given | 113.1 mW at TT | adapter-route-11, whole run |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 18 top, 28 / 19 partition | module-signoff-6, adapter-route-11 second whole run |
| coverage, lines / branches | 90% / 90% | 99.9% / 98.7% top, 91.8% / 96.0% partition | same runs |

## Use

The project needs the installed tools listed in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Debian's rumur for the protocol models, and the sign-off command `signoff`, which is the project's sign-off.

The test command is `make ci`, which `.ci/run` calls; from a fresh clone it took 737 s on this 15-core machine (commit `b7d7c01`), with all ten steps passing. It runs the sign-off command's lock, design, bench, coverage and mutants checks at both levels, the partition's flow through global placement with its layout checks, the equivalence of that netlist with the RTL, the early sign-off of both levels, and the project's own simulations.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make model` | the Murphi models of the retry protocol |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command, the project's own checks and the hand-off |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of both levels into `build/handoff/` |
| `make flat-timing` | flat timing of the top with its partitions: skew, insertion and crossing skew per instance |
| `make scan-routed` | the scan shift simulation through every chain of the routed netlists of both levels |
| `tb/run_bench.sh` | the testbench's runs in Verilator |

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface specification, timing budgets, the retry models, integration notes and the design review |
| `rtl/` | SystemVerilog of both levels and the wrappers |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | the layout flow's settings and hooks, and the project's own checks |
| `sim/` | the divider alignment, four-state reset and scan shift simulations |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs and the record of each run that decided something |
| `tools/` | everything that names a tool |
