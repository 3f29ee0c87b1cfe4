# -----------------------------------------------------------------------------
# config.mk: module partition layout settings
# -----------------------------------------------------------------------------

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = d2d_module
export DESIGN_NICKNAME = d2d_module
export PLATFORM        = asap7

# =============================================================================
# Libraries and corners
# =============================================================================

export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# DFFHQx4 has no scan twin, and the platform would otherwise overwrite this list
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# =============================================================================
# Floorplan
# =============================================================================

# Core of 64.152 x 98.01 um (1,188 sites by 363 rows), sized for the routed
# partition: the synthesized 2,818 um2 grows by the 1.247 that the depth-8
# layout showed from synthesis to the routed cells (2,609 to 3,254 um2), and
# with its taps fills about 56.5% of the core, at the aspect ratio of the first
# estimate. The die's width is 151 steps of the top's 0.432 um grid. Two rows
# of margin all round hold the pins.
export DIE_AREA  = 0 0 65.232 99.09
export CORE_AREA = 0.54 0.54 64.692 98.55

export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/module_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_insert.tcl
export PDN_TCL            = $(FLOW_DIR)/scripts/module_pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/scripts/module_band.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# North band kept free of the partition's own M6 signal wiring
export M6_BAND_HEIGHT = 40

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY         = 0.68
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS           = 8

# =============================================================================
# Clock tree and repair
# =============================================================================

# Clock wires are estimated and routed on M4 and M5. The skew bound keeps the
# port registers within the sign-off bar of their clock's mean arrival. The
# clock gate and the multiplexers are not copied, because the link tree is
# delayed after the tree at the one multiplexer output.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/module_clock_wires.tcl
export CTS_ARGS               = -max_skew 30 -no_gate_clones
export SKIP_REPORT_METRICS    = 1

# Repair after the tree runs on the constraints read again, at both corners
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/module_post_cts.tcl

# =============================================================================
# Routing
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/module_clock_wires.tcl

# Repair on the extracted routes before the fillers, with the same hold
# margin, under a name that the route step keeps
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/module_routed_repair.tcl
export ROUTED_HOLD_MARGIN    = $(HOLD_SLACK_MARGIN)
