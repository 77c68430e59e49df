# ---------------------------------------------------------------------
# mqm_slice.func.sdc
# Slice constraints, functional mode
# ---------------------------------------------------------------------

# =====================================================================
# Speed grade
# =====================================================================

# The period and the port budgets of the grade
source [file join [file dirname [info script]] grade.tcl]

# =====================================================================
# Clock
# =====================================================================

create_clock -name core_clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# =====================================================================
# On-chip variation
# =====================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only. Their derates scale it to the
# slow and fast corners as the kit scales its own cells (specification,
# section 3). Setup checks take the late derate too. Hold checks keep
# their typical value, which lies between the fast and slow scaling.
source [file join [file dirname [info script]] memory_derate.tcl]
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early $memory_derate_early $memories
set_timing_derate -cell_delay -late  $memory_derate_late  $memories
set_timing_derate -cell_check -late  $memory_derate_late  $memories

# =====================================================================
# Mode
# =====================================================================

# The functional mode holds the scan enable and the clock gates' test
# input low, so that scan muxes and gate bypasses carry no paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# =====================================================================
# Drivers and loads
# =====================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# =====================================================================
# Port budgets on core_clk
# =====================================================================

# Every slice port is registered on both sides. The slice keeps the
# rest of the cycle after uncertainty for its own port register and pin
# route (361 ps at 850 MHz), and the spine takes budget_slice.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Unicast and multicast
set dispatch_in  [get_ports {uc_valid uc_queue[*] uc_payload[*] mc_valid mc_group[*] mc_class[*] mc_payload[*]}]
set dispatch_out [get_ports {uc_node_low mc_credit cnt_count[*]}]
set_input_delay  {*}$core -max $budget_slice $dispatch_in
set_input_delay  {*}$core -min 0   $dispatch_in
set_output_delay {*}$core -max $budget_slice $dispatch_out
set_output_delay {*}$core -min 0   $dispatch_out

# Dequeue, response and enqueue events
set dequeue_in  [get_ports {deq_valid deq_queue[*] deq_tag[*]}]
set dequeue_out [get_ports {rsp_valid rsp_queue[*] rsp_tag[*] rsp_empty rsp_payload[*] enq_valid enq_queue[*]}]
set_input_delay  {*}$core -max $budget_slice $dequeue_in
set_input_delay  {*}$core -min 0   $dequeue_in
set_output_delay {*}$core -max $budget_slice $dequeue_out
set_output_delay {*}$core -min 0   $dequeue_out

# Configuration
set config_in  [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_wstrb[*]}]
set config_out [get_ports {cfg_done cfg_rdata[*] cfg_ready}]
set_input_delay  {*}$core -max $budget_slice $config_in
set_input_delay  {*}$core -min 0   $config_in
set_output_delay {*}$core -max $budget_slice $config_out
set_output_delay {*}$core -min 0   $config_out

# Straps and spares, which only the eco revision reads and drives
set misc_in  [get_ports {slice_id[*] pipe_id[*] spare_in[*]}]
set misc_out [get_ports {spare_out[*]}]
set_input_delay  {*}$core -max $budget_slice_eco $misc_in
set_input_delay  {*}$core -min 0   $misc_in
set_output_delay {*}$core -max $budget_slice_eco $misc_out
set_output_delay {*}$core -min 0   $misc_out

# slice_id, which only the eco revision reads, takes an exception in
# that revision's constraints at both grades (mqm_slice.eco.sdc).

# The synchronous reset reaches every register of the slice. The top
# drives it from a register beside the pin, so the slice takes most of
# the cycle for its reset tree.
set reset [get_ports rst_n]
set_input_delay {*}$core -max $budget_slice_reset $reset
set_input_delay {*}$core -min 0   $reset

# Scan ports carry the chains' end flops in this mode too
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max $budget_slice $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max $budget_slice $scan_out
set_output_delay {*}$core -min 0   $scan_out
