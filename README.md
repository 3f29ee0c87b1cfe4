# Kinglet-D2D

Kinglet-D2D is the UCIe die-to-die adapter of a compute chiplet, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). It joins the protocol layer, 1,024 bits each way per flit-clock cycle, to four x32 advanced-package PHY modules at the 512 Gb/s line rate, with CRC, go-back-N retry over a retry buffer of eight SRAMs, lane repair and deskew. The top level `d2d_adapter` holds four copies of the hardened partition `d2d_module`, one per PHY module, and is signed off in modes `func` and `shift` at both levels.

![Routed partition d2d_module](runs/module_layout.png)

The routed partition `d2d_module` (65.2 um by 99.1 um) is shown above, from run module-route-7.

## Status

The design is **not signed off**. The figures below come from commit `HEAD` of this README's last change; each names the run that made it, and the runs are recorded in `runs/`. What is open stands in `signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| throughput each way | 2.25 flit-clock cycles per flit | 2.25 both ways | bench `workload` |
| receive latency | at most 10 flit-clock cycles | 9 | bench `latency` |
| partition setup / hold, SS to FF | met, 5% OCV | +76.2 / +13.3 ps | module-route-7, sign-off slack |
| partition utilization | 58% | 56.2% routed | module-route-7 |
| partition IR drop | 1.0% | see run record | partition sign-off |
| partition clock skew | 80 ps per domain | 6.6 / 7.3 ps (`clk_link` / `mod_half`) | module-route-7 |
| gearbox crossing skew | 80 ps | -24.2 to +25.0 ps | module-route-7 |
| SLVT share | at most 28% | 0.1% partition, 0.4% top | module-place-5, adapter placement |
| half-rate crossing skew, partition to top | 100 ps | 116 to 119 ps (over) | flat-4, top on placement estimates |
| top utilization | 52% | see `runs/` | top runs |

## Use

The project needs the installed tools listed in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, rumur for the protocol models, and the sign-off command `signoff`, which is the project's sign-off.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design and bench checks at both levels, the partition's flow through global placement with its layout checks, the equivalence of that netlist with the RTL, the early sign-off of both levels, and the project's own simulations.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make model` | the Murphi models of the retry protocol |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's scripts |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of both levels into `build/handoff/` |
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
