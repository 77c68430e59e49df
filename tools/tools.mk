# ---------------------------------------------------------------------
# tools.mk
# Commands of the synthesis and layout tools
# ---------------------------------------------------------------------

SYNTH_EXE    := gatesyn
ROUTER_EXE   := /usr/local/bin/laypnr
SYNTH_SCRIPT := $(CURDIR)/tools/synth.tcl

# Versions enter the stage keys, so a new tool reruns its stages.
SYNTH_VERSION  := $(shell $(SYNTH_EXE) --version 2>/dev/null)
ROUTER_VERSION := $(shell $(ROUTER_EXE) -version 2>/dev/null)

# =====================================================================
# Synthesis
# =====================================================================

# $(1): output folder. The script reads the level's flow variables.
define run_synthesis
	SYNTH_OUT_DIR=$(1) SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR=/opt/signoff \
	    $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
endef

# =====================================================================
# Layout
# =====================================================================

# The stock flow runs on the router, which takes OpenROAD's commands.
ORFS_TOOL_SETTINGS := OPENROAD_EXE=$(ROUTER_EXE)
