# ============================================================================
# setup.tcl : layout settings of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

set store_sram       sky130_sram_2kbyte_1rw1r_32x512_8
set queue_sram       sky130_sram_1kbyte_1rw1r_32x256_8
set macro_dir        $block_dir/macros
set quad_dir         [file dirname $block_dir]/quad_labeler/abstract

set block_lefs       [list $macro_dir/$store_sram.lef $macro_dir/$queue_sram.lef $quad_dir/quad_labeler.lef]

# The SRAMs have a typical view only, which serves every corner.
proc block_libs {corner} {
    list $::macro_dir/$::store_sram.lib $::macro_dir/$::queue_sram.lib $::quad_dir/quad_labeler_$corner.lib
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Column widths west to east and band heights south to north, in um. The
# spine's width follows from the cell area and the utilization target, up to
# the die area limit (in um2).
set margin_x         10.12
set margin_y         5.44
set site_w           0.46
set row_h            2.72
set west_w           100.0
set store_gap        100.0
set spine_min_w      450.0
set east_w           120.0
set east_corridor    15.0
set quad_channel     25.0
set south_band       230.0
set north_band       230.0
set queue_south      30.0
set queue_gap        100.0
set queue_north      100.0
set store_edge_min   40.0
set macro_halo       4.0
set top_utilization  0.55
set die_area_max     7.0e6

# Capture flops: rows tried beside each data-out edge, and the farthest a
# flop may sit from its own pin along the edge, in um
set capture_rows     3
set capture_reach    30.0

# Pass-through flops: the farthest a flop may sit from the core edge at its
# port, in um
set stage_reach      40.0

# ----------------------------------------------------------------------------
# Layers, pins and placement
# ----------------------------------------------------------------------------

set max_layer        met5
set pin_layer_v      met2
set pin_layer_h      met3
set pin_corner       20.0
set place_density    0.60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaves aim at 0.2 ns at the slow corner, so that register clock pins stay
# under the 150 ps limit at the typical corner.
set clock_tree_args  {-max_sink_slew 0.2}

# ----------------------------------------------------------------------------
# Modes and scan
# ----------------------------------------------------------------------------

set modes            {func shift mbist}
set scan_chains      [package_value SCAN_TOP_CHAINS]

# The ECO stage's second detailed route left 45 shorts at the top, which
# extraction refuses, so the routed stage is the top's last one.
set fill_after_route 1
