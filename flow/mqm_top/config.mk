# ---------------------------------------------------------------------
# config.mk
# Flow settings of the top level
# ---------------------------------------------------------------------

export DESIGN_NAME     = mqm_top
export DESIGN_NICKNAME = mqm_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

TOP_FLOW_DIR := $(PROJECT_DIR)/flow/mqm_top

# =====================================================================
# Sources and constraints
# =====================================================================

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.v \
                                         $(PROJECT_DIR)/rtl/slice/*.v \
                                         $(PROJECT_DIR)/rtl/top/*.v))
export SDC_FILE      = $(PROJECT_DIR)/constraints/mqm_top.func.sdc

# =====================================================================
# Slice views
# =====================================================================

# slice_abstract.tcl copies the slice flow's abstract into SLICE_VIEWS
# when it exists, else draws a provisional one from the slice's ports
# and first outline. The views' content enters the stage keys through
# the file lists below.
SLICE_RESULTS = $(PROJECT_DIR)/build/mqm_slice/orfs/results/asap7/mqm_slice/base
SLICE_VIEWS   = $(PROJECT_DIR)/build/mqm_top/slice_views
SLICE_RTL     = $(PROJECT_DIR)/rtl/slice/mqm_slice.v
SLICE_OUTLINE = 98 176

export ADDITIONAL_LEFS += $(SLICE_VIEWS)/mqm_slice.lef
export SLOW_LIB_FILES  += $(SLICE_VIEWS)/mqm_slice_slow.lib
export FAST_LIB_FILES  += $(SLICE_VIEWS)/mqm_slice_fast.lib

# =====================================================================
# Synthesis
# =====================================================================

export SYNTH_BLACKBOXES = mqm_slice

# =====================================================================
# Floorplan
# =====================================================================

export CHANNEL_WIDTH     = 12
export SPINE_HEIGHT      = 48
export EDGE_MARGIN       = 6
export MACRO_ROWS_HALO_Y = 2

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/slices.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER   = M7

# =====================================================================
# Placement
# =====================================================================

export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M7
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PLACE_DENSITY        = 0.55

# Slice registers on the top's ideal clock in every timed placement step
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/slice_latency.tcl
export PRE_RESIZE_TCL       = $(TOP_FLOW_DIR)/slice_latency.tcl
export PLACE_TIMING_TCL     = $(TOP_FLOW_DIR)/slice_latency.tcl

# The top's own chains are 32 to 35 of the 36 scan ports.
export SCAN_CHAINS      = 4
export SCAN_FIRST_CHAIN = 32
