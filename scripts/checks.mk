# ---------------------------------------------------------------------
# checks.mk
# Project checks beyond the sign-off command
# ---------------------------------------------------------------------

.PHONY: check-slvt check-flat-timing check-clock-tree check-idle-power check-utilization \
        check-scan-shift check-four-state check-pins check-project check-project-cases \
        check-project-eco check-spef-boundary-cases check-pins-cases

include tools/sim.mk

CHECK_PYTHON ?= $(or $(PYTHON_EXE),/usr/bin/python3)
CHECK_DIR    := $(abspath $(BUILD))/checks
CHECK_TIMER  ?= sta -no_init -threads 1 -exit
CHECK_LAYOUT ?= openroad -no_init -threads 2 -exit

SIGNOFF_SLICE ?= $(BUILD)/signoff-slice-full
SIGNOFF_TOP   ?= $(BUILD)/signoff-top-full

# =====================================================================
# Stages
# =====================================================================

# Each check reads the sign-off runs' layouts unless its stage variable
# names another: final (the flow's 6_final netlist and parasitics) or
# a stage with a DEF, such as place. Parasitics of a DEF are estimated
# from placement, and a check never passes on them. Power and scan
# take the slice and the top from stages of their own when
# POWER_SLICE_STAGE, POWER_TOP_STAGE, SCAN_SLICE_STAGE or
# SCAN_TOP_STAGE is set.
SLVT_STAGE  ?= signoff
FLAT_STAGE  ?= signoff
POWER_STAGE ?= signoff
SCAN_STAGE  ?= signoff

CHECK_SLICE_RESULTS ?= $(abspath $(BUILD))/mqm_slice/orfs/results/asap7/mqm_slice/base
CHECK_TOP_RESULTS   ?= $(abspath $(BUILD))/mqm_top/orfs/results/asap7/mqm_top/base

level_results = $(if $(filter mqm_slice,$(1)),$(CHECK_SLICE_RESULTS),$(CHECK_TOP_RESULTS))
level_signoff = $(if $(filter mqm_slice,$(1)),$(SIGNOFF_SLICE),$(SIGNOFF_TOP))
stage_name    = $(patsubst place,3_place,$(1))

# $(1): level, $(2): stage
level_netlist = $(if $(filter signoff,$(2)),$(call level_signoff,$(1))/layout/final.v,$(if \
                $(filter final,$(2)),$(call level_results,$(1))/6_final.v,$(CHECK_DIR)/netlists/$(1)_$(call stage_name,$(2)).v))
level_layout  = $(if $(filter signoff final,$(2)),$(call level_netlist,$(1),$(2)),$(call \
                level_results,$(1))/$(call stage_name,$(2)).def)

# =====================================================================
# Libraries and models
# =====================================================================

# Standard cells and memories at each corner, without the slice's views
CHECK_SLOW_LIBS    := $(filter-out %/mqm_slice_slow.lib,$(SLOW_LIB_FILES))
CHECK_FAST_LIBS    := $(filter-out %/mqm_slice_fast.lib,$(FAST_LIB_FILES))
CHECK_LEFS         := $(TECH_LEF) $(SC_LEF) $(filter-out %/mqm_slice.lef,$(ADDITIONAL_LEFS))
CHECK_SLICE_LEF    := $(firstword $(wildcard $(call level_results,mqm_slice)/mqm_slice.lef \
                                             $(abspath $(BUILD))/mqm_top/slice_views/mqm_slice.lef))
CHECK_SLICE_LIB    := $(call level_results,mqm_slice)/mqm_slice_slow.lib

# The kit ships RVT cell models only. The LVT and SLVT cells behave
# alike, so their models are renamed copies.
CELL_MODEL_DIR := $(CHECK_DIR)/cells
CELL_SOURCES   := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CELL_COPIES    := $(foreach vt,R L SL,$(addprefix $(CELL_MODEL_DIR)/$(vt)_,$(notdir $(CELL_SOURCES))))
MEMORY_MODELS  := $(abspath $(wildcard models/fake*.v))

# The netlist simulations switch cells at once, and the kit's flops and
# latches change their output in the same step as the clock edge that
# reaches them. A flop on a leaf that the zero-delay tree reaches a few
# gates later then sampled its neighbour's new value: the eco
# revision's workload failed on its netlists with copies out of order.
# Each flop and latch output gets 10 ps (the models' precision), so
# every clock edge has arrived before any register output moves.
CELL_Q_DELAY := s/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf \#0.01 (\2, int_fwire_\3);/

