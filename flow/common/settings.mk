# ============================================================================
# settings.mk : ORFS settings shared by both levels
# ============================================================================

export FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = ihp-sg13g2

SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# A database and its SDC after every step, so that any stage can be reopened.
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis maps against the slow corner, and every later stage repairs both
# the slow and the fast corner.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Sign-off scales the wire capacitance of its nominal extraction by 1.12 at
# the slow corner and by 0.88 at the fast one, resistance unchanged. Every
# stage's wire estimates and the flow's own SPEF get the same factors.
export WIRE_CAP_SCALE        = slow 1.12 fast 0.88
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/corner_parasitics.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Tracks on the cells' own grid; the platform's miss it.
export MAKE_TRACKS   = $(FLOW_COMMON)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Scan insertion on IHP is known to work only with timing-driven global
# placement off.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port budgets count from the built tree, so the SDC is read again after it
# and only then is timing repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl

export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.08

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

# Decap fills the free rows before detailed routing; placed after it, the
# cells break rule M1.b. Fill cells take the narrower gaps at the end.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/pre_detail_route.tcl
export ROW_FILL_CELLS       = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# The flow drops the repair margins before routing, so the routing ECO of
# the post-route hook keeps a copy of its own.
export ROUTE_ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# With the rows full, the stock antenna repair after routing has no room for
# its diodes; the hook makes room and routes again.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL        = $(FLOW_COMMON)/post_detail_route.tcl

# The stock final report reads its extraction unscaled at both corners; the
# hook reads it again per corner and reports once more.
export POST_FINAL_REPORT_TCL = $(FLOW_COMMON)/post_final_report.tcl
