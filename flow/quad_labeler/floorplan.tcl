# ============================================================================
# floorplan.tcl : quadrant labeler outline and north-edge pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A square core holds the cells, counted as scan flops, at the target
# utilization. Its sides are whole rows and sites.
foreach library [[ord::get_db] getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} break
}
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width  [expr {double([$site_master getWidth]) / $dbu}]
set row_height  [expr {double([$site_master getHeight]) / $dbu}]

set cell_area   [scan_cell_area]
set core_side   [expr {sqrt($cell_area / $core_utilization)}]
set rows        [expr {int(ceil($core_side / $row_height))}]
set sites       [expr {int(ceil($rows * $row_height / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

puts [format "floorplan: cell area %.0f um2 as scan flops, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin sits on the north edge, which faces a band of the top in every
# instance. Lanes and slice markers take the west part, records the east
# part, and clock, reset and scan the middle.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    lsort -dictionary -unique $names
}

set west_end   [expr {0.44 * $die_width}]
set east_start [expr {0.56 * $die_width}]

set lane_pins   [port_names {lane_valid* lane_data* lane_ready slice_*}]
set record_pins [port_names {frag_* equiv_*}]
set middle_pins [port_names {clk_core rst_n scan_*}]

set_io_pin_constraint -pin_names $lane_pins   -region top:0-$west_end
set_io_pin_constraint -pin_names $middle_pins -region top:$west_end-$east_start
set_io_pin_constraint -pin_names $record_pins -region top:$east_start-$die_width

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v \
    -exclude left:* -exclude right:* -exclude bottom:*