$(CELL_MODEL_DIR)/R_%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v scripts/checks.mk
	@mkdir -p $(@D)
	@sed '$(CELL_Q_DELAY)' $< > $@

$(CELL_MODEL_DIR)/L_%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v scripts/checks.mk
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g; $(CELL_Q_DELAY)' $< > $@

$(CELL_MODEL_DIR)/SL_%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v scripts/checks.mk
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g; $(CELL_Q_DELAY)' $< > $@

# Netlist of a level's DEF, written afresh on every call.
# $(1): level, $(2): stage, $(3): LEF files
define export_netlist
	@mkdir -p $(@D)
	@CHECK_LEFS="$(3)" CHECK_DEF=$(call level_results,$(1))/$(2).def CHECK_NETLIST=$@ \
	    $(CHECK_LAYOUT) scripts/export_layout.tcl > $(@:.v=.log) 2>&1 \
	    || { echo "FAIL  no netlist of $(1) at $(2), see $(@:.v=.log)"; exit 1; }
endef

$(CHECK_DIR)/netlists/mqm_slice_%.v: FORCE
	$(call export_netlist,mqm_slice,$*,$(CHECK_LEFS))

$(CHECK_DIR)/netlists/mqm_top_%.v: FORCE
	$(call export_netlist,mqm_top,$*,$(CHECK_LEFS) $(CHECK_SLICE_LEF))

FORCE:

# =====================================================================
# Checks
# =====================================================================

check-slvt:
	@status=0; \
	$(CHECK_PYTHON) scripts/check_slvt.py mqm_slice $(call level_layout,mqm_slice,$(SLVT_STAGE)) || status=1; \
	$(CHECK_PYTHON) scripts/check_slvt.py mqm_top $(call level_layout,mqm_top,$(SLVT_STAGE)) || status=1; \
	exit $$status

FLAT_ENV = FLAT_STAGE=$(FLAT_STAGE) FLAT_WORK=$(CHECK_DIR)/flat THREADS=$(THREADS) \
    SIGNOFF_SLICE=$(SIGNOFF_SLICE) SIGNOFF_TOP=$(SIGNOFF_TOP) \
    FLAT_SLICE_RESULTS=$(call level_results,mqm_slice) FLAT_TOP_RESULTS=$(call level_results,mqm_top) \
    FLAT_SLOW_LIBS="$(CHECK_SLOW_LIBS)" FLAT_FAST_LIBS="$(CHECK_FAST_LIBS)" \
    FLAT_LEFS="$(CHECK_LEFS)" FLAT_SLICE_LEF=$(CHECK_SLICE_LEF) \
    FLAT_RC=$(LAYER_PARASITICS_FILE) PLATFORM_DIR=$(PLATFORM_DIR) \
    FLAT_FUNC_SDC=$(abspath constraints/mqm_top.func.sdc) FLAT_SHIFT_SDC=$(abspath constraints/mqm_top.shift.sdc) \
    FLAT_TIMER="$(CHECK_TIMER)" FLAT_LAYOUT_TOOL="$(CHECK_LAYOUT)"

check-flat-timing:
	@$(FLAT_ENV) $(CHECK_PYTHON) scripts/check_flat.py timing

check-clock-tree:
	@$(FLAT_ENV) $(CHECK_PYTHON) scripts/check_flat.py clock-tree

# The window times come from the workload's run on the RTL in the
# four-state simulator, and both windows then run on the netlists.
check-idle-power: $(CELL_COPIES)
	@POWER_STAGE=$(POWER_STAGE) POWER_WORK=$(CHECK_DIR)/power THREADS=$(THREADS) \
	SIGNOFF_SLICE=$(SIGNOFF_SLICE) SIGNOFF_TOP=$(SIGNOFF_TOP) \
	POWER_SLICE_RESULTS=$(call level_results,mqm_slice) POWER_TOP_RESULTS=$(call level_results,mqm_top) \
	POWER_LIBS="$(CHECK_SLOW_LIBS)" POWER_SLICE_LIB=$(CHECK_SLICE_LIB) POWER_CORNER=SS \
	POWER_LEFS="$(CHECK_LEFS)" POWER_SLICE_LEF=$(CHECK_SLICE_LEF) \
	POWER_RC=$(LAYER_PARASITICS_FILE) PLATFORM_DIR=$(PLATFORM_DIR) \
	POWER_SLICE_SDC=$(abspath constraints/mqm_slice.func.sdc) POWER_TOP_SDC=$(abspath constraints/mqm_top.func.sdc) \
	POWER_TIMER="$(CHECK_TIMER)" POWER_LAYOUT_TOOL="$(CHECK_LAYOUT)" \
	POWER_REFERENCE="$(RUN_SIM) +test=workload" POWER_REFERENCE_LOG=$(RUN_SIM_LOGS)/test=workload.log \
	POWER_SIMULATE="$(GATE_SIM) power_window" POWER_BENCH_DIR=$(POWER_BENCH_DIR) \
	POWER_BENCH_FILES="mqm_model.sv mqm_tb.sv" POWER_PERIOD_NS=$(MQM_PERIOD_NS) \
	CELL_MODELS="$(CELL_COPIES) $(MEMORY_MODELS)" \
	    $(CHECK_PYTHON) scripts/check_idle_power.py

