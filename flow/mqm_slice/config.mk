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

# =====================================================================
# Routing
# =====================================================================

export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/grt_pre.tcl

# =====================================================================
# Views
# =====================================================================

# The top reads the routed slice. CI takes its views from the placed
# one on the command line.
VIEW_SOURCE ?= 6_final
