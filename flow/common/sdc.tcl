# ============================================================================
# sdc.tcl : hand-off SDC of one mode on the final layout
# ============================================================================

# Each mode is written from a session of its own, so that the port budgets
# are resolved against this layout's clock tree and no mode leaks into
# another.
source [file join [file dirname [info script]] setup.tcl]

set from $::env(SDC_FROM)
set mode $::env(SDC_MODE)
load_stage $from
set_layers

set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
read_stage_parasitics $from

file mkdir $block_dir/handoff
write_sdc $block_dir/handoff/${block_name}_$mode.sdc
