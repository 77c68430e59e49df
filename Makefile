# ---------------------------------------------------------------------
# Makefile
# Synthesis and layout of both levels
# ---------------------------------------------------------------------

LEVEL   ?= mqm_slice
THREADS ?= 4
BUILD   ?= build

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include flow/$(LEVEL)/config.mk
include $(PLATFORM_DIR)/config.mk
include tools/tools.mk

LEVEL_DIR := $(abspath $(BUILD))/$(LEVEL)
SYNTH_DIR := $(LEVEL_DIR)/synth
ORFS_DIR  := $(LEVEL_DIR)/orfs
RESULTS   := $(ORFS_DIR)/results/asap7/$(DESIGN_NICKNAME)/base
REPORTS   := $(ORFS_DIR)/reports/asap7/$(DESIGN_NICKNAME)/base
STAMPS    := $(LEVEL_DIR)/stamps

.PHONY: all synth floorplan place report clean help check-floorplan check-floorplan-cases
.DEFAULT_GOAL := help

help:
	@echo "make synth|floorplan|place|report LEVEL=mqm_slice|mqm_top [THREADS=n]"
	@echo "make all              every result of both levels"
	@echo "make check-floorplan  floorplan and scan targets of the placed slice"
	@echo "make check-floorplan-cases  shows that each bad input fails"

# =====================================================================
# Stage keys
# =====================================================================

# A stage is redone when its key changes. The key hashes the previous
# stage's key, the values of the stage's variables and the content of
# every project file they name, so file dates play no part. A stage
# that runs drops the stamps of the stages after it.
KEYS := $(LEVEL_DIR)/keys
$(shell mkdir -p $(STAMPS) $(KEYS))

stage_files = $(filter-out $(FLOW_HOME)/%,$(sort $(wildcard $(filter /%,$(foreach v,$(1),$($(v)))))))
stage_text  = $(file >$(KEYS)/$(1),$(2))$(foreach v,$(3),$(file >>$(KEYS)/$(1),$(v) = $($(v))))
stage_key   = $(strip $(stage_text)$(firstword $(shell cat $(KEYS)/$(1) $(call stage_files,$(3)) | sha256sum)))

CONFIG_FILES := flow/common/common.mk flow/$(LEVEL)/config.mk
CONFIG_VARS  := $(shell sed -n 's/^export *\([A-Z0-9_]*\).*/\1/p' $(CONFIG_FILES) | sort -u)

PLACE_PATTERNS := PLACE_% GPL_% %_PLACEMENT_ARGS CELL_PAD_% ENABLE_DPO DPO_% \
                  %_GLOBAL_PLACE_SKIP_IO_TCL %_GLOBAL_PLACE_TCL %_IO_PLACEMENT_TCL \
                  %_RESIZE_TCL %_DETAIL_PLACE_TCL IO_PLACER_% PLACE_PINS_ARGS \
                  DONT_BUFFER_PORTS BUFFER_PORTS_ARGS TNS_END_PERCENT SCAN_%

SYNTH_VARS     := DESIGN_NAME VERILOG_FILES SDC_FILE SYNTH_BLACKBOXES SLOW_LIB_FILES \
                  PROJECT_DONT_USE TECH_LEF SC_LEF ADDITIONAL_LEFS SYNTH_SCRIPT SYNTH_VERSION \
                  PRE_SYNTH_SCRIPT
PLACE_VARS     := $(filter $(PLACE_PATTERNS),$(CONFIG_VARS)) ROUTER_VERSION
FLOORPLAN_VARS := $(filter-out $(PLACE_VARS),$(CONFIG_VARS)) ROUTER_VERSION
REPORT_VARS    := REPORT_SCRIPTS

REPORT_SCRIPTS := $(CURDIR)/flow/common/report_place.tcl $(CURDIR)/flow/common/save_image.tcl

SYNTH_KEY     := $(call stage_key,synth,$(LEVEL),$(SYNTH_VARS))
FLOORPLAN_KEY := $(call stage_key,floorplan,$(SYNTH_KEY),$(FLOORPLAN_VARS))
PLACE_KEY     := $(call stage_key,place,$(FLOORPLAN_KEY),$(PLACE_VARS))
REPORT_KEY    := $(call stage_key,report,$(PLACE_KEY),$(REPORT_VARS))

