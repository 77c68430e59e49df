# ---------------------------------------------------------------------
# slice_latency.tcl
# Ideal clock at the slices' own registers
# ---------------------------------------------------------------------

# The top's registers will be balanced to the slices' registers, not to
# the slice clock pins. The router's timer reads a slice's insertion
# delay from the clock tree path of its view, and takes a latency set on
# the slice clock pin as the latency of the slice's registers. A latency
# of 0 therefore times the slice's registers on the same ideal clock as
# the top's before the tree is built.

# Only placement stages source this: the placed SDC is the floorplan's,
# so the latency never reaches the clock tree, where it would hold the
# pins ideal.

set clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "mqm_slice"} {
    lappend clock_pins [get_pins [$inst getName]/clk]
  }
}
set_clock_latency 0 $clock_pins
