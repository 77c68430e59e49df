# ---------------------------------------------------------------------
# check_flow_constrained_outputs.sdc
# Bad input: configuration outputs without a budget
# ---------------------------------------------------------------------

source $::env(SDC_FILE)

unset_output_delay -clock core_clk [get_ports {cfg_done cfg_rdata[*] cfg_ready}]
