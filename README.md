# Kinglet-D2D

Kinglet-D2D is the UCIe die-to-die adapter of a compute chiplet, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). It joins the protocol layer, 1,024 bits each way per flit-clock cycle, to four x32 advanced-package PHY modules at the 512 Gb/s line rate, with CRC, go-back-N retry over a retry buffer of eight SRAMs, lane repair and deskew. The top level `d2d_adapter` holds four copies of the hardened partition `d2d_module`, one per PHY module, and is signed off in modes `func` and `shift` at both levels.

<img src="runs/adapter_floorplan_small.png" alt="Floorplan of d2d_adapter as built" width="320">

The top as built in the release 1.1 run, 266.976 um by 346.734 um with the notch of the mesh stop to the northeast: the four partitions along the south edge, the eight SRAMs and the top's cells coloured by unit in the west arm, and the pins along the edges (`runs/adapter_floorplan.png`, `runs/module_floorplan.png`). Release 1.2 keeps every cell of that layout in place.

## Status

Release 1.2 is tag `v1.2`, commit `fb196ba` (*Kinglet-D2D release notes*, section 1.2); release 1.1 is tag `v1.1`, commit `6070adf`, and release 1.0 is tag `v1.0`, commit `2c9678c`. Release 1.2 adds CRC error injection (`LINK_CTRL[4]`, *Kinglet-D2D interface specification*, section 7.3) to the routed top of release 1.1 as an ECO, spare cells to both levels, and cuts the top's supply straps back out of the notch (*Kinglet-D2D design specification*, section 8). The RTL and testbench changes are patches in `eco/`; the RTL, scripts and layouts of release 1.1 stay as they were.

The figures below come from one `make signoff SIGNOFF_RECORD=--record` from an empty build folder at commit `0223c82` (*Kinglet-D2D run record: release 1.2*). It rebuilt release 1.1 and found it equal to the release 1.1 run in all 49 digest lines, ran the ECO of each level and the sign-off command whole on each ECO, the project's own checks and the hand-off with its read-back, and ended with exit status 0. The partition ends in SIGNOFF PASS (28 checks). The top ends in SIGNOFF OPEN: 29 checks pass and `equiv` is open with a `tool:` row in `signoff/pending`, since the check's solver leaves two CRC registers undecided; eqcheck proves the ECO netlist equal to the resynthesized netlist register by register in its place (`make equiv-adapter-eco`). The commits after `0223c82` change only documents and run records.

Closed in 1.2: the function, tested in the top's bench inside its twelve runs (every release 1.1 case unchanged); the ECO frozen against release 1.1 at both levels (0 cells moved, 0 removed); spare cells at both levels within the utilization (57.9% in the partition against 58%, 51.7% with the SRAMs at the top against 52%); setup at the slow corner +26.9 ps at the top and +83.6 ps in the partition against the ECO's +25 ps; hold met in both modes; every flat timing figure (272 of 272); the top's abstract clear of the notch, checked by the hand-off read-back; the scan shift, four-state reset and divider alignment simulations.

Open, each listed in `signoff/pending` or the run records:

