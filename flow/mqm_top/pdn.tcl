# ---------------------------------------------------------------------
# pdn.tcl
# Top power grid joined to the slices
# ---------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails and the M5 and M6 straps serve the spine, the only part of the
# core with rows. The M7 straps run over the whole die and are the
# top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# The rails reach the straps only through M2-M5 via stacks, so the M5
# pitch sets most of the spine's drop. At 10.8 um it read 4.1% on the
# placed top, at 2.16 um 1.3% and at 1.08 um 0.8%, against a 1.5%
# share. Each stack also takes M3 and M4 tracks at every rail, and at
# 1.08 um the spine's horizontal layers overflowed in global routing.
# M6 stays sparse because the spine is short of horizontal tracks.
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch  2.160 -offset 0.540
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch  5.400 -offset 1.500
# The M7 straps carry the slices' current from the die edges. At a
# 10.8 um pitch the drop read 1.59% on VSS and 1.41% on VDD in the
# middle of the upper slices, against a 1.5% share.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.480 -pitch  5.400 -offset 2.700 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The stock V6 arrays stand 34 nm apart and the rule deck wants 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Slice grid
# Only vias: the core grid's M7 straps cross every slice's M6 supply pins.
# The halo keeps the spine's straps out of the channels and 1 um clear
# of the slice pins.
define_pdn_grid -name slice -macro -cells mqm_slice -voltage_domains CORE -grid_over_boundary \
  -halo [list [expr {$::env(CHANNEL_WIDTH) / 2.0}] 1.0]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
