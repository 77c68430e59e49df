# ---------------------------------------------------------------------
# common.mk
# ASAP7 settings shared by both levels
# ---------------------------------------------------------------------

COMMON_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(COMMON_DIR)/../..)

export PLATFORM = asap7

# =====================================================================
# Libraries and corners
# =====================================================================

# RVT comes first, so flip-flops and clock buffers are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeregfile_128x64 fakeram_256x128 fakeram_256x64
MACRO_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

# The macros have a typical view only, and their Liberty goes last.
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# =====================================================================
# Cells kept out of synthesis and repair
# =====================================================================

# The platform overwrites DONT_USE_CELLS, so the Makefile passes this
# list on the command line. DFFHQx4 has no scan twin, and scan flops
# and clock gates are placed by script only.
export PROJECT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                          DFFHQx4* DFFLQ* DFFASR*

# =====================================================================
# Parasitics
# =====================================================================

export LAYER_PARASITICS_FILE = $(COMMON_DIR)/set_rc.tcl

# =====================================================================
# Routing
# =====================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

# =====================================================================
# Scan
# =====================================================================

export POST_FLOORPLAN_TCL            = $(COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
