# ---------------------------------------------------------------------
# config.mk
# Flow settings of the top level
# ---------------------------------------------------------------------

export DESIGN_NAME     = mqm_top
export DESIGN_NICKNAME = mqm_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

# Layout threads, those of run top-33
FLOW_THREADS = 6

TOP_FLOW_DIR := $(PROJECT_DIR)/flow/mqm_top

# =====================================================================
# Sources and constraints
# =====================================================================

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.v \
                                         $(PROJECT_DIR)/rtl/slice/*.v \
                                         $(PROJECT_DIR)/rtl/top/*.v))
export SDC_FILE      = $(PROJECT_DIR)/constraints/mqm_top.flow.sdc
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/mqm_top.func.sdc

# =====================================================================
# Slice views
# =====================================================================

# The top reads the slice flow's abstract once that flow has written
# all of it. Until then slice_abstract.tcl, which make runs as it reads
# these settings, draws a provisional abstract from the slice's ports
# and first outline.
SLICE_RESULTS := $(PROJECT_DIR)/$(MQM_BUILD)/mqm_slice/orfs/results/asap7/mqm_slice/base
SLICE_FILES   := mqm_slice.lef mqm_slice_slow.lib mqm_slice_typical.lib mqm_slice_fast.lib
SLICE_FOUND   := $(words $(wildcard $(addprefix $(SLICE_RESULTS)/,$(SLICE_FILES))))

ifeq ($(SLICE_FOUND),4)
SLICE_VIEWS := $(SLICE_RESULTS)
else ifeq ($(SLICE_FOUND),0)
SLICE_VIEWS := $(PROJECT_DIR)/$(MQM_BUILD)/mqm_top/slice_views
else
$(error the slice flow wrote only $(SLICE_FOUND) of $(SLICE_FILES) in $(SLICE_RESULTS))
endif

export PRE_SYNTH_SCRIPT = $(TOP_FLOW_DIR)/slice_abstract.tcl
export SLICE_LEF        = $(SLICE_VIEWS)/mqm_slice.lef
export SLICE_RTL        = $(PROJECT_DIR)/rtl/slice/mqm_slice.v
# The slice's mean flop arrival, which the routed stage aligns the
# top's registers with (route_clock.tcl)
export SLICE_CLOCK_FILE = $(SLICE_RESULTS)/mqm_slice_clock.txt
export SLICE_OUTLINE    = 98 176

export ADDITIONAL_LEFS += $(SLICE_LEF)
export ADDITIONAL_GDS   = $(SLICE_RESULTS)/6_final.gds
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
# Rows along the north edge, above the upper slices, for the buffers of
# the AXI and scan ports there. Without them a north input reached its
# buffer in the spine over about 180 um of M7 driven from outside, and
# in top-35 sign-off read 0.352 ns of slew (limit 0.32) at the buffer.
# 5.4 um is one M6 strap pitch, so the strip holds one M6 strap that
# joins its rails to the M7 straps; the rows' 2 um halo above the slices
# leaves twelve rows.
export NORTH_STRIP       = 5.4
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
export PLACE_DENSITY        = 0.55

# Both grades keep release 1.0's pins, layers and pin order, so that the
# top drops into the same chip floorplan: every signal pin is fixed
# where release 1.0's build placed it before the pin placer runs, and
# the placer leaves fixed pins alone.
export FIXED_PINS           = $(TOP_FLOW_DIR)/pins_1_0.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/common/fixed_pins.tcl

# An AXI input net, repaired on estimated wires, reached 0.346 ns of
# slew against 0.32 in the extracted layout. Repair aims 20% lower.
export SLEW_MARGIN = 20

# The dispatch FIFOs and the fan-out table each pack several thousand
# cells into 40 um of the spine, and global routing overflowed there
# by 1,600 to 3,000 edges. The placer swells cells until the wires'
# demand is 60% of the tracks around them.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.6

# Slice registers on the top's ideal clock in every timed placement step
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/slice_latency.tcl
export PRE_RESIZE_TCL       = $(TOP_FLOW_DIR)/resize_pre.tcl
export PLACE_TIMING_TCL     = $(TOP_FLOW_DIR)/slice_latency.tcl

# The top's own chains are 32 to 35 of the 36 scan ports.
export SCAN_CHAINS      = 4
export SCAN_FIRST_CHAIN = 32

# =====================================================================
# Clock tree
# =====================================================================

# A tree of BUFx16f and BUFx24 cells at the top reaches its registers
# about 60 ps sooner than one of BUFx12 alone (top-20).
export CTS_ARGS = -buf_list "BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L" \
                  -root_buf BUFx24_ASAP7_75t_L -max_skew 30

# Hold-failing endpoints are listed by class before repair
export CTS_HOLD_CLASSES_TCL = $(PROJECT_DIR)/flow/common/hold_classes.tcl

# The slices' clock pins are balanced ahead of the common steps
export POST_CTS_TCL        = $(TOP_FLOW_DIR)/cts_post.tcl
export COMMON_POST_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_post.tcl

# Repair after the tree removed the input buffers of axi_awaddr[7] and
# axi_awvalid, which sign-off wants at every switching port.
export SKIP_BUFFER_REMOVAL = 1

# =====================================================================
# Routing
# =====================================================================

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl

# The tree routes on M5 to M7, clear of the spine's crowded M4, and its
# buffers are sized for the lower resistance there: its latency fell by
# about 90 ps against M4 to M7 (top-30 against top-29).
export MIN_CLK_ROUTING_LAYER = M5

# Hold repair before detailed routing stops at the margin, and the
# routed layout is brought back to it on extracted wires before the
# router's markers are cleaned up. The stock route step drops
# HOLD_SLACK_MARGIN, so that step takes it under a name of its own.
export CTS_HOLD_REPAIR_TCL        = $(PROJECT_DIR)/tools/hold_repair.tcl
export POST_DETAIL_ROUTE_TCL      = $(PROJECT_DIR)/flow/common/route_post.tcl
export HOLD_DETAIL_ROUTE_TCL      = $(PROJECT_DIR)/flow/common/route_hold.tcl
# The slices' registers are aligned with the top's before that repair,
# on the extracted layout (route_clock.tcl)
export CLOCK_DETAIL_ROUTE_TCL     = $(TOP_FLOW_DIR)/route_clock.tcl
export CLEAN_DETAIL_ROUTE_TCL     = $(PROJECT_DIR)/flow/common/route_clean.tcl
export DETAILED_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Idle power is judged at SS, 100 C, where leakage is a quarter of the
# top's idle standard-cell power. The threshold step that raises slack
# cells (route_power.tcl) is not run: on the extracted layout it broke
# the ECO stages' count, on the placement estimate the base's setup.
# POWER_DETAIL_ROUTE_TCL names it where it is run; its settings stay.
export DETAILED_ROUTE_POWER_MARGIN = 35
export DETAILED_ROUTE_POWER_KEEP   = u_slice*/spare_out*

