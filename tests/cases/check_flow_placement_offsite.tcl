# ---------------------------------------------------------------------
# check_flow_placement_offsite.tcl
# Bad input: one register 20 nm off its site
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set flop  [$block findInst {u_config.cfg_done$_SDFF_PP0_}]

lassign [$flop getLocation] x y
$flop setLocation [expr {$x + 20}] $y
