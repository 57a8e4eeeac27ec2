# ============================================================================
# floorplan.tcl : cct_top outline, macros, bands and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc snap {value grid} {
    expr {round(floor($value / $grid + 1e-6)) * $grid}
}

proc insts_of {master_pattern name_pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        if {![regexp $name_pattern [$inst getName]]} continue
        lappend found $inst
    }
    return $found
}

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

set store_srams [insts_of $store_sram {^u_collar_bank[0-3]_(lo|hi)\.}]
set queue_srams [insts_of $queue_sram {^u_collar_queue_(lo|hi)\.}]
set partitions  [insts_of quad_labeler {^u_quad[0-3]$}]

if {[llength $store_srams] != 8 || [llength $queue_srams] != 2 || [llength $partitions] != 4} {
    error "expected 8 store SRAMs, 2 queue SRAMs and 4 partitions, found\
           [llength $store_srams], [llength $queue_srams] and [llength $partitions]"
}

set store_w [microns [[[lindex $store_srams 0] getMaster] getWidth]]
set store_h [microns [[[lindex $store_srams 0] getMaster] getHeight]]
set queue_w [microns [[[lindex $queue_srams 0] getMaster] getWidth]]
set queue_h [microns [[[lindex $queue_srams 0] getMaster] getHeight]]
set quad_w  [microns [[[lindex $partitions 0] getMaster] getWidth]]
set quad_h  [microns [[[lindex $partitions 0] getMaster] getHeight]]

# Cell area as it will be after the scan swap
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master $twin
    }
    set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# Each band carries the signal pins of two partitions to the spine's mouth.
# Its height is the wire count over the horizontal tracks of met1, met3 and
# met5 that the band may fill (band_track_share), plus a margin for the
# straps and the turns out of the partitions' pin edge.
set quad_pins 0
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr quad_pins
}
set tech [ord::get_db_tech]
set band_tracks 0.0
foreach layer_name $band_layers {
    set pitch [microns [[$tech findLayer $layer_name] getPitchY]]
    set band_tracks [expr {$band_tracks + 1.0 / $pitch}]
}
set band_wires [expr {2 * $quad_pins}]
set band_h [expr {$band_wires / ($band_track_share * $band_tracks) + $band_margin}]
set south_band [snap [expr {$band_h + $row_h - 1e-6}] $row_h]
set north_band $south_band
puts [format "floorplan: %d signal pins a partition, %d wires a band over %.2f tracks/um at %.0f%%, bands of %.2f um" \
    $quad_pins $band_wires $band_tracks [expr {100 * $band_track_share}] $south_band]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The height is the quadrant column's sum: south band, two partitions and
# their channel, north band, and the output corner with a collar strip on
# each long edge of its macros. The store's four rows must fit it with their
# channels. The width is the sum of the columns, with a spine of fixed width.
proc outline {quad_w quad_h} {
    global south_band north_band quad_channel queue_south queue_h queue_north store_h store_w
    global store_edge_min row_h site_w west_w store_gap east_w spine_w
    global margin_x margin_y

    set core_h [expr {$south_band + 2 * $quad_h + $quad_channel + $north_band \
                      + $queue_south + $queue_h + $queue_north}]
    set core_h [expr {max($core_h, 4 * $store_h + 8 * $store_edge_min)}]
    set core_h [snap [expr {$core_h + $row_h - 1e-6}] $row_h]

    set quad_block_w [expr {2 * $quad_w + $quad_channel}]
    set core_w [expr {$west_w + 2 * $store_w + $store_gap + $spine_w + $quad_block_w + $east_w}]
    set core_w [snap [expr {$core_w + $site_w - 1e-6}] $site_w]

    dict create core_w $core_w core_h $core_h \
        die_w [expr {$core_w + 2 * $margin_x}] die_h [expr {$core_h + 2 * $margin_y}]
}

set fitted [outline $quad_w $quad_h]
dict with fitted {}
set store_row_w [expr {2 * $store_w + $store_gap}]
set die_area    [expr {$die_w * $die_h}]