# At 900 MHz one wire from the spine over a slice to the north strip
# read 0.220 ns of slew on the extracted layout and 0.338 ns at sign-off
# against 0.32. The drivers of nets over 65% of the limit on the
# extracted layout are sized up, for 55% of it, before hold repair
# (route_hold.tcl). Slower thresholds lengthen edges at both grades.
export DETAILED_ROUTE_SLEW_MARGIN = 35
export DETAILED_ROUTE_SLEW_AIM    = 45

# =====================================================================
# ECO stages
# =====================================================================

# At 900 MHz ECO A's skip reports reached the top's pick at +0.2 ps in
# the stage's first trial, since the base leaves those pins untimed.
# The stages' setup repair aims at a margin there. At 850 MHz, where
# the threshold step leaves thousands of endpoints between 20 and 35 ps,
# that margin took ECO A's stage to 1,912 added or moved cells against
# a limit of 1,242.
ifeq ($(MQM_GRADE),900)
ECO_SETUP_SLACK_MARGIN = 20
endif

# Those paths run through the pick's logic, which the base leaves
# untimed, so the stages first repair them with their cells free and
# the rest kept (flow/eco/eco_layout.tcl). With repair of a few cells
# at a time alone, ECO A read -23.1 ps in the 900 MHz grade's first
# clean run, and -35.2 ps at 850 MHz once the base's threshold step had
# raised the pick's cells, which no timed path held back.
export ECO_REPAIR_PATH_CELLS = 1
