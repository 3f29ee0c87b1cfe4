# Kinglet-D2D

Kinglet-D2D is the UCIe die-to-die adapter of a compute chiplet, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). It joins the protocol layer, 1,024 bits each way per flit-clock cycle, to four x32 advanced-package PHY modules at the 512 Gb/s line rate, with CRC, go-back-N retry over a retry buffer of eight SRAMs, lane repair and deskew. The top level `d2d_adapter` holds four copies of the hardened partition `d2d_module`, one per PHY module, and is signed off in modes `func` and `shift` at both levels. It has two layouts: the south layout, with its partitions on the south edge, and since release 3.0 the east layout, with its partitions on the east edge, handed off as `d2d_adapter_east` and `d2d_module_east`.

<img src="runs/adapter_floorplan_small.png" alt="Floorplan of the south layout as built" width="300"> <img src="runs/adapter_east_floorplan_small.png" alt="Floorplan of the east layout as built" width="300">

The south layout as built in the release 2.0 run, 266.976 um by 346.734 um with the notch of the mesh stop to the northeast, and the east layout as built in the release 3.0 run, 324.432 um by 285.174 um with the notch to the northwest: the four partitions along the PHY edge, the eight SRAMs and the top's cells coloured by unit in the arm, and the pins along the edges (`runs/adapter_floorplan.png`, `runs/adapter_east_floorplan.png`, `runs/module_floorplan.png`, `runs/module_east_floorplan.png`, and the east top routed and its congestion map at placement in `runs/adapter_east_final.png` and `runs/adapter_east_congestion.png`).

## Status

Release 3.0 adds the east layout, a second layout of the design of release 2.1 for a chiplet whose neighbour die lies to its east (*Kinglet-D2D design specification*, section 11). ASAP7 cells can't be turned by 90 degrees, so the south layout could not serve that edge. It is built and signed off under the RTL's module names (`make LAYOUT=east`, in `build/east`); only its hand-off views carry the `_east` names. The south layout stays in use: `rtl/` and `tb/` stay release 2.0's, the release 2.1 patches stay in `eco/release21`, and every release run rebuilds it against its digests. Release 2.1 is tag `v2.1`, commit `b0c707c`; release 2.0 is tag `v2.0`, commit `be21884`; release 1.2 is tag `v1.2`, commit `fb196ba`, release 1.1 is tag `v1.1`, commit `6070adf`, and release 1.0 is tag `v1.0`, commit `2c9678c`.

Release 3.0 is tag `v3.0`, commit `ae767fe`, the commit of its release run. The figures below come from one `make signoff SIGNOFF_RECORD=--record` in a fresh clone of `ae767fe` with an empty build folder (run r30, *Kinglet-D2D run record: release 3.0*). It rebuilt the south layout equal to its three digests (21, 56 and 28 lines), built the east layout, signed off the east partition (SIGNOFF PASS, 27 checks) and stopped after 90 minutes at the sign-off of the east top, which failed on static drop and DRC. The steps after it, the locked testbench on the east netlists, pictures, hand-off and read-back, and the east top's layout checks were run by make at `a6c40cf` on the same build folder (run r30b), since the run at `ae767fe` gave the east steps the south partition's views.

**The east layout is not signed off.** `d2d_adapter_east` fails the sign-off's `ir` (24.2% VDD and 4.78% VSS of drop against 2.0%) and `drc` (40 markers at the partitions' edges); both stand in `tb/pending`, and no fix was tried within the release. `d2d_module_east` is signed off, and every other target of the east layout is met.

Closed in 3.0: the east partition signed off (setup +55.3 ps, hold +10.3 ps); the east top's setup +52.4 ps at SS, hold met at FF in both modes, with the `shift` hold on `fdi_tx_data` fixed at its cause (the hold ECO held those paths at 2 ps; the registers behind the protocol and register inputs are now repaired at the full margin, and the worst `shift` hold is +7.9 ps elsewhere); every flat timing figure (272 of 272); `equiv` deciding all 13,087 registers; the east hand-off under its names, read back 14 of 14; the locked testbench on the east netlists; the partition's spare flops in its chains and the top's `clk_mgmt` spare flops in proportion (3 of 240); the two surviving release 2.1 mutants proved equivalent by `make formal`; the release 2.1 ECO's own digest, written after a rebuild was compared with its run's record (`runs/release21_compare.txt`).

Open, each listed in `tb/pending` or the run records:

