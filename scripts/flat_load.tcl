# ---------------------------------------------------------------------
# flat_load.tcl
# Top and slice netlists linked flat, with parasitics
# ---------------------------------------------------------------------

if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
}

# =====================================================================
# Netlists
# =====================================================================

# A timer built on a layout database reads the cells' LEF first
if {[info commands read_lef] ne "" && [info exists ::env(FLAT_LEFS)]} {
    foreach lef $::env(FLAT_LEFS) {
        read_lef $lef
    }
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
# Slice parasitics read by path need the hierarchy kept in a layout
# database, and a plain timer keeps it anyway
if {[info commands read_lef] ne ""} {
    link_design -hier mqm_top
} else {
    link_design mqm_top
}

# A linker that flattens the hierarchy keeps the instance paths
set slices {}
for {set index 0} {$index < 8} {incr index} {
    if {[llength [get_cells -quiet u_slice$index/*]] == 0} {
        puts "FLAT-ERROR no cells under u_slice$index"
        exit 2
    }
    lappend slices u_slice$index
}

# =====================================================================
# Parasitics
# =====================================================================

foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# A net across a slice's edge is two nets here, and the timer would use
# the driver's half alone. Each such net's two halves, joined by
# spef_boundary.py, replace them.
if {![info exists ::env(FLAT_BOUNDARY_SPEF)] || ![file exists $::env(FLAT_BOUNDARY_SPEF)]} {
    puts "FLAT-ERROR no boundary parasitics"
    exit 2
}
read_spef $::env(FLAT_BOUNDARY_SPEF)

# =====================================================================
# Constraints
# =====================================================================

# Clocks stay ideal before the tree and are propagated after it
set ::clock_tree_built $::env(FLAT_TREE)
source $::env(FLAT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The top's SDC has no memories. These lines repeat the slice SDC's
# derate, because the memories have a typical view only.
set memories [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x128 */fakeram_256x64}]
if {[llength $memories] == 0} {
    puts "FLAT-ERROR no memory cells in the libraries"
    exit 2
}
source [file join [file dirname [info script]] .. constraints memory_derate.tcl]
set_timing_derate -cell_delay -early $memory_derate_early $memories
set_timing_derate -cell_delay -late  $memory_derate_late  $memories
set_timing_derate -cell_check -late  $memory_derate_late  $memories
