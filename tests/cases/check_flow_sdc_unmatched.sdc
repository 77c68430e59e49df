# ---------------------------------------------------------------------
# check_flow_sdc_unmatched.sdc
# Bad input: a budget on a misspelt port
# ---------------------------------------------------------------------

source $::env(SDC_FILE)

set_input_delay -clock core_clk -max 780 [get_ports {cfg_adr[*]}]