- The east top's static drop: the row just below the notch's foot, whose VDD rail the arm's M5 straps stop one rail short of; the east strip, with one strap pair and no VDD bump over it; the channel beside the notch, with no VSS bump over it.
- The east top's DRC: 38 V5 spacing markers at the east edge of `u_module2` and 2 M3 corner spacing markers at the west edge of `u_module1`, in the 192 of 957 windows that the deck ran.
- The plan placed the `ctl_` flops by partition (design review, J4); the layout places the `half_tx` flops by partition instead, after trials in which the moved `ctl_` flops' own paths missed. The `ctl_` class reads +43.4 ps at SS.
- The plan gave the east partition no M6 band (J9); it keeps a west band of 40 um, without which the top's first global route overflowed by 4,414 tracks.
- CI took 2,533 s from a fresh clone of `a61902c` with the release run beside it, above the 20 minutes aimed at.
- As before: the release 2.1 white-box sweeps run on the patched RTL only, and the sign-off's mutant `clear_first` stuck at 1 survives the sign-off testbench; release 2.0's `EVENTS` clear fault and its testbench's miss of the `rst_mgmt_n` drop mutation (`tb/pending`, fixed in 2.1); the south layout's `shift` hold of +2.5 ps on `fdi_tx_data` and its ECO's 13 masks; 59 compare points of the top's `rtl` check rest on random simulation; the south top's abstract is a rectangle.

| target | specification | south layout (2.1 run at `b0c707c`) | east layout (3.0 run at `ae767fe`) | met in the east layout | run |
|---|---|---|---|---|---|
| throughput each way | 2.25 flit-clock cycles per flit | 2.25 both ways | 2.25 both ways | yes | bench `workload` |
| receive latency | at most 10 flit-clock cycles | 9 | 9 | yes | bench `latency` |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 27 checks (`d2d_module_east`) | yes | r30 |
| top sign-off | SIGNOFF PASS | PASS, 30 checks (`d2d_adapter_eco`) | FAIL on `ir` and `drc`, 27 checks passed (`d2d_adapter_east`) | no | r30 |
| `equiv`, registers undecided | 0 | 0 of 13,087 | 0 of 13,087 | yes | r30 |
| south layout rebuilt | equal to its digests | - | 21, 56 and 28 lines equal | yes | r30 |
| partition die | at most 6,216 um2 | 6,199.6 um2 | 6,210.8 um2 | yes | r30 |
| top bounding box | at most 92,570 um2 | 92,569.7 um2 | 92,519.6 um2 | yes | r30 |
| top utilization with SRAMs | 52% | 50.9% (layout check), 50.1% (sign-off) | 50.9% (layout check), 50.2% (sign-off) | yes | r30, r30b |
| partition utilization | 58% | 57.9% | 57.7% | yes | r30 |
| channels | at most 12 um | at most 11.88 um | at most 11.664 um | yes | r30b |
| partition setup / hold, SS to FF | setup at least +25 ps, hold met | +83.6 / +10.3 ps | +55.3 / +10.3 ps | yes | r30 |
| top setup / hold, SS to FF | setup at least +25 ps, hold met | +57.9 / +2.5 ps (`shift`; `func` +10.0) | +52.4 / +5.5 ps (`func`; `shift` +7.9) | yes | r30 |
| `shift` hold on `fdi_tx_data` | fixed at its cause | +2.5 ps, held at 2 ps by the ECO | repaired at the full margin; worst `shift` hold +7.9 ps elsewhere | yes | r30 |
| partition / top static drop | 1.0% / 2.0% | 0.39% / 1.56% | 0.31% / 24.2% VDD, 4.78% VSS | no | r30 |
| top clock slew at TT | 60 ps | 30.7 ps | 47.3 ps | yes | r30 |
| DRC | none beyond a stock block's | 0 at both levels | 0 partition, 40 markers top | no | r30 |
| gearbox / partition-top crossing skew per instance | 80 / 100 ps | 53.2 / 65.2 to 68.5 ps | 42.2 / 63.4 to 93.1 ps | yes | r30, flat timing |
| insertion `clk_link` / divided clocks | 600 / 715 ps | 470.2 / 461.6 ps | 482.7 / 478.6 ps | yes | r30, flat timing |
| top skew across the hierarchy | 100 ps | 56.7 ps | 51.0 ps | yes | r30, flat timing |
| flat setup / hold, both modes | met | 272 of 272 | 272 of 272 | yes | r30, r30b |
| SLVT share | at most 28% | 1.1% partition, 2.0% top | 0.1% partition, 2.4% top | yes | r30, r30b |
| hold buffers by source | recorded | 176.3 um2 top | 73.75 um2 top, 54.94 um2 partition | - | r30b, `make area-adapter` |
| partition / top power | recorded | 11.7 / 109.9 mW at TT | 11.8 / 111.3 mW at TT | - | r30 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 top, 29 / 20 partition | 28 of 30 / 20 of 20 top, 29 / 20 partition | yes | r30 |
| mutants of the release 2.1 logic | caught or proved | 9 of 11 | 9 of 11 caught, 2 proved equivalent | yes | r30, `make eco21-mutants` |
| coverage, lines / branches | 90% / 90% | 99.9% / 98.8% top | 99.9% / 98.8% top | yes | r30 |
| locked testbench on the RTL / routed netlist | passes | 15 of 15 / 24 of 24 | 15 of 15 / 24 of 24 | yes | r30b |
| hand-off read-back | every log | 14 of 14 | 14 of 14 under the east names | yes | r30b |

