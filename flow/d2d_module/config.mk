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

# Core of 64.152 x 93.96 um (1,188 sites by 348 rows): the frozen
# partition's 3,503 um2 of cells at 58% need 6,040 um2. The partition gives
# up height rather than width, since its data runs from the PHY pins on the
# south edge to the top's pins on the north edge: a lower block shortens
# those paths and keeps the pitch of the 600 north pins, and each micrometre
# of width would cost the top's row of partitions four. The die's width is
# 151 steps of the top's 0.432 um grid. Two rows of margin all round hold
# the pins.
export DIE_AREA  = 0 0 65.232 95.04
export CORE_AREA = 0.54 0.54 64.692 94.5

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
