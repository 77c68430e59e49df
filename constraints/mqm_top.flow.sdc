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

# scan_en and test_mode are released, so that the flow times and
# repairs the shift paths and the clock gates' test inputs at core_clk.
# Sign-off's own modes hold them by case analysis. They take the budget
# of the scan ports in this mode.
set test_in [get_ports {scan_en test_mode}]
unset_case_analysis $test_in

set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 470 $test_in
set_input_delay {*}$core -min 0   $test_in