## Use

The project needs the installed tools listed in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, SymbiYosys for the formal proofs, KLayout's Python module, Debian's rumur for the protocol models, and the sign-off command `signoff`, which is the project's sign-off.

The test command is `make ci`, which `.ci/run` calls. From a fresh clone of `a61902c` it passed all 17 steps in 2,533 s on this 15-core machine at 4 threads, while the release 3.0 run ran beside it, which is over the 20 minutes aimed at; the partition's sign-off checks took 702 s and the release 2.1 mutant runner 926 s there. It runs the sign-off command's lock, design, bench, coverage and mutants checks on the partition and the lock and design checks on the release 2.1 top (`d2d_adapter_eco`): the top's testbench is built once in CI, by the mutant runner, whose unmutated design runs the whole release 2.1 testbench with its white-box sweeps, and the top's own sign-off bench, coverage and mutants run in the release run. It also runs the partition's flow through global placement with its layout checks and the equivalence of that netlist with the RTL, the early sign-off of both levels of both layouts, the east partition's flow through placement, the comparison of the CRC units across releases, the project's own simulations and the formal proofs.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | release 3.0 from a clean checkout: the south layout rebuilt against its three digests (`make release11-check`, `make release20-check`, `make release21-check`) beside the east layout's build (`make build-east`), the sign-off of both east levels, the locked testbench on the east netlists, the project's own checks, the release 2.1 logic's checks, pictures, and the east hand-off with its read-back; `make signoff-release21` is release 2.1's run |
| `make LAYOUT=east TARGET` | any stage, check or sign-off target for the east layout, in `build/east` with `flow/d2d_module_east` and `flow/d2d_adapter_east`; `make own-checks-east`, `make pictures-east`, `make handoff-east` and `make handoff-readback-east` run its checks, pictures and hand-off under the names `d2d_adapter_east` and `d2d_module_east` |
| `make eco21-source`, `make eco21-synth`, `make eco21-adapter` | the patched copy of the sources, its synthesis for the equivalence proof, and the metal-only ECO of the routed release 2.0 top from `eco/release21/rewire.txt`, with its wires, paths and pictures (`make eco21-wires`, `make eco21-paths`, `make eco21-image`) |
| `make release20-check` | a rebuild of release 2.0 against `runs/release20_digest.txt` |
| `make eco21-bench-whitebox`, `make eco21-mutants` | the whole release 2.1 testbench on the patched RTL, and the mutants of the added logic against it |
| `make build-module`, `make release11-check`, `make eco-module` | the partition's release 1.1 layout, its comparison with the release 1.1 run, and its spare stage |
| `make build-adapter` | the top from synthesis (the CRC unit first) to GDS and views, with its spare stage after placement |
| `make crc-units` | the CRC units of the top against a synthesis of the release 1.1 RTL, and against the units built inside the top's run, with their paths timed |
| `make notch-adapter` | no shape of the top in the notch, on its final database |
| `make handoff`, `make handoff-readback` | GDS, LEF, Liberty, netlist, SPEF, resolved SDC and pin order of both levels into `build/handoff/`, and their read-back; `make handoff-eco21` and `make handoff-readback-eco21` do the same for the release 2.1 top into `build/handoff_eco21/` |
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
| `eco/` | the RTL and testbench patches of release 1.2, as its record, and in `eco/release21` the RTL and testbench patches of release 2.1, its table of spare connections and its mutants |
| `tb/` | the self-checking testbenches of the top and the partition, the reference model, and the list of open items (`tb/pending`) |
| `formal/` | the equivalence proofs of mutants and the proofs of the injection logic |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode, and the CRC unit's budgets |
| `flow/`, `scripts/` | the layout flow's settings and hooks, and the project's own checks |
| `sim/` | the divider alignment, four-state reset and scan shift simulations |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and the record of each run that decided something |
| `tools/` | everything that names a tool |
