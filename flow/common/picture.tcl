# ============================================================================
# picture.tcl : layout picture of a stage DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/Physical*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::fit
save_image -resolution 1.0 $::env(PICTURE)
exit
