# ---------------------------------------------------------------------
# check_floorplan_layers.mk
# Bad input: slice settings routing up to M7
# ---------------------------------------------------------------------

export DESIGN_NAME       = mqm_slice
export MAX_ROUTING_LAYER = M7
