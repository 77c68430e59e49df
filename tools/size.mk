# ---------------------------------------------------------------------
# size.mk
# Cells and registers of each unit
# ---------------------------------------------------------------------

SIZE_DIR   = $(LEVEL_DIR)/size
SIZE_UNITS = $(filter $(PROJECT_DIR)/rtl/$(LEVEL:mqm_%=%)/%,$(VERILOG_FILES))

# The level is synthesized again with every unit kept in place, and the
# table fails unless its units add up to the synthesized total.
.PHONY: size-by-unit
size-by-unit:
	rm -rf $(SIZE_DIR)
	mkdir -p $(SIZE_DIR)
	SYNTH_OUT_DIR=$(SIZE_DIR) SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR=/opt/signoff \
	    $(SYNTH_EXE) $(CURDIR)/tools/size_by_unit.tcl > $(SIZE_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SIZE_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SIZE_DIR)/synth.log
	python3 $(CURDIR)/tools/size_by_unit.py --top $(DESIGN_NAME) --netlist $(SIZE_DIR)/$(DESIGN_NAME).v \
	    --log $(SIZE_DIR)/synth.log $(SIZE_UNITS) > $(SIZE_DIR)/size_by_unit.txt; \
	    status=$$?; cat $(SIZE_DIR)/size_by_unit.txt; exit $$status
