# ---------------------------------------------------------------------
# route_power.tcl
# Threshold recovery on the routed layout
# ---------------------------------------------------------------------

# Leakage at SS, 100 C is several times its typical value, and in the
# idle window it is a quarter of the top's standard-cell power. Each
# SLVT or LVT cell outside the clock network takes a higher threshold
# where every path through it keeps the setup margin
# (DETAILED_ROUTE_POWER_MARGIN) at the slow corner: RVT first, then
# LVT. The kit's thresholds share each cell's outline and pins, so no
# cell moves and no wire changes. A cell that no timed path passes
# keeps its threshold, and so do the cells that the pins named by
# DETAILED_ROUTE_POWER_KEEP drive, up to the next registers: the base
# slice's view gives its skip report outputs no timing arc, so the
# pick's logic there looks slack in the base. Raised, it took ECO A's
# skip reports from 221.6 to 290.6 ps short of the pick's grant_toggle.
set block  [ord::get_db_block]
set margin $::env(DETAILED_ROUTE_POWER_MARGIN)

# The ECO stages repair setup on wires estimated from placement, which
# read up to 103 ps worse than the extracted layout on the top's paths,
# so the margin is kept on that estimate. Kept on the extracted layout,
# it left 2,157 endpoints under zero on the estimate, and ECO A's stage
# added or moved 1,266 cells against a limit of 1,242.
estimate_parasitics -placement

proc power_instance_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells kept for the eco revision's paths
set kept_cells {}
if {[info exists ::env(DETAILED_ROUTE_POWER_KEEP)] && $::env(DETAILED_ROUTE_POWER_KEEP) ne ""} {
    set keep_pins [get_pins $::env(DETAILED_ROUTE_POWER_KEEP)]
    if {[llength $keep_pins] == 0} {
        error "route_power: DETAILED_ROUTE_POWER_KEEP matches no pin"
    }
    foreach cell [get_fanout -from $keep_pins -flat -only_cells] {
        set name [get_full_name $cell]
        if {$name ne ""} {
            dict set kept_cells $name 1
        }
    }
}

# Candidates, the most slack first
set candidates {}
set untimed    0
set kept       0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem threshold]} {
        continue
    }
    if {[string match ICG* $master] || [$inst isDoNotTouch]} {
        continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clocked 1
            break
        }
    }
    if {$clocked} {
        continue
    }
    if {[dict exists $kept_cells [$inst getName]]} {
        incr kept
        continue
    }
    set slack [power_instance_slack [get_cells [$inst getName]]]
    if {![string is double -strict $slack] || $slack > 1e20} {
        incr untimed
        continue
    }
    lappend candidates [list $slack [$inst getName] $stem $threshold]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# Each swap is kept only where the cell's worst path keeps the margin
set swapped [dict create SL_R 0 SL_L 0 L_R 0]
foreach candidate $candidates {
    lassign $candidate start name stem threshold
    if {$start < $margin} {
        break
    }
    set sta_inst [get_cells $name]
    set original [get_property $sta_inst ref_name]
    set kept ""
    foreach target [expr {$threshold eq "SL" ? {R L} : {R}}] {
        set cell [get_lib_cells -quiet */${stem}$target]
        if {[llength $cell] == 0} {
            continue
        }
        replace_cell $sta_inst [lindex $cell 0]
        if {[power_instance_slack $sta_inst] >= $margin} {
            set kept $target
            break
        }
        replace_cell $sta_inst [lindex [get_lib_cells */$original] 0]
    }
    if {$kept ne ""} {
        dict incr swapped ${threshold}_$kept
    }
}
puts "route_power: [llength $candidates] timed SLVT and LVT cells outside the clock network\
      ($untimed untimed and $kept on the eco revision's paths kept),\
      [dict get $swapped SL_R] SLVT to RVT, [dict get $swapped SL_L] SLVT to LVT,\
      [dict get $swapped L_R] LVT to RVT at a setup margin of $margin ps"
report_worst_slack -max
