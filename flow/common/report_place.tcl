# ---------------------------------------------------------------------
# report_place.tcl
# Timing, area and congestion of the placed level
# ---------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The level's own timing settings, such as the slices' latency at the top
source_env_var_if_exists PLACE_TIMING_TCL
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)

# =====================================================================
# Timing
# =====================================================================

report_checks -corner slow -path_delay max -group_path_count 20 \
    -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $reports/place_hold.rpt

# Worst endpoints, one path each
set endpoints [open $reports/place_endpoints.rpt w]
foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 40 \
                      -endpoint_path_count 1 -sort_by_slack] {
    puts $endpoints [format "%9.1f  %-60s %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}
close $endpoints

set setup_wns [expr {[worst_slack -corner slow -max]}]
set setup_tns [expr {[total_negative_slack -corner slow -max]}]
set hold_wns  [expr {[worst_slack -corner fast -min]}]

# =====================================================================
# Area
# =====================================================================

set block [ord::get_db_block]
set dbu2  [expr {double([$block getDefUnits]) ** 2}]

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[[$block getCoreArea] area] / $dbu2}]

# =====================================================================
# Congestion
# =====================================================================

# A trial global route of the placed cells; the result is not saved.
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

set summary [open $reports/place_summary.rpt w]
puts $summary [format "setup_wns_ps     %9.1f" $setup_wns]
puts $summary [format "setup_tns_ps     %9.1f" $setup_tns]
puts $summary [format "hold_wns_ps      %9.1f" $hold_wns]
puts $summary [format "cells            %9d"   $cells]
puts $summary [format "cell_area_um2    %9.1f" $cell_area]
puts $summary [format "macro_area_um2   %9.1f" $macro_area]
puts $summary [format "core_area_um2    %9.1f" $core_area]
puts $summary [format "utilization_pct  %9.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
