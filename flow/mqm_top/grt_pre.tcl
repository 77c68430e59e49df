# ---------------------------------------------------------------------
# grt_pre.tcl
# Global routing capacity of the top
# ---------------------------------------------------------------------

# The spine's east-west buses run on M2, M4 and M6, and its vertical
# layers carry under a tenth of their tracks. M4 and M6 hold no cell
# pins, so they keep a tenth of their tracks in reserve for the
# detailed router in place of the stock quarter, and M2, which holds
# the pins, a fifth. With a quarter everywhere the final global route
# overflowed 147 edges beside slice 1's pins (top-26), with 0.15 on M4
# and M6 30 (top-27), with a tenth 7 (top-28) and 3 (top-30).
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# Hold repair of the step ends at the margin
if {[info exists ::env(CTS_HOLD_REPAIR_TCL)]} {
    source $::env(CTS_HOLD_REPAIR_TCL)
}
