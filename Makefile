# -----------------------------------------------------------------------------
# Makefile: synthesis and layout of partition and top
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL := /bin/bash
.SECONDEXPANSION:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME

# Threads of the sign-off command, which change no result
SIGNOFF_JOBS ?= $(NUM_CORES)

# Two layouts of the same design. LAYOUT=south (the default) is the layout
# of releases 1.0 to 2.1, with its partitions on the south edge, built in
# build/. LAYOUT=east is the layout of release 3.0, with its partitions on
# the east edge, built in build/east under the same module names from its
# own flow settings (flow/<level>_east) and scripts (design specification,
# section 11).
LAYOUT ?= south
ifeq ($(LAYOUT),east)
BUILD       := build/east
FLOW_SUFFIX := _east
else ifeq ($(LAYOUT),south)
BUILD       := build
FLOW_SUFFIX :=
else
$(error LAYOUT is south or east, not $(LAYOUT))
endif
export LAYOUT

# Flow settings of a level in this layout: $(1) level
flow_config = flow/$(1)$(FLOW_SUFFIX)/config.mk
# One setting of them: $(1) level, $(2) name
flow_setting = $(shell sed -n 's/^export $(2) *= *//p' $(call flow_config,$(1)))

# Delay cells for hold repair at both levels, in the flow's steps and in the
# ECO sessions. The platform bars every *xp* cell, yet the repair takes
# HB1xp67 and HB2xp67 anyway and pads the rest with BUFx2 and BUFx4. At the
# fast corner HB4xp67 gives 35 ps for 0.102 um2 and HB3xp67 27 ps for
# 0.087 um2, where BUFx2 gives 14 ps for 0.073 um2: 1.8 and 1.6 times the
# delay for the area. With these two freed, the partition's routed cells
# came to 3,471 um2 from 3,546 um2 with the same 10 ps of hold in hand
# (runs area-m0 and area-m1).
export HOLD_DELAY_CELLS := HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# =============================================================================
# Levels
# =============================================================================

LEVELS := d2d_module d2d_adapter

results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
logs    = $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base

