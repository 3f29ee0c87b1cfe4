# Kinglet-D2D

Kinglet-D2D is the UCIe die-to-die adapter of a compute chiplet, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). It joins the protocol layer, 1,024 bits each way per flit-clock cycle, to four x32 advanced-package PHY modules at the 512 Gb/s line rate, with CRC, go-back-N retry over a retry buffer of eight SRAMs, lane repair and deskew. The top level `d2d_adapter` holds four copies of the hardened partition `d2d_module`, one per PHY module, and is signed off in modes `func` and `shift` at both levels.

<img src="runs/adapter_floorplan_small.png" alt="Floorplan of d2d_adapter as built" width="320">

The top as built in the release 2.0 run, 266.976 um by 346.734 um with the notch of the mesh stop to the northeast: the four partitions along the south edge, the eight SRAMs and the top's cells coloured by unit in the west arm, and the pins along the edges (`runs/adapter_floorplan.png`, `runs/module_floorplan.png`).

## Status

Release 2.0 is tag `v2.0`, commit `be21884`; release 1.2 is tag `v1.2`, commit `fb196ba`, release 1.1 is tag `v1.1`, commit `6070adf`, and release 1.0 is tag `v1.0`, commit `2c9678c`. Release 2.0 lays the top out anew from RTL that holds the function of release 1.2 (CRC error injection, `LINK_CTRL[4]`), with the outline, pins, partition and SRAM places and constraints of release 1.1, so that its next change can be made by metal alone and proved (*Kinglet-D2D design specification*, section 9). The partition keeps its release 1.2 layout with spares. Releases 1.1 and 1.2 build from their own commits (release notes, section 2.0.5).

The figures below come from one `make signoff SIGNOFF_RECORD=--record` in a fresh clone of commit `ca782d7` with an empty build folder, which ended with exit status 0 in 81 minutes (*Kinglet-D2D run record: release 2.0*). It rebuilt the partition of release 1.1 and found it equal to the release 1.1 run in its 21 digest lines, placed its spares and signed it off, laid out the top and signed it off against the partition's views with spares, and ran the project's own checks, the cell area by origin and the hand-off with its read-back. Both levels end in SIGNOFF PASS (27 checks in the partition, 28 at the top), the top's `equiv` deciding every register. The commits after `ca782d7` change only documents and run records.

Closed in 2.0: both levels signed off; the CRC units synthesized apart and shown equal across the release 1.1 and 2.0 RTL, and unequal when built inside the top's run (`make crc-units`); spare flops that are scan flops in the chains, each group with a buffer and a hold delay cell; nothing of the top in the notch on any layer, checked on the final database and in the hand-off GDS; the scan paths' share of hold buffers from 136.9 um2 to 2.7 um2 and all hold buffers from 294.7 um2 to 176.3 um2, with no margin changed; setup +57.6 ps at SS; the two same-cycle collisions of `inject_crc` covered and proved over both clocks, and the request register's reset mutation proved equivalent (`make formal`).

Open, each listed in `tb/pending` or the run records:

- The mutation that removes the drop of an armed injection on the retimed `rst_mgmt_n` is not equivalent at the ports, as planned, but observable: `make formal` finds a flit corrupted one cycle later than the original allows. The locked bench does not catch it, and the case can't be added while the testbench is locked (`tb/pending`); `make formal` proves the original's drop cycle, which the interface specification now states.
- Hold at FF in `shift` is met by 2.2 ps, on `fdi_tx_data` ports into the transmit entry registers.
- The functional hold repairs grew by 5.4 um2 over release 1.1's, since the `scan_clk` spine routed as clock nets lengthens the `clk_link` root.
- Only two spare flops are clocked by `clk_mgmt`, and the partition's spare flops are plain flops outside its chains, so a partition change that needs a register is not metal-only. No metal-only change has been tried on the release 2.0 layout.
- As before: 59 compare points of the top's equivalence with the RTL rest on random simulation, two control mutants of the partition survive at the top (the partition's bench catches both), and the top's abstract is a rectangle.
- The sign-off's `lock` check had nothing to compare in the release clone, whose parent folder holds no lock; it passed 3 of 3 items in the work tree.

