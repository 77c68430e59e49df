# ---------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold of the flat design, one mode and corner
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

proc slack_ps {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return none
    }
    format %.1f $value
}

# Port budgets count from the register nearest the mean clock arrival,
# which here is the mean over both levels' registers
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts "FLAT-REFERENCE $mode $corner [string map {, " "} $key]"
    }
}

# =====================================================================
# Worst slack and worst paths
# =====================================================================

foreach {check side} {setup max hold min} {
    set wns [slack_ps [worst_slack -$side]]
    set tns [format %.1f [total_negative_slack -$side]]
    set failing 0
    set worst {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        incr failing
    }
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
        set slack [slack_ps [get_property $path_end slack]]
        set from  [get_full_name [get_property $path_end startpoint]]
        set to    [get_full_name [get_property $path_end endpoint]]
        lappend worst "$slack $from -> $to"
    }
    puts "FLAT-RESULT $mode $corner $check $wns $tns $failing"
    foreach line $worst {
        puts "FLAT-PATH $mode $corner $check $line"
    }
}

# Full report of the worst setup and hold path
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
