# Kinglet-D2D

Kinglet-D2D is the UCIe die-to-die adapter of a compute chiplet, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). It joins the protocol layer, 1,024 bits each way per flit-clock cycle, to four x32 advanced-package PHY modules at the 512 Gb/s line rate, with CRC, go-back-N retry over a retry buffer of eight SRAMs, lane repair and deskew. The top level `d2d_adapter` holds four copies of the hardened partition `d2d_module`, one per PHY module, and is signed off in modes `func` and `shift` at both levels. It has two layouts: the south layout, with its partitions on the south edge, and since release 3.0 the east layout, with its partitions on the east edge, handed off as `d2d_adapter_east` and `d2d_module_east`.

<img src="runs/adapter_floorplan_small.png" alt="Floorplan of the south layout as built" width="300"> <img src="runs/adapter_east_floorplan_small.png" alt="Floorplan of the east layout as built" width="300">

The south and east layouts as built in the release 3.2 run: the south layout 266.976 um by 346.734 um with the notch of the mesh stop to the northeast, the east layout 324.432 um by 285.174 um with the notch to the northwest, each with the four partitions along the PHY edge, the eight SRAMs and the top's cells coloured by unit in the arm, and the pins along the edges (`runs/adapter_floorplan.png`, `runs/adapter_east_floorplan.png`, `runs/module_floorplan.png`, `runs/module_east_floorplan.png`, and the east top routed and its congestion map at placement in `runs/adapter_east_final.png` and `runs/adapter_east_congestion.png`).

## Status

