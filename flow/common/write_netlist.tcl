# ---------------------------------------------------------------------
# write_netlist.tcl
# Netlist of one saved stage for equivalence
# ---------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]

# The chains are not part of the RTL's function, so the scan outputs
# leave this copy. scan_en is held low in the check instead.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Taps and end caps have no logic
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(NETLIST)