RTL_COMMON  := $(wildcard rtl/common/*.sv)
RTL_MODULE  := $(wildcard rtl/module/*.sv)
RTL_ADAPTER := $(wildcard rtl/adapter/*.sv)

d2d_module_rtl  := $(RTL_COMMON) $(RTL_MODULE)
d2d_adapter_rtl := $(RTL_COMMON) $(RTL_ADAPTER) rtl/module/d2d_module.sv
d2d_adapter_check_libs = $(d2d_adapter_macros)
d2d_adapter_macros = $(MODULE_VIEWS)/d2d_module_slow.lib \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# The stock flow in its own folder, taking the netlist of synthesis as given:
# $(1) level, $(2) targets
define flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(call flow_config,$(1)) \
	  WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs FLOW_VARIANT=base \
	  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
	  SDC_FILE=$(CURDIR)/constraints/$(1)_func.sdc \
	  CONSTRAINTS_SDC=$(CURDIR)/constraints/$(1)_func.sdc \
	  $(2)
endef

# =============================================================================
# Partition
# =============================================================================

# The east layout places its spare groups after detailed placement, each
# with two scan flops stitched into the chains, and every logic cell counts
# toward their spread. Its picture leaves out the north band, which it does
# not have, and its sign-off reads its own layout.
ifeq ($(LAYOUT),east)
MODULE_SPARE_GROUPS ?= 16
MODULE_SPARE_KINDS  := ff nand nor inv mux
MODULE_SIGNOFF      := signoff/d2d_module_east.toml
MODULE_PICTURE_BAND :=
else
MODULE_SIGNOFF      := signoff/d2d_module.toml
MODULE_PICTURE_BAND  = -rd north_band="M6 $(call flow_setting,d2d_module,M6_BAND_HEIGHT)"
endif

.PHONY: synth-module floorplan-module place-module cts-module grt-module route-module \
        final-module views-module check-module check-module-final timing-module early-module image-module \
        signoff-module-se signoff-module

MODULE_BUILD   := $(BUILD)/d2d_module
MODULE_RESULTS := $(call results,d2d_module)

# The flow reads the functional constraints and its own additions, which
# leave scan_en free
MODULE_FLOW_SDC := $(MODULE_BUILD)/flow.sdc

$(MODULE_FLOW_SDC): constraints/d2d_module_func.sdc constraints/d2d_module_flow.sdc
	mkdir -p $(dir $@)
	cat $^ > $@

module_flow = $(call flow,d2d_module,SDC_FILE=$(CURDIR)/$(MODULE_FLOW_SDC) CONSTRAINTS_SDC=$(CURDIR)/$(MODULE_FLOW_SDC) $(1))

# Timing and clocks of a saved stage, per mode and corner: $(1) stage,
# $(2) database, $(3) parasitics (placement, global_routing or extract)
define module_report
	mkdir -p $(MODULE_BUILD)/$(1)
	for mode in func shift; do for corner in slow fast; do \
	  LAYOUT_DB=$(2) PARASITICS=$(3) MODE=$$mode CORNER=$$corner \
	    CONSTRAINTS_SDC=constraints/d2d_module_$$mode.sdc REPORT=$(MODULE_BUILD)/$(1)/$$mode.$$corner \
	    $(LAYOUT_EXE) -exit scripts/module_report.tcl > $(MODULE_BUILD)/$(1)/$$mode.$$corner.log 2>&1 & \
	done; done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(MODULE_BUILD)/$(1)/*.summary.rpt; \
	test $$status -eq 0 || { tail -n 5 $(MODULE_BUILD)/$(1)/*.log; exit 1; }
endef

synth-module: $(BUILD)/d2d_module/final/synth.v

floorplan-module: $(BUILD)/d2d_module/final/synth.v $(MODULE_FLOW_SDC)
	mkdir -p $(MODULE_RESULTS) $(call logs,d2d_module)
	cp $(BUILD)/d2d_module/final/synth.v $(MODULE_RESULTS)/1_2_yosys.v
	cp $(MODULE_FLOW_SDC) $(MODULE_RESULTS)/1_2_yosys.sdc
	$(call module_flow,do-1_synth do-floorplan)

place-module: $(MODULE_FLOW_SDC)
	$(call module_flow,do-place)
ifeq ($(LAYOUT),east)
	LAYOUT_DB=$(MODULE_RESULTS)/3_5_place_dp.odb OUT_DB=$(MODULE_RESULTS)/3_place.odb \
	  SPARE_GROUPS=$(MODULE_SPARE_GROUPS) SPARE_UNITS="" SPARE_KINDS="$(MODULE_SPARE_KINDS)" SPARE_CLOCK_SHARE=1 \
	  SPARE_REPORT=$(MODULE_BUILD)/spares.txt \
	  $(LAYOUT_EXE) -threads $(NUM_CORES) -exit flow/scripts/adapter_spares.tcl > $(MODULE_BUILD)/spares.log 2>&1 \
	  || { tail -n 20 $(MODULE_BUILD)/spares.log; exit 1; }
	grep -E '^Spares' $(MODULE_BUILD)/spares.log
endif
	mkdir -p $(MODULE_BUILD)/place
	LAYOUT_DB=$(MODULE_RESULTS)/3_place.odb LAYOUT_DEF=$(MODULE_BUILD)/place/placed.def \
	  $(call layout_script,flow/scripts/write_def.tcl)

cts-module: $(MODULE_FLOW_SDC)
	$(call module_flow,do-cts)
	$(call module_report,cts,$(MODULE_RESULTS)/4_cts.odb,placement)

# Global route, with repair on its parasitics. Detailed routing is started
# separately once this has no overflow and timing is nearly met.
grt-module: $(MODULE_FLOW_SDC)
	$(call module_flow,do-5_1_grt)
	$(call module_report,grt,$(MODULE_RESULTS)/5_1_grt.odb,global_routing)

# Detailed route, then a fast-corner hold repair on the routed database in a
# session of its own, then the fillers
route-module: $(MODULE_FLOW_SDC)
	$(call module_flow,do-5_2_route)
	cp $(MODULE_RESULTS)/5_2_route.odb $(MODULE_RESULTS)/5_2_route_flow.odb
	LAYOUT_DB=$(MODULE_RESULTS)/5_2_route.odb CONSTRAINTS_SDC=$(MODULE_FLOW_SDC) HOLD_MARGIN=5 \
	  $(LAYOUT_EXE) -exit flow/scripts/module_eco.tcl > $(MODULE_BUILD)/eco.log 2>&1 \
	  || { tail -n 20 $(MODULE_BUILD)/eco.log; exit 1; }
	grep -E '^worst slack' $(MODULE_BUILD)/eco.log
	$(call module_flow,do-5_3_fillcell do-5_route do-5_route.sdc)

# Final database, DEF, netlist and GDS, at the paths that sign-off reads
final-module: $(MODULE_FLOW_SDC)
	$(call module_flow,do-finish do-gds)
	mkdir -p $(MODULE_BUILD)/final
	cp $(MODULE_RESULTS)/6_final.def $(MODULE_BUILD)/final/final.def
	cp $(MODULE_RESULTS)/6_final.gds $(MODULE_BUILD)/final/final.gds
	cp $(MODULE_RESULTS)/6_final.v $(MODULE_BUILD)/final/final.v
	$(call module_report,final,$(MODULE_RESULTS)/6_final.odb,extract)
	$(MAKE) --no-print-directory check-module-final

# Abstract, GDS and one timing view per corner, each corner in a session of
# its own, from the constraints of both modes together
views-module:
	mkdir -p $(MODULE_BUILD)/views
	for corner in slow typical fast; do \
	  LAYOUT_DB=$(MODULE_RESULTS)/6_final.odb CORNER=$$corner VIEW_DIR=$(MODULE_BUILD)/views \
	    M6_BAND_HEIGHT=$(call flow_setting,d2d_module,M6_BAND_HEIGHT)$(if $(filter east,$(LAYOUT)), M6_WEST_BAND=$(call flow_setting,d2d_module,M6_WEST_BAND)) $(LAYOUT_EXE) -exit flow/scripts/module_views.tcl \
	    > $(MODULE_BUILD)/views/$$corner.log 2>&1 || { tail -20 $(MODULE_BUILD)/views/$$corner.log; exit 1; }; \
	done
	cp $(MODULE_BUILD)/final/final.gds $(MODULE_BUILD)/views/d2d_module.gds
	cp $(MODULE_BUILD)/final/final.v $(MODULE_BUILD)/views/d2d_module.v
	grep -h '^View' $(MODULE_BUILD)/views/*.log

check-module:
	$(call stage_check,d2d_module)

# The specification's utilization, pins, band and chains on the routed layout
check-module-final:
	LEVEL=d2d_module STAGE=final RESULTS=$(MODULE_RESULTS) CONSTRAINTS_SDC=constraints/d2d_module_func.sdc \
	  FLOW_CONFIG=$(call flow_config,d2d_module) $(LAYOUT_EXE) -exit scripts/check_layout.tcl \
	  > $(MODULE_BUILD)/check_final.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|OPEN|      |d2d_)' $(MODULE_BUILD)/check_final.log; \
	test $$status -eq 0 || { tail -5 $(MODULE_BUILD)/check_final.log; exit 1; }

timing-module:
	$(call stage_timing,d2d_module)

early-module:
	signoff run $(MODULE_SIGNOFF) --early $(BUILD)/d2d_module/place/placed.def

image-module:
	$(call stage_image,d2d_module)

# Slack, electrical and clock checks between layouts, then the whole sign-off
signoff-module-se:
	signoff run $(MODULE_SIGNOFF) --only slack,electrical,clocks -j $(NUM_CORES) --out $(BUILD)/signoff_module_se

# SIGNOFF_RECORD=--record writes a release run's figures to runs/signoff.csv,
# which later runs are compared with
SIGNOFF_RECORD ?=

signoff-module:
	signoff run $(MODULE_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff_module

# =============================================================================
# Top
# =============================================================================

.PHONY: views-provisional synth-adapter floorplan-adapter place-adapter tracks-adapter \
        cts-adapter grt-adapter route-adapter route-adapter-eco final-adapter views-adapter \
        check-adapter check-adapter-final timing-adapter early-adapter image-adapter image-adapter-final \
        signoff-adapter-se signoff-adapter handoff notch-adapter

ADAPTER_BUILD   := $(BUILD)/d2d_adapter
ADAPTER_SIGNOFF := signoff/d2d_adapter$(FLOW_SUFFIX).toml
ADAPTER_RESULTS := $(call results,d2d_adapter)

# The top reads the partition's routed views once they exist, and until then
# a provisional abstract and slow view of the placed partition
# The top reads the partition's views with spares, which it hands off, once
# they exist; before them the views of its routed layout without spares, and
# before those a provisional abstract and slow view of its placement
PROVISIONAL_VIEWS := $(BUILD)/d2d_adapter/provisional
MODULE_VIEWS ?= $(CURDIR)/$(or $(if $(wildcard $(BUILD)/d2d_module_eco/views/d2d_module.lef),$(BUILD)/d2d_module_eco/views),$(if $(wildcard $(BUILD)/d2d_module/views/d2d_module.lef),$(BUILD)/d2d_module/views),$(PROVISIONAL_VIEWS))
export MODULE_VIEWS

views-provisional:
	mkdir -p $(PROVISIONAL_VIEWS)
	cp $(call results,d2d_module)/3_place.odb $(PROVISIONAL_VIEWS)/d2d_module_place.odb
	PARTITION_DB=$(PROVISIONAL_VIEWS)/d2d_module_place.odb PARTITION_SDC=constraints/d2d_module_func.sdc \
	  VIEW_DIR=$(PROVISIONAL_VIEWS) M6_BAND_HEIGHT=$(call flow_setting,d2d_module,M6_BAND_HEIGHT) \
	  $(call layout_script,flow/scripts/adapter_provisional_views.tcl) > $(PROVISIONAL_VIEWS)/views.log 2>&1 \
	  || { tail -20 $(PROVISIONAL_VIEWS)/views.log; exit 1; }
	grep '^Provisional views' $(PROVISIONAL_VIEWS)/views.log

# From the clock tree on, the flow reads the functional constraints and its
# own additions, which leave scan_en free
ADAPTER_FLOW_SDC := $(ADAPTER_BUILD)/flow.sdc

$(ADAPTER_FLOW_SDC): constraints/d2d_adapter_func.sdc constraints/d2d_adapter_flow.sdc
	mkdir -p $(dir $@)
	cat $^ > $@

adapter_flow = $(call flow,d2d_adapter,SDC_FILE=$(CURDIR)/$(ADAPTER_FLOW_SDC) CONSTRAINTS_SDC=$(CURDIR)/$(ADAPTER_FLOW_SDC) $(1))

# Timing, clocks and partition crossings of a saved stage, per mode and
# corner: $(1) stage, $(2) database, $(3) parasitics, $(4) folder of the
# level's build (the top's by default)
define adapter_report
	mkdir -p $(or $(4),$(ADAPTER_BUILD))/$(1)
	for mode in func shift; do for corner in slow fast; do \
	  LAYOUT_DB=$(2) PARASITICS=$(3) MODE=$$mode CORNER=$$corner \
	    CONSTRAINTS_SDC=constraints/d2d_adapter_$$mode.sdc REPORT=$(or $(4),$(ADAPTER_BUILD))/$(1)/$$mode.$$corner \
	    $(LAYOUT_EXE) -exit scripts/adapter_report.tcl > $(or $(4),$(ADAPTER_BUILD))/$(1)/$$mode.$$corner.log 2>&1 & \
	done; done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(or $(4),$(ADAPTER_BUILD))/$(1)/*.summary.rpt; \
	test $$status -eq 0 || { tail -n 5 $(or $(4),$(ADAPTER_BUILD))/$(1)/*.log; exit 1; }
endef

# The top places the partition from a run-time copy of its abstract, in which
ADAPTER_PARTITION_LEF := $(CURDIR)/$(ADAPTER_BUILD)/partition/d2d_module.lef
export ADAPTER_PARTITION_LEF

# the pins on its edges are cleared of the obstructions around them, and the
# partition's own metal beside them, read from its layout, is put back. The
# provisional views have no routed metal, and so no such list.
ADAPTER_EDGE_METAL := $(if $(wildcard $(MODULE_VIEWS)/d2d_module.gds),$(ADAPTER_BUILD)/partition/edge_metal.txt)

$(ADAPTER_BUILD)/partition/edge_metal.txt: $(MODULE_VIEWS)/d2d_module.lef $(MODULE_VIEWS)/d2d_module.gds \
    flow/scripts/partition_edge_metal.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/scripts/partition_edge_metal.py $(MODULE_VIEWS)/d2d_module.lef $(MODULE_VIEWS)/d2d_module.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@ $(filter east,$(LAYOUT))

$(ADAPTER_PARTITION_LEF): $(MODULE_VIEWS)/d2d_module.lef flow/scripts/adapter_partition_lef.tcl $(ADAPTER_EDGE_METAL)
	mkdir -p $(dir $@)
	tclsh flow/scripts/adapter_partition_lef.tcl $< $@ $(if $(filter east,$(LAYOUT)),"$(ADAPTER_EDGE_METAL)" east,$(ADAPTER_EDGE_METAL))

synth-adapter: $(BUILD)/d2d_adapter/final/synth.v

floorplan-adapter: $(BUILD)/d2d_adapter/final/synth.v $(ADAPTER_PARTITION_LEF)
	$(call stage_floorplan,d2d_adapter)

# Placement, then the spare groups placed into the detailed placement and
# stitched into the chains ahead of the clock tree
ADAPTER_SPARE_GROUPS ?= 120
ADAPTER_SPARE_UNITS  := u_regs u_tx u_link u_rx u_status
place-adapter:
	$(call flow,d2d_adapter,do-place)
	LAYOUT_DB=$(ADAPTER_RESULTS)/3_5_place_dp.odb OUT_DB=$(ADAPTER_RESULTS)/3_place.odb \
	  SPARE_GROUPS=$(ADAPTER_SPARE_GROUPS) SPARE_UNITS="$(ADAPTER_SPARE_UNITS)" SPARE_REPORT=$(ADAPTER_BUILD)/spares.txt \
	  $(if $(filter east,$(LAYOUT)),SPARE_CLOCK_SHARE=1) \
	  $(LAYOUT_EXE) -threads $(NUM_CORES) -exit flow/scripts/adapter_spares.tcl > $(ADAPTER_BUILD)/spares.log 2>&1 \
	  || { tail -n 20 $(ADAPTER_BUILD)/spares.log; exit 1; }
	grep -E '^Spares' $(ADAPTER_BUILD)/spares.log
	mkdir -p $(ADAPTER_BUILD)/place
	LAYOUT_DB=$(ADAPTER_RESULTS)/3_place.odb LAYOUT_DEF=$(ADAPTER_BUILD)/place/placed.def \
	  $(call layout_script,flow/scripts/write_def.tcl)

# One global route of the placed top, with the track use of its crowded regions
ADAPTER_ROUTE := $(BUILD)/d2d_adapter/route
tracks-adapter:
	mkdir -p $(ADAPTER_ROUTE)
	LAYOUT_DB=$(call results,d2d_adapter)/3_place.odb CONSTRAINTS_SDC=constraints/d2d_adapter_func.sdc \
	  FLOW_CONFIG=$(call flow_config,d2d_adapter) MACRO_LIBS="$(d2d_adapter_check_libs)" REPORT_DIR=$(ADAPTER_ROUTE) \
	  M6_BAND_HEIGHT=$(call flow_setting,d2d_module,M6_BAND_HEIGHT) \
	  $(call layout_script,flow/scripts/adapter_global_route.tcl) > $(ADAPTER_ROUTE)/route.log 2>&1 \
	  || { tail -30 $(ADAPTER_ROUTE)/route.log; exit 1; }
	grep -E '^Global route timing|GRT-0' $(ADAPTER_ROUTE)/route.log | tail -12
	cat $(ADAPTER_ROUTE)/track_use.rpt

# Trees matched across the levels, then repair at both corners, then the
# scan_clk spine in a session of its own in shift mode
cts-adapter: $(ADAPTER_FLOW_SDC)
	$(call adapter_flow,do-cts)
	grep -h -E '^(SRAM|Divider|Tree match)' $(call logs,d2d_adapter)/4_1_cts.log
	LAYOUT_DB=$(ADAPTER_RESULTS)/4_cts.odb CONSTRAINTS_SDC=constraints/d2d_adapter_shift.sdc \
	  $(call layout_script,flow/scripts/adapter_scan_tree.tcl) > $(ADAPTER_BUILD)/scan_tree.log 2>&1 \
	  || { tail -n 20 $(ADAPTER_BUILD)/scan_tree.log; exit 1; }
	grep '^Scan tree' $(ADAPTER_BUILD)/scan_tree.log
	$(call adapter_report,cts,$(ADAPTER_RESULTS)/4_cts.odb,placement)

# Global route, with repair on its parasitics. Detailed routing is started
# separately once this has no overflow and timing is nearly met.
grt-adapter: $(ADAPTER_FLOW_SDC)
	$(call adapter_flow,do-5_1_grt)
	grep -h -E 'GRT-0(096|101|103)|overflow' $(call logs,d2d_adapter)/5_1_grt.log | tail -12
	$(call adapter_report,grt,$(ADAPTER_RESULTS)/5_1_grt.odb,global_routing)

# Detailed route with the flow's repair, then scripted ECO sessions on the
# routed database, each at one corner in one mode: slew on the nets that
# case analysis hides from the repair (slow, func), and hold in shift mode on
# the scan_clk spine (fast, with 10 ps in hand, since flat timing read the
# PHY inputs into the partitions 6 ps worse than the views did); then the
# fillers. Each session routes its changes on NUM_CORES threads: on one
# thread the hold session's route took 40 minutes in the release 3.1 run.
define adapter_eco
	LAYOUT_DB=$(ADAPTER_RESULTS)/5_2_route.odb ECO_KIND=$(1) CORNER=$(2) CONSTRAINTS_SDC=$(3) HOLD_MARGIN=10 \
	  SCAN_LEAD=8 SCAN_STAGE_PS=31.6 SETUP_MARGIN=25 \
	  $(LAYOUT_EXE) -threads $(NUM_CORES) -exit flow/scripts/adapter_eco.tcl > $(ADAPTER_BUILD)/eco_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(ADAPTER_BUILD)/eco_$(1)_$(2).log; exit 1; }
	grep -E -A1 '^(ECO|worst slack)' $(ADAPTER_BUILD)/eco_$(1)_$(2).log | grep -v '^--'
	cp $(ADAPTER_RESULTS)/5_2_route.odb $(ADAPTER_RESULTS)/5_2_route_eco_$(1).odb
endef

route-adapter: $(ADAPTER_FLOW_SDC)
	$(call adapter_flow,do-5_2_route)
	cp $(ADAPTER_RESULTS)/5_2_route.odb $(ADAPTER_RESULTS)/5_2_route_flow.odb
	$(call adapter_eco,scan,slow,constraints/d2d_adapter_shift.sdc)
	$(call adapter_eco,design,slow,constraints/d2d_adapter_func.sdc)
	$(call adapter_eco,setup,slow,constraints/d2d_adapter_func.sdc)
	$(call adapter_eco,hold,fast,constraints/d2d_adapter_shift.sdc)
	$(if $(filter east,$(LAYOUT)),$(call adapter_eco,phy_hold,fast,constraints/d2d_adapter_func.sdc))
	$(call adapter_flow,do-5_3_fillcell do-5_route do-5_route.sdc)

# The same without the flow's detailed route, on a routed database at hand
route-adapter-eco: $(ADAPTER_FLOW_SDC)
	$(call adapter_eco,scan,slow,constraints/d2d_adapter_shift.sdc)
	$(call adapter_eco,design,slow,constraints/d2d_adapter_func.sdc)
	$(call adapter_eco,setup,slow,constraints/d2d_adapter_func.sdc)
	$(call adapter_eco,hold,fast,constraints/d2d_adapter_shift.sdc)
	$(if $(filter east,$(LAYOUT)),$(call adapter_eco,phy_hold,fast,constraints/d2d_adapter_func.sdc))
	$(call adapter_flow,do-5_3_fillcell do-5_route do-5_route.sdc)

# Final database, DEF, netlist and merged GDS, at the paths that sign-off reads.
# The flow's final report stops on a layout with shorts, so the merge is run
# on its own after it either way, and the report's failure is kept.
final-adapter: $(ADAPTER_FLOW_SDC)
	LAYOUT_DB=$(ADAPTER_RESULTS)/5_route.odb $(LAYOUT_EXE) -exit flow/scripts/adapter_notch_blockage.tcl \
	  > $(ADAPTER_BUILD)/notch_blockage.log 2>&1 || { tail -n 5 $(ADAPTER_BUILD)/notch_blockage.log; exit 1; }
	$(call adapter_flow,do-finish) || echo "final report failed" > $(ADAPTER_BUILD)/final_report.failed
	$(call adapter_flow,do-gds)
	mkdir -p $(ADAPTER_BUILD)/final
	cp $(ADAPTER_RESULTS)/6_final.def $(ADAPTER_BUILD)/final/final.def
	cp $(ADAPTER_RESULTS)/6_final.gds $(ADAPTER_BUILD)/final/final.gds
	cp $(ADAPTER_RESULTS)/6_final.v $(ADAPTER_BUILD)/final/final.v
	$(call adapter_report,final,$(ADAPTER_RESULTS)/6_final.odb,extract)
	LAYOUT_DB=$(ADAPTER_RESULTS)/6_final.odb CHAIN_REPORT=$(ADAPTER_BUILD)/chains.txt \
	  $(LAYOUT_EXE) -exit scripts/scan_chains.tcl > $(ADAPTER_BUILD)/chains.log 2>&1 \
	  || { tail -n 5 $(ADAPTER_BUILD)/chains.log; exit 1; }
	cat $(ADAPTER_BUILD)/chains.txt
	$(MAKE) --no-print-directory notch-adapter

# Nothing of the top on any layer in the notch, on the final database
notch-adapter:
	config() { sed -n "s/^export $$1 *= *//p" $(call flow_config,d2d_adapter); }; \
	LAYOUT_DB=$(ADAPTER_RESULTS)/6_final.odb NOTCH_CHECK_ONLY=1 NOTCH_STRICT=1 \
	  ADAPTER_ARM_WIDTH=$$(config ADAPTER_ARM_WIDTH) ADAPTER_CORE_INSET=$$(config ADAPTER_CORE_INSET) \
	  ADAPTER_STRIP_HEIGHT=$$(config ADAPTER_STRIP_HEIGHT) ADAPTER_NOTCH_CHANNEL=$$(config ADAPTER_NOTCH_CHANNEL) \
	  $(if $(filter east,$(LAYOUT)),ADAPTER_NOTCH_SIDE=$$(config ADAPTER_NOTCH_SIDE) ADAPTER_NOTCH_BOTTOM=$$(config ADAPTER_NOTCH_BOTTOM)) \
	  $(LAYOUT_EXE) -exit flow/scripts/adapter_notch_straps.tcl > $(ADAPTER_BUILD)/notch.log 2>&1; \
	status=$$?; grep -E '^Notch (check|kept)' $(ADAPTER_BUILD)/notch.log | tail -12; exit $$status

ADAPTER_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(ADAPTER_PARTITION_LEF)
image-adapter:
	MACRO_LEFS="$(ADAPTER_LEFS)" LAYOUT_DEF=$(BUILD)/d2d_adapter/place/placed.def \
	  IMAGE=$(BUILD)/d2d_adapter/place/placed.png $(PICTURE_EXE) scripts/save_image.tcl > $(BUILD)/d2d_adapter/place/image.log 2>&1
	MACRO_LEFS="$(ADAPTER_LEFS)" LAYOUT_DEF=$(BUILD)/d2d_adapter/place/placed.def \
	  IMAGE=$(BUILD)/d2d_adapter/place/congestion.png $(PICTURE_EXE) scripts/adapter_congestion_image.tcl \
	  > $(BUILD)/d2d_adapter/place/congestion.log 2>&1

# The routed top at about 0.44 um a pixel, small enough to be committed
image-adapter-final:
	MACRO_LEFS="$(ADAPTER_LEFS)" LAYOUT_DEF=$(ADAPTER_BUILD)/final/final.def \
	  IMAGE=$(ADAPTER_BUILD)/final/final.png IMAGE_RESOLUTION=0.44 $(PICTURE_EXE) scripts/save_image.tcl \
	  > $(ADAPTER_BUILD)/final/image.log 2>&1

# Floorplan pictures as built: blocks, the cells coloured by unit and the
# pins, without routing
CELL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: picture-module picture-adapter
picture-module:
	mkdir -p $(MODULE_BUILD)/final
	$(FLOORPLAN_IMAGE) -rd layout_def=$(MODULE_BUILD)/final/final.def -rd lefs="$(CELL_LEFS)" \
	  $(MODULE_PICTURE_BAND) \
	  -rd image=$(MODULE_BUILD)/final/floorplan.png -r scripts/floorplan_image.py \
	  > $(MODULE_BUILD)/final/floorplan.log 2>&1 || { tail -5 $(MODULE_BUILD)/final/floorplan.log; exit 1; }
	grep png $(MODULE_BUILD)/final/floorplan.log

# The east layout's notch, which its final layout no longer marks
ADAPTER_PICTURE_NOTCH = $(if $(filter east,$(LAYOUT)),-rd notch="0 $(call flow_setting,d2d_adapter,ADAPTER_NOTCH_BOTTOM) $(shell awk 'BEGIN { print $(call flow_setting,d2d_adapter,ADAPTER_ARM_WIDTH) - $(call flow_setting,d2d_adapter,ADAPTER_NOTCH_CHANNEL) }') $(word 4,$(call flow_setting,d2d_adapter,DIE_AREA))")
picture-adapter:
	mkdir -p $(ADAPTER_BUILD)/final
	$(FLOORPLAN_IMAGE) -rd layout_def=$(ADAPTER_BUILD)/final/final.def -rd lefs="$(CELL_LEFS) $(ADAPTER_LEFS)" $(ADAPTER_PICTURE_NOTCH) \
	  -rd image=$(ADAPTER_BUILD)/final/floorplan.png -rd small_image=$(ADAPTER_BUILD)/final/floorplan_small.png \
	  -r scripts/floorplan_image.py \
	  > $(ADAPTER_BUILD)/final/floorplan.log 2>&1 || { tail -5 $(ADAPTER_BUILD)/final/floorplan.log; exit 1; }
	grep png $(ADAPTER_BUILD)/final/floorplan.log

check-adapter:
	$(call stage_check,d2d_adapter)

check-adapter-final:
	LEVEL=d2d_adapter STAGE=final RESULTS=$(ADAPTER_RESULTS) CONSTRAINTS_SDC=constraints/d2d_adapter_func.sdc \
	  FLOW_CONFIG=$(call flow_config,d2d_adapter) MACRO_LIBS="$(d2d_adapter_check_libs)" \
	  $(LAYOUT_EXE) -exit scripts/check_layout.tcl > $(ADAPTER_BUILD)/check_final.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|OPEN|      |d2d_)' $(ADAPTER_BUILD)/check_final.log; \
	test $$status -eq 0 || { tail -5 $(ADAPTER_BUILD)/check_final.log; exit 1; }

