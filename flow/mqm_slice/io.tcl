# ---------------------------------------------------------------------
# io.tcl
# Slice pins on the south edge
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]

set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signals [$bterm getName]
    }
}

# Every port faces the top's spine.
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $signals clk] -region bottom:*

# The clock pin takes the middle of the edge, so the top's tree reaches
# every slice copy the same way.
set mid_x [expr {([$die xMin] + [$die dx] / 2.0) / $dbu}]
set_io_pin_constraint -pin_names clk \
    -region bottom:[expr {$mid_x - 1.0}]-[expr {$mid_x + 1.0}]
