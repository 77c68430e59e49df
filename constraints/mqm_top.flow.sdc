# ---------------------------------------------------------------------
# mqm_top.flow.sdc
# Top constraints for synthesis and layout
# ---------------------------------------------------------------------

# =====================================================================
# Functional mode
# =====================================================================

source $::env(FUNC_SDC_FILE)

# =====================================================================
# Test inputs
# =====================================================================

# scan_en and test_mode are released here, so that the layout flow
# gives the shift paths into SI and the clock gates' test inputs the
# same setup and hold repair as the functional paths. Sign-off's func
# and shift modes hold them again by case analysis. They take the
# budget of the scan ports in this mode.
set test_in [get_ports {scan_en test_mode}]
unset_case_analysis $test_in

set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 470 $test_in
set_input_delay {*}$core -min 0   $test_in
