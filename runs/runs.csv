run,level,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC,cell area (um2),utilization,record
module-synth-1,d2d_module,synthesis,+6 (estimate),0,,,,2608,,module_first_placement.rst
module-place-1,d2d_module,floorplan check,,,,,,2999,58.6% (floorplan),module_first_placement.rst
module-place-2,d2d_module,placement check,-30.4,-30.5,-9.3 (ideal clocks),,,3124,60.3% (placed),module_first_placement.rst
module-place-3,d2d_module,placement,-30.4,-30.5,-9.3 (ideal clocks),,,3124,60.3% (placed),module_first_placement.rst
