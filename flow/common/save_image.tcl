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

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 900 $::env(IMAGE)