Release 3.2 mends the narrow-mode case of the release 3.1 deskew fault (an arm between a marker's two `MARKER_WORD0` words locked the modules on the second, and ALIGN ended by its timeout) and the unknown `reg_phase` after power-up, and lays out both tops anew from the mended RTL (*Kinglet-D2D design specification*, section 13). Two flow changes came with it: the east top keeps the flops that drive the partitions' `half_tx` inputs in the channel beside the notch, which lets it route without violations, and the south top builds its clock trees of LVT buffers, which brings its flat timing within every target. Release 3.1 mended five faults of the top's RTL that are seen at the ports (section 12). `rtl/` stays release 2.0's and `tb/` is the locked testbench; the changes of releases 2.1, 3.1 and 3.2, and a testbench case added after release 3.2, are patches (`eco/release21`, `eco/release31`, `eco/release32`, `eco/release33`) that make applies to a copy. The release 2.1 metal ECO of the south top, its digests and its scripts stay in the tree and run at `v3.0` (commit `ae767fe`). Release 3.1 is tag `v3.1` (`4635440`), release 3.0 tag `v3.0`, release 2.1 tag `v2.1` (`b0c707c`), release 2.0 tag `v2.0` (`be21884`), release 1.2 tag `v1.2` (`fb196ba`), release 1.1 tag `v1.1` (`6070adf`) and release 1.0 tag `v1.0` (`2c9678c`).

Release 3.2 is tag `v3.2`, commit `3edec79`. Its figures come from one `make signoff SIGNOFF_RECORD=--record` in a fresh clone of `3acf5ab` with an empty build folder and 8 threads (run r32, with its chains r32s and r32e), *Kinglet-D2D run record: release 3.2*. The later commits change documents, run records and comments, and one rule of the locked testbench: at `8eec15f`, `tb/` takes the locked copy whose phase monitor accepts the change of `reg_phase` of the interface specification's section 8.2, which can come after a short `rst_n` has risen, and the patched sources stay the same files. The locked testbench of `8eec15f` passes on the patched RTL and on the routed netlists of both layouts of r32 (run r32l, section 6 of that record), and no layout was run again. At `4465acd` the patched testbench takes a case of the counters' clears (`eco/release33`, section 7 of that record); the RTL, the netlists and the layouts stay those of r32.

**Neither top is signed off.** Both tops pass every sign-off check but `size`, which the locked limits fail at 50,438 cells against 1.5 times the planned 18,000 (SIGNOFF OPEN, 28 checks passed each), and the project's flat timing of both layouts passes 272 of 272 figures. Both partitions are signed off. Each miss stands in `tb/pending` with its figure and cause.

Closed in 3.2: the narrow-mode marker lock, with 416 narrow link-ups in `deskew_arm` that fail on the release 3.1 RTL and pass on the mended RTL; `reg_phase` known from the first `clk_mgmt` edge after power-up, judged by the four-state reset simulation; the east top's detailed route (0 violations, against 57 in release 3.1) with `routing`, `lvs` and `electrical` passing; the south layout's flat timing, 272 of 272 figures (`clk_link` insertion 447.5 ps, partition-to-top crossing skew at most 77.9 ps); both partitions signed off again (south setup +83.6 ps, hold +10.3 ps; east +55.3 / +10.3 ps); the south top's setup +94.4 ps at SS, hold +7.2 ps at FF, static drop 1.33% VDD and 1.55% VSS, `equiv` deciding all 13,266 registers, mutants 28 of 30 and 20 of 20; the mutants of the release 2.1, 3.1 and 3.2 changes, 19 of 22 caught and 2 proved equivalent.

Closed after 3.2: a write to one counter must clear that counter alone. The patched testbench writes the four counters one at a time and reads all four after each write, at three points where each counter is above 0 before a write to each of the other three; it passes in the sign-off's bench of the top (15 of 15, run r32c), and the mutant runner catches all 24 one-line faults of the clears, the clear of `CRC_ERRORS` taken from the write to `NAKS_SENT` among them (CI at `4465acd`).

Open, each listed in `tb/pending` or the run records:

- The top's size against the plan: 50,438 cells against 1.5 times 18,000 in both layouts. The mended RTL synthesizes to 4,730 more cells than release 3.1's (4,231 `OAI22x1` now mapped as `AO32x1` with an inverter) for nearly the same area.
- The mutant `nak_in_train` of the release 3.1 nak mend survives; by a hand argument no test can tell it apart, and no formal proof was made.
- The plan placed the `ctl_` flops by partition (design review, J4); the east layout places the `half_tx` flops by partition instead. The plan gave the east partition no M6 band (J9); it keeps a west band of 40 um.
- CI took 1,886 s from a fresh clone of `4465acd` with nothing else running, above the 20 minutes aimed at; the mutant runner took 1,141 s of it, of which the one build of the testbench took about 1,090 s (from the times of its files).
- The counter clear case of `eco/release33` has run on the patched RTL only (the sign-off's bench and the mutant runner); the gate simulation of the patched testbench on the routed netlists runs in the release run, and none has run since.
- As before: the release 2.1 white-box sweeps run on the patched RTL only, and the sign-off's mutants `clear_first` stuck at 1 and `hold_delay[7]` stuck at 0 in the partitions' clock control survive the sign-off testbench; 60 compare points of the top's `rtl` check rest on random simulation (r32s); the south top's abstract is a rectangle.

| target | specification | south layout (3.2, r32s) | east layout (3.2, r32e) | met | run |
|---|---|---|---|---|---|
| throughput each way | 2.25 flit-clock cycles per flit | 2.25 both ways | 2.25 both ways | yes | bench `workload` |
| receive latency | at most 10 flit-clock cycles | 9 | 9 | yes | bench `latency` |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks (`d2d_module`) | PASS, 27 checks (`d2d_module_east`) | yes | r32s, r32e |
| top sign-off | SIGNOFF PASS | OPEN on `size`, 28 checks passed | OPEN on `size`, 28 checks passed | no | r32s, r32e |
| cells against the plan, partition | at most 1.5 times 22,000 | 18,974 | 18,974 | yes | r32s, r32e |
| cells against the plan, top | at most 1.5 times 18,000 | 50,438 (2.8 times) | 50,438 (2.8 times) | no | r32s, r32e |
| `equiv`, registers decided | all | 13,266 of 13,266 | 13,244 of 13,244 | yes | r32s, r32e |
| partition die | at most 6,216 um2 | 6,199.6 um2 | 6,210.8 um2 | yes | r32s, r32e |
| top bounding box | at most 92,570 um2 | 92,569.7 um2 | 92,519.6 um2 | yes | r32s, r32e |
| top utilization with SRAMs | 52% | 51.1% (layout check), 50.2% (sign-off) | 51.0% (layout check), 50.2% (sign-off) | yes | r32s, r32e |
| partition utilization | 58% | 57.9% | 57.7% | yes | r32s, r32e |
| channels | at most 12 um | at most 11.88 um | at most 11.664 um | yes | r32s, r32e |
| partition setup / hold, SS to FF | setup at least +25 ps, hold met | +83.6 / +10.3 ps | +55.3 / +10.3 ps | yes | r32s, r32e |
| top setup / hold, SS to FF | setup at least +25 ps, hold met | +94.4 / +7.2 ps (`shift`; `func` +10.7) | +112.2 / +1.8 ps (`shift`; `func` +7.0) | yes | r32s, r32e |
| partition / top static drop | 1.0% / 2.0% | 0.36% / 1.33% VDD, 1.55% VSS | 0.31% / 1.70% VDD, 1.49% VSS | yes | r32s, r32e |
| top clock slew at TT | 60 ps | 29.7 ps | 41.3 ps | yes | r32s, r32e |
| DRC | none beyond a stock block's | 0 at both levels (189 of 945 windows at the top) | 0 at both levels (192 of 957 windows at the top); the router reads 0 violations | yes | r32s, r32e |
| gearbox / partition-top crossing skew per instance | 80 / 100 ps | 53.2 / at most 77.9 ps | 42.2 / at most 74.5 ps | yes | r32s, r32e, flat timing |
| insertion `clk_link` / divided clocks | 600 / 715 ps | 447.5 / 468.3 ps | 469.2 / 463.3 ps | yes | r32s, r32e, flat timing |
| top skew across the hierarchy | 100 ps | 19.9 ps | 37.9 ps | yes | r32s, r32e, flat timing |
| flat setup / hold and clock figures, both modes | met | 272 of 272 | 272 of 272 | yes | r32s, r32e |
| partition / top power | recorded | 11.8 / 109.6 mW at TT | 11.8 / 111.4 mW at TT | - | r32s, r32e |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 top, 29 / 20 partition | 28 of 30 / 20 of 20 top, 29 / 20 partition | yes | r32s, r32e |
| mutants of the release 2.1, 3.1 and 3.2 changes and of the counters' clears | caught or proved | 43 of 46 caught, 2 proved equivalent, 1 open (`nak_in_train`) | the same RTL | no | CI at `4465acd` (`make eco21-mutants`); r32e ran the 22 of the release changes, 19 caught |
| coverage, lines / branches | 90% / 90% | 99.9% / 98.8% top | 99.9% / 98.8% top | yes | r32s, r32e |
| locked testbench on the RTL / routed netlist | passes | 15 of 15 / 24 of 24 | 15 of 15 / 24 of 24 | yes | r32l (locked testbench of `8eec15f` on the r32 netlists); r32s, r32e gave the same counts with the testbench before it |
| hand-off read-back | every log | 14 of 14 | 14 of 14 | yes | r32s, r32e |

## Use

The project needs the installed tools listed in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, SymbiYosys for the formal proofs, KLayout's Python module, Debian's rumur for the protocol models, and the sign-off command `signoff`, which is the project's sign-off.

The test command is `make ci`, which `.ci/run` calls. From a fresh clone of `4465acd` with an empty `HOME` and nothing else running, it passed all 16 steps in 1,886 s on this 15-core machine at 4 threads, which is over the 20 minutes aimed at; the mutant runner took 1,141 s, the partition's sign-off checks 415 s and the formal proofs 395 s there. It runs the sign-off command's lock, design, bench, coverage and mutants checks on the partition and the lock and design checks on the top: the top's testbench is built once in CI, by the mutant runner, whose unmutated design runs the whole patched testbench with its white-box sweeps and whose mutants are those of the release 2.1, 3.1 and 3.2 changes and of the counters' clears, and the top's own sign-off bench, coverage and mutants run in the release run. It also runs the partition's flow through global placement with its layout checks and the equivalence of that netlist with the RTL, the early sign-off of both levels of both layouts, the east partition's flow through placement, the comparison of the CRC units across releases, the four-state reset, divider and scan simulations and the formal proofs.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | release 3.2, with the testbench case of `eco/release33`, from a clean checkout: the south partition rebuilt against the release 1.1 run (`make release11-check`) with its spares, the top's netlist from the patched sources (`make eco21-synth`), then the two layouts' chains side by side (`make release-south`, `make release-east`): each top laid out while its partition is signed off, the top's sign-off with the project's own checks beside it, the locked testbench on its netlists with its pictures and hand-off, and the read-back; every sign-off holds one lock |
| `make LAYOUT=east TARGET` | any stage, check or sign-off target for the east layout, in `build/east` with `flow/d2d_module_east` and `flow/d2d_adapter_east`; `make own-checks-east`, `make pictures-east`, `make handoff-east` and `make handoff-readback-east` run its checks, pictures and hand-off under the names `d2d_adapter_east` and `d2d_module_east` |
| `make eco21-source`, `make eco21-synth` | the patched copy of the sources (the patches of `eco/release21`, `eco/release31`, `eco/release32` and `eco/release33`), and the top's netlist of both layouts from it; the release 2.1 metal ECO of the south top, its digests and `make signoff-release21` run at `v3.0` |
| `make eco21-bench-whitebox`, `make eco21-mutants` | the whole patched testbench on the patched RTL, and the mutants of the release 2.1, 3.1 and 3.2 changes and of the counters' clears against it |
| `make build-module`, `make release11-check`, `make eco-module` | the partition's release 1.1 layout, its comparison with the release 1.1 run, and its spare stage |
| `make build-adapter` | the top from the patched netlist to GDS and views, with its spare stage after placement |
| `make crc-units` | the CRC units of the top against a synthesis of the release 1.1 RTL, and against the units built inside the top's run, with their paths timed |
| `make notch-adapter` | no shape of the top in the notch, on its final database |
| `make handoff`, `make handoff-readback` | GDS, LEF, Liberty, netlist, SPEF, resolved SDC and pin order of both levels into `build/handoff/`, and their read-back |
| `make flat-timing` | flat timing of the top with its partitions: skew, insertion and crossing skew per instance |
| `make scan-routed` | the scan shift simulation through every chain of the routed netlists of both levels |
| `make formal` | the equivalence proofs of mutants and the proofs and covers of the injection logic, each with a control that must fail |
| `make picture-module`, `make picture-adapter` | floorplan pictures of the routed levels |
| `make area-module`, `make area-adapter` | the cell area of each level by origin, with the hold buffers by source (`build/LEVEL/area/breakdown.rst`) |
| `make model` | the Murphi models of the retry protocol |
| `tb/run_bench.sh`, `tb/run_module_bench.sh` | the testbenches' runs in Verilator |

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface specification, timing budgets, the retry models, integration notes, the design review and the release notes |
| `rtl/` | SystemVerilog of both levels and the wrappers |
| `eco/` | the RTL and testbench patches of release 1.2, as its record; in `eco/release21` the RTL and testbench patches of release 2.1, its table of spare connections and its mutants; in `eco/release31` and `eco/release32` the RTL and testbench patches of releases 3.1 and 3.2 and the mutants of their mends; in `eco/release33` the testbench case of the counters' clears added after release 3.2 and its mutants |
| `tb/` | the self-checking testbenches of the top and the partition, the reference model, and the list of open items (`tb/pending`) |
| `formal/` | the equivalence proofs of mutants and the proofs of the injection logic |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode, and the CRC unit's budgets |
| `flow/`, `scripts/` | the layout flow's settings and hooks, and the project's own checks |
| `sim/` | the divider alignment, four-state reset and scan shift simulations |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and the record of each run that decided something |
| `tools/` | everything that names a tool |
