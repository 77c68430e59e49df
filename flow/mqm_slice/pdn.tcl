# ---------------------------------------------------------------------
# pdn.tcl
# Slice power grid with M6 supply pins
# ---------------------------------------------------------------------

# =====================================================================
# Supply nets
# =====================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =====================================================================
# Standard-cell grid
# =====================================================================

# The M6 straps are the slice's supply pins, where the top's M7 straps
# land. M5 straps also cross the macros, which block M1 to M4 only.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =====================================================================
# Macro grids
# =====================================================================

# Each macro's M4 supply stripes join the M5 straps above it. The rails
# stop 2 um short of a macro, where its rows are cut.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 2.0
add_pdn_connect -grid memories -layers {M4 M5}
