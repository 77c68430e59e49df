# ---------------------------------------------------------------------
# mqm_slice.func.sdc
# Slice constraints, functional mode
# ---------------------------------------------------------------------

# =====================================================================
# Clock
# =====================================================================

create_clock -name core_clk -period 1176 [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# =====================================================================
# On-chip variation
# =====================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only, so they take 10% each way.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late  1.10 $memories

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

# Every slice port is registered on both sides. The slice keeps 361 ps
# of the cycle for its own port register and pin route, and the rest
# is the spine's.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Unicast and multicast
set dispatch_in  [get_ports {uc_valid uc_queue[*] uc_payload[*] mc_valid mc_group[*] mc_class[*] mc_payload[*]}]
set dispatch_out [get_ports {uc_node_low mc_credit cnt_count[*]}]
set_input_delay  {*}$core -max 780 $dispatch_in
set_input_delay  {*}$core -min 0   $dispatch_in
set_output_delay {*}$core -max 780 $dispatch_out
set_output_delay {*}$core -min 0   $dispatch_out

# Dequeue, response and enqueue events
set dequeue_in  [get_ports {deq_valid deq_queue[*] deq_tag[*]}]
set dequeue_out [get_ports {rsp_valid rsp_queue[*] rsp_tag[*] rsp_empty rsp_payload[*] enq_valid enq_queue[*]}]
set_input_delay  {*}$core -max 780 $dequeue_in
set_input_delay  {*}$core -min 0   $dequeue_in
set_output_delay {*}$core -max 780 $dequeue_out
set_output_delay {*}$core -min 0   $dequeue_out

# Configuration
set config_in  [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_wstrb[*]}]
set config_out [get_ports {cfg_done cfg_rdata[*] cfg_ready}]
set_input_delay  {*}$core -max 780 $config_in
set_input_delay  {*}$core -min 0   $config_in
set_output_delay {*}$core -max 780 $config_out
set_output_delay {*}$core -min 0   $config_out

# Reset, straps and spares
set misc_in  [get_ports {slice_id[*] pipe_id[*] spare_in[*]}]
set misc_out [get_ports {spare_out[*]}]
set_input_delay  {*}$core -max 780 $misc_in
set_input_delay  {*}$core -min 0   $misc_in
set_output_delay {*}$core -max 780 $misc_out
set_output_delay {*}$core -min 0   $misc_out

# The synchronous reset reaches every register of the slice. The top
# drives it from a register beside the pin, so the slice takes most of
# the cycle for its reset tree.
set reset [get_ports rst_n]
set_input_delay {*}$core -max 300 $reset
set_input_delay {*}$core -min 0   $reset

# Scan ports carry the chains' end flops in this mode too
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max 780 $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max 780 $scan_out
set_output_delay {*}$core -min 0   $scan_out
