# ---------------------------------------------------------------------
# check_flow_macros_grid.tcl
# Bad input: head memory 10 nm off the M4 tracks
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set head  [$block findInst u_head_ram.u_macro]

lassign [$head getLocation] x y
$head setPlacementStatus PLACED
$head setLocation $x [expr {$y - 10}]
$head setPlacementStatus FIRM
