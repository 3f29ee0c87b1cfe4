# Kinglet-D2D

Kinglet-D2D is the UCIe die-to-die adapter of a compute chiplet, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). It joins the protocol layer, 1,024 bits each way per flit-clock cycle, to four x32 advanced-package PHY modules at the 512 Gb/s line rate, with CRC, go-back-N retry over a retry buffer of eight SRAMs, lane repair and deskew. The top level `d2d_adapter` holds four copies of the hardened partition `d2d_module`, one per PHY module, and is signed off in modes `func` and `shift` at both levels.

<img src="runs/adapter_floorplan_small.png" alt="Floorplan of d2d_adapter as built" width="320">

The top as built in the release 1.1 run, 266.976 um by 346.734 um with the notch of the mesh stop to the northeast: the four partitions along the south edge, the eight SRAMs and the top's cells coloured by unit in the west arm, and the pins along the edges (`runs/adapter_floorplan.png`, `runs/module_floorplan.png`).

## Status

Release 1.1 is tag `v1.1`, commit `6070adf` (*Kinglet-D2D release notes*, section 1.1); release 1.0 is tag `v1.0`, commit `2c9678c`. The figures below come from one `make signoff SIGNOFF_RECORD=--record` from an empty build folder at commit `e946f85`, which built both levels, ran the sign-off command whole on each, the project's own checks and the cell area by origin, and made the hand-off with its read-back; it ended with exit status 0 (*Kinglet-D2D run record: release 1.1*). Both levels end in SIGNOFF PASS: `d2d_module` with 27 checks passed and `d2d_adapter` with 29 passed. RTL freeze is commit `96328cf`; the two RTL changes after it (`4641ddb`) each have a failing testbench run as their reason, and release 1.1 changes no RTL and no testbench. The commits after `e946f85` change only documents and run records.

Closed: both outline goals; the specification's utilization at both levels by the layout checks' count (57.6% in the partition against 58%, 51.3% with the SRAMs at the top against 52%), after the area recovery of *Kinglet-D2D run record: area recovery*; the top's GDS inside its bounding box, so that the hand-off read-back passes all 14 logs; every flat timing figure (272 of 272); the scan shift, four-state reset and divider alignment simulations; the layout checks; tests or proofs for the surviving mutants of both levels. `signoff/pending` is empty.

Open, each listed in the run records:

