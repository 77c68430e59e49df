# ---------------------------------------------------------------------
# timing.sdc
# Clock too fast for the slice's data path
# ---------------------------------------------------------------------

create_clock -name core_clk -period 300 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_pins u_divider/QN]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_input_delay  0 -clock core_clk [get_ports d_in]
set_output_delay 0 -clock core_clk [get_ports d_out]