# Placed timing with the partitions' and SRAMs' views, and the worst paths
# of each clock by start and end point
timing-adapter:
	LEVEL=d2d_adapter LAYOUT_DB=$(call results,d2d_adapter)/3_place.odb CONSTRAINTS_SDC=constraints/d2d_adapter_func.sdc \
	  MACRO_LIBS="$(d2d_adapter_check_libs)" REPORT_DIR=$(BUILD)/d2d_adapter/place \
	  $(call layout_script,scripts/report_timing.tcl) > $(BUILD)/d2d_adapter/place/timing.log 2>&1 \
	  || { tail -30 $(BUILD)/d2d_adapter/place/timing.log; exit 1; }
	LAYOUT_DB=$(call results,d2d_adapter)/3_place.odb CONSTRAINTS_SDC=constraints/d2d_adapter_func.sdc \
	  MACRO_LIBS="$(d2d_adapter_check_libs)" REPORT_DIR=$(BUILD)/d2d_adapter/place \
	  $(call layout_script,scripts/adapter_worst_paths.tcl) > $(BUILD)/d2d_adapter/place/paths.log 2>&1 \
	  || { tail -30 $(BUILD)/d2d_adapter/place/paths.log; exit 1; }
	cat $(BUILD)/d2d_adapter/place/timing_summary.rpt

