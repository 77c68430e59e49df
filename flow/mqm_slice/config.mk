# ---------------------------------------------------------------------
# config.mk
# Flow settings of the hardened slice
# ---------------------------------------------------------------------

export DESIGN_NAME     = mqm_slice
export DESIGN_NICKNAME = mqm_slice

include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

# Layout threads, those of run slice-10
FLOW_THREADS = 8

SLICE_FLOW_DIR := $(PROJECT_DIR)/flow/mqm_slice

# =====================================================================
# Sources and constraints
# =====================================================================

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.v \
                                         $(PROJECT_DIR)/rtl/slice/*.v))
export SDC_FILE      = $(PROJECT_DIR)/constraints/mqm_slice.flow.sdc
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/mqm_slice.func.sdc

# =====================================================================
# Synthesis
# =====================================================================

export SYNTH_BLACKBOXES =

# =====================================================================
# Floorplan
# =====================================================================

# The core holds 48% standard cells and macros, taken from the routed
# slice at RTL freeze (slice-10: 2,913.2 um2 of cells and taps, 5,056.1
# um2 of macros). 95.58 x 173.61 um core (1,770 sites by 643 rows),
# inset by 1.08 um on each side: a 97.74 x 175.77 um die (1:1.80).
export DIE_AREA  = 0 0 97.74 175.77
export CORE_AREA = 1.08 1.08 96.66 174.69

export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export IO_CONSTRAINTS    = $(SLICE_FLOW_DIR)/io.tcl
export PDN_TCL           = $(SLICE_FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M6

# =====================================================================
# Placement
# =====================================================================

export IO_PLACER_H   = M4
export IO_PLACER_V   = M5
export PLACE_DENSITY = 0.60
export SCAN_CHAINS   = 4

# Both grades keep release 1.0's pins, layers and pin order, so that the
# slice drops into the same chip floorplan: every signal pin is fixed
# where release 1.0's build placed it before the pin placer runs, and
# the placer leaves fixed pins alone.
export FIXED_PINS           = $(SLICE_FLOW_DIR)/pins_1_0.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/common/fixed_pins.tcl

# =====================================================================
# Routing
# =====================================================================

export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/grt_pre.tcl

# Hold repair after the tree and after global routing ends at the
# margin. Padding endpoints that met it, the repair at 900 MHz added
# 1,427 hold buffers (115 um2) and took the slice to 48.66%
# utilization. It may use the kit's hold buffers, which give up to 1.8
# times the delay per area of BUFx2 at the fast corner.
export CTS_HOLD_REPAIR_TCL = $(PROJECT_DIR)/tools/hold_repair.tcl
export HOLD_REPAIR_CELLS   = */HB*xp67_ASAP7_75t_*

# The memories' read paths leave little slack at both grades, and a
# third of one bank's read-data loads stood beyond the bank. Their
# routes over the bank took the tracks beside its pins that the pins'
# own access needs, and the router left markers at the banks' pins
# (grt_pre.tcl).
export GLOBAL_ROUTE_PIN_STRIP = 0.5

# The ECO stages take the eco revision's exception on slice_id, which
# ECO A reads (constraints/mqm_slice.eco.sdc), and repair the cells of
# the eco revision's own cones. With the memories' corner derates ECO
# A's stage read -32.7 ps at 850 MHz without them, from slice_id[0] to
# candidate_skip, as at 900 MHz.
export ECO_SDC_FILE = $(PROJECT_DIR)/constraints/mqm_slice.eco.sdc
export ECO_REPAIR_OWN_CELLS = 1

# At 900 MHz ECO A's new flops in the walker's gated group stood 50 um
# from their leaf's buffer, and their clock slew at the typical corner
# read 61.1 ps against 60 at sign-off. A new flop farther from its
# leaf's buffer than half of the leaf's own sinks is pulled in to them
# (flow/eco/eco_layout.tcl) at both grades. The top's ECOs add no
# flops.
export ECO_CLOCK_REACH = 1

# With repair ending at the margin on global routes, the routed slice
# read +1.2 ps of hold at the fast corner at 900 MHz. As at the top,
# hold is brought back to the margin on the extracted layout, before
# the router's markers are cleaned up, and the nets on the macros' pins
# are kept as routed.
export POST_DETAIL_ROUTE_TCL      = $(SLICE_FLOW_DIR)/route_post.tcl
export GRT_DETAIL_ROUTE_TCL       = $(SLICE_FLOW_DIR)/grt_pre.tcl
export HOLD_DETAIL_ROUTE_TCL      = $(PROJECT_DIR)/flow/common/route_hold.tcl
export CLEAN_DETAIL_ROUTE_TCL     = $(PROJECT_DIR)/flow/common/route_clean.tcl
export DETAILED_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export DETAILED_ROUTE_HOLD_KEEP_MACRO_NETS = 1
export DETAILED_ROUTE_PORT_BUFFERS         = 1

# =====================================================================
# Views
# =====================================================================

# The top reads the routed slice. CI takes its views from the placed
# one on the command line.
VIEW_SOURCE ?= 6_final
