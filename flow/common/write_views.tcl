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
