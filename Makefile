# -----------------------------------------------------------------------------
# Makefile: synthesis and layout of partition and top
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL := /bin/bash
.SECONDEXPANSION:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD     := build
export FLOW_HOME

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
d2d_adapter_macros := $(BUILD)/d2d_module/views/d2d_module_slow.lib \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# The stock flow in its own folder, taking the netlist of synthesis as given:
# $(1) level, $(2) targets
define flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs FLOW_VARIANT=base \
	  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
	  SDC_FILE=$(CURDIR)/constraints/$(1)_func.sdc \
	  CONSTRAINTS_SDC=$(CURDIR)/constraints/$(1)_func.sdc \
	  $(2)
endef

# =============================================================================
# Partition
# =============================================================================

.PHONY: synth-module floorplan-module place-module check-module timing-module early-module image-module

synth-module: $(BUILD)/d2d_module/final/synth.v

floorplan-module: $(BUILD)/d2d_module/final/synth.v
	$(call stage_floorplan,d2d_module)

place-module:
	$(call stage_place,d2d_module)

check-module:
	$(call stage_check,d2d_module)

timing-module:
	$(call stage_timing,d2d_module)

early-module:
	signoff run signoff/d2d_module.toml --early $(BUILD)/d2d_module/place/placed.def

image-module:
	$(call stage_image,d2d_module)

# =============================================================================
# Top
# =============================================================================

.PHONY: synth-adapter floorplan-adapter place-adapter check-adapter timing-adapter early-adapter

synth-adapter: $(BUILD)/d2d_adapter/final/synth.v

floorplan-adapter: $(BUILD)/d2d_adapter/final/synth.v
	$(call stage_floorplan,d2d_adapter)

place-adapter:
	$(call stage_place,d2d_adapter)

check-adapter:
	$(call stage_check,d2d_adapter)

timing-adapter:
	$(call stage_timing,d2d_adapter)

early-adapter:
	signoff run signoff/d2d_adapter.toml --early $(BUILD)/d2d_adapter/place/placed.def

# =============================================================================
# Stages
# =============================================================================

$(BUILD)/%/final/synth.v: constraints/%_func.sdc tools/synth.tcl $$($$*_rtl) $$($$*_macros)
	$(call synthesize,$*,$(BUILD)/$*/synth,constraints/$*_func.sdc,$($*_macros))
	mkdir -p $(dir $@)
	cp $(BUILD)/$*/synth/synth.v $@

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
	    FLOW_CONFIG=flow/$(1)/config.mk MACRO_LIBS="$($(1)_check_libs)" \
	    $(LAYOUT_EXE) -exit scripts/check_layout.tcl > $(BUILD)/$(1)/check_$$stage.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|      |d2d_)' $(BUILD)/$(1)/check_$$stage.log; \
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
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/$(1)/place/placed.def IMAGE=$(BUILD)/$(1)/place/placed.png \
	  openroad -exit scripts/save_image.tcl > $(BUILD)/$(1)/place/image.log 2>&1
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

