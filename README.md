# Kinglet-D2D

Kinglet-D2D is the UCIe die-to-die adapter of a compute chiplet, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). It joins the protocol layer, 1,024 bits each way per flit-clock cycle, to four x32 advanced-package PHY modules at the 512 Gb/s line rate, with CRC, go-back-N retry over a retry buffer of eight SRAMs, lane repair and deskew. The top level `d2d_adapter` holds four copies of the hardened partition `d2d_module`, one per PHY module, and is signed off in modes `func` and `shift` at both levels.

<img src="runs/adapter_floorplan_small.png" alt="Floorplan of d2d_adapter as built" width="320">

The top as built in the release 2.0 run, 266.976 um by 346.734 um with the notch of the mesh stop to the northeast: the four partitions along the south edge, the eight SRAMs and the top's cells coloured by unit in the west arm, and the pins along the edges (`runs/adapter_floorplan.png`, `runs/module_floorplan.png`).

## Status

Release 2.1 is made by metal alone on the routed top of release 2.0 (*Kinglet-D2D design specification*, section 10). It fixes a fault of release 2.0, in which a write of 1 to an `EVENTS` bit was seen at two `clk_flit` edges and so lost an event at the first (`tb/pending`), and adds `EVENTS[5]` `injected`, which tells that an armed CRC injection has fallen on a flit (interface specification, sections 7.3, 9.1 and 10). Spare cells of the release 2.0 top are rewired where they stand; no cell is added, removed, moved, resized or renamed. `rtl/` and `tb/` stay release 2.0's, and the changes are patches in `eco/release21`. Release 2.0 is tag `v2.0`, commit `be21884`; release 1.2 is tag `v1.2`, commit `fb196ba`, release 1.1 is tag `v1.1`, commit `6070adf`, and release 1.0 is tag `v1.0`, commit `2c9678c`. Earlier releases build from their own commits (release notes, section 2.0.5).

Release 2.1 is tag `v2.1`, commit `b0c707c`, the commit of its release run; the commits after it add its run records, documents and one testbench case. The figures below come from one `make signoff SIGNOFF_RECORD=--record` in a fresh clone of `b0c707c` with an empty build folder, which ended with exit status 0 in 111 minutes (*Kinglet-D2D run record: release 2.1*). It rebuilt release 2.0 and found it equal to its digest in 56 lines, made the ECO, signed off the partition (SIGNOFF PASS, 28 checks) and `d2d_adapter_eco` (SIGNOFF PASS, 30 checks, `lock`, `frozen` and `equiv` among them), ran the locked testbench on the ECO's RTL and routed netlist, the project's own checks and the ECO's mutants, and handed off the ECO's top with its read-back (14 of 14). The sign-off testbench holds the release 2.1 cases that read the ports; the white-box sweeps run in the project's own RTL simulation.

Closed in 2.1: both faults fixed in the routed top by rewiring 3 spare flops and 21 spare gates of four groups, with `[frozen]` keeping the base layers, placement, clock tree, pins, pin order and outline (0 cells added, removed, moved or resized; 46 nets rerouted; 13 layers, M1 to M7 with their vias, carry new or changed wires); `equiv` deciding every register, the used spare flops included; setup +57.9 ps at SS; the two partition control mutants that survived at the top now caught (20 of 20 control mutants); a rebuild of release 2.0 compared with every recorded figure before its digest was committed (`runs/release20_compare.txt`), and each later rebuild compared with that digest; the locked testbench passing on the 2.1 RTL and routed netlist; the four-state reset simulation reading every register.

Open, each listed in `tb/pending` or the run records:

- Release 2.0's `EVENTS` clear loses an event at the first `clk_flit` edge of a clearing write, bits 0 to 4 (`tb/pending`; fixed in 2.1).
- The drop of an armed injection on the retimed `rst_mgmt_n`: the release 2.0 testbench can't catch its mutation (`tb/pending`); the 2.1 testbench does.
- The release 2.1 sweeps of the `EVENTS` clears and of the drops read inside the adapter to aim at `clk_flit` edges, so they run on the patched RTL only (`make eco21-bench-whitebox`), not in the sign-off testbench or on the routed netlist (`tb/pending`). The sign-off's mutant `clear_first` stuck at 1 survives there for that reason; the whole testbench catches it.
- Mutants of the added logic, in the set term of `EVENTS[5]`: the release run's testbench caught 8 of 11. The nak-term mutant is caught since commit `551b9f1`, which added a case after the release run; the `valid_q` and state-term mutants survive with no case or proof (`tb/pending`).
- Every metal layer changes in the ECO, so it needs 13 new masks. Holding the new wires to M4 did not help, because the router redraws whole nets whose pins change (*Kinglet-D2D run record: release 2.1 ECO*).
- Hold at FF in `shift` is met by 2.5 ps, on `fdi_tx_data` ports into the transmit entry registers, which the ECO does not touch.
- Only two spare flops are clocked by `clk_mgmt`; release 2.1 used one. The partition's spare flops are plain flops outside its chains.
- As before: 59 compare points of the top's `rtl` check rest on random simulation, and the top's abstract is a rectangle.
- The sign-off's `lock` check has nothing to compare in a release clone, whose parent folder holds no lock; it passes in the work tree.

