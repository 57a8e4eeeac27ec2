# ============================================================================
# route.tcl : global and detailed routing, antennas and fill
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
# Global routing
# ----------------------------------------------------------------------------

set_route_adjustments
if {[file exists flow/$block_name/route.tcl]} {
    source flow/$block_name/route.tcl
}
global_route -congestion_report_file $report_dir/route.congestion.rpt
repair_antennas -iterations 5 -ratio_margin 30

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------

detailed_route -or_seed $::env(SEED) -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $report_dir/route.drc.rpt -verbose 0
filler_placement $fill_cells
check_antennas -report_file $report_dir/route.antenna.rpt
global_connect

extract_parasitics -ext_model_file $::env(RCX_DIR)/rules.openrcx.sky130A.max.calibre
report_stage
save_stage