early-adapter:
	signoff run $(ADAPTER_SIGNOFF) --early $(BUILD)/d2d_adapter/place/placed.def

# Abstract, netlist, parasitics and one timing view per corner of the routed
# top, each corner in a session of its own. The partition is handed off as
# its layout with spares.
HANDOFF_ADAPTER_RESULTS ?= $(call results,d2d_adapter)
handoff_db     = $(if $(filter d2d_module,$(1)),$(call eco_results,$(1)),$(HANDOFF_ADAPTER_RESULTS))/6_final.odb
HANDOFF_TOP    ?= $(ADAPTER_BUILD)
ADAPTER_VIEWS  = $(HANDOFF_TOP)/views
views-adapter:
	mkdir -p $(ADAPTER_VIEWS)
	for corner in slow typical fast; do \
	  LAYOUT_DB=$(call handoff_db,d2d_adapter) CORNER=$$corner VIEW_DIR=$(ADAPTER_VIEWS) \
	    $(LAYOUT_EXE) -exit flow/scripts/adapter_views.tcl > $(ADAPTER_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(ADAPTER_VIEWS)/$$corner.log; exit 1; }; \
	done
	config() { sed -n "s/^export $$1 *= *//p" $(call flow_config,d2d_adapter); }; \
	partition_height=$$(sed -n 's/^ *SIZE .* BY \([0-9.]*\) ;/\1/p' $(MODULE_VIEWS)/d2d_module.lef); \
	$(if $(filter east,$(LAYOUT)),tclsh flow/scripts/adapter_abstract_notch.tcl $(ADAPTER_VIEWS)/d2d_adapter.lef $$(config ADAPTER_ARM_WIDTH) \
	  $$(config ADAPTER_NOTCH_BOTTOM) $$(awk "BEGIN { print $$(config ADAPTER_ARM_WIDTH) - $$(config ADAPTER_NOTCH_CHANNEL) }") \
	  ,tclsh flow/scripts/adapter_abstract_notch.tcl $(ADAPTER_VIEWS)/d2d_adapter.lef $$(config ADAPTER_ARM_WIDTH) \
	  $$(awk "BEGIN { print $$(config ADAPTER_CORE_INSET) + $$(config ADAPTER_STRIP_HEIGHT) + $$partition_height + $$(config ADAPTER_NOTCH_CHANNEL) }")) \
	  > $(ADAPTER_VIEWS)/notch.log 2>&1 || { cat $(ADAPTER_VIEWS)/notch.log; exit 1; }
	grep -h -E '^(View|Abstract)' $(ADAPTER_VIEWS)/*.log

# Slack and electrical checks between layouts, then the whole sign-off
signoff-adapter-se:
	signoff run $(ADAPTER_SIGNOFF) --only slack,electrical -j $(NUM_CORES) --out $(BUILD)/signoff_adapter_se

signoff-adapter:
	signoff run $(ADAPTER_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff_adapter

# =============================================================================
# Hand-off
# =============================================================================

# Views of both levels for chip integration, from the routed databases of
# partition and top: layout, abstract, timing per corner, routed netlist,
# parasitics per corner, constraints per mode and pin order
HANDOFF ?= $(BUILD)/handoff
handoff: views-adapter
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP)/final/final.gds $(HANDOFF)/d2d_adapter.gds
	cp $(MODULE_VIEWS)/d2d_module.gds $(HANDOFF)/d2d_module.gds
	cp $(ADAPTER_VIEWS)/d2d_adapter.lef $(MODULE_VIEWS)/d2d_module.lef $(HANDOFF)/
	cp $(ADAPTER_VIEWS)/d2d_adapter.v $(MODULE_VIEWS)/d2d_module.v $(HANDOFF)/
	for corner in slow typical fast; do \
	  cp $(ADAPTER_VIEWS)/d2d_adapter_$$corner.lib $(MODULE_VIEWS)/d2d_module_$$corner.lib $(HANDOFF)/; \
	done
	cp $(ADAPTER_VIEWS)/d2d_adapter_slow.spef $(ADAPTER_VIEWS)/d2d_adapter_fast.spef $(HANDOFF)/
	for corner in slow fast; do \
	  LAYOUT_DB=$(call handoff_db,d2d_module) SPEF=$(HANDOFF)/d2d_module_$$corner.spef \
	    $(call layout_script,flow/scripts/write_spef.tcl) > $(HANDOFF)/d2d_module_$$corner.spef.log 2>&1 \
	    || { tail -5 $(HANDOFF)/d2d_module_$$corner.spef.log; exit 1; }; \
	done
	for level in d2d_adapter d2d_module; do \
	  LAYOUT_DB=$$(case $$level in d2d_adapter) echo $(call handoff_db,d2d_adapter);; *) echo $(call handoff_db,d2d_module);; esac) \
	    PIN_CSV=$(HANDOFF)/$${level}_pins.csv \
	    $(call layout_script,scripts/pin_order.tcl) > $(HANDOFF)/$${level}_pins.log 2>&1 \
	    || { tail -5 $(HANDOFF)/$${level}_pins.log; exit 1; }; \
	done
	cd $(HANDOFF) && ls -l *.gds *.lef *.lib *.v *.spef *.sdc *.csv

# Hand-off: constraints resolved per mode and corner, and their read-back
HANDOFF_CHECK  ?= $(BUILD)/handoff_check
HANDOFF_SETS   := $(foreach l,d2d_module d2d_adapter,$(foreach m,func shift,$(foreach c,slow typical fast,$(l)_$(m)_$(c))))
handoff_words   = $(subst _, ,$(1))
handoff_level   = $(word 1,$(call handoff_words,$(1)))_$(word 2,$(call handoff_words,$(1)))
handoff_inputs  = $(call handoff_db,$(call handoff_level,$(1))) constraints/$(call handoff_level,$(1))_$(word 3,$(call handoff_words,$(1))).sdc \
                  $(if $(filter d2d_adapter,$(call handoff_level,$(1))),$(MODULE_VIEWS)/d2d_module_$(word 4,$(call handoff_words,$(1))).lib)
.PHONY: handoff-constraints handoff-readback
handoff handoff-constraints: $(HANDOFF_SETS:%=$(HANDOFF)/%.sdc)

# Written from the signed-off constraints, then read back in a second session
$(HANDOFF)/%.sdc $(HANDOFF_CHECK)/%.slack: scripts/handoff_constraints.tcl $$(call handoff_inputs,$$*)
	mkdir -p $(HANDOFF) $(HANDOFF_CHECK)
	set -- $(call handoff_words,$*); for check in 0 1; do \
	  CHECK=$$check LEVEL=$$1_$$2 MODE=$$3 CORNER=$$4 LAYOUT_DB=$(call handoff_db,$(call handoff_level,$*)) \
	    SDC_OUT=$(HANDOFF)/$*.sdc SLACK_OUT=$(HANDOFF_CHECK)/$*.slack $(LAYOUT_EXE) -threads 1 -exit scripts/handoff_constraints.tcl \
	    > $(HANDOFF_CHECK)/$*.$$check.log 2>&1 || { tail -n 5 $(HANDOFF_CHECK)/$*.$$check.log; rm -f $(HANDOFF)/$*.sdc $(HANDOFF_CHECK)/$*.slack; exit 1; }; \
	done
	grep -h -E '^(Reference|Checked)' $(HANDOFF_CHECK)/$*.[01].log

# Layout of each level in KLayout, then each set in the timer, two sessions at
# a time; a log without its verdict line counts as failed
TIMER_EXE    ?= sta
HANDOFF_JOBS ?= 2
handoff-readback:
	mkdir -p $(HANDOFF_CHECK)
	for level in d2d_module d2d_adapter; do $(PYTHON_EXE) scripts/handoff_readback.py $(HANDOFF) $$level \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(HANDOFF_CHECK) > $(HANDOFF_CHECK)/$$level.layout.log 2>&1 || :; done
	for set in $(HANDOFF_SETS); do set -- $$(echo $$set | tr _ ' '); \
	  LEVEL=$$1_$$2 MODE=$$3 CORNER=$$4 HANDOFF_DIR=$(HANDOFF) SLACK_IN=$(HANDOFF_CHECK)/$$set.slack LEF_PINS=$(HANDOFF_CHECK)/$$1_$$2_lef_pins.txt \
	    $(TIMER_EXE) -no_splash -exit scripts/handoff_readback.tcl > $(HANDOFF_CHECK)/$$set.readback.log 2>&1 & \
	  while [ $$(jobs -r | wc -l) -ge $(HANDOFF_JOBS) ]; do sleep 1; done; \
	done; wait
	failed=0; for log in $(HANDOFF_CHECK)/d2d_module.layout.log $(HANDOFF_CHECK)/d2d_adapter.layout.log $(HANDOFF_SETS:%=$(HANDOFF_CHECK)/%.readback.log); do \
	  grep -E '^FAIL' $$log; verdict=$$(grep -E '^Read-back .*: (PASS|FAIL)' $$log || echo "Read-back $$log: FAIL, no verdict"); echo "$$verdict"; \
	  case "$$verdict" in *PASS) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; test $$failed -eq 0 || { echo "Hand-off read-back: $$failed of 14 failed"; exit 1; }

# =============================================================================
# Stages
# =============================================================================

$(BUILD)/%/final/synth.v: constraints/%_func.sdc tools/synth.tcl $$($$*_rtl) $$($$*_macros)
	$(call synthesize,$*,$(BUILD)/$*/synth,constraints/$*_func.sdc,$($*_macros))
	mkdir -p $(dir $@)
	cp $(BUILD)/$*/synth/synth.v $@

# The CRC unit in a run of its own, read by the top's synthesis as a fixed
# netlist for both its instances
CRC_NETLIST := $(CURDIR)/$(BUILD)/d2d_crc16/final/synth.v
export CRC_NETLIST

$(BUILD)/d2d_crc16/final/synth.v: constraints/d2d_crc16.sdc tools/synth.tcl rtl/common/d2d_pkg.sv rtl/common/d2d_crc16.sv
	$(call synthesize,d2d_crc16,$(BUILD)/d2d_crc16/synth,constraints/d2d_crc16.sdc,)
	mkdir -p $(dir $@)
	cp $(BUILD)/d2d_crc16/synth/synth.v $@