| target | specification | 2.0 (run at `ca782d7`) | 2.1 (run at `b0c707c`) | met in 2.1 | run |
|---|---|---|---|---|---|
| throughput each way | 2.25 flit-clock cycles per flit | 2.25 both ways | 2.25 both ways | yes | bench `workload` |
| receive latency | at most 10 flit-clock cycles | 9 | 9 | yes | bench `latency` |
| partition sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 28 checks (`lock` ran) | yes | release 2.1, partition |
| top sign-off | SIGNOFF PASS | PASS, 28 checks (`d2d_adapter`) | PASS, 30 checks (`d2d_adapter_eco`), `frozen` and `equiv` included | yes | release 2.1, top |
| metal-only change | no cell added, removed, moved or resized; base layers kept | - | 0 / 0 / 0 / 0 cells, 46 nets rerouted, base layers, placement, clock tree, pins, pin order and outline kept | yes | release 2.1, `frozen` |
| layers with new or changed wires | recorded | - | 13: M1 to M7 and V1 to V6 | - | `make eco21-wires` |
| `equiv`, registers undecided | 0 | 0 of 13,084 | 0 of 13,087 | yes | release 2.1, top |
| release 2.0 rebuilt | equal to its record, then to its digest | - | 33 of 33 figures, 56 digest lines | yes | `runs/release20_compare.txt`, `make release20-check` |
| partition die | at most 6,216 um2 | 6,199.6 um2 | 6,199.6 um2 | yes | release 2.1, partition |
| top bounding box | at most 92,570 um2 | 92,569.7 um2 | 92,569.7 um2 | yes | release 2.1, top |
| top utilization with SRAMs | 52% | 50.9% (layout check), 50.1% (sign-off) | 50.9% (layout check), 50.1% (sign-off) | yes | release 2.1, layout checks |
| partition setup / hold, SS to FF, 5% OCV | met | +83.6 / +10.3 ps | +83.6 / +10.3 ps | yes | release 2.1, partition |
| top setup / hold, SS to FF, 5% OCV | setup at least +25 ps, hold met | +57.6 / +2.2 ps (`shift`; `func` +10.0) | +57.9 / +2.5 ps (`shift`; `func` +10.0) | yes | release 2.1, top |
| ECO's new paths | listed | - | setup +335.0 ps at SS, hold +25.1 ps at FF in both modes | yes | `make eco21-paths` |
| partition / top static drop | 1.0% / 2.0% | 0.39% / 1.56% | 0.39% / 1.56% | yes | release 2.1 |
| top clock slew at TT | 60 ps | 30.7 ps | 30.7 ps | yes | release 2.1, top |
| DRC | none beyond a stock block's | 0 at both levels | 0 at both levels | yes | release 2.1 |
| gearbox / half-rate crossing skew per instance | 80 / 100 ps | 53.2 / 65.1, 68.5, 67.6, 66.0 ps | 53.2 / 65.2, 68.5, 67.6, 66.0 ps | yes | release 2.1, flat timing |
| insertion `clk_link` / divided clocks | 600 / 715 ps | 470.1 / 461.5 ps | 470.2 / 461.6 ps | yes | release 2.1, flat timing |
| top skew across the hierarchy | 100 ps | 56.6 ps | 56.7 ps | yes | release 2.1, flat timing |
| flat setup / hold, both modes | met | +64.9 / +3.6 ps, 272 of 272 | +65.4 / +3.6 ps, 272 of 272 | yes | release 2.1, flat timing |
| SLVT share | at most 28% | 1.1% partition, 2.0% top | 1.1% partition, 2.0% top | yes | release 2.1, layout checks |
| partition / top power | recorded | 11.7 / 109.9 mW at TT | 11.7 / 109.9 mW at TT | - | release 2.1 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 18 top, 29 / 20 partition | 28 of 30 / 20 of 20 top (survivor: `clear_first` stuck at 1, caught only by the white-box sweeps), 29 / 20 partition | yes | release 2.1 |
| mutants of the added logic | caught | - | 8 of 11 (9 of 11 at `551b9f1`); the rest listed in `tb/pending` | no | `make eco21-mutants` |
| coverage, lines / branches | 90% / 90% | 99.9% / 98.8% top | 99.9% / 98.8% top | yes | release 2.1 |
| locked testbench on the 2.1 RTL / routed netlist | passes | - | 15 of 15 / 24 of 24 | yes | `make signoff-adapter-eco-locked` |
| hand-off read-back | every log | 14 of 14 | 14 of 14, from the ECO's top | yes | release 2.1, hand-off |

## Use

The project needs the installed tools listed in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, SymbiYosys for the formal proofs, KLayout's Python module, Debian's rumur for the protocol models, and the sign-off command `signoff`, which is the project's sign-off.

The test command is `make ci`, which `.ci/run` calls; from a fresh clone of `b0c707c` it passed all 15 steps in 3,145 s on this 15-core machine while the release run ran beside it (`make ci`'s steps then built the whole release 2.1 testbench twice; that step, 854 s of it, has since left CI, since the ECO mutant runner runs the same testbench). From a fresh clone of `551b9f1`, the last commit that changes more than documents, it passed all 14 steps in 1,953 s (the ECO's mutant runner 679 s and the top's sign-off checks 545 s, each building the release 2.1 testbench in the simulator), which is over the 20 minutes aimed at. It runs the sign-off command's lock, design, bench, coverage and mutants checks on the partition and on the release 2.1 top (`d2d_adapter_eco`, the patched RTL under the patched testbench), the whole release 2.1 testbench with its white-box sweeps and the mutants of the added logic, the partition's flow through global placement with its layout checks, the equivalence of that netlist with the RTL, the early sign-off of both levels, the comparison of the CRC units across releases, the project's own simulations and the formal proofs.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | release 2.1 from a clean checkout: release 2.0 rebuilt (the partition of release 1.1 compared with its run, its spares and sign-off, the top's layout) and compared with its digest, the ECO and its sign-off, the locked testbench on the ECO, the project's own checks and the hand-off of the ECO's top with its read-back |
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
