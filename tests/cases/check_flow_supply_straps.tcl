# ---------------------------------------------------------------------
# check_flow_supply_straps.tcl
# Bad input: VDD grid without its M5 to M6 vias
# ---------------------------------------------------------------------

set net [[ord::get_db_block] findNet VDD]

set removed 0
foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
            continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
            odb::dbSBox_destroy $sbox
            incr removed
        }
    }
}
puts "check_flow_supply_straps: $removed M5 to M6 vias removed"
