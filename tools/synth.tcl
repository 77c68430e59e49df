# ---------------------------------------------------------------------
# synth.tcl
# Synthesis of one level to ASAP7 cells
# ---------------------------------------------------------------------

set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT_DIR)

# =====================================================================
# Libraries
# =====================================================================

# SLOW_LIB_FILES holds the standard cells of every Vt at SS, then the
# macros, since the first file read sets the time unit (ps).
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

# Registers pair by name with the RTL, so that the sign-off rtl check
# and the equivalence checker can follow them, and none holds its
# complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =====================================================================
# Sources and constraints
# =====================================================================

set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(VERILOG_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SDC_FILE)

# The RTL's clock gates stay as written, even one whose enable is
# constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*} *]

# =====================================================================
# Synthesis and reports
# =====================================================================

synthesize -effort high -stages $out_dir/stages

report_results                 > $out_dir/synth_results.txt
report_cell_usage              > $out_dir/synth_cells.txt
report_estimate -path_count 4  > $out_dir/synth_estimate.txt
report_checks -path_count 20   > $out_dir/synth_paths.txt
write_register_record            $out_dir/synth_registers.tsv
write_netlist                    $out_dir/$top.v
