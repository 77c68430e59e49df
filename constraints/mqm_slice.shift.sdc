# ---------------------------------------------------------------------
# mqm_slice.shift.sdc
# Slice constraints, scan shift mode
# ---------------------------------------------------------------------

# =====================================================================
# Clock
# =====================================================================

create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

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

# Shift holds test_mode high, which opens every clock gate, and selects
# the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# =====================================================================
# Drivers and loads
# =====================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# =====================================================================
# Port budgets on scan_clk
# =====================================================================

# The tester and the top each take half the shift cycle, and the top
# adds 500 ps of its own wiring between its scan ports and a slice pin.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Scan chains
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$shift -max 5500 $scan_in
set_input_delay  {*}$shift -min 0    $scan_in
set_output_delay {*}$shift -max 5500 $scan_out
set_output_delay {*}$shift -min 0    $scan_out

# Functional ports, held by the top while the chains shift
set other_in  [get_ports -filter "direction == input" {rst_n slice_id* pipe_id* spare_in* uc_* mc_* deq_* cfg_*}]
set other_out [get_ports -filter "direction == output" {spare_out* uc_* mc_* cnt_* rsp_* enq_* cfg_*}]
set_input_delay  {*}$shift -max 5500 $other_in
set_input_delay  {*}$shift -min 0    $other_in
set_output_delay {*}$shift -max 5500 $other_out
set_output_delay {*}$shift -min 0    $other_out
