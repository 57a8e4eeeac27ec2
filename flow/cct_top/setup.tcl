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

# Clock latency inside the partition, from its timing view at one corner
proc view_latency {corner} {
    set lib [lindex [block_libs $corner] end]
    set text [read [open $lib]]
    # The first entry of the table is the latency at the sharpest clock edge.
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;[^\}]*?values\(\s*"\s*([0-9.eE+-]+)} \
              $text -> latency]} {
        error "$lib has no max_clock_tree_path on its clock pin"
    }
    return $latency
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Column widths west to east and band heights south to north, in um. The
# bands are sized in the floorplan from the partitions' pin count over the
# share of met1, met3 and met5 tracks they may fill. The die area limit is in
# um2. Vertical wires pass the SRAMs and partitions only in the columns
# between them: with a 250 um spine, 2,769 nets had to cross the die's middle
# on 1,790 tracks, and with a 350 um spine and a 40 um west column, 1,602
# crossed the store's west half on 1,123 (run cct_top_outline_1). With
# 100 um and a 4 um halo, the SRAMs' port-0 pin edges in the store gap ran
# to 302% in the trial route, so the west column and the gap are 140 um and
# the halo keeps 12 um free of cells along every macro edge.
set margin_x         10.12
set margin_y         5.44
set site_w           0.46
set row_h            2.72
set west_w           140.0
set store_gap        140.0
set spine_w          450.0
set east_w           80.0
set east_corridor    10.0
set quad_channel     25.0
set band_layers      {met1 met3 met5}
set band_track_share 0.55
set band_margin      5.0
set queue_south      30.0
set queue_gap        60.0
set queue_strip      60.0
set queue_north      30.0
set store_edge_min   40.0
set store_strip      40.0
set macro_halo       12.0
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
set place_repair_rounds 3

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
set quad_scan_chains [package_value SCAN_QUAD_CHAINS]

# The routed stage is filled, so that its figures are those of a finished
# layout. The ECO stage, the top's last, takes the fill out before its
# repair and fills again. An earlier ECO stage had left 45 shorts at the
# top, which extraction refuses; the trials of record cct_top_eco_1 ended
# with none.
set fill_after_route 1

# Band drivers: the cells for band wires shorter and longer than the given
# length from the quadrant block's west edge, how far from that edge they
# may stand (um), and the partition inputs that keep their own tree
set band_driver_near sky130_fd_sc_hd__buf_8
set band_driver_far  sky130_fd_sc_hd__buf_16
set band_driver_long 1000.0
set band_driver_reach 80.0
set band_undriven    {clk_core}
set held_nets        {band_* reset_tree_*}

# Reset nets with this many reset and set pins get a balanced tree. The
# store collars' reset, below 200 pins, was buffered into a chain of 45
# buffers across the store and missed recovery by 0.28 ns (cct_top_outline_1),
# and at 100 pins its 64 pins were still left to repair, which missed recovery
# by 0.134 ns at sign-off (cct_top_signoff_1). From 40 pins the five reset
# nets of 40 pins or more (1,081, 688, 64, 59 and 40) all get a tree, and
# recovery passed (cct_top_route_4).
set reset_tree_sinks 40

# Partition clock branches: buffer and delay cell, the longest step between
# buffers and how far from the quadrant block's west edge the mouth buffer
# stands (um), how far a cell may stand from its place (um), and how close to
# the target the partitions' registers must come (ns)
set quad_clock_buffer    sky130_fd_sc_hd__clkbuf_16
set quad_clock_delay     sky130_fd_sc_hd__clkbuf_2
set quad_clock_step      700.0
set quad_clock_inset     100.0
set quad_clock_reach     100.0
set quad_clock_tolerance 0.05
set quad_clock_delays_max 40
