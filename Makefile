# ---------------------------------------------------------------------
# Makefile
# Synthesis, layout and CI checks of both levels
# ---------------------------------------------------------------------

LEVEL   ?= mqm_slice
THREADS ?= 4
# The grade's folder (flow/common/common.mk) unless given
BUILD   ?= $(MQM_BUILD)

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
LOGS      := $(ORFS_DIR)/logs/asap7/$(DESIGN_NICKNAME)/base
STAMPS    := $(LEVEL_DIR)/stamps

.PHONY: all synth floorplan place report views clean help path-classes handoff signoff signoff-900 signoff-layouts signoff-base signoff-eco eco-sources ci-eco \
        check-flow check-floorplan check-floorplan-cases equivalence \
        ci ci-function ci-bench ci-unit ci-flow ci-flow-cases ci-floorplan ci-equiv ci-early ci-grade
.DEFAULT_GOAL := help

help:
	@echo "make synth|floorplan|place|report|cts|grt|route|final|views LEVEL=mqm_slice|mqm_top [THREADS=n]"
	@echo "make all                    every result of both levels, with the slice's views"
	@echo "make handoff                hand-off views of both levels in build/handoff (not CI)"
	@echo "make signoff                both revisions to GDS, their four sign-off runs and the project checks (not CI)"
	@echo "make signoff-900            the same at the 900 MHz grade, in build/900 (not CI)"
	@echo "make signoff-base           both levels to GDS, the sign-off run of each and the project checks (not CI)"
	@echo "make signoff-eco            ECO A and ECO B on both levels' routed base, and their sign-off runs (not CI)"
	@echo "make path-classes           worst setup path of each path class at CLASS_STAGE (3_place, 5_1_grt, 6_final)"
	@echo "MQM_GRADE=900               any target at the 900 MHz grade (850 by default)"
	@echo "make check-flow             constraint, placement and supply checks of a level"
	@echo "make equivalence            last netlist of a level against its RTL"
	@echo "make check-floorplan        floorplan and scan targets of the placed slice"
	@echo "make check-floorplan-cases  shows that each bad input fails"
	@echo "make ci                     every CI step below, then fails if any failed"
	@echo "make ci-function            testbench, coverage and mutants under the sign-off command"
	@echo "make ci-eco                 the eco revision's testbench under the sign-off command"
	@echo "make ci-bench               every run of the testbench's list in the simulator"
	@echo "make ci-unit                unit testbenches of the top's skip path and of the slice"
	@echo "make ci-flow                the slice from a clean folder through placement, then check-flow"
	@echo "make ci-flow-cases          shows that each bad input fails check-flow"
	@echo "make ci-floorplan           check-floorplan on the ci-flow slice"
	@echo "make ci-equiv               equivalence of the ci-flow netlist"
	@echo "make ci-early               early sign-off of the ci-flow slice and of the synthesized top"
	@echo "make ci-grade               lock check of the 900 MHz configurations, early sign-off of that slice"

# =====================================================================
# Preparation
# =====================================================================

# A level's preparation script writes files that synthesis reads, such
# as the top's provisional slice views. It runs while make reads the
# settings, so the stage keys below hash what it wrote.
ifneq ($(PRE_SYNTH_SCRIPT),)
PRE_SYNTH_OUTPUT := $(shell tclsh $(PRE_SYNTH_SCRIPT) 2>&1; echo "exit $$?")
ifneq ($(lastword $(PRE_SYNTH_OUTPUT)),0)
$(error $(PRE_SYNTH_SCRIPT) failed: $(PRE_SYNTH_OUTPUT))
endif
endif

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

DEF_SCRIPT    := $(CURDIR)/flow/common/write_def.tcl
REPORT_SCRIPT := $(CURDIR)/flow/common/report_place.tcl
IMAGE_SCRIPT  := $(CURDIR)/flow/common/save_image.tcl
VIEW_SCRIPT   := $(CURDIR)/flow/common/write_views.tcl
FINAL_SCRIPT  := $(CURDIR)/flow/common/report_final.tcl