# Both layouts lay out the netlist that is synthesized from the patched
# sources in the south layout's build (eco21-synth)
SOUTH_ECO21_NETLIST := build/eco21/synth/synth.v
$(BUILD)/d2d_adapter/final/synth.v: $(SOUTH_ECO21_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

$(SOUTH_ECO21_NETLIST):
	env -u MODULE_VIEWS $(MAKE) --no-print-directory LAYOUT=south eco21-synth

# The CRC units across the change that broke release 1.2's proof: the top
# synthesized from the release 1.1 RTL (release 1.2's RTL patch taken back)
# must give CRC units equal to the top's, and with the CRC built inside the
# top's run, as release 1.1 built it, the two must differ. The paths
# through the units are timed at SS in both forms.
CRC_TRIAL := $(BUILD)/crc_trial
crc_trial_synth = mkdir -p $(CRC_TRIAL)/$(1) && \
	FLOW_HOME=$(FLOW_HOME) $(2) $(SYNTHESIS_EXE) tools/synth.tcl d2d_adapter $(CRC_TRIAL)/$(1) constraints/d2d_adapter_func.sdc \
	  $(NUM_CORES) $(d2d_adapter_macros) > $(CRC_TRIAL)/$(1)/synth.log 2>&1 || { tail -20 $(CRC_TRIAL)/$(1)/synth.log; exit 1; }
crc_trial_timing = NETLIST=$(1) MACRO_LIBS="$(d2d_adapter_macros)" CONSTRAINTS_SDC=constraints/d2d_adapter_func.sdc \
	  REPORT=$(CRC_TRIAL)/$(2)_paths.rpt $(LAYOUT_EXE) -exit scripts/crc_timing.tcl > $(CRC_TRIAL)/$(2)_timing.log 2>&1 \
	  || { tail -5 $(CRC_TRIAL)/$(2)_timing.log; exit 1; }; grep '^CRC timing' $(CRC_TRIAL)/$(2)_timing.log | sed 's/^/$(2): /'

.PHONY: crc-units
crc-units: $(BUILD)/d2d_adapter/final/synth.v
	rm -rf $(CRC_TRIAL)
	mkdir -p $(CRC_TRIAL)/release11
	cp -r rtl $(CRC_TRIAL)/release11/
	patch -R -p1 -s -d $(CRC_TRIAL)/release11 < eco/rtl.patch
	! grep -q inject $(CRC_TRIAL)/release11/rtl/adapter/d2d_tx_path.sv
	$(call crc_trial_synth,fixed_release11,SYNTH_RTL=$(CURDIR)/$(CRC_TRIAL)/release11/rtl)
	$(call crc_trial_synth,in_place,CRC_IN_PLACE=1)
	$(call crc_trial_synth,in_place_release11,CRC_IN_PLACE=1 SYNTH_RTL=$(CURDIR)/$(CRC_TRIAL)/release11/rtl)
	python3 scripts/crc_compare.py $(BUILD)/d2d_adapter/final/synth.v $(CRC_TRIAL)/fixed_release11/synth.v \
	  | tee $(CRC_TRIAL)/fixed.txt
	python3 scripts/crc_compare.py $(CRC_TRIAL)/in_place/synth.v $(CRC_TRIAL)/in_place_release11/synth.v \
	  | tee $(CRC_TRIAL)/in_place.txt; test $${PIPESTATUS[0]} -eq 1
	$(call crc_trial_timing,$(BUILD)/d2d_adapter/final/synth.v,fixed)
	$(call crc_trial_timing,$(CRC_TRIAL)/in_place/synth.v,in_place)

# The flow's synthesis step only reads the netlist, so it is put in place here
define stage_floorplan
	mkdir -p $(call results,$(1)) $(call logs,$(1))
	cp $(BUILD)/$(1)/final/synth.v $(call results,$(1))/1_2_yosys.v
	cp constraints/$(1)_func.sdc $(call results,$(1))/1_2_yosys.sdc
	$(call flow,$(1),do-1_synth do-floorplan)
endef

define stage_place
	$(call flow,$(1),do-place)
	mkdir -p $(BUILD)/$(1)/place
	LAYOUT_DB=$(call results,$(1))/3_place.odb LAYOUT_DEF=$(BUILD)/$(1)/place/placed.def \
	  $(call layout_script,flow/scripts/write_def.tcl)
endef

define stage_check
	for stage in floorplan place; do \
	  LEVEL=$(1) STAGE=$$stage RESULTS=$(call results,$(1)) CONSTRAINTS_SDC=constraints/$(1)_func.sdc \
	    FLOW_CONFIG=$(call flow_config,$(1)) MACRO_LIBS="$($(1)_check_libs)" \
	    $(LAYOUT_EXE) -exit scripts/check_layout.tcl > $(BUILD)/$(1)/check_$$stage.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN|      |d2d_)' $(BUILD)/$(1)/check_$$stage.log; \
	  test $$status -eq 0 || { tail -5 $(BUILD)/$(1)/check_$$stage.log; exit 1; }; \
	done
endef

define stage_timing
	LEVEL=$(1) LAYOUT_DB=$(call results,$(1))/3_place.odb CONSTRAINTS_SDC=constraints/$(1)_func.sdc \
	  REPORT_DIR=$(BUILD)/$(1)/place $(call layout_script,scripts/report_timing.tcl) \
	  > $(BUILD)/$(1)/place/timing.log 2>&1 || { tail -30 $(BUILD)/$(1)/place/timing.log; exit 1; }
	cat $(BUILD)/$(1)/place/timing_summary.rpt
endef

define stage_image
	LAYOUT_DEF=$(BUILD)/$(1)/place/placed.def IMAGE=$(BUILD)/$(1)/place/placed.png \
	  $(PICTURE_EXE) scripts/save_image.tcl > $(BUILD)/$(1)/place/image.log 2>&1
endef

# =============================================================================
# Continuous integration: partition through global placement, with checks
# =============================================================================

.PHONY: ci-flow
ci-flow:
	$(MAKE) synth-module
	$(MAKE) floorplan-module
	$(MAKE) place-module
	$(MAKE) check-module


# =============================================================================
# CI and own checks
# =============================================================================

.PHONY: ci divider reset-x equiv-module equiv-module-fault scan-module scan-module-fault \
        scan-adapter scan-routed ci-so-module ci-so-adapter ci-eco-mutants ci-reset-x-eco ci-divider-eco ci-flow-module ci-equiv ci-early-module \
        ci-early-adapter ci-crc ci-check ci-divider ci-reset-x ci-scan

CI_BUILD := $(BUILD)/ci

# Sign-off checks run at every landing: the testbench with its mutants, and
# coverage from RTL freeze on
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

# Steps in order. A group of steps joined by "+" runs in lanes side by
# side, and "/" chains steps within a lane; each step keeps its own log,
# printed once its group ends. CI stops after the first group with a
# failure, and reports the steps that were not run, unless CI_KEEP_GOING
# is set. The lanes beside the mutant runner and the partition's sign-off
# share no file with them: at 679a4a3 the steps ran one after another in
# 1,813 s, 775 s of it the mutant runner and 293 s the formal proofs. The
# steps that make the patched sources afresh (the simulations on them and
# the top's synthesis) come after the mutant runner, in one lane, and after
# the south partition's placement, whose provisional views the top's
# synthesis reads.
CI_STEPS := so-module+formal so-adapter \
            eco-mutants+flow-module/equiv/early-module/check/scan \
            reset-x-eco/divider-eco/early-adapter/crc flow-module-east early-module-east early-adapter-east
CI_KEEP_GOING ?=

ci:
	@mkdir -p $(CI_BUILD); rm -f $(CI_BUILD)/steps.txt; stopped=; begin=$$(date +%s); \
	run_lane() { \
	  for step in $$(echo $$1 | tr '/' ' '); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory ci-$$step > $(CI_BUILD)/$$step.log 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	    printf '%-18s %s %6d s\n' $$step $$result $$seconds >> $(CI_BUILD)/steps.txt; \
	    test $$status -eq 0 || return 1; \
	  done; \
	}; \
	for group in $(CI_STEPS); do \
	  steps=$$(echo $$group | tr '+/' '  '); \
	  if [ -n "$$stopped" ]; then \
	    for step in $$steps; do echo "== ci $$step: FAIL, not run after the failure of $$stopped"; done; continue; \
	  fi; \
	  echo "== ci $$group"; pids=; \
	  for lane in $$(echo $$group | tr '+' ' '); do run_lane $$lane & pids="$$pids $$!"; done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  for step in $$steps; do \
	    line=$$(grep "^$$step " $(CI_BUILD)/steps.txt); \
	    if [ -z "$$line" ]; then echo "== ci $$step: FAIL, not run after a failure in its lane"; continue; fi; \
	    echo "== ci $$step"; cat $(CI_BUILD)/$$step.log; \
	    echo "== ci $$step: $$(echo $$line | awk '{print $$2 " in " $$3 " s"}')"; \
	  done; \
	  if [ $$status -ne 0 ] && [ -z "$(CI_KEEP_GOING)" ]; then stopped=$$group; fi; \
	done; \
	all=$$(echo $(CI_STEPS) | tr '+/' '  ' | wc -w); passed=$$(grep -c ' PASS ' $(CI_BUILD)/steps.txt || true); \
	echo "== ci: $$(( $$(date +%s) - begin )) s in all"; \
	echo "$$passed passed, $$(( all - passed )) failed"; \
	test $$passed -eq $$all

ci-so-module:
	signoff run signoff/d2d_module.toml --only $(CI_SIGNOFF_CHECKS) -j $(NUM_CORES) --out $(CI_BUILD)/so_module

# The top, which both layouts carry: the lock and the design checks of the
# patched RTL. Its testbench is built once, by the mutant runner below,
# whose unmutated design runs the whole patched testbench; the sign-off's
# own bench, coverage and mutant checks of the top run in the release run
# only, since a second build of the same testbench took about nine minutes
# of CI (at 551b9f1: 545 s).
CI_TOP_SIGNOFF_CHECKS := lock,design
ci-so-adapter:
	$(MAKE) --no-print-directory eco21-source
	signoff run signoff/d2d_adapter.toml --only $(CI_TOP_SIGNOFF_CHECKS) -j $(NUM_CORES) --out $(CI_BUILD)/so_adapter

# The mutant runner's unmutated design runs the whole release 2.1
# testbench, the white-box sweeps included, so CI needs no other build of it
ci-eco-mutants: eco21-mutants

ci-reset-x-eco: reset-x-eco21

ci-divider-eco: divider-eco21

ci-flow-module:
	$(MAKE) --no-print-directory ci-flow

ci-equiv: equiv-module

ci-early-module:
	signoff run signoff/d2d_module.toml --early $(BUILD)/d2d_module/place/placed.def -j $(NUM_CORES) --out $(CI_BUILD)/early_module

