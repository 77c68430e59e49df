# ---------------------------------------------------------------------
# readme_picture.tcl
# Small layout picture of the top for the README
# ---------------------------------------------------------------------

# Run in openroad with QT_QPA_PLATFORM=offscreen, after LEF_FILES,
# DEF_FILE and IMAGE are set in the environment.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set height     [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set resolution [expr {$height / 1600.0}]

save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
