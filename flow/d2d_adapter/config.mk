# -----------------------------------------------------------------------------
# config.mk: adapter top-level layout settings
# -----------------------------------------------------------------------------

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = d2d_adapter
export DESIGN_NICKNAME = d2d_adapter
export PLATFORM        = asap7

# =============================================================================
# Libraries, corners and macros
# =============================================================================

export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast

# With corners the flow reads only these lists, so the macros' views of each
# corner go in here too
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(MODULE_VIEWS)/d2d_module_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(MODULE_VIEWS)/d2d_module_fast.lib

# DFFHQx4 has no scan twin, and the platform would otherwise overwrite this list
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The partition's views come from MODULE_VIEWS, set by the Makefile: its routed
# views once they exist, a provisional abstract of its placement until then.
# Its abstract is read from the copy with its edge pins cleared. The SRAM has
# a typical view only, which serves every corner.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(ADAPTER_PARTITION_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(MODULE_VIEWS)/d2d_module_slow.lib

# =============================================================================
# Floorplan
# =============================================================================

# Bounding box of the L-shaped block, all on the grid of 0.432 um that both
# sites and the M3 and M5 tracks share, so partition pins stay on track:
#   partition row  4 x 65.232 + 6.048 clock channel = 266.976 um wide
#   core height    2.97 strip + 95.04 partitions + 248.67 arm = 346.68 um
# The frozen top's 10,807 um2 of cells and the SRAMs' 11,236 um2 need
# 42,390 um2 at 52%. The core is the tallest whole number of rows whose box
# stays within the specification's 92,570 um2, which leaves the arm
# 42,490 um2 outside the partitions and the notch. The core lies 27 nm
# inside the die at the south and north edges, so that the edge rows'
# rails, the straps' via stacks on them and the cells' shapes end inside
# the box (they reach up to 23 nm past a row): the die is
# 266.976 x 346.734 um, 92,569.6 um2. adapter_tracks.tcl lays the rows and
# tracks from the core's edge.
export DIE_AREA  = 0 0 266.976 346.734
export CORE_AREA = 0 0.027 266.976 346.707
export ADAPTER_CORE_INSET = 0.027
override export MAKE_TRACKS = $(FLOW_DIR)/scripts/adapter_tracks.tcl

# Outline of the L, in um
export ADAPTER_STRIP_HEIGHT   = 2.97
export ADAPTER_CLOCK_CHANNEL  = 6.048
export ADAPTER_ARM_WIDTH      = 160.272
export ADAPTER_NOTCH_CHANNEL  = 11.88
export ADAPTER_WEST_STRIP     = 6.048
export ADAPTER_SRAM_CHANNEL   = 10.26

export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/adapter_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_insert.tcl
export PDN_TCL            = $(FLOW_DIR)/scripts/adapter_pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/scripts/adapter_post_pdn.tcl

# Row keep-out around SRAMs and partitions
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The buffers of timing-driven placement are taken out after it, and the
# scan chains stitched (adapter_post_place.tcl)
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/adapter_post_place.tcl
export SCAN_CHAINS            = 8
export SCAN_FIRST_PORT        = 32

# =============================================================================
# Clock tree and repair
# =============================================================================

# Clock wires on M4 and M5. The SRAMs are taken off the tree while it is
# built, and adapter_post_cts.tcl hangs them on the flit tree, moves the
# divider flops to the root of the link tree and matches the trees. The
# clock multiplexers are not copied, because each tree starts at one.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/adapter_pre_cts.tcl

# The trees are built of LVT buffers. Left to pick its own cells, the tree
# builder built the flit tree of the release 3.1 run of RVT buffers alone,
# seven levels deep, and that tree set the latency that every other group
# is matched to (539 ps at the slow corner before the match). On the same
# placement the LVT buffers gave five levels and 406 ps. SLVT buffers gave
# 364 ps, but that tree scales less between the corners than the
# partitions' own trees, and at the fast corner it came 15 to 21 ps after
# them where the LVT tree came 6 to 8 ps after.
export CTS_BUF_LIST           = $(foreach size,4 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 -no_gate_clones \
                                -buf_list {$(CTS_BUF_LIST)}
export SKIP_REPORT_METRICS    = 1

# Repair after the tree runs on the constraints read again, at both corners
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/adapter_post_cts.tcl

# =============================================================================
# Routing and finishing
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/adapter_clock_wires.tcl

# The design repair after the global route sharpens the edges of every net
# into or over the partitions and SRAMs, a limit that no sign-off check
# holds: it added 37,293 buffers and left 69,382 overflows. Timing is
# repaired after the tree and again on the extracted routes instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Repair on the extracted routes before the fillers, under a name that the
# route step keeps
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/adapter_routed_repair.tcl
export ROUTED_HOLD_MARGIN    = 5

# The partitions' own layout goes into the merged GDS. The SRAM has an
# abstract only, and the platform lets its cell stay empty.
export ADDITIONAL_GDS = $(MODULE_VIEWS)/d2d_module.gds