puts [format "floorplan: height %.2f = %.2f + 2 x %.2f + %.2f + %.2f + %.2f + %.2f + %.2f + 2 x %.2f um" \
    $die_h $south_band $quad_h $quad_channel $north_band $queue_south $queue_h $queue_north $margin_y]
puts [format "floorplan: width %.2f = %.2f + %.2f + %.2f + 2 x %.2f + %.2f + %.2f + 2 x %.2f um" \
    $die_w $west_w $store_row_w $spine_w $quad_w $quad_channel $east_w $margin_x]

# The largest square partition for which the outline keeps to the limit.
# Partitions and macros too large for it are placed at their own size all the
# same, so that the later stages still run, and the excess is reported.
set fit_low  100.0
set fit_high 3000.0
for {set step 0} {$step < 40} {incr step} {
    set size [expr {($fit_low + $fit_high) / 2}]
    set trial [outline $size $size]
    if {[dict get $trial die_w] * [dict get $trial die_h] <= $die_area_max} {
        set fit_low $size
    } else {
        set fit_high $size
    }
}
puts [format "floorplan: the outline holds %.2f mm2 with partitions of at most %.0f um square" \
    [expr {$die_area_max / 1e6}] $fit_low]

if {$die_area > $die_area_max} {
    puts [format "floorplan: FAIL the die is %.2f mm2 against the specification's limit of %.2f mm2,\
                  with partitions of %.0f x %.0f um and a core of %.0f x %.0f um" \
        [expr {$die_area / 1e6}] [expr {$die_area_max / 1e6}] $quad_w $quad_h $core_w $core_h]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

puts [format "floorplan: cell area %.0f um2 as scan flops, spine %.2f um, core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2, aspect %.2f)" \
    $logic_area $spine_w $core_w $core_h $die_w $die_h [expr {$die_w * $die_h / 1e6}] [expr {$die_w / $die_h}]]

# Column and row edges. Partition origins sit on the met4 pitch and the row
# grid, so that their pins stay on the top's tracks in both orientations.
set track_w      [expr {2 * $site_w}]
set core_x0      $margin_x
set core_y0      $margin_y
set store_x0     [snap [expr {$core_x0 + $west_w}] $site_w]
set spine_x0     [snap [expr {$store_x0 + $store_row_w}] $site_w]
set quad_west_x  [snap [expr {$spine_x0 + $spine_w}] $track_w]
set quad_east_x  [snap [expr {$quad_west_x + $quad_w + $quad_channel}] $track_w]
set quad_x1      [expr {$quad_east_x + $quad_w}]
set quad_south_y [expr {$core_y0 + [snap $south_band $row_h]}]
set quad_north_y [expr {$core_y0 + [snap [expr {$quad_south_y - $core_y0 + $quad_h + $quad_channel}] $row_h]}]
set north_band_y [expr {$quad_north_y + $quad_h}]
set queue_y      [expr {$north_band_y + $north_band + $queue_south}]

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# SRAM top edges sit 0.8 um above a multiple of 6.9 um. Other offsets left
# the pins off the routing grid and overflowed there.
proc sram_y {bottom height} {
    set top [expr {floor(($bottom + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    expr {round(($top - $height) * 1000) / 1000.0}
}

proc place_firm {inst x y orient args} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient {*}$args
    $inst setPlacementStatus FIRM
}

# Store rows alternate R0 and MX, so that each inner channel faces either two
# port-0 edges (write data, dout0 capture) or two port-1 edges (dout1
# capture). The port-1 corners all face the spine.
set store_edge [expr {($core_h - 4 * $store_h) / 8.0}]
foreach inst $store_srams {
    regexp {^u_collar_bank([0-3])_(lo|hi)\.} [$inst getName] -> bank half
    set bottom [expr {$core_y0 + $store_edge + $bank * ($store_h + 2 * $store_edge)}]
    set x      [expr {$half eq "lo" ? $store_x0 : $store_x0 + $store_w + $store_gap}]
    set orient [expr {$bank % 2 ? "MX" : "R0"}]
    place_firm $inst [snap $x $site_w] [sram_y $bottom $store_h] $orient -exact
}

# The output queue sits at the west end of the output corner with port 1 on
# the north edge, where the cluster port leaves. The east end stays open for
# merge, which the placer draws towards the record pins of the east
# partitions, and for the output stage. With the queue at the east end, that
# logic crowded into the east strip and the corner overflowed.
foreach inst $queue_srams {
    regexp {^u_collar_queue_(lo|hi)\.} [$inst getName] -> half
    set x [expr {$quad_west_x + ($half eq "hi" ? $queue_w + $queue_gap : 0)}]
    place_firm $inst [snap $x $site_w] [sram_y $queue_y $queue_h] R0 -exact
}

# The south pair of partitions is mirrored, so that every pin edge faces a
# band.
foreach inst $partitions {
    regexp {^u_quad([0-3])$} [$inst getName] -> quad
    set x      [expr {$quad % 2 ? $quad_east_x : $quad_west_x}]
    set y      [expr {$quad < 2 ? $quad_south_y : $quad_north_y}]
    set orient [expr {$quad < 2 ? "MX" : "R0"}]
    place_firm $inst $x $y $orient -exact
}

# ----------------------------------------------------------------------------
# Rows, halos and keep-outs
# ----------------------------------------------------------------------------

proc to_dbu {box} {
    lmap value $box { expr {round($value * $::dbu)} }
}

proc cut_rows_under {box} {
    lassign [to_dbu $box] x0 y0 x1 y1
    foreach row [$::block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] >= $y1 || [$bounds yMax] <= $y0} continue
        if {[$bounds xMin] >= $x1 || [$bounds xMax] <= $x0} continue
        set site   [$row getSite]
        set pitch  [$site getWidth]
        set name   [$row getName]
        set orient [$row getOrient]
        set row_x0 [$bounds xMin]
        set row_x1 [$bounds xMax]
        set row_y  [$bounds yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($x0 - $row_x0) / $pitch}]
        if {$west_sites > 0} {
            odb::dbRow_create $::block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $pitch
        }
        set east_x0    [expr {$row_x0 + (($x1 - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
        set east_sites [expr {($row_x1 - $east_x0) / $pitch}]
        if {$east_sites > 0} {
            odb::dbRow_create $::block ${name}_e $site $east_x0 $row_y $orient HORIZONTAL $east_sites $pitch
        }
    }
}

foreach inst [concat $store_srams $queue_srams $partitions] {
    set box [$inst getBBox]
    cut_rows_under [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
                         [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

# The bands and the channels between partitions carry only wires. They get
# no rows and a hard blockage, which also takes them out of the utilization.
# Both bands run on across the east strip to the core edge, with a corridor
# beside the partitions' east edges. With cells up to the partitions'
# corners, the wires that turned out of the bands into the strip left 177
# shorts and spacing faults there, all within 250 um of the two corners.
set core_x1 [expr {$core_x0 + $core_w}]
set keepouts [list \
    [list $quad_west_x $core_y0 $core_x1 $quad_south_y] \
    [list $quad_west_x $north_band_y $core_x1 [expr {$north_band_y + $north_band}]] \
    [list $quad_x1 $quad_south_y [expr {$quad_x1 + $east_corridor}] $north_band_y] \
    [list $quad_west_x [expr {$quad_south_y + $quad_h}] $quad_x1 $quad_north_y] \
    [list [expr {$quad_west_x + $quad_w}] $quad_south_y $quad_east_x $north_band_y]]

# The output corner east of the queue holds no cells. Merge's record
# registers, drawn there by the east partitions' record pins, sent their
# wires west along the die's north edge over the queue macros and overflowed
# there; their wires run west in the north band instead.
set queue_x1 [expr {$quad_west_x + 2 * $queue_w + $queue_gap + $macro_halo}]
lappend keepouts [list [snap [expr {$queue_x1 + $queue_strip}] $site_w] [expr {$north_band_y + $north_band}] \
                       $core_x1 [expr {$core_y0 + $core_h}]]

# The middle of each channel between store rows carries only the macros'
# wires to the spine. Cells keep a strip along each macro edge for the
# collars and the capture rows, and the rest is a routing-only blockage, so
# that the top's cells gather in the spine instead of spreading thin over
# the channels.
foreach row_index {1 2 3} {
    set below_top [expr {$core_y0 + $store_edge + $row_index * ($store_h + 2 * $store_edge) - 2 * $store_edge}]
    set above_bottom [expr {$below_top + 2 * $store_edge}]
    set y0 [expr {$below_top + $macro_halo + $store_strip}]
    set y1 [expr {$above_bottom - $macro_halo - $store_strip}]
    if {$y1 - $y0 < $row_h} continue
    lappend keepouts [list $store_x0 [snap $y0 $row_h] $spine_x0 [snap $y1 $row_h]]
}

foreach box $keepouts {
    cut_rows_under $box
    odb::dbBlockage_create $block {*}[to_dbu $box]
}

# Free area as the rows now give it
set free_area 0.0
foreach row [$block getRows] {
    set bounds [$row getBBox]
    set free_area [expr {$free_area + [microns [$bounds dx]] * [microns [$bounds dy]]}]
}
puts [format "floorplan: %.0f um2 of rows for %.0f um2 of cells, top utilization %.1f%%" \
    $free_area $logic_area [expr {100.0 * $logic_area / $free_area}]]

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

# Hit streams and the waveform bus enter on the west edge in three stretches,
# and the waveform bus leaves the east edge level with its entry. The cluster
# port leaves the north edge above the output queue, and every APB, test,
# clock and reset pin sits on the south edge below the spine and store.
set third   [expr {$die_h / 3.0}]
set west_y0 [expr {$margin_y + $pin_corner}]
set west_y1 [expr {$die_h - $margin_y - $pin_corner}]

set_io_pin_constraint -pin_names [get_ports {hit0_*}]    -region left:$west_y0-[expr {$third - 10}]
set_io_pin_constraint -pin_names [get_ports {wave_in_*}] -region left:[expr {$third + 10}]-[expr {2 * $third - 10}]
set_io_pin_constraint -pin_names [get_ports {hit1_*}]    -region left:[expr {2 * $third + 10}]-$west_y1
set_io_pin_constraint -pin_names [get_ports {wave_out_*}] -region right:[expr {$third + 10}]-[expr {2 * $third - 10}]
set_io_pin_constraint -pin_names [get_ports {cluster_*}] \
    -region top:$quad_west_x-[expr {$quad_west_x + 2 * $queue_w + $queue_gap}]
# The scan ports of the north partitions' chains leave the north edge above
# the spine, 2.4 mm nearer their band than the south edge. With them on the
# south edge, global routing overflowed in the store's channels in five
# layouts (run cct_top_route_5), so they stay here against the requirements'
# south edge, a departure that signoff/pending lists.
set north_scan {}
set south_scan {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    regexp {\[([0-9]+)\]} [get_name $port] -> chain
    if {$chain >= $scan_chains + 2 * $quad_scan_chains} {
        lappend north_scan $port
    } else {
        lappend south_scan $port
    }
}
set_io_pin_constraint -pin_names [concat [get_ports {clk_core rst_core_n pclk presetn apb_* test_mode scan_en mbist_*}] $south_scan] \
    -region bottom:[expr {$store_x0 + $store_w}]-[expr {$quad_west_x - $pin_corner}]
set_io_pin_constraint -pin_names $north_scan -region top:[expr {$spine_x0 + $pin_corner}]-[expr {$quad_west_x - $pin_corner}]

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance $pin_corner
