# ---------------------------------------------------------------------
# save_image.tcl
# Layout picture of one stage from its DEF
# ---------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

# About 1,600 pixels over the die's height, so cells show
set height     [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set resolution [expr {$height / 1600.0}]

# Rows, tracks, supply straps and taps hide the cells at this scale.
save_image -resolution $resolution \
    -display_option {Rows/* false} \
    -display_option {Tracks/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE)
