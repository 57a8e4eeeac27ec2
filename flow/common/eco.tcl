# ============================================================================
# eco.tcl : repair on extracted wires of the routed database, fill
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage route
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]
set_layers
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters $tie_cell -left 1 -right 1
read_stage_parasitics route

# A level that was filled at its route stage gives the rows back to repair,
# and a block may add hooks of its own.
if {[info exists fill_after_route] && $fill_after_route} {
    remove_fillers
}
set eco_setup_args {}
set eco_design_args {}
if {[file exists flow/$block_name/eco.tcl]} {
    source flow/$block_name/eco.tcl
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A block that sets eco_routed_repair hands the repair to the place-and-route
# tool's own loop on extracted wires where the tool has one (tools/): it
# repairs in rounds, routes and extracts each round again, and undoes the
# rounds that lose. Otherwise the stage repairs once on the route stage's
# extraction and routes the nets it touched.
file delete -force $report_dir/eco.drc.rpt
if {[info exists eco_routed_repair] && $eco_routed_repair && [info procs tool_routed_repair] ne ""} {
    set route_args [list -or_seed $::env(SEED) -bottom_routing_layer $min_layer \
                        -top_routing_layer $max_layer -output_drc $report_dir/eco.drc.rpt -verbose 0]
    tool_routed_repair $hold_margin $eco_setup_args $eco_design_args $route_args [rc_rules $::env(CORNER_SLOW)]
    if {[info procs after_eco_repair] ne ""} {
        after_eco_repair
    }
    check_placement -verbose

    # The loop's last route may belong to a round that it undid, so the
    # router runs once more on the kept layout to report its violations.
    detailed_route -or_seed $::env(SEED) -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -output_drc $report_dir/eco.drc.rpt -verbose 0
} else {
    set before [layout_snapshot]
    global_route -start_incremental
    repair_design {*}$eco_design_args
    repair_timing -setup {*}$eco_setup_args
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    if {[info procs after_eco_repair] ne ""} {
        after_eco_repair
    }
    check_placement -verbose

    # Every net whose pins changed or moved loses its wires and is routed again.
    set touched [touched_nets $before]
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $touched] nets routed again"
    global_route -end_incremental

    # ----------------------------------------------------------------------------
    # Detailed routing
    # ----------------------------------------------------------------------------

    # A stage without new wires keeps the router's report of the route stage.
    if {[llength $touched] == 0} {
        file copy -force $report_dir/route.drc.rpt $report_dir/eco.drc.rpt
    }
    if {[llength $touched] > 0} {
        detailed_route -or_seed $::env(SEED) -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
            -output_drc $report_dir/eco.drc.rpt -verbose 0
    }
}
for {set round 1} {$round <= 3 && [check_antennas -report_file $report_dir/eco.antenna.rpt] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route -or_seed $::env(SEED) -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -output_drc $report_dir/eco.drc.rpt -verbose 0
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

write_stage_parasitics
read_stage_parasitics eco
report_stage
