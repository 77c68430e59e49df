# ---------------------------------------------------------------------
# clock_tree.tcl
# Insertion delay and skew of every register
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

# =====================================================================
# Latency of each register
# =====================================================================

# Memories and clock gates are not registers of the tree. The late
# arrival carries the 5% late derate, and the early one the 5% early
# derate, so the spread between the two sides counts OCV. core_clk
# reaches the AXI registers through the divider's gate too, so they
# count only under axi_clk.
set divided {}
foreach clock {axi_clk core_clk} {
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(fakeram|fakeregfile|ICG)} $master] || ($clock eq "core_clk" && [dict exists $divided $name])} {
            continue
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || abs($late) > 1e20} {
            puts "TREE-ERROR no clock arrival at $name"
            exit 2
        }
        puts [format "TREE-PIN %s %.1f %.1f %s" $clock $early $late $name]
        dict set divided $name 1
        incr count
    }
    puts "TREE-COUNT $clock $count"
}

# =====================================================================
# Tree at the clock port
# =====================================================================

# Without a tree the clk port drives every register itself
set root_net [get_nets clk]
set root_loads [get_pins -quiet -of_objects $root_net -filter "direction == input"]
puts "TREE-ROOT-FANOUT [llength $root_loads]"