SCAN_ENV = SCAN_SIMULATE="$(GATE_SIM) scan_shift_tb" CELL_MODELS="$(CELL_COPIES) $(MEMORY_MODELS)"
SCAN_SLICE_STAGE  ?= $(SCAN_STAGE)
SCAN_TOP_STAGE    ?= $(SCAN_STAGE)
SCAN_SLICE_NETLIST = $(call level_netlist,mqm_slice,$(SCAN_SLICE_STAGE))
SCAN_TOP_NETLIST   = $(call level_netlist,mqm_top,$(SCAN_TOP_STAGE))

# The chain listing of each level goes to its log
check-scan-shift: $(CELL_COPIES) $(filter $(CHECK_DIR)/%,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST))
	@status=0; mkdir -p $(CHECK_DIR)/scan; \
	$(SCAN_ENV) $(CHECK_PYTHON) scripts/scan_shift.py --level mqm_slice --slice-netlist $(SCAN_SLICE_NETLIST) \
	    --work $(CHECK_DIR)/scan/mqm_slice > $(CHECK_DIR)/scan/mqm_slice.log 2>&1 || status=1; \
	$(SCAN_ENV) $(CHECK_PYTHON) scripts/scan_shift.py --level mqm_top --slice-netlist $(SCAN_SLICE_NETLIST) \
	    --top-netlist $(SCAN_TOP_NETLIST) --work $(CHECK_DIR)/scan/mqm_top > $(CHECK_DIR)/scan/mqm_top.log 2>&1 || status=1; \
	grep -h -E '^(PASS|FAIL)' $(CHECK_DIR)/scan/mqm_slice.log $(CHECK_DIR)/scan/mqm_top.log; \
	exit $$status

POWER_BENCH_DIR     ?= tb
FOUR_STATE_RUN_SIM  ?= $(RUN_SIM)
FOUR_STATE_SIM_LOGS ?= $(RUN_SIM_LOGS)
FOUR_STATE_RUN_LIST ?= tb/runs.txt
check-four-state:
	@FOUR_STATE_RUN="$(FOUR_STATE_RUN_SIM)" FOUR_STATE_LOGS=$(FOUR_STATE_SIM_LOGS) \
	    FOUR_STATE_RUNS=$(FOUR_STATE_RUN_LIST) scripts/check_four_state.sh

# =====================================================================
# All checks and their bad inputs
# =====================================================================

PROJECT_CHECKS := check-slvt check-four-state check-scan-shift check-flat-timing \
                  check-clock-tree check-idle-power

# The 900 MHz grade keeps the outline of 850 MHz, so its routed slice
# is held within half a point of 48% utilization in both revisions
# (review finding G5)
ifeq ($(MQM_GRADE),900)
PROJECT_CHECKS += check-utilization
endif

# Both levels' routed layouts keep release 1.0's pins, layers and pin
# order (flow/LEVEL/pins_1_0.tcl) at both grades
PROJECT_CHECKS += check-pins

check-pins:
	@status=0; \
	$(CHECK_PYTHON) scripts/check_pins.py mqm_slice $(CHECK_SLICE_RESULTS)/6_final.def flow/mqm_slice/pins_1_0.tcl || status=1; \
	$(CHECK_PYTHON) scripts/check_pins.py mqm_top $(CHECK_TOP_RESULTS)/6_final.def flow/mqm_top/pins_1_0.tcl || status=1; \
	exit $$status

