# ============================================================================
# picture.tcl : layout picture of a stage DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(PICTURE_DEF)

# The image is drawn inside the viewer's event loop, about 1000 pixels high.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1000.0}]
set picture [file normalize $::env(PICTURE)]

gui::show [list apply {{resolution picture} {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -resolution $resolution $picture
}} $resolution $picture] false
