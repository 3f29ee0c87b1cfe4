# -----------------------------------------------------------------------------
# tools.mk: tool commands for synthesis, layout, simulation, equivalence
# -----------------------------------------------------------------------------

SYNTHESIS_EXE   := gatesyn
LAYOUT_EXE      := /usr/local/bin/laypnr
SIMULATOR_EXE   := poppy
EQUIVALENCE_EXE := eqcheck
# Python with the klayout module, for reading layouts
PYTHON_EXE      ?= /opt/eda/bin/python3
# Pictures of layouts off screen: OpenROAD's view of a DEF with its routing
# and congestion, and KLayout's floorplan pictures (scripts/floorplan_image.py)
PICTURE_EXE     := QT_QPA_PLATFORM=offscreen openroad -exit
FLOORPLAN_IMAGE := QT_QPA_PLATFORM=offscreen klayout -z -nc -rx

# Synthesis of one level: $(1) top, $(2) output folder, $(3) constraints,
# $(4) Liberty of the level's hard macros
define synthesize
	mkdir -p $(2)
	FLOW_HOME=$(FLOW_HOME) $(SYNTHESIS_EXE) tools/synth.tcl $(1) $(2) $(3) $(NUM_CORES) $(4) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(2)/synth.log
endef

# The same from the synthesis script of another source tree, whose RTL it
# reads: $(1) script, then as above, $(6) settings for the script
define synthesize_from
	mkdir -p $(3)
	FLOW_HOME=$(FLOW_HOME) $(6) $(SYNTHESIS_EXE) $(1) $(2) $(3) $(4) $(NUM_CORES) $(5) > $(3)/synth.log 2>&1 \
	  || { tail -20 $(3)/synth.log; exit 1; }
	grep -E '^(cells|registers|area)' $(3)/synth.log
endef

# Logic added by an ECO, mapped to cells: $(1) module, $(2) source,
# $(3) netlist
define map_delta
	mkdir -p $(dir $(3))
	FLOW_HOME=$(FLOW_HOME) $(SYNTHESIS_EXE) tools/synth_delta.tcl $(1) $(2) $(3) > $(3).log 2>&1 \
	  || { tail -20 $(3).log; exit 1; }
endef

# A layout script in batch: $(1) script; settings come from the environment
define layout_script
	$(LAYOUT_EXE) -exit $(1)
endef
