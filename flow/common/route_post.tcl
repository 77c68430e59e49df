# ---------------------------------------------------------------------
# route_post.tcl
# Steps after detailed routing
# ---------------------------------------------------------------------

# Thresholds first, where the level names the step, since slower
# cells only help hold
if {[info exists ::env(POWER_DETAIL_ROUTE_TCL)]} {
    source $::env(POWER_DETAIL_ROUTE_TCL)
}

# Hold on the extracted layout next, since its reroute can leave
# markers that the clean-up then takes
source $::env(HOLD_DETAIL_ROUTE_TCL)
source $::env(CLEAN_DETAIL_ROUTE_TCL)
