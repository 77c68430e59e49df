# ---------------------------------------------------------------------
# write_def.tcl
# DEF copy of one saved stage
# ---------------------------------------------------------------------

# The open viewer and the floorplan check read layouts as DEF.
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