- At the top's own mutants check, two control mutants of the partition's RTL survive (`done` inverted in the register slice, and `error` stuck at 0 into the deskew unit's `load`). The top's bridge hides them, and the partition's testbench catches both.
- The top's abstract is a rectangle, since the kit's technology file defines no overlap layer for an L-shaped outline. It is open over the notch on every layer.
- The top's M7 supply straps east of the arm end 28 nm above the foot of the notch, so their pin shapes reach that far into it, as in 1.0 (*Kinglet-D2D release notes*, section 1.1.3).
- The top's hold buffers (293.7 um2 in 1.1) are the largest class of added cells left; most of them come from the hold repair of mode `shift` on the routed layout, and they were not worked on.
- Notes of the sign-off command that limit what was proved: the SRAMs have a typical view only, so their paths and power are estimates; 59 of 43,773 compare points of the top's equivalence rest on random simulation (release 1.1, top); the kit has no LVS deck or antenna rules.

| target | specification | 1.0 (run at `d40752d`) | 1.1 (run at `e946f85`) | met in 1.1 | run |
|---|---|---|---|---|---|
| throughput each way | 2.25 flit-clock cycles per flit | 2.25 both ways | 2.25 both ways | yes | bench `workload` |
| receive latency | at most 10 flit-clock cycles | 9 | 9 | yes | bench `latency` |
| partition sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 27 checks | yes | release 1.1, partition |
| top sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | yes | release 1.1, top |
| partition die | at most 6,216 um2 | 6,199.6 um2 | 6,199.6 um2 (65.232 x 95.04 um) | yes | release 1.1, partition |
| top bounding box | at most 92,570 um2 | 92,555.2 um2 | 92,569.7 um2 (266.976 x 346.734 um) | yes | release 1.1, top |
| partition cells (layout checks) | - | 3,545.5 um2 | 3,471.5 um2 | - | release 1.1, area breakdown |
| top cells outside partitions and SRAMs (layout checks) | - | 11,060.1 um2 | 10,535.7 um2 | - | release 1.1, area breakdown |
| partition utilization | 58% | 58.8% | 57.6% (layout check and sign-off) | yes | release 1.1, layout checks |
| top utilization with SRAMs | 52% | 52.6% (layout check), 50.9% (sign-off) | 51.3% (layout check), 50.3% (sign-off) | yes | release 1.1, layout checks |
| top layout inside its box | hand-off read-back | 13 of 14 logs | 14 of 14 logs | yes | release 1.1, hand-off |
| partition setup / hold, SS to FF, 5% OCV | met | +92.0 / +10.7 ps | +83.5 / +10.3 ps | yes | release 1.1, partition |
| top setup / hold, SS to FF, 5% OCV | met | +57.9 / +6.0 ps | +27.2 / +7.0 ps | yes | release 1.1, top |
| partition static drop | 1.0% | 0.40% | 0.39% (2.8 mV) | yes | release 1.1, partition |
| top static drop | 2.0% | 1.58% | 1.58% (11.1 mV) | yes | release 1.1, top |
| top clock slew at TT | 60 ps | 29.6 ps | 40.3 ps | yes | release 1.1, top |
| DRC | none beyond a stock block's | 0 at both levels | 0 at both levels | yes | release 1.1 |
| partition clock skew per domain | 80 ps | 9.1 / 5.6 ps | 7.6 / 3.1 ps (`clk_link` / `mod_half`) | yes | release 1.1, flat timing |
| gearbox crossing skew per instance | 80 ps | 53.6 ps | 53.2 ps (every instance) | yes | release 1.1, flat timing |
| half-rate crossing skew, partition to top, per instance | 100 ps | 77.1, 94.3, 94.8, 82.4 ps | 77.5, 75.3, 74.1, 86.1 ps (`u_module0` to `u_module3`, worse corner) | yes | release 1.1, flat timing |
| insertion `clk_link` / divided clocks | 600 / 715 ps | 556.1 / 581.8 ps | 451.4 / 472.7 ps | yes | release 1.1, flat timing |
| top skew across the hierarchy | 100 ps | 41.1 ps | 56.7 ps (`clk_link`) | yes | release 1.1, flat timing |
| flat setup / hold, both modes | met | +54.8 / +5.8 ps | +28.3 / +10.1 ps | yes | release 1.1, flat timing |
| SLVT share | at most 28% | 1.0% partition, 0.1% top | 1.1% partition, 1.0% top | yes | release 1.1, layout checks |
| partition / top power | none given | 11.9 / 113.2 mW at TT | 11.7 / 111.9 mW at TT | - | release 1.1 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 18 top, 29 / 20 partition | 29 / 18 top, 29 / 20 partition | yes | release 1.1 |
| coverage, lines / branches | 90% / 90% | 99.9% / 98.7% top, 91.8% / 96.0% partition | the same | yes | release 1.1 |

## Use

The project needs the installed tools listed in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, SymbiYosys for the formal proofs, KLayout's Python module, Debian's rumur for the protocol models, and the sign-off command `signoff`, which is the project's sign-off.

The test command is `make ci`, which `.ci/run` calls; from a fresh clone it took 973 s on this 15-core machine (commit `e946f85`), with all eleven steps passing. It runs the sign-off command's lock, design, bench, coverage and mutants checks at both levels, the partition's flow through global placement with its layout checks, the equivalence of that netlist with the RTL, the early sign-off of both levels, the project's own simulations and the formal proofs.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command, the project's own checks, the cell area by origin and the hand-off with its read-back (71 minutes in the release 1.1 run) |
| `make handoff`, `make handoff-readback` | GDS, LEF, Liberty, netlist, SPEF, resolved SDC and pin order of both levels into `build/handoff/`, and their read-back |
| `make flat-timing` | flat timing of the top with its partitions: skew, insertion and crossing skew per instance |
| `make scan-routed` | the scan shift simulation through every chain of the routed netlists of both levels |
| `make formal` | the equivalence proofs of the two equivalent mutants, each with a control that must fail |
| `make picture-module`, `make picture-adapter` | floorplan pictures of the routed levels |
| `make area-module`, `make area-adapter` | the cell area of each level by origin, from the synthesized netlist to the routed database (`build/LEVEL/area/breakdown.rst`) |
| `make model` | the Murphi models of the retry protocol |
| `tb/run_bench.sh`, `tb/run_module_bench.sh` | the testbenches' runs in Verilator |

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface specification, timing budgets, the retry models, integration notes, the design review and the release notes |
| `rtl/` | SystemVerilog of both levels and the wrappers |
| `tb/` | the self-checking testbenches of the top and the partition, and the reference model |
| `formal/` | the equivalence proofs of mutants |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | the layout flow's settings and hooks, and the project's own checks |
| `sim/` | the divider alignment, four-state reset and scan shift simulations |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs and the record of each run that decided something |
| `tools/` | everything that names a tool |
