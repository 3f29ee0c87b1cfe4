run,level,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC,cell area (um2),utilization,record
module-synth-1,d2d_module,synthesis,+6 (estimate),0,,,,2608,,module_first_placement.rst
module-place-1,d2d_module,floorplan check,,,,,,2999,58.6% (floorplan),module_first_placement.rst
module-place-2,d2d_module,placement check,-30.4,-30.5,-9.3 (ideal clocks),,,3124,60.3% (placed),module_first_placement.rst
module-place-3,d2d_module,placement,-30.4,-30.5,-9.3 (ideal clocks),,,3124,60.3% (placed),module_first_placement.rst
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
adapter-synth-7,d2d_adapter,synthesis,+2 (estimate),0,,,,7682,,adapter_first_placement.rst
adapter-place-5,d2d_adapter,global route,-136.1 (scan ports; registers +65.7),-421.2,+20.1 (ideal clocks),928,,9595,51.8% with SRAMs (placed),adapter_first_placement.rst