# The top is not placed in CI. Its synthesis reads the partition's
# provisional slow view, made from the placement above.
ci-early-adapter:
	$(MAKE) --no-print-directory views-provisional
	$(MAKE) --no-print-directory synth-adapter
	signoff run signoff/d2d_adapter.toml --early $(BUILD)/d2d_adapter/final/synth.v -j $(NUM_CORES) --out $(CI_BUILD)/early_adapter

# The CRC units of the top's synthesis, with the provisional view above
ci-crc: crc-units

ci-check: check-module

ci-divider: divider

ci-reset-x: reset-x

ci-scan: scan-module

ci-formal: formal

# The east layout's partition to placement, and the early checks of both
# east levels: the partition's placement and the release 2.1 netlist, which
# the east top lays out
ci-flow-module-east:
	$(MAKE) --no-print-directory LAYOUT=east ci-flow

ci-early-module-east:
	signoff run signoff/d2d_module_east.toml --early build/east/d2d_module/place/placed.def -j $(NUM_CORES) --out $(CI_BUILD)/early_module_east

ci-early-adapter-east:
	$(MAKE) --no-print-directory $(SOUTH_ECO21_NETLIST)
	signoff run signoff/d2d_adapter_east.toml --early build/eco21/synth/synth.v -j $(NUM_CORES) --out $(CI_BUILD)/early_adapter_east

# Equivalence proofs of the mutants that no test can catch, each with a
# control that must fail
.PHONY: formal
formal:
	FORMAL_BUILD=$(BUILD)/formal bash formal/run.sh

# Placed netlist of a level with its scan chains, from the flow's database
$(CI_BUILD)/%_placed.v: $$(call results,$$*)/3_place.odb
	mkdir -p $(dir $@)
	printf '%s\n' 'read_db $<' 'write_verilog -remove_cells {TAPCELL*} $@' > $@.tcl
	$(call layout_script,$@.tcl) > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

equiv-module: $(CI_BUILD)/d2d_module_placed.v
	tools/equivalence_module.sh $< $(BUILD)/d2d_module/synth/stages

equiv-module-fault: $(CI_BUILD)/d2d_module_placed.v
	tools/equivalence_module.sh --fault $< $(BUILD)/d2d_module/synth/stages

scan-module: $(CI_BUILD)/d2d_module_placed.v
	sim/run_scan_shift.sh d2d_module $(call logs,d2d_module)/3_3_place_gp.log $<

scan-module-fault: $(CI_BUILD)/d2d_module_placed.v
	sim/run_scan_shift.sh --fault d2d_module $(call logs,d2d_module)/3_3_place_gp.log $<

# The same on the routed netlists, with the lockup latches and buffers that
# the clock tree and the repair added. The partition's chains are those of
# its stitching, since its spares stay outside them; the top's, with its
# spare flops, are traced on its routed layout.
scan-routed:
	sim/run_scan_shift.sh d2d_module $(call logs,d2d_module)/3_3_place_gp.log $(MODULE_ECO)/final/final.v
	sim/run_scan_shift.sh d2d_adapter $(ADAPTER_BUILD)/chains.txt $(ADAPTER_BUILD)/final/final.v \
	  $(call logs,d2d_module)/3_3_place_gp.log $(MODULE_ECO)/final/final.v

# The top's chains, with the spare flops, are traced on its placement, and
# run through the partition's netlist
scan-adapter: $(CI_BUILD)/d2d_adapter_placed.v $(CI_BUILD)/d2d_module_placed.v
	LAYOUT_DB=$(ADAPTER_RESULTS)/3_place.odb CHAIN_REPORT=$(CI_BUILD)/d2d_adapter_placed_chains.txt \
	  $(LAYOUT_EXE) -exit scripts/scan_chains.tcl > $(CI_BUILD)/d2d_adapter_placed_chains.log 2>&1 \
	  || { tail -n 5 $(CI_BUILD)/d2d_adapter_placed_chains.log; exit 1; }
	sim/run_scan_shift.sh d2d_adapter $(CI_BUILD)/d2d_adapter_placed_chains.txt $< \
	  $(call logs,d2d_module)/3_3_place_gp.log $(CI_BUILD)/d2d_module_placed.v

divider:
	sim/run_divider.sh

reset-x:
	sim/run_reset_x.sh

# =============================================================================
# Flat timing
# =============================================================================

.PHONY: flat-timing flat-estimate flat-timing-estimate

# The top's netlist and parasitics with the partition's, read once for each
# copy, in both modes at both corners
FLAT_BUILD          ?= $(BUILD)/flat
FLAT_TOP_NETLIST    ?= $(BUILD)/d2d_adapter/final/final.v
FLAT_TOP_SPEF       ?= $(call results,d2d_adapter)/6_final.spef
FLAT_MODULE_NETLIST ?= $(MODULE_ECO)/final/final.v
FLAT_MODULE_SPEF    ?= $(call eco_results,d2d_module)/6_final.spef
FLAT_INPUTS          = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_MODULE_NETLIST) $(FLAT_MODULE_SPEF)