- The sign-off's equivalence check of the top's ECO leaves `u_tx.half_tx_data[1020]` and `[508]` undecided at its fixed conflict limit; three resynthesis attempts missed (*Kinglet-D2D run record: release 1.2 ECO*, section 4), and eqcheck stands in.
- The sign-off's `[frozen]` comparison of pins reads no supply pins, so the cut M7 supply pins can't be listed under `except`; the ECO's notch step and the hand-off read-back stand in.
- The rail along the notch's foot (M1 and M2, 9 nm over it) and 77 signal shapes of 12 nets, up to 59 nm over it, stay in the top's GDS as in release 1.1; none is in the abstract.
- The collision sweeps of the bench judge each write by its outcome; the ports do not show which write met the collision cycle itself, which a probe inside the adapter showed while the test was written. Two mutations of the new logic (the drop on the retimed `rst_mgmt_n` and the request register's reset) change nothing at the ports, since `rst_mgmt_n` also clears `enable`.
- At the top's own mutants check, two control mutants of the partition's RTL survive, as in 1.1 (`done` inverted in the register slice, `error` stuck at 0 into the deskew unit's `load`); the partition's testbench catches both.
- The top's abstract is a rectangle, since the kit's technology file defines no overlap layer for an L-shaped outline. It is open over the notch on every layer.
- The top's hold buffers (293.7 um2 in 1.1) were not worked on.

| target | specification | 1.1 (run at `e946f85`) | 1.2 (run at `0223c82`) | met in 1.2 | run |
|---|---|---|---|---|---|
| throughput each way | 2.25 flit-clock cycles per flit | 2.25 both ways | 2.25 both ways | yes | bench `workload` |
| receive latency | at most 10 flit-clock cycles | 9 | 9 | yes | bench `latency` |
| partition sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 28 checks (with `frozen`) | yes | release 1.2, partition |
| top sign-off | SIGNOFF PASS | PASS, 29 checks | OPEN, 29 checks pass, `equiv` open | no | release 1.2, top |
| ECO frozen against 1.1 | 0 cells moved or removed | - | 0 / 0 at both levels; 180 cells added in the partition, 1,523 at the top | yes | release 1.2 |
| nets rerouted by the ECO | - | - | 43 partition, 520 top | - | release 1.2 |
| partition die | at most 6,216 um2 | 6,199.6 um2 | 6,199.6 um2 | yes | release 1.2, partition |
| top bounding box | at most 92,570 um2 | 92,569.7 um2 | 92,569.7 um2 | yes | release 1.2, top |
| partition utilization | 58% | 57.6% | 57.9% (layout check and sign-off) | yes | release 1.2, layout checks |
| top utilization with SRAMs | 52% | 51.3% (layout check), 50.3% (sign-off) | 51.7% (layout check), 50.5% (sign-off) | yes | release 1.2, layout checks |
| spare groups | about 15 in the partition | - | 15 partition (19.25 um2), 120 top (153.96 um2) | yes | release 1.2 |
| partition setup / hold, SS to FF, 5% OCV | met | +83.5 / +10.3 ps | +83.6 / +10.3 ps | yes | release 1.2, partition |
| top setup / hold, SS to FF, 5% OCV | setup at least +25 ps, hold met | +27.2 / +7.0 ps | +26.9 / +6.4 ps (hold in `shift`; `func` +15.4 ps) | yes | release 1.2, top |
| partition static drop | 1.0% | 0.39% | 0.39% (2.8 mV) | yes | release 1.2, partition |
| top static drop | 2.0% | 1.58% | 1.58% (11.1 mV) | yes | release 1.2, top |
| top clock slew at TT | 60 ps | 40.3 ps | 40.3 ps | yes | release 1.2, top |
| DRC | none beyond a stock block's | 0 at both levels | 0 at both levels | yes | release 1.2 |
| partition clock skew per domain | 80 ps | 7.6 / 3.1 ps | 7.6 / 3.1 ps (`clk_link` / `mod_half`) | yes | release 1.2, flat timing |
| gearbox crossing skew per instance | 80 ps | 53.2 ps | 53.2 ps | yes | release 1.2, flat timing |
| half-rate crossing skew, partition to top, per instance | 100 ps | 77.5, 75.3, 74.1, 86.1 ps | 77.5, 75.3, 74.1, 86.2 ps (`u_module0` to `u_module3`) | yes | release 1.2, flat timing |
| insertion `clk_link` / divided clocks | 600 / 715 ps | 451.4 / 472.7 ps | 451.6 / 472.8 ps | yes | release 1.2, flat timing |
| top skew across the hierarchy | 100 ps | 56.7 ps | 56.9 ps (`clk_link`) | yes | release 1.2, flat timing |
| flat setup / hold, both modes | met | +28.3 / +10.1 ps | +28.0 / +10.0 ps | yes | release 1.2, flat timing |
| SLVT share | at most 28% | 1.1% partition, 1.0% top | 1.1% partition, 1.0% top | yes | release 1.2, layout checks |
| partition / top power | recorded | 11.7 / 111.9 mW at TT | 11.7 / 111.9 mW at TT | - | release 1.2 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 18 top, 29 / 20 partition | 29 / 18 top, 29 / 20 partition | yes | release 1.2 |
| coverage, lines / branches | 90% / 90% | 99.9% / 98.7% top, 91.8% / 96.0% partition | 99.9% / 98.8% top, 91.8% / 96.0% partition | yes | release 1.2 |
| hand-off read-back | every log | 14 of 14 | 14 of 14, with the notch check | yes | release 1.2, hand-off |

## Use

The project needs the installed tools listed in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, SymbiYosys for the formal proofs, KLayout's Python module, Debian's rumur for the protocol models, and the sign-off command `signoff`, which is the project's sign-off.

The test command is `make ci`, which `.ci/run` calls; from a fresh clone it took 1,627 s on this 15-core machine (commit `ca22e9c`), with all thirteen steps passing. It runs the sign-off command's lock, design, bench, coverage and mutants checks at both levels of release 1.1 and on the top of release 1.2 (its patched RTL and testbench), the partition's flow through global placement with its layout checks, the equivalence of that netlist with the RTL, the early sign-off of both levels, the project's own simulations, among them the four-state reset simulation of the release 1.2 RTL, and the formal proofs.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | release 1.2 from a clean checkout: release 1.1 rebuilt and compared with its release run, the ECO of both levels, the sign-off command on each, the project's own checks and the hand-off with its read-back (89 minutes in the release 1.2 run) |
| `make signoff-release11` | release 1.1 as it was made: both levels, their sign-off, own checks, cell area by origin and hand-off |
| `make eco-source`, `make eco-module`, `make eco-adapter` | the sources of release 1.2 (release 1.1 with the patches of `eco/`), and the ECO stages of each level on its routed release 1.1 database |
| `make equiv-adapter-eco` | the top's ECO netlist against its resynthesis in eqcheck, and its planted fault (`equiv-adapter-eco-fault`) |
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
| `rtl/` | SystemVerilog of both levels and the wrappers, as in release 1.1 |
| `eco/` | the RTL and testbench patches of release 1.2 and the module of its added logic |
| `tb/` | the self-checking testbenches of the top and the partition, and the reference model, as in release 1.1 |
| `formal/` | the equivalence proofs of mutants |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | the layout flow's settings and hooks, and the project's own checks |
| `sim/` | the divider alignment, four-state reset and scan shift simulations |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs and the record of each run that decided something |
| `tools/` | everything that names a tool |
