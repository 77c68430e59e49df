# ---------------------------------------------------------------------
# report_final.tcl
# Timing, clock tree and area of the routed level
# ---------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Each corner reads the extracted parasitics itself. Read once, the
# fast corner's hold came out a few ps off sign-off's.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# =====================================================================
# Timing
# =====================================================================

report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $reports/final_hold.rpt

# Worst endpoints, one path each: setup at the slow corner, hold at the
# fast one
set endpoints [open $reports/final_endpoints.rpt w]
foreach {corner delay} {slow max fast min} {
    puts $endpoints "$corner $delay"
    foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 30 \
                          -endpoint_path_count 1 -sort_by_slack] {
        puts $endpoints [format "%9.1f  %-60s %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
}
close $endpoints

set lines {}
foreach corner {slow fast} {
    lappend lines [format "%-26s %9.1f ps" "setup WNS, $corner" [worst_slack -corner $corner -max]]
    lappend lines [format "%-26s %9.1f ps" "setup TNS, $corner" [total_negative_slack -corner $corner -max]]
    lappend lines [format "%-26s %9.1f ps" "hold WNS, $corner" [worst_slack -corner $corner -min]]
    lappend lines [format "%-26s %9.1f ps" "hold TNS, $corner" [total_negative_slack -corner $corner -min]]
}

# =====================================================================
# Clock tree
# =====================================================================

# Latency of every rising-edge register's clock pin, midway between
# early and late, as the port budgets take it. Memories, blocks and
# clock gates are left out.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
        set times [dict values $pins]
        set low   [tcl::mathfunc::min {*}$times]
        set high  [tcl::mathfunc::max {*}$times]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend lines [format "%-26s %9.1f ps  (%.1f to %.1f, %d registers)" \
            "$name insertion, $corner" $mean $low $high [llength $times]]
        lappend lines [format "%-26s %9.1f ps" "$name spread, $corner" [expr {$high - $low}]]
    }
}

# =====================================================================
# Area
# =====================================================================

set dbu2 [expr {double([$block getDefUnits]) ** 2}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[[$block getCoreArea] area] / $dbu2}]
lappend lines [format "%-26s %9d" "cells" $cells]
lappend lines [format "%-26s %9.1f um2" "cell area" $cell_area]
lappend lines [format "%-26s %9.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

set summary [open $reports/final_summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
