# ============================================================================
# route.tcl : global and detailed routing with antenna repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage cts
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]
set_layers
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Global routing and repair on its wires
# ----------------------------------------------------------------------------

set_route_adjustments
if {[file exists flow/$block_name/route.tcl]} {
    source flow/$block_name/route.tcl
}
global_route -congestion_report_file $report_dir/route.congestion.rpt

global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Nets that placement kept from repair get antenna repair like any other.
proc hold_nets {held} {
    foreach net [[ord::get_db_block] getNets] {
        foreach pattern $::held_nets {
            if {[string match $pattern [$net getName]]} {
                $net setDoNotTouch $held
            }
        }
    }
}

hold_nets 0
repair_antennas -ratio_margin 30

# The antenna repair's cells load nets after their last repair, which left
# 537 pins over the slew limit at the slow corner (cct_top_route_3). One more
# round of design repair on the global routes mends them, with the held nets
# kept as placement left them.
hold_nets 1
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
detailed_placement
global_route -end_incremental
hold_nets 0
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -or_seed $::env(SEED) -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $report_dir/route.drc.rpt -verbose 0

# Long nets that the router had to detour can break the antenna rule again.
for {set round 1} {$round <= 3 && [check_antennas -report_file $report_dir/route.antenna.rpt] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route -or_seed $::env(SEED) -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -output_drc $report_dir/route.drc.rpt -verbose 0
}

# A level may get its fill and supplies here already; its ECO stage then
# takes the fill out before its repair.
if {[info exists fill_after_route] && $fill_after_route} {
    filler_placement $fill_cells
    global_connect
}

check_placement -verbose
save_stage

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

write_stage_parasitics
read_stage_parasitics route
report_stage