SYNTH_STAMP     := $(STAMPS)/synth.$(SYNTH_KEY)
FLOORPLAN_STAMP := $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
PLACE_STAMP     := $(STAMPS)/place.$(PLACE_KEY)
REPORT_STAMP    := $(STAMPS)/report.$(REPORT_KEY)

# =====================================================================
# Stock flow
# =====================================================================

# The stock flow runs in a clean environment and reads the level's
# configuration itself.
ORFS = env -i PATH="$$PATH" HOME="$$HOME" QT_QPA_PLATFORM=offscreen \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
    WORK_HOME=$(ORFS_DIR) \
    NUM_CORES=$(THREADS) \
    DONT_USE_CELLS="$(PROJECT_DONT_USE)" \
    $(ORFS_TOOL_SETTINGS)

# =====================================================================
# Stages
# =====================================================================

synth:     $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place:     $(PLACE_STAMP)
report:    $(REPORT_STAMP)

$(SYNTH_STAMP):
	rm -rf $(SYNTH_DIR) $(STAMPS)/*
	mkdir -p $(SYNTH_DIR)
	$(if $(PRE_SYNTH_SCRIPT),tclsh $(PRE_SYNTH_SCRIPT))
	$(call run_synthesis,$(SYNTH_DIR))
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -rf $(ORFS_DIR) $(STAMPS)/floorplan.* $(STAMPS)/place.* $(STAMPS)/report.*
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN_NAME).v $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl STAGE=2_floorplan RUN_LOG_NAME_STEM=2_write_def
	touch $@

$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(RESULTS)/3_* $(STAMPS)/place.* $(STAMPS)/report.*
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl STAGE=3_place RUN_LOG_NAME_STEM=3_write_def
	touch $@

$(REPORT_STAMP): | $(PLACE_STAMP)
	rm -f $(STAMPS)/report.*
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=3_image \
	    OPENROAD_EXE=$$(command -v openroad) STAGE=3_place IMAGE=$(LEVEL_DIR)/$(LEVEL)_place.png
	cat $(REPORTS)/place_summary.rpt
	sed -n '/Final congestion report/,/Tightest area/p' $(ORFS_DIR)/logs/asap7/$(DESIGN_NICKNAME)/base/3_report.log
	touch $@

# =====================================================================
# Floorplan check
# =====================================================================

CHECK = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl

# The check holds the placed slice.
check-floorplan: $(PLACE_STAMP)
	@[ "$(LEVEL)" = mqm_slice ] || { echo "the floorplan check is the slice's"; exit 1; }
	@CHECK_DEF=$(abspath $(BUILD))/mqm_slice/orfs/results/asap7/mqm_slice/base/3_place.def \
	CHECK_CONFIG=flow/mqm_slice/config.mk CHECK_TOP_CONFIG=flow/mqm_top/config.mk \
	    $(CHECK) > $(LEVEL_DIR)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|check_floorplan)' $(LEVEL_DIR)/check_floorplan.log; exit $$status

# Each bad input must fail the check that its name gives, and print
# a FAIL line for it.
check-floorplan-cases:
	@passed=0; failed=0; \
	for case in tests/cases/check_floorplan_*.def; do \
	    name=$$(basename $$case .def); check=$${name#check_floorplan_}; \
	    config=tests/cases/$$name.mk; [ -f $$config ] || config=flow/mqm_slice/config.mk; \
	    CHECK_ONLY=$$check CHECK_DEF=$$case CHECK_CONFIG=$$config CHECK_TOP_CONFIG=flow/mqm_top/config.mk \
	        $(CHECK) > $(LEVEL_DIR)/$$name.log 2>&1; status=$$?; \
	    line=$$(grep "^FAIL  $$check " $(LEVEL_DIR)/$$name.log); \
	    if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	        passed=$$((passed + 1)); echo "ok    $$name: $$line"; \
	    else \
	        failed=$$((failed + 1)); echo "miss  $$name: exit $$status, no FAIL line for $$check"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# =====================================================================
# Everything
# =====================================================================

# Each level starts from a clean environment, since the platform
# settings append to lists that an inherited copy would double.
SUBMAKE = env -i PATH="$$PATH" HOME="$$HOME" MAKEFLAGS="$$MAKEFLAGS" $(MAKE) --no-print-directory

all:
	$(SUBMAKE) LEVEL=mqm_slice THREADS=$(THREADS) report
	$(SUBMAKE) LEVEL=mqm_top THREADS=$(THREADS) report

clean:
	rm -rf $(LEVEL_DIR)
