# ---------------------------------------------------------------------
# route_post.tcl
# Steps after detailed routing
# ---------------------------------------------------------------------

# Hold on the extracted layout first, since its reroute can leave
# markers that the clean-up then takes
source $::env(HOLD_DETAIL_ROUTE_TCL)
source $::env(CLEAN_DETAIL_ROUTE_TCL)