# The views of a block are taken from this stage. A level's settings
# name 6_final once it is routed.
VIEW_SOURCE  ?= 3_place
VIEW_CORNERS := slow typical fast
VIEW_FILES   := $(RESULTS)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/$(DESIGN_NAME)_$(corner).lib) \
                $(if $(filter 6_final,$(VIEW_SOURCE)),$(RESULTS)/$(DESIGN_NAME)_clock.txt)

PLACE_PATTERNS := PLACE_% GPL_% %_PLACEMENT_ARGS CELL_PAD_% ENABLE_DPO DPO_% \
                  %_GLOBAL_PLACE_SKIP_IO_TCL %_GLOBAL_PLACE_TCL %_IO_PLACEMENT_TCL \
                  %_RESIZE_TCL %_DETAIL_PLACE_TCL IO_PLACER_% PLACE_PINS_ARGS \
                  DONT_BUFFER_PORTS BUFFER_PORTS_ARGS TNS_END_PERCENT SCAN_% SLEW_MARGIN CAP_MARGIN
CTS_PATTERNS   := CTS_% %_CTS_TCL SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SKIP_BUFFER_REMOVAL \
                  FLOW_SDC_FILE
GRT_PATTERNS   := GLOBAL_ROUTE_% %_GLOBAL_ROUTE_TCL ROUTING_LAYER_ADJUSTMENT SKIP_INCREMENTAL_REPAIR \
                  SKIP_ANTENNA_REPAIR% FASTROUTE_TCL
ROUTE_PATTERNS := DETAILED_ROUTE_% %_DETAIL_ROUTE_TCL %_FILLCELL_TCL MAX_REPAIR_ANTENNAS_%
FINAL_PATTERNS := USE_FILL %_DENSITY_FILL_TCL %_FINAL_REPORT_TCL GDS_ALLOW_EMPTY ADDITIONAL_GDS

SYNTH_VARS     := DESIGN_NAME VERILOG_FILES SDC_FILE FUNC_SDC_FILE SYNTH_BLACKBOXES SLOW_LIB_FILES \
                  PROJECT_DONT_USE TECH_LEF SC_LEF ADDITIONAL_LEFS SYNTH_SCRIPT SYNTH_VERSION \
                  PRE_SYNTH_SCRIPT MQM_GRADE
PLACE_VARS     := $(filter $(PLACE_PATTERNS),$(CONFIG_VARS)) ROUTER_VERSION DEF_SCRIPT
CTS_VARS       := $(filter $(CTS_PATTERNS),$(CONFIG_VARS)) ROUTER_VERSION
GRT_VARS       := $(filter $(GRT_PATTERNS),$(CONFIG_VARS)) ROUTER_VERSION
ROUTE_VARS     := $(filter $(ROUTE_PATTERNS),$(CONFIG_VARS)) ROUTER_VERSION
FINAL_VARS     := $(filter $(FINAL_PATTERNS),$(CONFIG_VARS)) ROUTER_VERSION DEF_SCRIPT FINAL_SCRIPT
LATER_VARS     := $(CTS_VARS) $(GRT_VARS) $(ROUTE_VARS) $(FINAL_VARS)
FLOORPLAN_VARS := $(filter-out $(PLACE_VARS) $(LATER_VARS),$(CONFIG_VARS)) ROUTER_VERSION DEF_SCRIPT
REPORT_VARS    := REPORT_SCRIPT IMAGE_SCRIPT
VIEW_VARS      := VIEW_SCRIPT VIEW_SOURCE VIEW_CORNERS

