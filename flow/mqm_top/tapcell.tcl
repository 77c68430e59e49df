# ---------------------------------------------------------------------
# tapcell.tcl
# Rows cut at the slices, then taps
# ---------------------------------------------------------------------

# Half a channel on each side of a slice leaves no row in a channel.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [expr {$::env(CHANNEL_WIDTH) / 2.0}] \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