check-utilization:
	@CHECK_ONLY=utilization CHECK_UTIL_TOLERANCE=0.5 CHECK_DEF=$(CHECK_SLICE_RESULTS)/6_final.def \
	CHECK_CONFIG=flow/mqm_slice/config.mk CHECK_TOP_CONFIG=flow/mqm_top/config.mk \
	    $(CHECK) > $(CHECK_DIR)/check_utilization.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(CHECK_DIR)/check_utilization.log \
	    || echo "FAIL  utilization  no result, see $(CHECK_DIR)/check_utilization.log"; \
	exit $$status

# Every check runs even after one has failed. The checks are made
# from the file that make was given, which includes this one.
check-project:
	@passed=0; failed=""; \
	for check in $(PROJECT_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	    else failed="$$failed $$check"; fi; \
	done; \
	echo "$$passed passed, $$(echo $$failed | wc -w) failed"; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# The eco revision: the same checks on the layouts of ECO B at both
# levels, from the flow's extraction, with the eco revision's RTL and
# testbench (build/eco/src, from make eco-sources, for both grades)
# for the workload's windows and the four-state runs. Its results go to
# checks-eco in the grade's build folder.
ECO_CHECK_SRC     := $(CURDIR)/build/eco/src
ECO_CHECK_RESULTS  = $(abspath $(BUILD))/eco/$(1)/orfs/results/asap7/$(1)/eco_b
ECO_CHECK_ARGS = CHECK_DIR=$(abspath $(BUILD))/checks-eco \
    SLVT_STAGE=final FLAT_STAGE=final POWER_STAGE=final SCAN_STAGE=final \
    CHECK_SLICE_RESULTS=$(call ECO_CHECK_RESULTS,mqm_slice) CHECK_TOP_RESULTS=$(call ECO_CHECK_RESULTS,mqm_top) \
    RUN_SIM="bash $(ECO_CHECK_SRC)/tools/run_sim.sh" RUN_SIM_LOGS=$(ECO_CHECK_SRC)/build/tb/poppy \
    FOUR_STATE_RUN_LIST=$(ECO_CHECK_SRC)/tb/runs.txt \
    POWER_BENCH_DIR=$(ECO_CHECK_SRC)/tb

check-project-eco:
	@[ -f $(ECO_CHECK_SRC)/tools/run_sim.sh ] || { echo "FAIL  check_project_eco  no eco sources, run make eco-sources"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-project $(ECO_CHECK_ARGS)

# The boundary parasitics of flat timing: two bad inputs must fail (a
# port that the slice's netlist reads has no parasitics; other units),
# and small pairs must join into the expected networks, one with a port
# that no cell of the slice reads. expected.spef and expected_unread.spef
# were written by spef_boundary.py from slice.spef with top.spef and
# top_unread.spef, and read through by hand.
BOUNDARY_CASES := tests/cases/check_spef_boundary
BOUNDARY        = $(CHECK_PYTHON) scripts/spef_boundary.py --slice-netlist $(BOUNDARY_CASES)/slice.v
check-spef-boundary-cases:
	@passed=0; failed=0; mkdir -p $(CASE_WORK); \
	expect() { \
	    name=$$1; check=$$2; shift 2; \
	    "$$@" > $(CASE_WORK)/$$name.log 2>&1; status=$$?; \
	    line=$$(grep -m 1 "^FAIL  $$check " $(CASE_WORK)/$$name.log); \
	    if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	        passed=$$((passed + 1)); echo "ok    $$name: $$line"; \
	    else \
	        failed=$$((failed + 1)); echo "miss  $$name: exit $$status, no FAIL line for $$check"; \
	    fi; \
	}; \
	expect spef_boundary_missing spef_boundary $(BOUNDARY) \
	    $(BOUNDARY_CASES)/slice_missing_port.spef $(BOUNDARY_CASES)/top.spef $(CASE_WORK)/boundary_missing.spef; \
	expect spef_boundary_units spef_boundary $(BOUNDARY) \
	    $(BOUNDARY_CASES)/slice_other_units.spef $(BOUNDARY_CASES)/top.spef $(CASE_WORK)/boundary_units.spef; \
	joined() { \
	    name=$$1; top=$$2; expected=$$3; \
	    if $(BOUNDARY) $(BOUNDARY_CASES)/slice.spef $(BOUNDARY_CASES)/$$top \
	            $(CASE_WORK)/$$name.spef > $(CASE_WORK)/$$name.log 2>&1 \
	        && cmp -s $(CASE_WORK)/$$name.spef $(BOUNDARY_CASES)/$$expected; then \
	        passed=$$((passed + 1)); echo "ok    $$name: the two halves form the networks of $$expected"; \
	    else \
	        failed=$$((failed + 1)); echo "miss  $$name: output differs from $(BOUNDARY_CASES)/$$expected"; \
	    fi; \
	}; \
	joined spef_boundary_joined top.spef expected.spef; \
	joined spef_boundary_unread top_unread.spef expected_unread.spef; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Each bad input must make its check print FAIL and exit non-zero
CASES     := tests/cases
CASE_WORK := $(CHECK_DIR)/cases
CASE_FLAT  = $(FLAT_ENV) SIGNOFF_SLICE=$(CASES)/check_flat/slice SIGNOFF_TOP=$(CASES)/check_flat/top FLAT_STAGE=signoff

check-project-cases: $(CELL_COPIES)
	@passed=0; failed=0; mkdir -p $(CASE_WORK); \
	expect() { \
	    name=$$1; check=$$2; shift 2; \
	    "$$@" > $(CASE_WORK)/$$name.log 2>&1; status=$$?; \
	    line=$$(grep -m 1 "^FAIL  $$check " $(CASE_WORK)/$$name.log); \
	    if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	        passed=$$((passed + 1)); echo "ok    $$name: $$line"; \
	    else \
	        failed=$$((failed + 1)); echo "miss  $$name: exit $$status, no FAIL line for $$check"; \
	    fi; \
	}; \
	expect slvt_share slvt $(CHECK_PYTHON) scripts/check_slvt.py mqm_slice $(CASES)/check_slvt_share.v; \
	expect four_state four_state scripts/check_four_state.sh $(CASES)/check_four_state; \
	expect scan_shift_broken scan_shift env $(SCAN_ENV) $(CHECK_PYTHON) scripts/scan_shift.py --level mqm_slice \
	    --slice-netlist $(CASES)/check_scan_shift_broken.v --work $(CASE_WORK)/scan_broken; \
	expect scan_shift_stuck scan_shift env $(SCAN_ENV) $(CHECK_PYTHON) scripts/scan_shift.py --level mqm_slice \
	    --slice-netlist $(CASES)/check_scan_shift_stuck.v --work $(CASE_WORK)/scan_stuck; \
	expect flat_timing flat_timing env $(CASE_FLAT) FLAT_WORK=$(CASE_WORK)/flat \
	    FLAT_FUNC_SDC=$(CASES)/check_flat/timing.sdc FLAT_SHIFT_SDC=$(CASES)/check_flat/timing.sdc \
	    $(CHECK_PYTHON) scripts/check_flat.py timing; \
	expect clock_tree clock_tree env $(CASE_FLAT) FLAT_WORK=$(CASE_WORK)/tree \
	    FLAT_FUNC_SDC=$(CASES)/check_flat/tree.sdc FLAT_SHIFT_SDC=$(CASES)/check_flat/tree.sdc \
	    $(CHECK_PYTHON) scripts/check_flat.py clock-tree; \
	expect idle_power idle_power env POWER_REPORTS=$(CASES)/check_idle_power $(CHECK_PYTHON) scripts/check_idle_power.py; \
	echo "$$passed passed, $$failed failed"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spef-boundary-cases || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pins-cases || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# The pin check: a moved pin, a pin on another layer and a missing pin
# must each fail it, and pins equal to the file must pass it
PIN_CASES := tests/cases/check_pins
check-pins-cases:
	@passed=0; failed=0; mkdir -p $(CASE_WORK); \
	for case in moved layer missing; do \
	    $(CHECK_PYTHON) scripts/check_pins.py small $(PIN_CASES)/$$case.def $(PIN_CASES)/pins.tcl \
	        > $(CASE_WORK)/pins_$$case.log 2>&1; status=$$?; \
	    line=$$(grep -m 1 "^FAIL  pins " $(CASE_WORK)/pins_$$case.log); \
	    if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	        passed=$$((passed + 1)); echo "ok    pins_$$case: $$line"; \
	    else \
	        failed=$$((failed + 1)); echo "miss  pins_$$case: exit $$status, no FAIL line for pins"; \
	    fi; \
	done; \
	if $(CHECK_PYTHON) scripts/check_pins.py small $(PIN_CASES)/good.def $(PIN_CASES)/pins.tcl \
	        > $(CASE_WORK)/pins_good.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ok    pins_good: $$(cat $(CASE_WORK)/pins_good.log)"; \
	else \
	    failed=$$((failed + 1)); echo "miss  pins_good: the check fails on pins equal to the file"; \
	fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