SYNTH_KEY     := $(call stage_key,synth,$(LEVEL),$(SYNTH_VARS))
FLOORPLAN_KEY := $(call stage_key,floorplan,$(SYNTH_KEY),$(FLOORPLAN_VARS))
PLACE_KEY     := $(call stage_key,place,$(FLOORPLAN_KEY),$(PLACE_VARS))
REPORT_KEY    := $(call stage_key,report,$(PLACE_KEY),$(REPORT_VARS))
CTS_KEY       := $(call stage_key,cts,$(PLACE_KEY),$(CTS_VARS))
GRT_KEY       := $(call stage_key,grt,$(CTS_KEY),$(GRT_VARS))
ROUTE_KEY     := $(call stage_key,route,$(GRT_KEY),$(ROUTE_VARS))
FINAL_KEY     := $(call stage_key,final,$(ROUTE_KEY),$(FINAL_VARS))

SYNTH_STAMP        := $(STAMPS)/synth.$(SYNTH_KEY)
FLOORPLAN_STAMP    := $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
PLACE_STAMP        := $(STAMPS)/place.$(PLACE_KEY)
REPORT_STAMP       := $(STAMPS)/report.$(REPORT_KEY)
CTS_STAMP          := $(STAMPS)/cts.$(CTS_KEY)
GRT_STAMP          := $(STAMPS)/grt.$(GRT_KEY)
ROUTE_STAMP        := $(STAMPS)/route.$(ROUTE_KEY)
FINAL_STAMP        := $(STAMPS)/final.$(FINAL_KEY)

# Views follow the stage that they are taken from
ifeq ($(VIEW_SOURCE),6_final)
VIEW_STAMP_BEFORE := $(FINAL_STAMP)
VIEWS_KEY         := $(call stage_key,views,$(FINAL_KEY),$(VIEW_VARS))
else
VIEW_STAMP_BEFORE := $(PLACE_STAMP)
VIEWS_KEY         := $(call stage_key,views,$(PLACE_KEY),$(VIEW_VARS))
endif
VIEWS_STAMP := $(STAMPS)/views.$(VIEWS_KEY)

# =====================================================================
# Stock flow
# =====================================================================

# The stock flow runs in a clean environment and reads the level's
# configuration itself.
# A level's layout repeats exactly only at a fixed thread count, so a
# level's settings may pin it (FLOW_THREADS) over THREADS.
LAYOUT_THREADS := $(or $(FLOW_THREADS),$(THREADS))

ORFS = env -i PATH="$$PATH" HOME="$$HOME" QT_QPA_PLATFORM=offscreen \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
    WORK_HOME=$(ORFS_DIR) \
    NUM_CORES=$(LAYOUT_THREADS) \
    MQM_GRADE=$(MQM_GRADE) \
    DONT_USE_CELLS="$(PROJECT_DONT_USE)" \
    $(ORFS_TOOL_SETTINGS)

# =====================================================================
# Stages
# =====================================================================

synth:        $(SYNTH_STAMP)
floorplan:    $(FLOORPLAN_STAMP)
place:        $(PLACE_STAMP)
report:       $(REPORT_STAMP)
cts:          $(CTS_STAMP)
grt:          $(GRT_STAMP)
route:        $(ROUTE_STAMP)
final:        $(FINAL_STAMP)
views:        $(VIEWS_STAMP)

ROUTE_STAMPS := $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/final.*
LATER_STAMPS := $(STAMPS)/place.* $(STAMPS)/report.* $(STAMPS)/views.* $(ROUTE_STAMPS)