flat-timing:
	mkdir -p $(FLAT_BUILD)
	rm -f $(FLAT_BUILD)/func_*.txt $(FLAT_BUILD)/shift_*.txt $(FLAT_BUILD)/summary.csv
	for file in $(FLAT_INPUTS); do test -f $$file || { echo "flat timing: $$file is missing"; exit 1; }; done
	for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner REPORT=$(FLAT_BUILD)/$${mode}_$$corner.txt \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    MODULE_NETLIST=$(FLAT_MODULE_NETLIST) MODULE_SPEF=$(FLAT_MODULE_SPEF) \
	    $(LAYOUT_EXE) -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1 & \
	done; done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	test $$status -eq 0 || tail -n 5 $(FLAT_BUILD)/*.log
	python3 scripts/flat_figures.py $(FLAT_BUILD) $(FLAT_BUILD)/summary.csv

# Until the top is routed, its latest placed or clock-tree database stands in,
# as a netlist with parasitics estimated from the placement. These are no
# sign-off figures. The estimate is made without the constraints, because
# with clocks defined it writes the clock nets without their wires.
FLAT_ESTIMATE := $(BUILD)/flat/estimate
FLAT_TOP_DB   ?= $(lastword $(wildcard $(call results,d2d_adapter)/3_place.odb $(call results,d2d_adapter)/4_cts.odb))

flat-estimate:
	mkdir -p $(FLAT_ESTIMATE)
	test -f "$(FLAT_TOP_DB)" || { echo "flat timing: no placed database of the top"; exit 1; }
	printf '%s\n' \
	  'foreach file [glob $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*] { read_liberty $$file }' \
	  'read_liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib' \
	  'read_liberty $(MODULE_VIEWS)/d2d_module_slow.lib' \
	  'read_db $(FLAT_TOP_DB)' \
	  'source $(FLOW_HOME)/platforms/asap7/setRC.tcl' \
	  'set_extraction_rules_file $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules' \
	  'estimate_parasitics -placement -spef_file $(FLAT_ESTIMATE)/d2d_adapter.spef' \
	  'write_verilog -remove_cells {TAPCELL*} $(FLAT_ESTIMATE)/d2d_adapter.v' > $(FLAT_ESTIMATE)/write.tcl
	$(call layout_script,$(FLAT_ESTIMATE)/write.tcl) > $(FLAT_ESTIMATE)/write.log 2>&1 \
	  || { tail -5 $(FLAT_ESTIMATE)/write.log; exit 1; }
	sha256sum $(FLAT_TOP_DB) > $(FLAT_ESTIMATE)/database.txt

flat-timing-estimate: flat-estimate
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(FLAT_ESTIMATE) \
	  FLAT_TOP_NETLIST=$(FLAT_ESTIMATE)/d2d_adapter.v FLAT_TOP_SPEF=$(FLAT_ESTIMATE)/d2d_adapter.spef

# =============================================================================
# Partition spares: the release 1.2 layout of the partition
# =============================================================================

# The partition's RTL and layout are those of release 1.1, rebuilt and
# compared with the release 1.1 run, with spare cells placed into the routed
# layout by a scripted session. The top reads and hands off its views.
.PHONY: eco-module views-module-eco check-module-eco release11-check signoff-module-eco

MODULE_ECO  := $(BUILD)/d2d_module_eco
eco_results = $(BUILD)/$(1)_eco/orfs/results/asap7/$(1)/base
eco_logs    = $(BUILD)/$(1)_eco/orfs/logs/asap7/$(1)/base
MODULE_ECO_RESULTS := $(call eco_results,d2d_module)
MODULE_ECO_VIEWS   := $(CURDIR)/$(MODULE_ECO)/views

# The stock flow's last stages in a folder of the ECO: $(1) level, $(2) targets
define eco_flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(call flow_config,$(1)) \
	  WORK_HOME=$(CURDIR)/$(BUILD)/$(1)_eco/orfs FLOW_VARIANT=base \
	  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
	  SDC_FILE=$(CURDIR)/$(BUILD)/$(1)/flow.sdc CONSTRAINTS_SDC=$(CURDIR)/$(BUILD)/$(1)/flow.sdc \
	  $(2)
endef

# Start of each level's ECO: the routed release 1.1 database and its
# constraints, in the ECO's own results folder
define eco_start
	rm -rf $(BUILD)/$(1)_eco
	mkdir -p $(call eco_results,$(1)) $(call eco_logs,$(1)) $(BUILD)/$(1)_eco/final
	cp $(call results,$(1))/*.sdc $(call eco_results,$(1))/
endef

# Partition: spare cells in the routed layout, then fillers, final database
# and GDS
eco-module: $(MODULE_FLOW_SDC)
	$(call eco_start,d2d_module)
	env -u MODULE_VIEWS LAYOUT_DB=$(MODULE_RESULTS)/6_final.odb OUT_DB=$(MODULE_ECO_RESULTS)/5_2_route.odb \
	  SPARE_GROUPS=$(MODULE_SPARE_GROUPS) SPARE_REPORT=$(MODULE_ECO)/spares.txt \
	  CONSTRAINTS_SDC=constraints/d2d_module_func.sdc \
	  $(LAYOUT_EXE) -threads $(NUM_CORES) -exit flow/scripts/spare_cells.tcl > $(MODULE_ECO)/spares.log 2>&1 \
	  || { tail -n 20 $(MODULE_ECO)/spares.log; exit 1; }
	grep -E '^Spare' $(MODULE_ECO)/spares.log
	$(call eco_flow,d2d_module,do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	cp $(MODULE_ECO_RESULTS)/6_final.def $(MODULE_ECO)/final/final.def
	cp $(MODULE_ECO_RESULTS)/6_final.gds $(MODULE_ECO)/final/final.gds
	cp $(MODULE_ECO_RESULTS)/6_final.v $(MODULE_ECO)/final/final.v

MODULE_SPARE_GROUPS ?= 15

views-module-eco:
	mkdir -p $(MODULE_ECO)/views
	for corner in slow typical fast; do \
	  LAYOUT_DB=$(MODULE_ECO_RESULTS)/6_final.odb CORNER=$$corner VIEW_DIR=$(MODULE_ECO)/views \
	    M6_BAND_HEIGHT=$(call flow_setting,d2d_module,M6_BAND_HEIGHT)$(if $(filter east,$(LAYOUT)), M6_WEST_BAND=$(call flow_setting,d2d_module,M6_WEST_BAND)) $(LAYOUT_EXE) -exit flow/scripts/module_views.tcl \
	    > $(MODULE_ECO)/views/$$corner.log 2>&1 || { tail -20 $(MODULE_ECO)/views/$$corner.log; exit 1; }; \
	done
	cp $(MODULE_ECO)/final/final.gds $(MODULE_ECO)/views/d2d_module.gds
	cp $(MODULE_ECO)/final/final.v $(MODULE_ECO)/views/d2d_module.v
	grep -h '^View' $(MODULE_ECO)/views/*.log

# Rebuilt partition against the record of the release 1.1 run: cells,
# placement, pins, routing, netlist and final timing
release11-check:
	mkdir -p $(MODULE_BUILD)
	grep '^d2d_module ' runs/release11_digest.txt > $(MODULE_BUILD)/release11_digest.expected
	python3 scripts/release_digest.py $(BUILD) d2d_module | grep '^d2d_module ' | grep -v '^d2d_module gds ' > $(MODULE_BUILD)/release11_digest.txt
	diff $(MODULE_BUILD)/release11_digest.expected $(MODULE_BUILD)/release11_digest.txt \
	  && echo "Partition rebuilt: $$(wc -l < $(MODULE_BUILD)/release11_digest.txt) lines equal to the release 1.1 run"

# Layout checks of the partition with spares
check-module-eco:
	LEVEL=d2d_module STAGE=final RESULTS=$(MODULE_ECO_RESULTS) CONSTRAINTS_SDC=constraints/d2d_module_func.sdc \
	  FLOW_CONFIG=$(call flow_config,d2d_module) $(LAYOUT_EXE) -exit scripts/check_layout.tcl > $(MODULE_ECO)/check_final.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|OPEN|      |d2d_)' $(MODULE_ECO)/check_final.log; \
	test $$status -eq 0 || { tail -5 $(MODULE_ECO)/check_final.log; exit 1; }

signoff-module-eco:
	signoff run signoff/d2d_module_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff_module_eco

# =============================================================================
# Protocol models and the whole sign-off
# =============================================================================

include model/model.mk

.PHONY: signoff signoff-release11 build-module build-adapter own-checks

build-module:
	$(MAKE) synth-module
	$(MAKE) floorplan-module
	$(MAKE) place-module
	$(MAKE) cts-module
	$(MAKE) grt-module
	$(MAKE) route-module
	$(MAKE) final-module
	$(MAKE) views-module

build-adapter:
	$(MAKE) synth-adapter
	$(MAKE) floorplan-adapter
	$(MAKE) place-adapter
	$(MAKE) cts-adapter
	$(MAKE) grt-adapter
	$(MAKE) route-adapter
	$(MAKE) final-adapter
	$(MAKE) views-adapter

# =============================================================================
# Cell area by origin
# =============================================================================

# The cells of each saved database in turn, from the synthesized netlist to
# the routed database before the fillers, and the area that each step
# added, removed or resized (scripts/area_breakdown.py). The routed stage is
# saved before each ECO session (route-module, route-adapter).
MODULE_AREA_STAGES := \
  "synthesis=synthesized netlist=1_synth" \
  "floorplan=scan flops, taps and ties=2_floorplan" \
  "global placement=port buffers, timing-driven placement and scan stitch=3_3_place_gp" \
  "placement repair=design repair=3_4_place_resized" \
  "clock tree=tree, its matching, repair at both corners=4_cts" \
  "global route=repair on the global routes=5_1_grt" \
  "detailed route=the flow's repair on the extracted routes, both corners=5_2_route_flow" \
  "hold ECO=hold at the fast corner on the extracted routes=5_2_route"
ADAPTER_AREA_STAGES := \
  "synthesis=synthesized netlist=1_synth" \
  "floorplan=scan flops, taps and ties=2_floorplan" \
  "global placement=port buffers, timing-driven placement and scan stitch=3_3_place_gp" \
  "placement repair=design repair=3_4_place_resized" \
  "spare cells=spare groups after detailed placement=3_place" \
  "clock tree=trees, their matching, scan chains reordered, repair at both corners=4_1_cts" \
  "scan tree=scan_clk spine, shift mode=4_cts" \
  "global route=global routes, no repair=5_1_grt" \
  "detailed route=the flow's repair on the extracted routes, both corners=5_2_route_flow" \
  "scan ECO=scan_clk trimmed on the extracted routes, slow, shift=5_2_route_eco_scan" \
  "design ECO=slew and capacitance, slow, func=5_2_route_eco_design" \
  "setup ECO=setup, slow, func=5_2_route_eco_setup" \
  "hold ECO=hold, fast, shift=5_2_route_eco_hold"

# $(1) level, $(2) stages
define area_breakdown
	mkdir -p $(BUILD)/$(1)/area
	for stage in $(2); do \
	  db=$${stage##*=}; \
	  LAYOUT_DB=$(call results,$(1))/$$db.odb DUMP=$(BUILD)/$(1)/area/$$db.txt \
	    $(LAYOUT_EXE) -exit scripts/area_dump.tcl > $(BUILD)/$(1)/area/$$db.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	test $$status -eq 0 || { tail -n 5 $(BUILD)/$(1)/area/*.log; exit 1; }
	args=(); for stage in $(2); do args+=("$${stage%=*}=$(BUILD)/$(1)/area/$${stage##*=}.txt"); done; \
	python3 scripts/area_breakdown.py $(1) $(BUILD)/$(1)/area/breakdown.rst "$${args[@]}"
endef

.PHONY: area-module area-adapter
area-module:
	$(call area_breakdown,d2d_module,$(MODULE_AREA_STAGES))

# The east layout adds a hold session on the partitions' PHY inputs in func
ADAPTER_AREA_STAGES_east := $(ADAPTER_AREA_STAGES) \
  "PHY hold ECO=hold on the partitions' PHY inputs, fast, func=5_2_route_eco_phy_hold"

area-adapter:
	$(call area_breakdown,d2d_adapter,$(if $(filter east,$(LAYOUT)),$(ADAPTER_AREA_STAGES_east),$(ADAPTER_AREA_STAGES)))

# The project's own checks of what the sign-off command does not measure
own-checks:
	$(MAKE) check-module-eco
	$(MAKE) check-adapter
	$(MAKE) check-adapter-final
	$(MAKE) notch-adapter
	$(MAKE) flat-timing
	$(MAKE) scan-routed
	$(MAKE) crc-units

# Release 3.2 from a clean checkout. The south partition of release 1.1 is
# rebuilt and compared with the release 1.1 run, and its spares are placed
# as in release 1.2. The top's netlist is synthesized once from the patched
# sources (eco/release21, eco/release31, eco/release32 and eco/release33,
# whose patch changes the testbench alone). The two layouts
# then go on side by side, each in a chain of its own: its top laid out (the
# east partition first) while its partition is signed off, its top signed
# off with the project's own checks beside it, the locked testbench on its
# netlists with its pictures and hand-off beside it, and the hand-off's
# read-back. Every sign-off, and every step that makes the patched sources
# afresh, holds one lock, so one whole sign-off runs at a time while layouts
# go on. A failing step stops its chain, and the run fails at the end.
# MODULE_VIEWS is exported, so each step after the partition's views reads
# it again without the value that this make found before the views existed.
SIGNOFF_LOCK = flock $(CURDIR)/$(BUILD)/signoff.lock
signoff:
	$(MAKE) build-module
	unset MODULE_VIEWS; $(MAKE) release11-check
	unset MODULE_VIEWS; $(MAKE) eco-module views-module-eco
	unset MODULE_VIEWS; $(MAKE) eco21-synth
	unset MODULE_VIEWS; status=0; \
	  $(MAKE) release-south > $(BUILD)/release_south.log 2>&1 & south=$$!; \
	  $(MAKE) release-east > $(BUILD)/release_east.log 2>&1 & east=$$!; \
	  wait $$south || status=1; wait $$east || status=1; \
	  grep -h -E '^(Spares|Boundary|worst slack|Scan tree|PASS|FAIL|OPEN|SIGNOFF|d2d_|scan shift|Notch check|Flat|Read-back|ECO mutants|[a-z_]+ +(PASS|FAIL))' \
	    $(BUILD)/release_south.log $(BUILD)/release_east.log; \
	  test $$status -eq 0 || { tail -n 30 $(BUILD)/release_south.log $(BUILD)/release_east.log; exit 1; }

# The south layout's chain of the release run
.PHONY: release-south release-east
release-south:
	unset MODULE_VIEWS; status=0; \
	  $(MAKE) build-adapter > $(BUILD)/release_south_build.log 2>&1 & build=$$!; \
	  $(SIGNOFF_LOCK) $(MAKE) signoff-module-eco SIGNOFF_JOBS=4 || status=1; \
	  wait $$build || status=1; grep -h -E '^(Spares|worst slack|Scan tree)' $(BUILD)/release_south_build.log; \
	  test $$status -eq 0 || { tail -n 20 $(BUILD)/release_south_build.log; exit 1; }
	unset MODULE_VIEWS; $(call beside,$(SIGNOFF_LOCK) $(MAKE) signoff-adapter,$(MAKE) own-checks NUM_CORES=4,own_checks_south)
	unset MODULE_VIEWS; $(call beside,$(SIGNOFF_LOCK) $(MAKE) signoff-adapter-locked,$(MAKE) pictures-south handoff,pictures_handoff_south)
	unset MODULE_VIEWS; $(MAKE) handoff-readback

# The east layout's chain, which also runs the checks of the patched RTL
release-east:
	env -u MODULE_VIEWS $(MAKE) LAYOUT=east build-module
	unset MODULE_VIEWS; $(MAKE) LAYOUT=east chains-module
	unset MODULE_VIEWS; status=0; \
	  $(MAKE) LAYOUT=east build-adapter > $(BUILD)/release_east_build.log 2>&1 & build=$$!; \
	  $(SIGNOFF_LOCK) $(MAKE) LAYOUT=east signoff-module SIGNOFF_JOBS=4 || status=1; \
	  $(SIGNOFF_LOCK) $(MAKE) own-checks-rtl21 NUM_CORES=4 > $(BUILD)/release_own_checks_rtl21.log 2>&1 \
	    || { status=1; tail -n 30 $(BUILD)/release_own_checks_rtl21.log; }; \
	  grep -h -E '^(PASS|FAIL|OPEN|ECO mutants|CAUGHT|EQUIVALENT|[a-z_]+ +(PASS|FAIL))|passed|failed' $(BUILD)/release_own_checks_rtl21.log | tail -n 60; \
	  wait $$build || status=1; grep -h -E '^(Spares|Boundary|worst slack|Scan tree)' $(BUILD)/release_east_build.log; \
	  test $$status -eq 0 || { tail -n 20 $(BUILD)/release_east_build.log; exit 1; }
	unset MODULE_VIEWS; $(call beside,$(SIGNOFF_LOCK) $(MAKE) LAYOUT=east signoff-adapter,$(MAKE) own-checks-east NUM_CORES=4,own_checks_east)
	unset MODULE_VIEWS; $(call beside,$(SIGNOFF_LOCK) $(MAKE) LAYOUT=east signoff-adapter-locked,$(MAKE) pictures-east handoff-east,pictures_handoff_east)
	unset MODULE_VIEWS; $(MAKE) handoff-readback-east

# One sign-off with another step beside it, whose log goes to the build
# folder: $(1) the sign-off, $(2) the step beside it, $(3) the step's log name
define beside
	status=0; $(2) > $(BUILD)/release_$(3).log 2>&1 & beside=$$!; \
	  $(1) || status=1; wait $$beside || { status=1; tail -n 30 $(BUILD)/release_$(3).log; }; \
	  grep -h -E '^(PASS|FAIL|OPEN|d2d_|Scan|scan shift|Notch check|FIGURE|ECO mutants|Flat|Read-back|[a-z_]+ +(PASS|FAIL))' $(BUILD)/release_$(3).log | tail -n 60; \
	  test $$status -eq 0
endef

# Pictures of the south layout: the placed top and its congestion map, the
# routed top, and the floorplans of both levels as built
.PHONY: pictures-south
pictures-south:
	$(MAKE) image-adapter image-adapter-final picture-module picture-adapter

# The checks of the patched RTL: the divider and four-state reset
# simulations, the whole patched testbench, the mutants of the release 2.1,
# 3.1 and 3.2 changes and of the counter clears, and the formal proofs
own-checks-rtl21:
	$(MAKE) divider-eco21
	$(MAKE) reset-x-eco21
	$(MAKE) eco21-bench-whitebox
	$(MAKE) eco21-mutants
	$(MAKE) formal

# =============================================================================
# Patched sources: the RTL and testbench that both layouts lay out and test
# =============================================================================

# The release 2.0 RTL and the locked testbench stay as they are. The changes
# of release 2.1 (eco/release21), release 3.1 (eco/release31) and release
# 3.2 (eco/release32), and the testbench case added after release 3.2
# (eco/release33), are patches, applied in that order to a copy of the
# sources; both layouts' tops are synthesized from that copy. The release
# 2.1 metal-only ECO of the south top, its wires, paths, pictures, hand-off
# and digests (rewire.txt, runs/release20_digest.txt and
# runs/release21_digest.txt) run at v3.0, the last commit whose south top
# carries that ECO.
.PHONY: eco21-bench-whitebox eco21-mutants eco21-source eco21-synth reset-x-eco21 divider-eco21

ECO21          := $(BUILD)/eco21
ECO21_SOURCE   := $(ECO21)/src
ECO21_PATCHES  := $(sort $(wildcard eco/release21/*.patch)) $(sort $(wildcard eco/release31/*.patch)) \
                  $(sort $(wildcard eco/release32/*.patch)) $(sort $(wildcard eco/release33/*.patch))

eco21-source:
	rm -rf $(ECO21_SOURCE)
	mkdir -p $(ECO21_SOURCE)
	cp -r rtl tb sim tools designs constraints $(ECO21_SOURCE)/
	for patch in $(ECO21_PATCHES); do patch -p1 -s -d $(ECO21_SOURCE) < $$patch || exit 1; done
	grep -c 'inject_sent' $(ECO21_SOURCE)/rtl/adapter/d2d_status.sv

# The top's netlist of both layouts, from the patched RTL, with the CRC
# units read as their kept netlist
eco21-synth: $(BUILD)/d2d_crc16/final/synth.v
	$(MAKE) --no-print-directory eco21-source
	$(call synthesize_from,tools/synth.tcl,d2d_adapter,$(ECO21)/synth,constraints/d2d_adapter_func.sdc,$(d2d_adapter_macros),SYNTH_RTL=$(CURDIR)/$(ECO21_SOURCE)/rtl)

# The four-state reset and divider simulations on the patched RTL, the
# reset simulation also with its planted faults
reset-x-eco21: eco21-source
	$(ECO21_SOURCE)/sim/run_reset_x.sh
	$(ECO21_SOURCE)/sim/run_reset_x.sh --fault

divider-eco21: eco21-source
	$(ECO21_SOURCE)/sim/run_divider.sh

# Mutants of the logic that releases 2.1, 3.1 and 3.2 change, and of the
# counters' clears (eco/release33), against the patched testbench, in one
# build
eco21-mutants: eco21-source
	cat eco/release21/mutants.txt eco/release31/mutants.txt eco/release32/mutants.txt eco/release33/mutants.txt > $(ECO21)/mutants.txt
	cp eco/release21/equivalent.txt $(ECO21)/equivalent.txt
	BENCH_FLAGS="$(ECO21_WHITEBOX_FLAGS)" BENCH_JOBS=$(NUM_CORES) \
	  python3 scripts/eco_mutants.py $(ECO21_SOURCE) $(ECO21)/mutants.txt designs/d2d_adapter_eco.json \
	  $(ECO21)/mutants $(NUM_CORES)

# The whole patched testbench, its white-box sweeps of release 2.1
# included, on the patched RTL. Those sweeps read inside the adapter to aim at clk_flit
# edges, which a testbench for the netlist can't, so the sign-off's bench
# is built without D2D_TB_WHITEBOX and runs the rest.
ECO21_WHITEBOX_FLAGS := +define+D2D_TB_WHITEBOX
eco21-bench-whitebox: eco21-source
	cd $(ECO21_SOURCE) && BENCH_BUILD=$(CURDIR)/$(ECO21)/bench_whitebox BENCH_JOBS=$(NUM_CORES) \
	  BENCH_FLAGS="$(ECO21_WHITEBOX_FLAGS)" BENCH_DESIGN=designs/d2d_adapter_eco.json bash tb/run_bench.sh

# =============================================================================
# Release 3.0: the east layout (LAYOUT=east)
# =============================================================================

# The east partition is laid out with its spares from the start, so its own
# layout and views are what the top reads, times flat and hands off
ifeq ($(LAYOUT),east)
handoff_db          = $(if $(filter d2d_module,$(1)),$(call results,$(1)),$(HANDOFF_ADAPTER_RESULTS))/6_final.odb
FLAT_MODULE_NETLIST := $(MODULE_BUILD)/final/final.v
FLAT_MODULE_SPEF    := $(MODULE_RESULTS)/6_final.spef
endif

.PHONY: chains-module signoff-adapter-locked scan-routed-east own-checks-east handoff-east handoff-readback-east \
        pictures-east build-east

# The partition's chains on its routed layout, its spare flops included
chains-module:
	LAYOUT_DB=$(MODULE_RESULTS)/6_final.odb CHAIN_REPORT=$(MODULE_BUILD)/chains.txt \
	  $(LAYOUT_EXE) -exit scripts/scan_chains.tcl > $(MODULE_BUILD)/chains.log 2>&1 \
	  || { tail -n 5 $(MODULE_BUILD)/chains.log; exit 1; }
	cat $(MODULE_BUILD)/chains.txt

# The locked testbench, unpatched, on the patched RTL (eco/release21,
# eco/release31 and eco/release32) and the routed netlist of the layout
# that LAYOUT names
signoff-adapter-locked: eco21-source
	signoff run signoff/d2d_adapter$(FLOW_SUFFIX)_locked.toml --only bench,gatesim -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_adapter_locked

# Scan shift through every chain of both routed netlists, spare flops included
scan-routed-east: chains-module
	sim/run_scan_shift.sh d2d_module $(MODULE_BUILD)/chains.txt $(MODULE_BUILD)/final/final.v
	sim/run_scan_shift.sh d2d_adapter $(ADAPTER_BUILD)/chains.txt $(ADAPTER_BUILD)/final/final.v \
	  $(MODULE_BUILD)/chains.txt $(MODULE_BUILD)/final/final.v

# The make that runs these steps has found and exported the south layout's
# partition views, so each east step reads MODULE_VIEWS again without them:
# inherited, they put the south partition's views into the east hand-off
# and the top's layout checks of the release 3.0 run at ae767fe.
# The project's own checks of the east layout. The four-state reset and
# divider simulations, the white-box sweeps and the mutants of the release
# 2.1 logic run on the patched RTL, which both layouts share (own-checks-eco21).
own-checks-east:
	env -u MODULE_VIEWS $(MAKE) LAYOUT=east check-module-final
	env -u MODULE_VIEWS $(MAKE) LAYOUT=east check-adapter
	env -u MODULE_VIEWS $(MAKE) LAYOUT=east check-adapter-final
	env -u MODULE_VIEWS $(MAKE) LAYOUT=east notch-adapter
	env -u MODULE_VIEWS $(MAKE) LAYOUT=east flat-timing
	env -u MODULE_VIEWS $(MAKE) LAYOUT=east scan-routed-east

# Hand-off of the east layout: the views under the RTL's names, then one
# rename to d2d_adapter_east and d2d_module_east, and the read-back. The
# constraints' read-back slacks of the views before the rename serve the
# renamed ones, which carry the same figures.
HANDOFF_SUFFIX ?=
export HANDOFF_SUFFIX
handoff-east:
	env -u MODULE_VIEWS $(MAKE) LAYOUT=east handoff
	rm -rf build/east/handoff_east
	$(PYTHON_EXE) scripts/handoff_rename.py build/east/handoff build/east/handoff_east _east

handoff-readback-east:
	mkdir -p build/east/handoff_east_check
	cp build/east/handoff_check/*.slack build/east/handoff_east_check/
	env -u MODULE_VIEWS $(MAKE) LAYOUT=east handoff-readback HANDOFF=build/east/handoff_east HANDOFF_CHECK=build/east/handoff_east_check HANDOFF_SUFFIX=_east

# Pictures of the east layout: the placed top and its congestion map, the
# routed top, and the floorplans of both levels as built
pictures-east:
	env -u MODULE_VIEWS $(MAKE) LAYOUT=east image-adapter image-adapter-final picture-module picture-adapter

# Every stage of the east layout, from synthesis to views, partition first
build-east:
	env -u MODULE_VIEWS $(MAKE) LAYOUT=east build-module
	unset MODULE_VIEWS; $(MAKE) LAYOUT=east chains-module
	unset MODULE_VIEWS; $(MAKE) LAYOUT=east build-adapter
