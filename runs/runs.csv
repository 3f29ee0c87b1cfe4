run,level,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC,cell area (um2),utilization,record
module-synth-1,d2d_module,synthesis,+6 (estimate),0,,,,2608,,module_first_placement.rst
module-place-1,d2d_module,floorplan check,,,,,,2999,58.6% (floorplan),module_first_placement.rst
module-place-2,d2d_module,placement check,-30.4,-30.5,-9.3 (ideal clocks),,,3124,60.3% (placed),module_first_placement.rst
module-place-3,d2d_module,placement,-30.4,-30.5,-9.3 (ideal clocks),,,3124,60.3% (placed),module_first_placement.rst
module-synth-2,d2d_module,synthesis,-34 (estimate),,,,,2608,,module_clock_tree.rst
module-place-4,d2d_module,placement check and early sign-off,+28.5,0,-9.3 (ideal clocks),,,3101,60.5% (placed),module_clock_tree.rst
module-cts-1,d2d_module,clock tree,+3.0,0,-147.2,,,not counted,,module_clock_tree.rst
module-cts-2,d2d_module,clock tree,-4.2,-4.2,+10.0,,,not counted,,module_clock_tree.rst
module-cts-3,d2d_module,clock tree,+67.0,0,+10.0,,,not counted,,module_clock_tree.rst
module-route-1,d2d_module,GDS,+101.7 (extracted),0,-48.1 (extracted),0 (2 edges over derated capacity),0,not counted,,module_route.rst
module-route-2,d2d_module,GDS,+105.1 (extracted),0,-22.7 (extracted),0 (2 edges over derated capacity),0,3257,63.5%,module_route.rst
module-route-3,d2d_module,GDS,+105.1 (extracted),0,-4.0 (extracted),0 (2 edges over derated capacity),0,not counted,,module_route.rst
module-route-4,d2d_module,GDS and sign-off slack and electrical,+24.4 (sign-off),0,+28.7 (sign-off),0 (2 edges over derated capacity),0,3536,68.9%,module_route.rst
module-grt-5,d2d_module,global route,+58.1 (estimate),0,+10.8 (estimate),0 (1 edge over derated capacity),,3257,63.5%,module_route.rst
module-route-5,d2d_module,GDS and sign-off slack and electrical,+62.3 (sign-off),0,+13.0 (sign-off),0 (1 edge over derated capacity),0,3266,63.6%,module_route.rst
adapter-synth-1,d2d_adapter,synthesis,-6263 (estimate),-367392 (estimate),,,,8297,,adapter_first_placement.rst
adapter-synth-2,d2d_adapter,synthesis,-43 (estimate),,,,,7823,,adapter_first_placement.rst
adapter-synth-3,d2d_adapter,synthesis,+15 (estimate),0,,,,7668,,adapter_first_placement.rst
adapter-place-1,d2d_adapter,global route,-872.4 (scan ports; registers -26.0),-16002.8,+19.9 (ideal clocks),8059,,9592,53.9% with SRAMs (placed),adapter_first_placement.rst
adapter-synth-4,d2d_adapter,synthesis,+3 (estimate),0,,,,7653,,adapter_first_placement.rst
adapter-place-2,d2d_adapter,global route,-826.3 (scan ports; registers +46.0),-15104.5,+20.0 (ideal clocks),766,,not counted,,adapter_first_placement.rst
adapter-synth-5,d2d_adapter,synthesis,+1 (estimate),0,,,,7665,,adapter_first_placement.rst
adapter-place-3,d2d_adapter,global route,-589.9 (scan ports; registers +50.5),-10588.1,+20.1 (ideal clocks),978,,9553,51.7% with SRAMs (placed),adapter_first_placement.rst
adapter-synth-6,d2d_adapter,synthesis,+10 (estimate),0,,,,7665,,adapter_first_placement.rst
adapter-place-4,d2d_adapter,global route,-119.5 (scan ports; registers +15.8),-301.6,+20.3 (ideal clocks),1570,,9583,51.8% with SRAMs (placed),adapter_first_placement.rst
module-signoff-1,d2d_module,whole sign-off (FAIL),+62.3 (sign-off),0,+13.0 (sign-off),0 (1 edge over derated capacity),0,3266,63.6%,module_signoff.rst
module-synth-3,d2d_module,synthesis,-7.9 (estimate),,,,,2609,,module_signoff.rst
module-route-6,d2d_module,GDS and whole sign-off (FAIL on coverage and mutants; signoff-2),+69.0 (sign-off),0,+15.3 (sign-off),0 (3 edges over derated capacity),0,3254,63.4%,module_signoff.rst
adapter-synth-7,d2d_adapter,synthesis,+2 (estimate),0,,,,7682,,adapter_first_placement.rst
adapter-place-5,d2d_adapter,global route,-136.1 (scan ports; registers +65.7),-421.2,+20.1 (ideal clocks),928,,9595,51.8% with SRAMs (placed),adapter_first_placement.rst
module-signoff-3,d2d_module,whole sign-off (FAIL on mutants and the resets gate-level run),+69.0 (sign-off),0,+15.3 (sign-off),0 (3 edges over derated capacity),0,3254,63.4%,module_signoff.rst
module-synth-4,d2d_module,synthesis (deskew depth 11),-32.9 (estimate),,,,,2818,,module_depth11.rst
module-place-5,d2d_module,placement check,+48.2,0,-9.4 (ideal clocks),,,3380 with taps,51.5% (floorplan) / 53.8% (placed),module_depth11.rst
module-cts-4,d2d_module,clock tree,+45.2,0,+9.8,,,not counted,,module_depth11.rst
module-grt-6,d2d_module,global route,+76.7 (estimate),0,+9.6 (estimate),0 (2 edges over derated capacity),,not counted,,module_depth11.rst
module-route-7,d2d_module,GDS and views and sign-off slack and electrical and clocks,+76.2 (sign-off),0,+13.3 (sign-off),0 (2 edges over derated capacity),0,3503,56.2%,module_depth11.rst
adapter-place-6,d2d_adapter,placement (macro views read by the flow),-157.2 (scan ports),-246.4,+20.0 (ideal clocks),,,not counted,,adapter_route.rst
adapter-cts-1,d2d_adapter,clock tree,-2.1,-2.1,-175.9 (divider's lockup latch),,,not counted,,adapter_route.rst
adapter-grt-1,d2d_adapter,global route (FAIL: 2172 pins without router access),,,,,,not counted,,adapter_route.rst
adapter-synth-8,d2d_adapter,synthesis,+1 (estimate),0,,,,32690 with macros,,adapter_route.rst
adapter-grt-2,d2d_adapter,global route (SRAM pairs; stopped),-15.4 (clock tree),-47.5,+25.2 (clock tree),6736,,11079,55.3% with SRAMs (placed),adapter_route.rst
adapter-grt-3,d2d_adapter,global route (design repair; stopped),,,,69382 (after repair),,not counted,,adapter_route.rst
adapter-route-1,d2d_adapter,GDS and sign-off slack and electrical (FAIL),-6.9 (sign-off),-8.5,-112.2 (sign-off),1977,3598,11051 (placed),55.2% with SRAMs (placed),adapter_route.rst
adapter-route-2,d2d_adapter,GDS and sign-off slack and electrical,+0.8 (sign-off),0,-47.0 (sign-off; shift reset inputs),1301,0,11083 (placed),51.7% with SRAMs (placed),adapter_route.rst
module-signoff-4,d2d_module,whole sign-off (FAIL on bench lanes and resets runs; mutants open),+76.2 (sign-off),0,+13.3 (sign-off),0 (2 edges over derated capacity),0,3503,56.2%,module_depth11.rst
adapter-route-3,d2d_adapter,GDS and views and sign-off slack and electrical,+19.4 (sign-off),0,+12.2 (sign-off),1615,0,11093 (routed),51.7% with SRAMs (routed),adapter_route.rst
adapter-route-4,d2d_adapter,clock tree (scan_clk spine 400 ps late in the partitions; stopped),,,,,,,,adapter_route.rst
adapter-route-5,d2d_adapter,detailed route (2482 violations at the partitions' north edges; stopped),-31.0 (global route estimate),-212.9,-9.2 (global route estimate),2210,2482 (router),,,adapter_route.rst
adapter-route-6,d2d_adapter,GDS and views (own drop estimate 62.9% VSS in the bottom row; rebuilt),+8.9 (flow extraction),0,+12.3 (flow extraction; shift FF),1947,0 (router),,,adapter_route.rst
adapter-route-7,d2d_adapter,GDS and views; whole sign-off cut off by a machine change (crossings failing in its log),+11.7 (flow final),0,hold met (flow final),,0 (router),,51.6% with SRAMs (routed),adapter_route.rst
adapter-route-8,d2d_adapter,ECO sessions (func setup -7.1 from matching stages; stopped),-7.1 (flow extraction),,,,,,,adapter_route.rst
adapter-route-9,d2d_adapter,GDS and views (databases lost in a machine change),+20.9 (flow final),0,+15.8 (flow extraction; shift FF),,0 (router),,,adapter_route.rst
adapter-route-9-signoff,d2d_adapter,whole sign-off (FAIL: ir clocks drc on stale pending rows; levels),+27.3 (sign-off),0,+12.5 (sign-off),,0 (router),10836.6,50.9% with SRAMs (sign-off),adapter_route.rst
adapter-route-10,d2d_adapter,GDS (threshold-voltage trim trial; dropped),-45.1 (flow final),,,,0 (router),,,adapter_route.rst
module-signoff-5,d2d_module,whole sign-off of module-route-7 rebuilt on a new machine (SIGNOFF PASS),+76.2 (sign-off),0,+13.3 (sign-off),,0,3503.2,56.2%,adapter_route.rst
adapter-route-11,d2d_adapter,GDS and views and whole sign-off (SIGNOFF PASS),+6.3 (sign-off),0,+15.1 (sign-off),,0 (router),10807.0,50.9% with SRAMs (sign-off),adapter_route.rst
module-signoff-6,d2d_module,whole sign-off with the extended resets test (SIGNOFF PASS),+76.2 (sign-off),0,+13.3 (sign-off),,0,3503.2,56.2%,adapter_route.rst
adapter-route-11-signoff-2,d2d_adapter,whole sign-off with the extended resets test (SIGNOFF PASS),+6.3 (sign-off),0,+15.1 (sign-off),,0 (router),10807.0,50.9% with SRAMs (sign-off),adapter_route.rst
module-route-8,d2d_module,GDS and views at the outline of the goals (65.232 x 95.04 um),+77.6 (report),0,+8.9 (report),6,0,3538,58.7% (layout check),outline.rst
module-signoff-7,d2d_module,whole sign-off of module-route-8 (SIGNOFF PASS),+76.0 (sign-off),0,+7.2 (sign-off),,0,3508.0,58.7% (sign-off),outline.rst
adapter-route-11r,d2d_adapter,GDS (adapter-route-11's scripts rebuilt at the old outline),-212.6 (report),-3280.2,+11.7 (report),1954,0 (router),,,outline.rst
adapter-route-12,d2d_adapter,GDS at the new outline (shift hold repair on functional paths),-410.9 (report),-10998.9,+12.5 (report),,0 (router),,,outline.rst
adapter-route-13,d2d_adapter,GDS (functional pins held out of the shift hold repair),+17.6 (report),0,-14.2 (report; shift),,0 (router),,,outline.rst
adapter-route-14,d2d_adapter,GDS (scan tree rounds chased their overshoot),-163.1 (report),-19428.2,-25.6 (report; shift),,0 (router),,,outline.rst
adapter-route-15,d2d_adapter,GDS (scan_clk trim on the extracted routes),+4.8 (report),0,+3.7 (report; shift),,0 (router),,,outline.rst
adapter-route-16,d2d_adapter,GDS (setup ECO towards 25 ps),+63.0 (report),0,+4.0 (report; shift),2913,0 (router),,52.3% with SRAMs (layout check),outline.rst
adapter-route-17,d2d_adapter,GDS and views (south band of the partition abstract cleared to 0.1 um; scan exceptions),+32.1 (report),0,+12.6 (report),,0 (router),11071,52.6% with SRAMs (layout check),outline.rst
adapter-route-17-signoff,d2d_adapter,whole sign-off (FAIL: crossings; every other check passed),+41.9 (sign-off),0,+10.8 (sign-off),,0,10801.5,50.9% with SRAMs (sign-off),outline.rst
release,both,make signoff from a clean folder at d40752d (SIGNOFF PASS at both levels; hand-off read-back 13 of 14),+57.9 top / +92.0 partition (sign-off),0,+6.0 top / +10.7 partition (sign-off),,0,10790.8 top / 3515.0 partition,50.9% / 58.8% (sign-off),release.rst
area-m0,d2d_module,GDS and layout checks (release settings at 4 threads),+92.8 (report),0,+11.7 (report),,0 (router),3546,58.8% (layout check),area.rst
area-m1,d2d_module,GDS and layout checks (hold repair may use HB3xp67 and HB4xp67),+84.5 (report),0,+10.9 (report),,0 (router),3471,57.6% (layout check),area.rst
area-m2,d2d_module,GDS and layout checks (hold margin of 5 ps meant; the setting did not reach the flow and the run repeated area-m1),+84.5 (report),0,+10.9 (report),,0 (router),3471,57.6% (layout check),area.rst
area-m3,d2d_module,GDS and layout checks (area-m1 with spare slack given for area),+9.2 (report),0,+14.4 (report),,0 (router),3492,57.9% (layout check),area.rst
area-m4,d2d_module,GDS and layout checks (area-m1 without buffers kept by timing-driven placement),+74.5 (report),0,+13.7 (report),,0 (router),3459,57.4% (layout check),area.rst
area-m5,d2d_module,GDS and layout checks (area-m1 with a hold margin of 5 ps),+95.8 (report),0,+12.0 (report),,0 (router),3476,57.7% (layout check),area.rst
area-m6,d2d_module,GDS and layout checks (area-m1 on a netlist synthesized at effort high),+52.4 (report),0,+13.1 (report),,0 (router),3468,57.5% (layout check),area.rst
area-p1,d2d_module,GDS; views; whole sign-off (FAIL: record only; the recorded figures were those of release 1.0),+83.5 (sign-off),0,+10.3 (sign-off),,0,3441 (sign-off),57.6% (layout check),area.rst
area-a0,d2d_adapter,global route (release settings at 4 threads),+23.1 (report),0,+2.0 (report),3336,,10958 (after the tree),,area.rst
area-a1,d2d_adapter,global route (hold repair may use HB3xp67 and HB4xp67),-18.9 (report),-18.9,+1.7 (report),3143,,10882 (after the tree),,area.rst
area-a2,d2d_adapter,detailed route stopped after four passes with 6054 violations (area-a1 without buffers kept by timing-driven placement),-129.4 (report; global route),-403.8,+2.9 (report; global route),10959,6054 (router; stopped),10314 (after the tree),,area.rst
area-a3,d2d_adapter,clock tree; stopped (placement buffers kept at an overflow share of 0.2; repeat of area-a1),,,,,,,,area.rst
area-a4,d2d_adapter,GDS and layout checks (area-a1 with the buffers of timing-driven placement taken out after it; inset core),+45.8 (report),0,+10.9 (report; shift),1966,0 (router),10518,51.3% with SRAMs (layout check),area.rst
area-f1,d2d_adapter,floorplan (inset core: rows and tracks from the core's edge),,,,,,,,area.rst
area-f2,d2d_adapter,floorplan; stopped as meant (inset that does not match the core),,,,,,,,area.rst
release-1.1-a,both,make signoff from a clean folder at 54ec127 (SIGNOFF PASS at both levels; stopped at flat timing: 261 of 272 figures pass),+27.4 top / +83.5 partition (sign-off),0,+8.9 top / +10.3 partition (sign-off),,0,10327.7 top / 3441.0 partition (sign-off),50.4% / 57.6% (sign-off),area.rst
area-t1,d2d_adapter,GDS and flat timing from release-1.1-a's placement (link multiplexer on the root of the port's tree; 272 of 272 flat figures pass),+28.5 (report),0,+10.1 (report; shift),,0 (router),10536,51.3% with SRAMs (layout check),area.rst
area-t2,d2d_adapter,GDS and flat timing (area-t1 and one more delay stage ahead of each partition; FAIL: flat setup at the PHY ports),-53.5 (flat),,,,0 (router),,,area.rst
area-t3,d2d_adapter,clock tree (area-t1 with the committed script; same matched arrivals),,,,,,,,area.rst
release-1.1,both,make signoff from a clean folder at e946f85 (SIGNOFF PASS at both levels; own checks and hand-off read-back 14 of 14 pass),+27.2 top / +83.5 partition (sign-off),0,+7.0 top / +10.3 partition (sign-off),,0,10266.2 top / 3441.0 partition (sign-off),50.3% / 57.6% (sign-off); 51.3% with SRAMs / 57.6% (layout checks),release11.rst
eco-rebuild,both,release 1.1 rebuilt to GDS and views in a clean work tree (digest equal to the release 1.1 run in all lines),,,,,,,,eco.rst
eco-t1,d2d_adapter,ECO added logic (FAIL: six cells of release 1.1 moved to make room),,,,,,,,eco.rst
eco-t2,d2d_adapter,ECO added logic with release 1.1 locked (FAIL: chains unbalanced; a neighbour moved in the repair round),+28.2 (layout tool),,+10.0 (layout tool; shift),,0 (router),,,eco.rst
eco-t3,d2d_adapter,ECO to GDS: added logic with chains balanced; spares; notch; repair round with release 1.1 locked,+28.2 (layout tool),0,+10.0 (layout tool; shift),,0 (router),10698,51.7% with SRAMs (layout check),eco.rst
eco-spares,both,spare cells on the release 1.1 layouts (15 groups partition; 120 top; 0 violations),+82.5 partition / +28.0 top (layout tool),,,,0 (router),3490.7 partition / 10689.6 top,57.9% / 51.7% with SRAMs (layout check),eco.rst
eco-notch,d2d_adapter,supply shapes cut back out of the notch (check fails on 1.1 with 98 pin and grid shapes and passes after),,,,,0 (router check),,,eco.rst
eco-equiv,d2d_adapter,equivalence of eco-t3 against three resynthesis attempts (1; 2; 59 registers undecided); the equivalence checker found them equal,,,,,,,,eco.rst
eco-so-module,d2d_module,whole sign-off of the partition's ECO (28 pass; record missing before a recorded run),+83.6 (sign-off),0,+10.3 (sign-off),,0,3460.2 (sign-off),57.9% (sign-off),eco.rst
eco-so-adapter,d2d_adapter,whole sign-off of eco-t3 with the release 1.1 bench (28 pass; equiv open; levels and record before a recorded run),+26.9 (sign-off),0,+6.4 (sign-off; shift),,0,10428.8 (sign-off),50.5% (sign-off),eco.rst
release-1.2,both,make signoff from a clean folder at 0223c82 (release 1.1 rebuilt equal; SIGNOFF PASS partition ECO; SIGNOFF OPEN top ECO with equiv open; own checks and hand-off read-back 14 of 14 pass),+26.9 top / +83.6 partition (sign-off),0,+6.4 top / +10.3 partition (sign-off),,0,10428.8 top / 3460.2 partition (sign-off),50.5% / 57.9% (sign-off); 51.7% with SRAMs / 57.9% (layout checks),release12.rst
r20-crc,d2d_adapter,synthesis trial of the CRC units (equal across the release 1.1 and 2.0 RTL; unequal built inside the top's run),+931.8 / +876.0 through the units (synthesis),,,,,,,release20_trials.rst
r20-t1,d2d_adapter,first 2.0 layout to GDS (notch clear; spare chains unbalanced; release 1.1 scan scripts),+47.3 (own report),0,+12.4 (own report; shift),1426 (global route),0,,,release20_trials.rst
r20-so1,d2d_adapter,whole sign-off of r20-t1 (28 pass; levels and record fail before a recorded run),+63.8 (sign-off),0,+10.6 (sign-off),,0,10170 (sign-off),,release20_trials.rst
r20-scan,d2d_adapter,scan hold fixes rebuilt from release 1.1's placement (scan share 136.9 to 4.5 um2; hold buffers 294.7 to 217.5 um2),,,,,,,,release20_trials.rst
r20-t2,d2d_adapter,second 2.0 layout to GDS (chains ordered by clock arrival; spine as clock nets; balanced spare chains),+64.9 (own report),0,+3.6 (own report; shift),,0,10362.0 (layout checks),50.9% with SRAMs (layout checks),release20_trials.rst
r20-so2,d2d_adapter,sign-off of r20-t2 without bench and mutants (20 pass),+57.6 (sign-off),0,+2.2 (sign-off; shift),,0,10092.6 (sign-off),,release20.rst
release-2.0,both,make signoff from a clean clone at ca782d7 (partition rebuilt equal; SIGNOFF PASS partition 27 and top 28 checks; own checks and hand-off read-back 14 of 14 pass),+57.6 top / +83.6 partition (sign-off),0,+2.2 top / +10.3 partition (sign-off),,0,10092.6 top / 3460.2 partition (sign-off),50.1% / 57.9% (sign-off); 50.9% with SRAMs / 57.9% (layout checks),release20.rst
r21-base,both,make signoff at be21884 in a fresh clone (release 2.0 rebuilt; 33 of 33 recorded figures equal; 56 digest lines equal to the kept release build),+57.6 top / +83.6 partition (sign-off),0,+2.2 top / +10.3 partition (sign-off),,0,10092.6 top / 3460.2 partition (sign-off),50.1% / 57.9% (sign-off),release21.rst
eco21-t1,d2d_adapter,metal-only ECO on the routed 2.0 top (73 pins rewired; 45 nets routed; 0 cells changed; 13 layers changed),+57.9 (sign-off without function group),0,+2.5 (sign-off; shift),0,0,10092.6 (sign-off),50.1% (sign-off),eco21.rst
eco21-t2,d2d_adapter,ECO with the router's signal layers set to M2 to M4 for the whole design (stopped: 319592 violations in the first pass),,,,,319592,,,eco21.rst
eco21-t3,d2d_adapter,ECO with the ECO's nets held to M2 to M4 (M5 to M7 still changed by three redrawn nets),+65.4 (own report),0,+27.5 (own report; slow),0,0,,,eco21.rst
eco21-t4,d2d_adapter,as eco21-t3 with kept wires on nets that only gain pins (no change),+65.4 (own report),0,+27.5 (own report; slow),0,0,,,eco21.rst
release-2.1,both,make signoff from a clean clone at b0c707c (release 2.0 rebuilt equal to its digest; ECO; SIGNOFF PASS partition 28 and d2d_adapter_eco 30 checks; locked testbench on the ECO; own checks and hand-off read-back 14 of 14 pass),+57.9 top / +83.6 partition (sign-off),0,+2.5 top / +10.3 partition (sign-off),,0,10092.6 top / 3460.2 partition (sign-off),50.1% / 57.9% (sign-off); 50.9% with SRAMs / 57.9% (layout checks),release21.rst
east-1,d2d_module (east),GDS and layout checks (no band; routed repair added 357 hold buffers),+61.8 (flow report),0,+11.5 (flow report),0,0,3509,58.1% (layout checks; fails 58%),east_trials.rst
east-2,d2d_module (east),GDS and views (routed hold margin 5 ps),+61.7 (flow report),0,+9.6 (flow report),0,0,3490,57.8% (layout checks),east_trials.rst
east-c1,d2d_module (east),GDS and views (west M6 band of 40 um; pins from 2.5 um),+40.8 (flow report),0,+35.0 (slow; flow report),0,0,,every layout check passed,east_trials.rst
adapter-east-grt-1,d2d_adapter (east),global route (partitions without band),-54.3,,,4414 tracks,,,,east_trials.rst
adapter-east-grt-2,d2d_adapter (east),global route (west band; ctl_ flops beside their partitions),-122.0,-714.1,,396 tracks,,,,east_trials.rst
adapter-east-grt-3,d2d_adapter (east),global route (every partition input's flop beside its partition),-85.4,,,904 tracks,,,,east_trials.rst
adapter-east-grt-4,d2d_adapter (east),global route (no flop moved),-184.8,-249.1,,739 tracks,,,,east_trials.rst
adapter-east-grt-5,d2d_adapter (east),global route (half_tx flops beside their partitions),+31.2,0,,349 tracks,,,,east_trials.rst
adapter-east-route-1,d2d_adapter (east),detailed route of grt-5 (64 violations left),,,,,64 (router),,,east_trials.rst
adapter-east-c3,d2d_adapter (east),GDS and views (strap offsets 4.2/3.5 um; M6 gap; soft blockage at the clock channel's west end),+26.2 (flow report),0,+2.7 shift / +5.3 func (flow report),336 tracks at global route,0 (router),,every layout check passed; flat timing 270 of 272,east_trials.rst
release-3.0,both,make signoff from a clean clone at ae767fe (south layout equal to its three digests; east layout built; SIGNOFF PASS d2d_module_east 27 checks; d2d_adapter_east SIGNOFF FAIL on ir and drc; stopped there),+52.4 east top / +55.3 east partition (sign-off),0,+5.5 func / +7.9 shift east top; +10.3 east partition (sign-off),369 tracks at global route (east top),40 markers east top / 0 east partition,10077.0 east top / 3459.5 east partition (sign-off),50.2% / 57.7% (sign-off); 50.9% with SRAMs / 57.7% (layout checks),release30.rst
release-3.0b,both,the steps after the east top's sign-off at a6c40cf on the release build (locked testbench 15 of 15 and 24 of 24; layout checks; pictures; hand-off renamed and read back 14 of 14; flat timing 272 of 272),,,,,,,,release30.rst
east-fix-1,d2d_adapter (east),GDS and sign-off DRC (row trimmed below the notch's foot; abstract closed on M2/M3/M5 along the pin edges; M7 VSS straps widened over the column's seams),+90.0 (global route),,,472 tracks at global route,4 (router); 3 M7.W.2 markers (sign-off),,,east_trials.rst
east-fix-2,d2d_adapter (east),GDS (widened M7 straps over their whole length; sign-off stopped),+29.0 (global route),,,458 tracks at global route,0 (router),,,east_trials.rst
east-fix-3,d2d_adapter (east),whole sign-off (M6 straps across the partition column; 27 passed; slack failed; partitions counted at 0 W in ir),+97.5 (global route),,-1.2 (sign-off; func FF),409 tracks at global route,0 (router); drc passed (sign-off),,,east_trials.rst
east-fix-4,d2d_adapter (east),sign-off slack and levels/power/ir only (east-fix-3 with a func hold session on the PHY inputs; ir from an uncommitted configuration with the partitions' power: 1.70% VDD / 1.68% VSS),+95.2 (sign-off),0,+4.8 (sign-off),,not run,,,east_trials.rst
south31-t1,d2d_adapter,GDS of the south top from the release 3.1 netlist with the release 2.0 flow; sign-off slack only,+32.5 (sign-off),0,+10.3 (sign-off),,,,,release31.rst
east31-1,d2d_adapter (east),detailed route of the release 3.1 netlist with the release 3.0 floorplan (stopped in the ECO sessions),-66.7 (global route),-192.4,,954 tracks at global route,70 after the routed repair (router),,,release31.rst
east31-2,d2d_adapter (east),global route with the channel's soft blockage 4.32 um below the notch's foot (its route was the r31e run's),+16.9 (global route),0,,705 tracks at global route,,,,release31.rst
release-3.1,both,make signoff at 84be451 (shared steps: partition rebuilt equal; top synthesized) with its chains at 4635440 (r31s: SIGNOFF PASS south partition 28; south top OPEN on size with 28 passed; flat timing 262 of 272; read-back 14 of 14. r31e: SIGNOFF PASS east partition 27; east top FAIL on routing lvs and electrical with 14 shorts; ir 1.70% and drc 0 in 192 windows pass; no hand-off),+32.5 south top / +90.4 east top (sign-off),0,+10.3 south top / +4.4 east top (sign-off),567 south / 705 east tracks at global route,0 south / 17 east (router),10341.9 south / 10165.0 east top (sign-off),50.4% / 50.3% (sign-off),release31.rst
east32-t0,d2d_adapter (east),global route of the release 3.1 netlist with the channels' soft blockages taken off before the boundary flops move,-26.6 (global route),,,258 tracks at global route,,,,release32.rst
east32-t1,d2d_adapter (east),global route of the release 3.2 netlist with the soft blockages taken off (one column of boundary flops),-119.9 (global route),,,624 tracks at global route,,,,release32.rst
east32-t2,d2d_adapter (east),GDS of the release 3.2 netlist with the boundary flops in three columns at least 8.64 um above their partition's south edge (6 threads),+69.7 (global route),0,+10.1 (flow final; func FF),295 tracks at global route,0 (router; 0 after each ECO session),,,release32.rst
east32-t3,d2d_adapter (east),clean build of east32-t2's flow; sign-off routing lvs electrical slack only (all clean; setup +112.2 ps),+112.2 (sign-off),0,+1.8 (sign-off; shift FF),295 tracks at global route,0 (router),,,release32.rst
south32-t0,d2d_adapter,clock tree on a copy of r31s's placement with the release 3.1 flow; flat timing on placement parasitics 100.9 ps crossing skew,+29.0 (estimate),,+9.5 (estimate),,,,,release32.rst
south32-t1,d2d_adapter,clock tree on r31s's placement of SLVT buffers (clk_flit 363.7 ps before the match),+58.9 (estimate),,+9.6 (estimate),,,,,release32.rst
south32-t2,d2d_adapter,clock tree on r31s's placement of LVT buffers (clk_flit 405.8 ps before the match),+60.0 (estimate),,+10.5 (estimate),,,,,release32.rst
south32-t3,d2d_adapter,clock tree on r31s's placement without timing (still RVT; clk_flit 543.5 ps),,,,,,,,release32.rst
south32-t4,d2d_adapter,clock tree on r31s's placement of LVT and SLVT buffers (clk_flit 369.7 ps),+30.3 (estimate),,+10.3 (estimate),,,,,release32.rst
south32-b0,d2d_adapter,GDS of the release 3.2 netlist with the release 3.1 flow (4 threads); flat timing 270 of 272 (clk_flit to clk_mgmt 80.4 ps),+26.6 (flow final),0,+12.9 (flow final; shift FF),716 tracks at global route,0 (router),,,release32.rst
south32-run1,d2d_adapter,GDS of the release 3.2 netlist with LVT tree buffers (4 threads); flat timing 272 of 272; sign-off slack hold +1.6 ps on fdi_tx_data,+94.0 (sign-off),0,+1.6 (sign-off; shift FF),903 tracks at global route,0 (router),,,release32.rst
south32-run2,d2d_adapter,south32-run1 with the fdi_ and reg_ input registers repaired at the full margin in the shift hold session; flat timing 272 of 272 (insertion 447.5 ps; crossing skew 77.9 ps),+94.4 (sign-off),0,+7.2 (sign-off; shift FF),903 tracks at global route,0 (router),,,release32.rst
release-3.2,both,make signoff at 3acf5ab (shared steps: partition rebuilt equal; top synthesized; r32s: SIGNOFF PASS south partition 28; south top OPEN on size with 28 passed; flat timing 272 of 272; read-back 14 of 14. r32e: SIGNOFF PASS east partition 27; east top OPEN on size with 28 passed; flat timing 272 of 272),+94.4 south top / +112.2 east top (sign-off),0,+7.2 south top / +1.8 east top (sign-off),903 south / 295 east tracks at global route,0 south / 0 east (router),10168.2 south / 10107.8 east top (sign-off),50.2% / 50.2% (sign-off),release32.rst
r32l,d2d_adapter,locked testbench of 8eec15f (phase rule of interface specification section 8.2) on the patched RTL and the routed netlists of r32: south bench 15 of 15 and gatesim 24 of 24; east bench 15 of 15 and gatesim 24 of 24,,,,,,,,release32.rst
r32c,d2d_adapter,sign-off bench of the top on the patched sources of 4465acd (counter clear case of eco/release33): 15 of 15 in 322 s; counters before the writes 4 4 0 0 / 4 1 4 0 / 17 3 0 14,,,,,,,,release32.rst
