# ---------------------------------------------------------------------
# write_views.tcl
# Abstract and one corner's timing view of a block
# ---------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_SOURCE)
set design $::env(DESIGN_NAME)
set lib_list [string toupper $corner]_LIB_FILES

# =====================================================================
# Design at one corner
# =====================================================================

foreach lib $::env($lib_list) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The saved constraints without their driving cells. A driver would be
# counted into every arc of the view, and its lines name the slow
# library, which a fast or typical session does not hold.
set source_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set view_sdc   $::env(OBJECTS_DIR)/views_$corner.sdc
set target     [open $view_sdc w]
set dropped    0
foreach line [split [read $source_sdc] \n] {
    if {[string match set_driving_cell* $line]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $source_sdc
close $target
puts "views: $dropped set_driving_cell lines left out"
read_sdc $view_sdc

source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

# From the clock tree stage on, the tree's latency goes into the view.
if {[scan $stage %d] >= 4} {
    set_propagated_clock [all_clocks]
}

# =====================================================================
# Views
# =====================================================================

write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib

# The abstract does not depend on the corner, so one session writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}

# The mean clock arrival of the block's own flops at the slow corner,
# with the late derate, and the clock port's slew it was taken at. The
# view's clock tree paths give the earliest and the latest flop only; a
# top that aligns its registers with the block's reads the mean here.
if {$corner eq "slow" && [scan $stage %d] >= 4} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        error "views: no flops found for the clock summary"
    }
    set summary [open $::env(RESULTS_DIR)/${design}_clock.txt w]
    puts $summary "# written by flow/common/write_views.tcl from $stage at the slow corner"
    puts $summary "flops $count"
    puts $summary [format "mean_arrival_ps %.2f" [expr {$sum / $count}]]
    puts $summary [format "clock_port_slew_ps %.2f" [get_property [get_ports clk] slew_max_rise]]
    close $summary
    puts [format "views: mean arrival of %d flops %.1f ps" $count [expr {$sum / $count}]]
}
