# ---------------------------------------------------------------------
# size_by_unit.tcl
# Synthesis of one level that keeps its units
# ---------------------------------------------------------------------

set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT_DIR)

# =====================================================================
# Libraries
# =====================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(PROJECT_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(SYNTH_THREADS)

# =====================================================================
# Register and design rules
# =====================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module is built in its place with the timing of the whole, and
# no logic crosses its border. The clock divider and the clock gates are
# flattened, because a kept level would rename the pin on which the
# top's constraints define axi_clk. The slice has no such pin, so there
# the name fits nothing and its clock gates stay modules.
set_keep_hierarchy -all -in_place -as_named {u_clock_divider.u_gate.u_cell}

# =====================================================================
# Sources and constraints
# =====================================================================

set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(VERILOG_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SDC_FILE)

set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*} *]

# =====================================================================
# Synthesis and reports
# =====================================================================

synthesize -effort high

report_results                 > $out_dir/size_results.txt
report_cell_usage              > $out_dir/size_cells.txt
write_netlist                    $out_dir/${top}.v
