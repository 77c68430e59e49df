# ---------------------------------------------------------------------
# export_layout.tcl
# Netlist and estimated parasitics of a DEF
# ---------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# Taps, fill and decap carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)

# Parasitics from placement
if {[info exists ::env(CHECK_SPEF)]} {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    source $::env(CHECK_RC)
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}
