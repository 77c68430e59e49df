# ---------------------------------------------------------------------
# picture.tcl
# Layout pictures of a saved top DEF
# ---------------------------------------------------------------------

# Run in openroad with QT_QPA_PLATFORM=offscreen, after LEF_FILES,
# DEF_FILE and IMAGE_STEM are set in the environment.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set height     [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set resolution [expr {$height / 1600.0}]

# Power grid and pins
save_image -resolution $resolution $::env(IMAGE_STEM)_grid.png

# Cells and signal wires
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_STEM)_cells.png
