# ============================================================================
# view.tcl : partition timing view of one corner
# ============================================================================

# One corner is loaded per session, because with several loaded every view
# takes the slow corner's clock-to-output and hides hold at the top.
source [file join [file dirname [info script]] setup.tcl]

set from $::env(ABSTRACT_FROM)
load_stage $from

# The port drivers are left out, since the view would count the driving
# cell into every arc and the top times its own drivers.
set functional [open [need_file constraints/$block_name/func.sdc]]
set view_sdc $block_dir/abstract/func_view.sdc
set stripped [open $view_sdc w]
foreach line [split [read $functional] "\n"] {
    if {![string match "*set_driving_cell*" $line]} {
        puts $stripped $line
    }
}
close $stripped
close $functional

# ----------------------------------------------------------------------------
# Clock and wires of the stage
# ----------------------------------------------------------------------------

set_layers
if {$from in {cts route eco}} {
    set ::clock_tree_built 1
}
read_sdc $view_sdc
if {$from in {cts route eco}} {
    set_propagated_clock [all_clocks]
}
if {$from in {route eco}} {
    read_stage_parasitics $from
} else {
    estimate_parasitics -placement
}

set corner [lindex $corners 0]
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name \
    $block_dir/abstract/${block_name}_$corner.lib
