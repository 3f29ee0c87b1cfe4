# -----------------------------------------------------------------------------
# config.mk: adapter top-level layout settings, east layout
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

# Bounding box of the L-shaped block. The partitions stand in a column on
# the east edge at a pitch of 69.12 um, with a clock channel of 8.64 um
# between the second and third; both are multiples of 8.64 um, the common
# grid of rows, M4 and M6, so every instance's pins lie on the top's tracks.
# The core is 1,056 rows tall, 27 nm inside the die at the south and north
# edges as in the south layout, and the die is the widest multiple of the
# 0.432 um grid within 92,570 um2: 324.432 x 285.174 um, 92,519.6 um2.
# The notch's foot is the row boundary that leaves the core outside the
# partitions and the notch nearest the south layout's 42,490 um2 (42,486).
export DIE_AREA  = 0 0 324.432 285.174
export CORE_AREA = 0 0.027 324.432 285.147
export ADAPTER_CORE_INSET = 0.027
override export MAKE_TRACKS = $(FLOW_DIR)/scripts/adapter_tracks.tcl

# Outline of the L, in um
export ADAPTER_ARM_WIDTH      = 231.552
export ADAPTER_EAST_STRIP     = 3.024
export ADAPTER_CLOCK_CHANNEL  = 8.64
export ADAPTER_NOTCH_BOTTOM   = 170.667
export ADAPTER_NOTCH_CHANNEL  = 11.664
export ADAPTER_SOUTH_STRIP    = 5.94
export ADAPTER_SRAM_CHANNEL   = 10.26
export ADAPTER_SRAM_WEST      = 0.864
export ADAPTER_NOTCH_SIDE     = west

# Strap offsets that put one VDD and VSS pair of M5 and of M7 over the east
# strip (x 321.408 to 324.432), whose rows join no other strap, and keep
# both off the notch's east side (x 219.888): at 3.0 um an M7 strap
# straddled it, and the notch cut left a 72 nm sliver of it. M6 straps stop
# 0.3 um short of the partitions, since their ends in the east strip broke
# the M6 spacing to the PHY wires beside them 25 times (adapter-east-route-1).
export ADAPTER_M5_OFFSET      = 4.2
export ADAPTER_M7_OFFSET      = 3.5
export ADAPTER_M6_PARTITION_GAP = 0.3

# The east strip and the channel beside the notch meet the rest of the grid
# along their own straps only (east strip: in the clock channel; channel: at
# the notch's foot). M6 supply straps cross the partition column in the
# partitions' insets, where they have no M6: along the die's south edge (the
# grid's first VSS strap, carried across), across each pair of abutting
# partitions, and along the north edge (adapter_post_pdn.tcl). A partition's
# M6 lies between 0.832 and 68.512 um of its own height (PHY pins at its
# east edge), so the free heights are 68.58 to 69.94 um between u_module0
# and u_module1, 215.50 to 216.82 um between u_module2 and u_module3, up to
# 0.82 um and from 284.58 um; each strap clears them by 40 nm and the grid's
# own M6 straps (216.396 um) by 96 nm. From x = 220.0 um, 0.1 um east of the
# notch's side, to 324.35 um.
export ADAPTER_CORRIDORS = VSS:0.396:0.684:220.0:324.35 \
                           VSS:68.75:69.038:220.0:324.35 VDD:69.134:69.422:220.0:324.35 \
                           VSS:215.6:215.888:220.0:324.35 VDD:215.984:216.272:220.0:324.35 \
                           VSS:284.7:284.988:220.0:324.35

export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/adapter_floorplan_east.tcl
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
# The flops that drive the partitions' half_tx inputs go beside their pins
# (adapter_boundary_flops.tcl), in three columns 3.24 um apart across the
# channel beside the notch, and at least 8.64 um above a partition's south
# edge
export ADAPTER_BOUNDARY_PINS    = half_tx_
export ADAPTER_BOUNDARY_COLUMNS = 3
export ADAPTER_BOUNDARY_PITCH   = 3.24
export ADAPTER_BOUNDARY_MOUTH   = 8.64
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

export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 -no_gate_clones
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

# The global route keeps what overflow is left at the two funnels of the
# crossing nets, the foot of the channel beside the notch and the west end
# of the clock channel, for the detailed router to resolve
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The nets over a slew or load limit on the global routes, and only those,
# are repaired before the detailed route (adapter_grt_repair.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/adapter_grt_repair.tcl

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
