# ============================================================================
# cts.tcl : clock tree, port budgets behind the tree, timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage place
read_constraints
free_scan_enable
set_layers
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

if {[file exists flow/$block_name/clock.tcl]} {
    source flow/$block_name/clock.tcl
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_args
detailed_placement

# The budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]

# A block may finish the tree by hand, with branches that the tree builder
# was not given.
if {[info procs finish_clock_tree] ne ""} {
    estimate_parasitics -placement
    finish_clock_tree
    read_constraints
    free_scan_enable
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner $corners {
    report_clock_skew -corner $corner > $report_dir/cts.skew.$corner.rpt
}
report_stage
save_stage
