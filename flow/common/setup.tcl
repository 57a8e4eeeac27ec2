# ============================================================================
# setup.tcl : kit, corners and block settings of every stage
# ============================================================================

set block_name $::env(BLOCK)
set stage      $::env(STAGE)
set block_dir  $::env(BLOCK_DIR)
set report_dir $block_dir/reports
set flow_dir   [file normalize [file dirname [info script]]]

source $flow_dir/steps.tcl

# Steps that the place-and-route tool takes with commands of its own, from
# the file that the make variable PNR_HOOKS names (tools/). Without it the
# stages take their own steps.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source [need_file $::env(PNR_HOOKS)]
}

# ----------------------------------------------------------------------------
# Defaults, which a block's setup.tcl may override
# ----------------------------------------------------------------------------

set site              unithd
set tap_cell          sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance      14
set tie_cell          sky130_fd_sc_hd__conb_1
set fill_cells        {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set min_layer         met1
set max_layer         met4
set clock_min_layer   met3
set pin_layer_h       met3
set pin_layer_v       met2
set place_density     0.70
set place_repair_rounds 1
set reset_tree_sinks  0
set reset_tree_fanout 24
set reset_tree_trunk_fanout 6
set reset_tree_buffer sky130_fd_sc_hd__buf_8
set reset_tree_trunk  sky130_fd_sc_hd__buf_16
set held_nets         {}
set corners           [list $::env(CORNER_SLOW)]
set hold_corners      [list $::env(CORNER_SLOW) $::env(CORNER_FAST)]
set hold_margin       0.10
set clock_buffers     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tree_args {}
set route_adjustment  {met1 0.60 met2 0.45 met3 0.20 met4 0.15 met5 0.15}
set scan_chains       0
set lock_port_buffers 0
set scan_no_end       {*.stage1 *.stage1$*}
set block_lefs        {}

# Liberty of the block's macros and partitions at one corner
proc block_libs {corner} {
    return {}
}

source flow/$block_name/setup.tcl

# Stages behind the clock tree repair hold, so they load the fast corner
# too. A stage that writes one view at a time names its own corner.
if {$stage in {cts route eco}} {
    set corners $hold_corners
}
if {[info exists ::env(STAGE_CORNER)]} {
    set corners [list $::env(STAGE_CORNER)]
}

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $block_lefs {
    read_lef [need_file $lef]
}

if {[llength $corners] == 1} {
    set corner [lindex $corners 0]
    foreach lib [list [liberty_file $corner] {*}[block_libs $corner]] {
        read_liberty [need_file $lib]
    }
} else {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [list [liberty_file $corner] {*}[block_libs $corner]] {
            read_liberty -corner $corner [need_file $lib]
        }
    }
}
