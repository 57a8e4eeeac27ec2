# ============================================================================
# picture.tcl : layout and congestion pictures of a stage DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Congestion from a trial global route on the block's layers. A block whose
# trial route the viewer cannot run is drawn without the map.
set with_congestion [expr {$::env(PICTURE_CONGESTION) eq "1"}]
if {$with_congestion} {
    set_routing_layers -signal met1-$::env(PICTURE_MAX_LAYER)
    global_route -allow_congestion
}

# The images are drawn inside the viewer's event loop, about 1000 pixels high.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1000.0}]
set picture [file normalize $::env(PICTURE)]
set congestion [file rootname $picture]_congestion.png

gui::show [list apply {{resolution picture congestion with_congestion} {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -resolution $resolution $picture
    if {$with_congestion} {
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing rebuild
        save_image -resolution $resolution $congestion
    }
}} $resolution $picture $congestion $with_congestion] false
