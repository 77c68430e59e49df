# ---------------------------------------------------------------------
# grt_pre.tcl
# Global routing capacity of the slice
# ---------------------------------------------------------------------

# Over the node banks only M5 and M6 are free. Nets from the first
# pair's channel cross the east bank of that pair on M6 and overflowed
# three edges there at the stock reserve of a quarter, while M6 as a
# whole carries 17% of its tracks. M6 keeps a tenth in reserve. Set
# here, ahead of global routing, the reserve leaves placement as it was.
set_global_routing_layer_adjustment M6 0.10
