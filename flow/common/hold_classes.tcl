# ---------------------------------------------------------------------
# hold_classes.tcl
# Hold-failing endpoints grouped by class
# ---------------------------------------------------------------------

# Every endpoint under the hold repair margin, in classes by where its
# worst path starts and ends, with the worst slack and the mean clock
# arrivals at launch and capture. A block's arrival is the one at its
# clock pin, since its own latency lies inside its view.

proc hold_instance {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return NULL
    }
    [ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]
}

proc hold_kind {inst} {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        return register
    }
    if {[string match fake* [$master getName]]} {
        return memory
    }
    return block
}

proc hold_class_of {start_name end_name} {
    if {[string match */SE $end_name] || [string match */SI $end_name]} {
        return scan_shift
    }
    set start_inst [hold_instance $start_name]
    set end_inst   [hold_instance $end_name]
    if {$start_inst eq "NULL"} {
        return input_port
    }
    if {$end_inst eq "NULL"} {
        return output_port
    }
    return [hold_kind $start_inst]_to_[hold_kind $end_inst]
}

proc clock_arrival {pin_name} {
    set inst [hold_instance $pin_name]
    if {$inst eq "NULL"} {
        return ""
    }
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet [$inst getName]/$name]
        if {[llength $clock_pin]} {
            return [get_property $clock_pin arrival_max]
        }
    }
    return ""
}

proc report_hold_classes {margin {limit 200000}} {
    set paths [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 \
                   -slack_max $margin -sort_by_slack]
    set classes {}
    foreach path_end $paths {
        set points [get_property $path_end points]
        set start_pin [get_full_name [get_property [lindex $points 0] pin]]
        set end_pin   [get_full_name [get_property $path_end endpoint]]
        set class [hold_class_of $start_pin $end_pin]
        set slack [get_property $path_end slack]
        dict lappend classes $class [list $slack [clock_arrival $start_pin] [clock_arrival $end_pin] \
                                         $start_pin $end_pin]
    }

    puts [format "hold_classes: %d endpoints under %.1f ps" [llength $paths] $margin]
    puts [format "%-22s %9s %6s %6s %6s %11s %12s %12s  %s" class endpoints "<0" "<10" "<20" \
              "worst (ps)" "launch (ps)" "capture (ps)" "worst path"]
    foreach class [lsort [dict keys $classes]] {
        set entries [dict get $classes $class]
        set worst [lindex [lsort -real -index 0 $entries] 0]
        set launch_sum 0.0
        set launch_count 0
        set capture_sum 0.0
        set capture_count 0
        set under {0 0 0}
        foreach entry $entries {
            lassign $entry slack launch capture
            foreach bound {0 10 20} position {0 1 2} {
                if {$slack < $bound} {
                    lset under $position [expr {[lindex $under $position] + 1}]
                }
            }
            if {$launch ne ""} {
                set launch_sum [expr {$launch_sum + $launch}]
                incr launch_count
            }
            if {$capture ne ""} {
                set capture_sum [expr {$capture_sum + $capture}]
                incr capture_count
            }
        }
        set launch_mean  [expr {$launch_count  ? [format %.1f [expr {$launch_sum / $launch_count}]] : "-"}]
        set capture_mean [expr {$capture_count ? [format %.1f [expr {$capture_sum / $capture_count}]] : "-"}]
        puts [format "%-22s %9d %6d %6d %6d %11.1f %12s %12s  %s -> %s" $class [llength $entries] {*}$under \
                  [lindex $worst 0] $launch_mean $capture_mean [lindex $worst 3] [lindex $worst 4]]
    }
}
