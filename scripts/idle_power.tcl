# ---------------------------------------------------------------------
# idle_power.tcl
# Power of one level in one activity window
# ---------------------------------------------------------------------

if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
}

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)

set ::clock_tree_built $::env(POWER_TREE)
source $::env(POWER_SDC)

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# =====================================================================
# Standard cells and macros
# =====================================================================

# Memories and slices are the macros of a level, and every other
# instance is a standard cell.
set macros {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(fakeram|fakeregfile|mqm_slice)} $master]} {
        lappend macros $cell
    }
}
puts "POWER-MACROS [llength $macros]"
report_power -digits 6
if {[llength $macros] > 0} {
    report_power -digits 6 -instances $macros
}
