# ---------------------------------------------------------------------
# handoff_sdc_read.tcl
# A hand-off constraints file read alone on its netlist
# ---------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
if {[catch {read_sdc $::env(HANDOFF_OUT)} message]} {
    puts "HANDOFF-ERROR $::env(HANDOFF_OUT) does not read alone: $message"
    exit 1
}
puts "HANDOFF-READ [llength [all_clocks]] clocks from $::env(HANDOFF_OUT)"
