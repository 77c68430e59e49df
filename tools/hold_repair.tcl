# ---------------------------------------------------------------------
# hold_repair.tcl
# Hold repair of the flow's steps stops at the margin
# ---------------------------------------------------------------------

# By default laypnr's repair_timing goes on padding endpoints that
# already meet the hold margin. At the top that added some 1,600
# buffers after global routing with the worst hold slack unchanged
# (top-15). -hold_missed_only ends the repair at the
# margin. The stock steps call repair_timing_helper, so it is wrapped
# once per session.
if {[info commands ::repair_timing_helper_stock] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_stock
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_stock -hold_missed_only {*}$args
    }
}
