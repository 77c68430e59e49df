# ---------------------------------------------------------------------
# cts_post.tcl
# Memory clocks, port budgets and repair after the tree
# ---------------------------------------------------------------------

set block [ord::get_db_block]

# =====================================================================
# Memory clocks onto the register tree
# =====================================================================

foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name registers
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    set best 0
    foreach name $registers {
        lassign [[$block findInst $name] getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $name
            set best $distance
        }
    }
    set leaf [[[$block findInst $nearest] findITerm CLK] getNet]
    $iterm connect $leaf
    puts [format "cts_post: %s/%s on %s, %.1f um from %s" $inst_name $pin_name \
        [$leaf getName] [expr {$best / double([$block getDefUnits])}] $nearest]
}

# =====================================================================
# Constraints on the built tree
# =====================================================================

# Port budgets count from the registers' mean clock arrival, which the
# constraints take once the tree is marked as built.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# =====================================================================
# Repair
# =====================================================================

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