| target | specification | 1.2 (run at `0223c82`) | 2.0 (run at `ca782d7`) | met in 2.0 | run |
|---|---|---|---|---|---|
| throughput each way | 2.25 flit-clock cycles per flit | 2.25 both ways | 2.25 both ways | yes | bench `workload` |
| receive latency | at most 10 flit-clock cycles | 9 | 9 | yes | bench `latency` |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 27 checks (`record` not applicable in a recorded run) | yes | release 2.0, partition |
| top sign-off | SIGNOFF PASS | OPEN, 29 checks pass, `equiv` open | PASS, 28 checks, `equiv` deciding every register | yes | release 2.0, top |
| CRC units across an RTL change | equal | - | equal across the 1.1 and 2.0 RTL; unequal built in the top's run | yes | `make crc-units` |
| partition die | at most 6,216 um2 | 6,199.6 um2 | 6,199.6 um2 | yes | release 2.0, partition |
| top bounding box | at most 92,570 um2 | 92,569.7 um2 | 92,569.7 um2 | yes | release 2.0, top |
| partition utilization | 58% | 57.9% | 57.9% | yes | release 2.0, layout checks |
| top utilization with SRAMs, spares included | 52% | 51.7% (layout check), 50.5% (sign-off) | 50.9% (layout check), 50.1% (sign-off) | yes | release 2.0, layout checks |
| spare groups | about 120 at the top | 120, plain flops outside the chains | 120, 240 scan flops in the chains (195.96 um2) | yes | release 2.0, top |
| shapes in the notch | none on any layer | rail and 77 signal shapes in the GDS | none (final database and hand-off GDS) | yes | `make notch-adapter`, release 2.0, hand-off |
| top hold buffers, scan share | at most half of 1.1's 136.9 um2; total under 293.7 um2 | not measured | 2.7 um2 of 176.3 um2 | yes | `make area-adapter` |
| partition setup / hold, SS to FF, 5% OCV | met | +83.6 / +10.3 ps | +83.6 / +10.3 ps | yes | release 2.0, partition |
| top setup / hold, SS to FF, 5% OCV | setup at least +25 ps, hold met | +26.9 / +6.4 ps | +57.6 / +2.2 ps (hold in `shift`; `func` +10.0 ps) | yes | release 2.0, top |
| partition static drop | 1.0% | 0.39% | 0.39% | yes | release 2.0, partition |
| top static drop | 2.0% | 1.58% | 1.56% (10.9 mV) | yes | release 2.0, top |
| top clock slew at TT | 60 ps | 40.3 ps | 30.7 ps | yes | release 2.0, top |
| DRC | none beyond a stock block's | 0 at both levels | 0 at both levels | yes | release 2.0 |
| partition clock skew per domain | 80 ps | 7.6 / 3.1 ps | 7.6 / 3.1 ps (`clk_link` / `mod_half`) | yes | release 2.0, flat timing |
| gearbox crossing skew per instance | 80 ps | 53.2 ps | 53.2 ps | yes | release 2.0, flat timing |
| half-rate crossing skew, partition to top, per instance | 100 ps | 77.5, 75.3, 74.1, 86.2 ps | 65.1, 68.5, 67.6, 66.0 ps (`u_module0` to `u_module3`) | yes | release 2.0, flat timing |
| insertion `clk_link` / divided clocks | 600 / 715 ps | 451.6 / 472.8 ps | 470.1 / 461.5 ps (`clk_flit`) | yes | release 2.0, flat timing |
| top skew across the hierarchy | 100 ps | 56.9 ps | 56.6 ps (`clk_link`) | yes | release 2.0, flat timing |
| flat setup / hold, both modes | met | +28.0 / +10.0 ps | +64.9 / +3.6 ps, 272 of 272 figures | yes | release 2.0, flat timing |
| SLVT share | at most 28% | 1.1% partition, 1.0% top | 1.1% partition, 2.0% top | yes | release 2.0, layout checks |
| partition / top power | recorded | 11.7 / 111.9 mW at TT | 11.7 / 109.9 mW at TT | - | release 2.0 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 18 top, 29 / 20 partition | 29 / 18 top, 29 / 20 partition | yes | release 2.0 |
| coverage, lines / branches | 90% / 90% | 99.9% / 98.8% top, 91.8% / 96.0% partition | 99.9% / 98.8% top, 91.8% / 96.0% partition | yes | release 2.0 |
| hand-off read-back | every log | 14 of 14 (abstract only against the notch) | 14 of 14, with the GDS against the notch | yes | release 2.0, hand-off |

## Use

The project needs the installed tools listed in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, SymbiYosys for the formal proofs, KLayout's Python module, Debian's rumur for the protocol models, and the sign-off command `signoff`, which is the project's sign-off.

The test command is `make ci`, which `.ci/run` calls; from a fresh clone of `ca782d7` it took 1,397 s on this 15-core machine, with all twelve steps passing. It runs the sign-off command's lock, design, bench, coverage and mutants checks at both levels, the partition's flow through global placement with its layout checks, the equivalence of that netlist with the RTL, the early sign-off of both levels, the comparison of the CRC units across releases, the project's own simulations and the formal proofs.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | release 2.0 from a clean checkout: the partition of release 1.1 rebuilt and compared with its run, its spares and sign-off, the top's layout and sign-off, the project's own checks, cell area by origin and the hand-off with its read-back (81 minutes in the release 2.0 run) |
| `make build-module`, `make release11-check`, `make eco-module` | the partition's release 1.1 layout, its comparison with the release 1.1 run, and its spare stage |
| `make build-adapter` | the top from synthesis (the CRC unit first) to GDS and views, with its spare stage after placement |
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
| `eco/` | the RTL and testbench patches of release 1.2, as its record, and the module of its added logic |
| `tb/` | the self-checking testbenches of the top and the partition, the reference model, and the list of open items (`tb/pending`) |
| `formal/` | the equivalence proofs of mutants and the proofs of the injection logic |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode, and the CRC unit's budgets |
| `flow/`, `scripts/` | the layout flow's settings and hooks, and the project's own checks |
| `sim/` | the divider alignment, four-state reset and scan shift simulations |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and the record of each run that decided something |
| `tools/` | everything that names a tool |
