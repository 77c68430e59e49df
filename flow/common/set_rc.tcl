# ---------------------------------------------------------------------
# set_rc.tcl
# Wire parasitics for placement and timing
# ---------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is
# built on M5 (19 ohm/um), so take M5's values for clock nets.
set_wire_rc -clock -layer M5
