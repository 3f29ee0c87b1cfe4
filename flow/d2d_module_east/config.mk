# -----------------------------------------------------------------------------
# config.mk: module partition layout settings, east layout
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

# Core of 88.776 x 68.04 um (1,644 sites by 252 rows, 6,040 um2), which
# holds the frozen partition's 3,503 um2 of cells at 58%. The partitions
# stand in a column on the top's east edge, so the data runs along the rows
# from the PHY pins on the east edge to the top-facing pins on the west
# edge. The die is 8 x 8.64 um tall, so the pins of every instance meet the
# top's M4 and M6 tracks, and 208 steps of the top's 0.432 um grid wide.
export DIE_AREA  = 0 0 89.856 69.12
export CORE_AREA = 0.54 0.54 89.316 68.58

export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/module_pins_east.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_insert.tcl
export PDN_TCL            = $(FLOW_DIR)/scripts/module_pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/scripts/module_band.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# West band kept free of the partition's own M6 signal wiring. The channel
# beside the top's notch has about 690 vertical tracks for the 870 nets of
# u_module3 and the north of u_module2, so the rest run east along their
# pins' M6 tracks into the band and cross the partitions on the top's M7.
# Without it the top's first global route overflowed by 4,414 tracks, most at
# the channel's mouth (adapter-east-grt-1).
export M6_BAND_HEIGHT = 0
export M6_WEST_BAND   = 40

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

# Repair on the extracted routes before the fillers, under a name that the
# route step keeps. Its hold margin is 5 ps, as in the ECO session after it.
# The earlier repairs leave many paths right at their 10 ps, so at the same
# margin one endpoint 6 fs short once extracted set off a repair of 357
# paths, whose 21 um2 took the layout over 58% (run east-1).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/module_routed_repair.tcl
export ROUTED_HOLD_MARGIN    = 5