$(SYNTH_STAMP):
	rm -rf $(SYNTH_DIR) $(STAMPS)/*
	mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR))
	touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -rf $(ORFS_DIR) $(STAMPS)/floorplan.* $(LATER_STAMPS)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN_NAME).v $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(ORFS) run RUN_SCRIPT=$(DEF_SCRIPT) STAGE=2_floorplan RUN_LOG_NAME_STEM=2_write_def
	touch $@

$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(RESULTS)/3_* $(VIEW_FILES) $(LATER_STAMPS)
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(DEF_SCRIPT) STAGE=3_place RUN_LOG_NAME_STEM=3_write_def
	touch $@

$(REPORT_STAMP): | $(PLACE_STAMP)
	rm -f $(STAMPS)/report.*
	$(ORFS) run RUN_SCRIPT=$(REPORT_SCRIPT) RUN_LOG_NAME_STEM=3_report
	$(ORFS) run RUN_SCRIPT=$(IMAGE_SCRIPT) RUN_LOG_NAME_STEM=3_image \
	    OPENROAD_EXE=$$(command -v openroad) STAGE=3_place IMAGE=$(LEVEL_DIR)/$(LEVEL)_place.png
	cat $(REPORTS)/place_summary.rpt
	sed -n '/Final congestion report/,/^Total/p' $(LOGS)/3_report.log
	touch $@

# Worst setup path of each path class of a saved stage: 3_place on
# estimated wires and ideal clocks, 5_1_grt on global routes, 6_final
# on extracted wires (flow/common/path_classes.tcl)
CLASS_STAGE ?= 3_place

path-classes:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/path_classes.tcl CLASS_STAGE=$(CLASS_STAGE) \
	    RUN_LOG_NAME_STEM=path_classes_$(CLASS_STAGE)
	cat $(REPORTS)/path_classes_$(CLASS_STAGE).rpt

# =====================================================================
# Clock tree and routing
# =====================================================================

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(ROUTE_STAMPS) $(STAMPS)/views.*
	$(ORFS) do-cts
	touch $@

# Global routing stops here, so that overflow can be judged before the
# detailed router starts.
$(GRT_STAMP): | $(CTS_STAMP)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/final.* $(STAMPS)/views.*
	$(ORFS) do-grt
	sed -n '/Final congestion report/,/^Total/p' $(LOGS)/5_1_grt.log
	touch $@

$(ROUTE_STAMP): | $(GRT_STAMP)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_* \
	    $(STAMPS)/route.* $(STAMPS)/final.* $(STAMPS)/views.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FINAL_STAMP): | $(ROUTE_STAMP)
	rm -f $(RESULTS)/6_* $(STAMPS)/final.* $(STAMPS)/views.*
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(ORFS) run RUN_SCRIPT=$(FINAL_SCRIPT) RUN_LOG_NAME_STEM=6_summary
	cat $(REPORTS)/final_summary.rpt
	touch $@

# Each corner's timing view is written in a session of its own, since
# with several corners loaded every view takes the slow corner's
# clock-to-output times.
$(VIEWS_STAMP): | $(VIEW_STAMP_BEFORE)
	rm -f $(VIEW_FILES) $(STAMPS)/views.*
	for corner in $(VIEW_CORNERS); do \
	    $(ORFS) run RUN_SCRIPT=$(VIEW_SCRIPT) VIEW_SOURCE=$(VIEW_SOURCE) VIEW_CORNER=$$corner \
	        RUN_LOG_NAME_STEM=4_views_$$corner || exit 1; \
	done
	ls -l $(VIEW_FILES)
	touch $@

# =====================================================================
# Layout checks
# =====================================================================

# Constraints, macros, legal placement and supplies of a saved stage.
# CHECK_SDC reads other constraints and CHECK_EDIT changes the layout
# first, which is how the bad inputs are given.
CHECK_STAGE ?= 3_place
FLOW_CHECK   = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_flow.tcl CHECK_STAGE=$(CHECK_STAGE)

check-flow:
	@$(FLOW_CHECK) RUN_LOG_NAME_STEM=check_flow \
	    $(if $(CHECK_SDC),CHECK_SDC=$(abspath $(CHECK_SDC))) \
	    $(if $(CHECK_EDIT),CHECK_EDIT=$(abspath $(CHECK_EDIT))) > /dev/null 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|check_flow)' $(LOGS)/check_flow.log || echo "check_flow: no result, see $(LOGS)/check_flow.log"; \
	exit $$status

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
# Equivalence
# =====================================================================

# The netlist of the last saved stage against the RTL, with scan_en
# held low and the scan outputs taken off both sides.
EQUIV_STAGE ?= 3_place
EQUIV_DIR   := $(LEVEL_DIR)/equiv

equivalence:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl STAGE=$(EQUIV_STAGE) \
	    NETLIST=$(EQUIV_DIR)/in/netlist.v RUN_LOG_NAME_STEM=equiv_netlist > /dev/null
	$(call run_equivalence,$(EQUIV_DIR))

# =====================================================================
# CI
# =====================================================================

# Each level starts from a clean environment, since the platform
# settings append to lists that an inherited copy would double.
SUBMAKE = env -i PATH="$$PATH" HOME="$$HOME" MAKEFLAGS="$$MAKEFLAGS" $(MAKE) --no-print-directory

CI_BUILD   := build/ci
CI_THREADS ?= 8
CI_SLICE   := $(CI_BUILD)/mqm_slice/orfs/results/asap7/mqm_slice/base

# Detailed placement costs some ten seconds here, so CI goes through it
# and the placement and supply checks see legal cells.
ci-flow:
	rm -rf $(CI_BUILD)/mqm_slice
	$(SUBMAKE) LEVEL=mqm_slice BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) place
	$(SUBMAKE) LEVEL=mqm_slice BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) check-flow

# A case named check_flow_CHECK_*.sdc gives constraints and one named
# check_flow_CHECK_*.tcl edits the layout. Each must fail CHECK.
ci-flow-cases:
	@[ -f $(CI_SLICE)/$(CHECK_STAGE).odb ] || { echo "no $(CI_SLICE)/$(CHECK_STAGE).odb: run make ci-flow first"; exit 1; }
	@passed=0; failed=0; \
	for file in tests/cases/check_flow_*.sdc tests/cases/check_flow_*.tcl; do \
	    name=$$(basename $$file); name=$${name%.*}; check=$$(echo $$name | cut -d_ -f3); \
	    case $$file in *.sdc) input="CHECK_SDC=$$file";; *) input="CHECK_EDIT=$$file";; esac; \
	    $(SUBMAKE) LEVEL=mqm_slice BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) check-flow $$input \
	        > $(CI_BUILD)/$$name.log 2>&1; status=$$?; \
	    line=$$(grep "^FAIL  $$check " $(CI_BUILD)/$$name.log); \
	    if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	        passed=$$((passed + 1)); echo "ok    $$name: $$line"; \
	    else \
	        failed=$$((failed + 1)); echo "miss  $$name: exit $$status, no FAIL line for $$check"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

ci-floorplan:
	$(SUBMAKE) LEVEL=mqm_slice BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) check-floorplan

ci-equiv:
	$(SUBMAKE) LEVEL=mqm_slice BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) equivalence

# The slice is judged on its placement from ci-flow, and the top on its
# synthesized netlist with the views of that placement, so that paths
# into the slices are judged too. Both runs go ahead, and either
# verdict FAIL or ERROR fails the target.
ci-early:
	$(SUBMAKE) LEVEL=mqm_slice BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) VIEW_SOURCE=3_place views
	$(SUBMAKE) LEVEL=mqm_top BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) synth
	@signoff run signoff/mqm_slice.toml -j $(CI_THREADS) --early $(CI_SLICE)/3_place.def \
	    --out build/signoff-early-slice; slice=$$?; \
	signoff run signoff/mqm_top.toml -j $(CI_THREADS) -D slice=$(CI_SLICE) \
	    --early $(CI_BUILD)/mqm_top/synth/mqm_top.v --out build/signoff-early-top; top=$$?; \
	echo "early sign-off: slice exit $$slice, top exit $$top"; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]

# Unit testbenches: the top's skip report path, which no port of the
# base shows, and the slice's clock gate enables and the port sequences
# that the top never makes. Both run even if the first fails.
ci-unit:
	@bash tb/unit/run.sh; top=$$?; bash tb/unit_slice/run.sh; slice=$$?; \
	[ $$top -eq 0 ] && [ $$slice -eq 0 ]

# Every run of the testbench's list in the simulator. Sign-off's bench
# step takes twelve runs at most, so the test_mode runs are judged here
# and by the project's four-state check.
ci-bench:
	bash tb/run.sh

# The testbench, its coverage and its mutants run under the sign-off
# command at the top, where the slice is tested in place. The slice's
# own configuration is held to its lock and design description.
# The eco revision's testbench on its patched sources
ci-eco: eco-sources
	signoff run signoff/mqm_top_eco.toml -j $(CI_THREADS) --only lock,design,bench \
	    --out build/signoff-eco-bench

ci-function:
	@signoff run signoff/mqm_slice.toml -j $(CI_THREADS) --only lock,design \
	    --out build/signoff-function-slice; slice=$$?; \
	signoff run signoff/mqm_top.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff-function-top; top=$$?; \
	echo "function sign-off: slice exit $$slice, top exit $$top"; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]

# The 900 MHz grade: the lock check of its configurations, and the
# early sign-off of its slice placed from a clean folder, whose pins
# must be release 1.0's
CI_GRADE_BUILD := build/ci/900
CI_GRADE_SLICE := $(CI_GRADE_BUILD)/mqm_slice/orfs/results/asap7/mqm_slice/base

ci-grade:
	rm -rf $(CI_GRADE_BUILD)/mqm_slice
	$(SUBMAKE) LEVEL=mqm_slice MQM_GRADE=900 BUILD=$(CI_GRADE_BUILD) THREADS=$(CI_THREADS) place
	@status=0; \
	for config in mqm_top_900 mqm_slice_900_eco mqm_top_900_eco; do \
	    signoff run signoff/$$config.toml --only lock --out build/signoff-lock-$$config || status=1; \
	done; \
	signoff run signoff/mqm_slice_900.toml -j $(CI_THREADS) --early $(CI_GRADE_SLICE)/3_place.def \
	    --out build/signoff-early-slice-900 || status=1; \
	$(CHECK_PYTHON) scripts/check_pins.py mqm_slice $(CI_GRADE_SLICE)/3_place.def flow/mqm_slice/pins_1_0.tcl || status=1; \
	exit $$status

# The steps run in three lanes side by side, each at a pinned thread
# count: the testbench's mutants, the slice's flow and the checks on
# it, and the short steps. Within a lane every step runs even after one
# has failed, so a CI log shows all that failed; each step's output
# goes to its own log, printed when its lane ends.
CI_LANE_FUNCTION := ci-function
CI_LANE_FLOW     := ci-flow ci-flow-cases ci-floorplan ci-equiv ci-early ci-grade
CI_LANE_SHORT    := ci-eco ci-bench ci-unit check-floorplan-cases eco-count-cases check-spef-boundary-cases check-pins-cases
CI_LOGS          := $(CI_BUILD)/logs

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	lane() { \
	    threads=$$1; shift; \
	    for step in "$$@"; do \
	        start=$$(date +%s); \
	        $(MAKE) --no-print-directory $$step CI_THREADS=$$threads > $(CI_LOGS)/$$step.log 2>&1; \
	        echo "$$? $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$$step.result; \
	    done; \
	}; \
	lane $(CI_THREADS) $(CI_LANE_FUNCTION) & \
	lane $(CI_THREADS) $(CI_LANE_FLOW) & \
	lane 2 $(CI_LANE_SHORT) & \
	wait; \
	passed=0; failed=""; \
	for step in $(CI_LANE_FUNCTION) $(CI_LANE_FLOW) $(CI_LANE_SHORT); do \
	    echo "=== $$step"; cat $(CI_LOGS)/$$step.log; \
	    read code seconds < $(CI_LOGS)/$$step.result || { code=none; seconds=0; }; \
	    echo "=== $$step: exit $$code, $$seconds s"; \
	    if [ "$$code" = 0 ]; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "$$passed passed, $$count failed"; \
	[ -z "$$failed" ] || { echo "CI failed:$$failed"; exit 1; }

# =====================================================================
# Everything
# =====================================================================

all:
	$(SUBMAKE) LEVEL=mqm_slice THREADS=$(THREADS) report final views
	$(SUBMAKE) LEVEL=mqm_top THREADS=$(THREADS) report final

# =====================================================================
# Sign-off
# =====================================================================

# Sign-off of one speed grade, both revisions: MQM_GRADE=850 (release
# 1.0, the default) or 900, whose configurations end in _900 and whose
# results lie in build/900. Not part of CI.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
GRADE_SUFFIX    := $(if $(filter 900,$(MQM_GRADE)),_900)
signoff_config   = signoff/$(1)$(GRADE_SUFFIX)$(2).toml
SIGNOFF_THREADS ?= 7
# Synthesis and the ECO proofs run on the layouts' own count, that of
# release 1.0's sign-off
SIGNOFF_LAYOUT_THREADS := 8
SIGNOFF_FLAGS   ?=
SIGNOFF_SLICE   := $(BUILD)/signoff-slice-full
SIGNOFF_TOP     := $(BUILD)/signoff-top-full
SIGNOFF_ECO_SLICE := $(BUILD)/signoff-slice-eco
SIGNOFF_ECO_TOP   := $(BUILD)/signoff-top-eco
SIGNOFF_RUN = signoff run $(call signoff_config,$(1),$(2)) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(3) \
              > $(3).log 2>&1; echo "$$?" > $(3).exit; tail -1 $(3).log

# Both revisions to GDS, then the four whole sign-off runs, the slices'
# side by side and then the tops', since a top's levels check reads its
# slice's run. Two top runs together took 28.9 GB at 850 MHz. Then the
# project's checks on both revisions. Every part runs even after one
# has failed; any failure fails the target.
signoff: signoff-layouts
	@rm -f $(SIGNOFF_SLICE).exit $(SIGNOFF_ECO_SLICE).exit $(SIGNOFF_TOP).exit $(SIGNOFF_ECO_TOP).exit
	@( $(call SIGNOFF_RUN,mqm_slice,,$(SIGNOFF_SLICE)) ) & \
	( $(call SIGNOFF_RUN,mqm_slice,_eco,$(SIGNOFF_ECO_SLICE)) ) & wait
	@( $(call SIGNOFF_RUN,mqm_top,,$(SIGNOFF_TOP)) ) & \
	( $(call SIGNOFF_RUN,mqm_top,_eco,$(SIGNOFF_ECO_TOP)) ) & wait
	@$(MAKE) --no-print-directory check-project; echo "$$?" > $(BUILD)/check-project.exit
	@$(MAKE) --no-print-directory check-project-eco; echo "$$?" > $(BUILD)/check-project-eco.exit
	@status=0; \
	for run in $(SIGNOFF_SLICE) $(SIGNOFF_ECO_SLICE) $(SIGNOFF_TOP) $(SIGNOFF_ECO_TOP) \
	           $(BUILD)/check-project $(BUILD)/check-project-eco; do \
	    code=$$(cat $$run.exit 2>/dev/null || echo none); echo "$$run: exit $$code"; \
	    [ "$$code" = 0 ] || status=1; \
	done; exit $$status

# The 900 MHz grade
signoff-900:
	$(MAKE) --no-print-directory signoff MQM_GRADE=900

# Release 1.0's pins, flow/LEVEL/pins_1_0.tcl, were written at 4bd021b
# by its release-pins target from the pin placement of release 1.0's
# 850 MHz build (flow/mqm_slice/io.tcl, flow/mqm_top/pins.tcl). Both
# grades now fix every pin there (flow/common/fixed_pins.tcl), so the
# build places no pin of its own, and the project checks hold the
# routed layouts to them (scripts/check_pins.py).

# Both levels to GDS with the slice's views, the eco revision's
# sources, and ECO A and ECO B on both levels' routed base with their
# counts, proofs and scan (scripts/eco.mk)
signoff-layouts: eco-sources
	$(SUBMAKE) LEVEL=mqm_slice THREADS=$(SIGNOFF_LAYOUT_THREADS) final views
	$(SUBMAKE) LEVEL=mqm_top THREADS=$(SIGNOFF_LAYOUT_THREADS) final
	$(MAKE) --no-print-directory eco THREADS=$(SIGNOFF_LAYOUT_THREADS)

# The base alone: both levels to GDS, a whole sign-off run of each and
# the project checks on those runs.
signoff-base:
	$(SUBMAKE) LEVEL=mqm_slice THREADS=$(SIGNOFF_LAYOUT_THREADS) final views
	$(SUBMAKE) LEVEL=mqm_top THREADS=$(SIGNOFF_LAYOUT_THREADS) final
	@signoff run $(call signoff_config,mqm_slice,) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_SLICE); slice=$$?; \
	signoff run $(call signoff_config,mqm_top,) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_TOP); top=$$?; \
	$(MAKE) --no-print-directory check-project; project=$$?; \
	echo "sign-off: slice exit $$slice, top exit $$top, project checks exit $$project"; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ] && [ $$project -eq 0 ]

# The eco revision alone, on the base's routed layouts. Its sources are
# rebuilt from the patches every time; both grades share them.
eco-sources:
	rm -rf build/eco/src
	bash eco/apply.sh build/eco/src
	mkdir -p build/eco/src/tools
	cp tools/run_sim.sh build/eco/src/tools/

signoff-eco: eco-sources
	$(MAKE) --no-print-directory eco THREADS=$(SIGNOFF_LAYOUT_THREADS)
	@signoff run $(call signoff_config,mqm_slice,_eco) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_SLICE); slice=$$?; \
	signoff run $(call signoff_config,mqm_top,_eco) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_TOP); top=$$?; \
	echo "eco sign-off: slice exit $$slice, top exit $$top"; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]

# Hand-off views of both levels and both revisions from their routed
# databases: GDS, LEF, Liberty at three corners, netlist, SPEF and the
# SDC of each mode, in build/handoff, with the ECO scripts and proofs,
# then those of the 900 MHz grade in build/900/handoff.
# The ECO stages are the eco revision's layouts; their proofs come from
# make eco.
handoff:
	$(SUBMAKE) LEVEL=mqm_slice THREADS=$(THREADS) final views
	$(SUBMAKE) LEVEL=mqm_top THREADS=$(THREADS) VIEW_SOURCE=6_final final views
	$(SUBMAKE) LEVEL=mqm_slice THREADS=$(THREADS) eco-b
	$(SUBMAKE) LEVEL=mqm_top THREADS=$(THREADS) SLICE_RESULTS=$(abspath $(BUILD))/mqm_slice/orfs/results/asap7/mqm_slice/base eco-b
	BUILD=$(BUILD) HANDOFF_SLOW_LIBS="$(CHECK_SLOW_LIBS)" HANDOFF_TIMER="$(CHECK_TIMER)" bash scripts/handoff.sh
	$(if $(filter 850,$(MQM_GRADE)),$(MAKE) --no-print-directory handoff MQM_GRADE=900 THREADS=$(THREADS))

clean:
	rm -rf $(LEVEL_DIR)

# =====================================================================
# Project checks
# =====================================================================

-include scripts/checks.mk

-include scripts/eco.mk
