# ---------------------------------------------------------------------
# mqm_slice.eco.sdc
# Slice constraints of the eco revision, functional mode, both grades
# ---------------------------------------------------------------------

# Read after mqm_slice.func.sdc by the eco revision's sign-off, by its
# ECO stages and by its hand-off constraints, at 850 MHz and at the
# 900 MHz grade.

# =====================================================================
# Straps
# =====================================================================

# The top ties each slice's slice_id to a constant (3'd0 to 3'd7), so
# it never changes and no path from it is real. Only the eco revision
# reads it, in ECO A's source-port check. The base leaves it unread and
# reads only mqm_slice.func.sdc, whose port budget for it times no path
# there (specification, section 14.2).
set_false_path -from [get_ports {slice_id[*]}]
