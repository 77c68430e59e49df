# ---------------------------------------------------------------------
# tools.mk
# Commands of the synthesis and layout tools
# ---------------------------------------------------------------------

empty :=
space := $(empty) $(empty)
comma := ,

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
# The summary line gives cells, registers and the estimated slack.
define run_synthesis
	SYNTH_OUT_DIR=$(1) SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR=/opt/signoff \
	    $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040" $(1)/synth.log
endef

# =====================================================================
# Equivalence
# =====================================================================

EQUIV_EXE    := eqcheck
EQUIV_BUDGET := 900

# $(1): work folder, which holds the layout's netlist as in/netlist.v.
# The checker refuses inputs in its working folder and paths through a
# link, so it runs in the real folder with its inputs in in/. The
# reference and the netlist both lack scan_out, and scan_en is held
# low. The synthesis stages guide the search. Only exit 0 is a proof.
define run_equivalence
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	    $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) --remove-port scan_out --findings $(1)/ref.findings -o $(1)/in/ref.v \
	    $(VERILOG_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIB_FILES),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: equiv.json"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    grep -h "Verdict" $(1)/equiv.log || tail -5 $(1)/equiv.log; exit $$status
endef

# =====================================================================
# Layout
# =====================================================================

# The stock flow runs on the router, which takes OpenROAD's commands.
ORFS_TOOL_SETTINGS := OPENROAD_EXE=$(ROUTER_EXE)

# Cells and registers of each unit, for the specification's size table
include $(CURDIR)/tools/size.mk
