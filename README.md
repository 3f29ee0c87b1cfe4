# Kinglet-D2D

Kinglet-D2D is the UCIe die-to-die adapter of a compute chiplet, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). It joins the protocol layer, 1,024 bits each way per flit-clock cycle, to four x32 advanced-package PHY modules at the 512 Gb/s line rate, with CRC, go-back-N retry over a retry buffer of eight SRAMs, lane repair and deskew. The top level `d2d_adapter` holds four copies of the hardened partition `d2d_module`, one per PHY module, and is signed off in modes `func` and `shift` at both levels.

<img src="runs/adapter_layout.png" alt="Routed top d2d_adapter" width="320">

The routed top (run adapter-route-3, 266.976 um by 354.78 um bounding box) is shown above: the four partitions along the south edge, the SRAMs and the top's logic in the west arm, and the notch of the mesh stop to the northeast.

## Status

The partition `d2d_module` passes every check of the sign-off command. The top `d2d_adapter` is routed and has had a whole sign-off run (adapter-route-3, `runs/adapter_route.rst`), but is **not signed off**: 26 checks pass, slack and electrical among them, and three fail, each listed in `signoff/pending` with its figure: static IR drop (26% against 2.0%, from the SRAM columns' grid and one feed point a bump), clock slew at the typical corner (114 ps against 60 ps at one leaf that also clocked three SRAMs), and two M5 spacing markers at a partition's north edge. The scripts were changed for all three after that run (top grid, SRAM clock buffers, partition abstract copy), and the top was laid out again with them (adapter-route-4), but that layout reached only the clock tree before this README was last changed, with its `scan_clk` spine 400 ps behind in the partitions, a new miss whose cause was not found (`runs/adapter_route.rst`, section 12); no sign-off run has judged those changes. Flat timing of adapter-route-3 passes every one of its 264 figures. RTL freeze is commit `96328cf` (deskew depth 11); a later RTL change needs a reason from a report, a review or a failing test. The figures below are those of the runs named, recorded in `runs/`; the top's come from commit `ec63aa1` (layout and flat timing) and `b8e459e` (whole sign-off record).

| target | specification | measured | run |
|---|---|---|---|
| throughput each way | 2.25 flit-clock cycles per flit | 2.25 both ways | bench `workload` |
| receive latency | at most 10 flit-clock cycles | 9 | bench `latency` |
| partition sign-off | SIGNOFF PASS | every check passes | partition whole run, `runs/module_depth11.rst` |
| partition setup / hold, SS to FF, 5% OCV | met | +76.2 / +13.3 ps | module-route-7, sign-off |
| partition utilization | 58% | 56.2% routed | module-route-7 |
| partition IR drop | 1.0% | 0.38% | partition sign-off |
| partition clock skew per domain | 80 ps | 9.4 / 3.7 ps (`clk_link` / `mod_half`) | flat-7 |
| gearbox crossing skew in a partition | 80 ps | 44.1 ps | flat-7 |
| half-rate crossing skew, partition to top | 100 ps | 98.5, 90.8, 97.4, 96.5 ps | flat-7 |
| insertion `clk_link` / divided clocks | 600 / 715 ps | 523 / 584 ps | flat-7 |
| top skew across the hierarchy | 100 ps | 38.8 ps (`clk_link`) | flat-7 |
| top setup / hold, sign-off | met | +19.4 / +12.2 ps | adapter-route-3, whole sign-off |
| top static IR drop | 2.0% | 26.2% VDD, 25.0% VSS (open) | adapter-route-3, whole sign-off |
| top clock slew at TT | 60 ps | 114 ps at 33 registers (open) | adapter-route-3, whole sign-off |
| top DRC | none beyond a stock block's | 2 M5.S.2 markers (open); 0 router violations | adapter-route-3, whole sign-off |
| top utilization | 52% | 51.7% routed, SRAMs counted | adapter-route-3 |
| top power | none given | 112.8 mW | adapter-route-3, whole sign-off |
| SLVT share | at most 28% | 0.1% partition, 0.6% top routed | module placed run, adapter-route-3 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 18 top, 28 / 19 partition | sign-off mutants |

## Use

The project needs the installed tools listed in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Debian's rumur for the protocol models, and the sign-off command `signoff`, which is the project's sign-off.

The test command is `make ci`, which `.ci/run` calls; from a fresh clone it took 1,097 s on this 15-core machine (commit `b0f3a54`), with all ten steps passing. It runs the sign-off command's lock, design, bench, coverage and mutants checks at both levels, the partition's flow through global placement with its layout checks, the equivalence of that netlist with the RTL, the early sign-off of both levels, and the project's own simulations.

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
