# ---------------------------------------------------------------------
# memory_paths.tcl
# Worst paths from and into the slice's memories
# ---------------------------------------------------------------------

foreach lib $::env(MEMORY_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MEMORY_NETLIST)
link_design mqm_slice
read_spef $::env(MEMORY_SPEF)
source $::env(MEMORY_SDC)
set_propagated_clock [all_clocks]

set memories [get_cells -filter "ref_name =~ fake*"]
if {[llength $memories] != 11} {
    puts "MEMORY-ERROR [llength $memories] memories found, 11 expected"
    exit 2
}
set outputs [get_pins -of_objects $memories -filter "direction == output"]
set inputs  [get_pins -of_objects $memories -filter "direction == input"]

# =====================================================================
# Paths
# =====================================================================

foreach {name delay args} [list \
        from_memories max [list -from $memories] \
        into_memories max [list -to $inputs] \
        from_memories min [list -from $memories] \
        into_memories min [list -to $inputs]] {
    set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
    if {[llength $ends] == 0} {
        puts "MEMORY-ERROR no $delay path $name"
        exit 2
    }
    set end [lindex $ends 0]
    puts [format "MEMORY-PATH %s %s %.1f ps %s -> %s" $name $delay [get_property $end slack] \
              [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
report_checks -path_delay max -from $memories -digits 1
