# ---------------------------------------------------------------------
# check_flow_macros_overlap.tcl
# Bad input: node bank 1 moved onto bank 0
# ---------------------------------------------------------------------

set block  [ord::get_db_block]
set target [$block findInst u_node_memory.u_bank0.u_macro]
set moved  [$block findInst u_node_memory.u_bank1.u_macro]

$moved setPlacementStatus PLACED
$moved setLocation {*}[$target getLocation]
$moved setPlacementStatus FIRM
