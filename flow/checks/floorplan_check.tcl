# ============================================================================
# floorplan_check.tcl : placed layout against floorplan and scan targets
# ============================================================================

set block      $::env(CHECK_BLOCK)
set def_file   $::env(CHECK_DEF)
set block_dir  [file dirname $def_file]
set chain_file $::env(CHECK_CHAINS)

# Targets of the Athyrium-CCT specification, floorplan and scan sections
set utilization_min   [dict create cct_top 55.0 quad_labeler 60.0]
set utilization_over  15.0
set channel_max       25.0
set capture_max       60.0
set chain_spread_max  0.10
set die_area_limit    7.0
set aspect_range      {1.4 1.6}
set sram_grid         6.9
set sram_grid_offset  0.8
set lowest_layer      met1

source flow/common/steps.tcl
source flow/$block/setup.tcl

foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(CHECK_LEFS)] {
    read_lef $lef
}
read_def $def_file

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc verdict {item passed figure} {
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure]
    if {!$passed} {
        incr ::failures
    }
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Area of the union of boxes inside a clip box, on the grid of their edges
proc union_area {boxes clip} {
    lassign $clip cx0 cy0 cx1 cy1
    set xs [list $cx0 $cx1]
    set ys [list $cy0 $cy1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs [expr {max($cx0, min($cx1, $x0))}] [expr {max($cx0, min($cx1, $x1))}]
        lappend ys [expr {max($cy0, min($cy1, $y0))}] [expr {max($cy0, min($cy1, $y1))}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys $j+1]
            foreach box $boxes {
                if {[overlaps [list $x0 $y0 $x1 $y1] $box]} {
                    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    expr {$area / $::dbu / $::dbu}
}

# ----------------------------------------------------------------------------
# Objects by kind
# ----------------------------------------------------------------------------

set partitions {}
set srams      {}
set cells      {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "quad_labeler"} {
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
    }
}
set hard_blockages {}
foreach blockage [$db_block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard_blockages [box_of $blockage]
    }
}
set core_rect [$db_block getCoreArea]
set core [list [$core_rect xMin] [$core_rect yMin] [$core_rect xMax] [$core_rect yMax]]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells, taps included, over the core less macros, partitions, their
# halos and the routing-only blockages.
set halo [expr {[info exists macro_halo] ? round($macro_halo * $dbu) : 0}]
set closed $hard_blockages
foreach inst [concat $partitions $srams] {
    lappend closed [grow [box_of $inst] $halo]
}
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lassign $core cx0 cy0 cx1 cy1
set open_area [expr {[microns [expr {$cx1 - $cx0}]] * [microns [expr {$cy1 - $cy0}]] - [union_area $closed $core]}]
set utilization [expr {100.0 * $cell_area / $open_area}]
# Taps, repair and the clock tree add up to about 15 points to the outline's
# target. More than that means the outline is too small for its netlist.
set target [dict get $utilization_min $block]
set ceiling [expr {$target + $utilization_over}]
verdict utilization [expr {$utilization >= $target && $utilization <= $ceiling}] \
    [format "%.1f%% (%.0f%% to %.0f%%): %.0f um2 of cells in %.0f um2" $utilization $target $ceiling $cell_area $open_area]

# ----------------------------------------------------------------------------
# Outline, partitions, channels and bands
# ----------------------------------------------------------------------------

if {$block eq "cct_top"} {
    set die_rect [$db_block getDieArea]
    set die_w  [microns [$die_rect dx]]
    set die_h  [microns [$die_rect dy]]
    set aspect [expr {$die_w / $die_h}]
    set area   [expr {$die_w * $die_h / 1e6}]
    verdict outline [expr {$area <= $die_area_limit && $aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
        [format "%.1f x %.1f um, %.3f mm2 (at most %.1f), aspect %.2f (%s to %s)" \
            $die_w $die_h $area $die_area_limit $aspect {*}$aspect_range]

    set boxes [lmap inst $partitions { box_of $inst }]
    set widest 0.0
    set channel_ok [expr {[llength $partitions] == 4}]
    foreach a $boxes {
        foreach b $boxes {
            lassign $a ax0 ay0 ax1 ay1
            lassign $b bx0 by0 bx1 by1
            if {$bx0 >= $ax1 && $by0 < $ay1 && $ay0 < $by1} {
                set gap [microns [expr {$bx0 - $ax1}]]
            } elseif {$by0 >= $ay1 && $bx0 < $ax1 && $ax0 < $bx1} {
                set gap [microns [expr {$by0 - $ay1}]]
            } else {
                continue
            }
            set widest [expr {max($widest, $gap)}]
            if {$gap > $channel_max} {
                set channel_ok 0
            }
        }
    }
    verdict channels $channel_ok [format "widest %.2f um between %d partitions (at most %.0f um)" \
        $widest [llength $partitions] $channel_max]

    # Bands: the strips between the partitions' pin edges and the core or the
    # output corner, and the channels between partitions. The floorplan sizes
    # both bands alike, so the north band is as high as the south one.
    set qx0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set qy0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set qx1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set qy1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    set bands [list \
        south   [list $qx0 $cy0 $qx1 $qy0] \
        north   [list $qx0 $qy1 $qx1 [expr {$qy1 + $qy0 - $cy0}]]]
    foreach a $boxes {
        foreach b $boxes {
            lassign $a ax0 ay0 ax1 ay1
            lassign $b bx0 by0 bx1 by1
            if {$bx0 > $ax1 && $by0 == $ay0} {
                lappend bands channel [list $ax1 $ay0 $bx0 $ay1]
            } elseif {$by0 > $ay1 && $bx0 == $ax0} {
                lappend bands channel [list $ax0 $ay1 $ax1 $by0]
            }
        }
    }
    set intruders 0
    set uncovered {}
    foreach {name band} $bands {
        lassign $band x0 y0 x1 y1
        set band_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
        if {[union_area $hard_blockages $band] < 0.999 * $band_area} {
            lappend uncovered $name
        }
        foreach inst $cells {
            if {[overlaps [box_of $inst] $band]} {
                incr intruders
            }
        }
    }
    verdict keepouts [expr {$intruders == 0 && [llength $uncovered] == 0}] \
        "[expr {[llength $bands] / 2}] bands and channels, $intruders cells inside, uncovered: [expr {[llength $uncovered] ? $uncovered : "none"}]"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc edge_of {box outline} {
    lassign $box x0 y0 x1 y1
    lassign $outline ox0 oy0 ox1 oy1
    if {$x0 <= $ox0} { return west }
    if {$x1 >= $ox1} { return east }
    if {$y0 <= $oy0} { return south }
    if {$y1 >= $oy1} { return north }
    return inside
}

set die_rect [$db_block getDieArea]
set die [list [$die_rect xMin] [$die_rect yMin] [$die_rect xMax] [$die_rect yMax]]

if {$block eq "cct_top"} {
    set sides {
        hit*       west   wave_in*   west   wave_out*  east   cluster*   north
        apb_*      south  pclk       south  presetn    south  test_mode  south
        scan_*     south  mbist_*    south  clk_core   south  rst_core_n south
    }
} else {
    set sides {* north}
}
set misplaced {}
set counted 0
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set found [expr {[llength [$bterm getBPins]] ? [edge_of [box_of [lindex [$bterm getBPins] 0]] $die] : "none"}]
    incr counted
    if {$found ne $expected} {
        lappend misplaced "$name:$found"
    }
}

# Every partition pin must face a band, north in R0 and south in MX.
foreach inst $partitions {
    set facing [expr {[$inst getOrient] eq "MX" ? "south" : "north"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} continue
        incr counted
        set found [edge_of [box_of $iterm] [box_of $inst]]
        if {$found ne $facing} {
            lappend misplaced "[$inst getName]/[[$iterm getMTerm] getName]:$found"
        }
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "$counted pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Macro orientation and grid
# ----------------------------------------------------------------------------

if {$block eq "cct_top"} {
    set wrong {}
    foreach inst $partitions {
        regexp {^u_quad([0-3])$} [$inst getName] -> quad
        set expected [expr {$quad < 2 ? "MX" : "R0"}]
        if {[$inst getOrient] ne $expected} {
            lappend wrong "[$inst getName]:[$inst getOrient]"
        }
    }
    foreach inst $srams {
        set expected R0
        if {[regexp {^u_collar_bank([0-3])_} [$inst getName] -> bank] && $bank % 2} {
            set expected MX
        }
        if {[$inst getOrient] ne $expected} {
            lappend wrong "[$inst getName]:[$inst getOrient]"
        }
        set top [microns [lindex [box_of $inst] 3]]
        set offset [expr {fmod($top - $sram_grid_offset, $sram_grid)}]
        if {min($offset, $sram_grid - $offset) > 0.01} {
            lappend wrong "[$inst getName]:top edge at [format %.3f $top] um"
        }
    }
    set macros [concat $partitions $srams]
    foreach inst $macros {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend wrong "[$inst getName]:[$inst getPlacementStatus]"
        }
        foreach other $macros {
            if {$other ne $inst && [overlaps [box_of $inst] [box_of $other]]} {
                lappend wrong "[$inst getName]:overlap"
            }
        }
    }
    verdict macros [expr {[llength $wrong] == 0 && [llength $srams] == 10}] \
        "[llength $srams] SRAMs and [llength $partitions] partitions, [llength $wrong] wrong [lrange $wrong 0 4]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set limits [read [open signoff/$block.limits.toml]]
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer]} {
    set limit_layer none
}
set tech [ord::get_db_tech]
set highest [[$tech findLayer $max_layer] getRoutingLevel]
set above {}

# Signal wiring is read from the DEF's NETS section, which holds no supply.
set def [open $def_file]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL" || [$layer getRoutingLevel] > $highest} {
                lappend above $layer_name
            }
        }
    }
}
close $def

foreach bterm [$db_block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $highest} {
                lappend above [$bterm getName]
            }
        }
    }
}
verdict routing_layers [expr {$max_layer eq $limit_layer && [llength $above] == 0}] \
    "flow up to $max_layer, limit $limit_layer, [llength $above] wires or pins above"

# ----------------------------------------------------------------------------
# Layers used by the routed wires
# ----------------------------------------------------------------------------

# Segments, vias and patches of every signal net are counted by layer from
# the database, and supply shapes alike. Signal segments must lie between
# the lowest and highest routing layer, and nothing may lie above the limit.
# Opcodes of dbWireDecoder: 0 to 3 start a path, 4 and 5 are points, 6 and 7
# vias, 8 a patch and 12 the end.
set lowest [[$tech findLayer $lowest_layer] getRoutingLevel]
set used [dict create]
set outside {}
set segments 0
foreach net [$db_block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points 0
    while {[set op [$decoder next]] != 12} {
        if {$op <= 3} {
            set points 0
            continue
        }
        set layer [$decoder getLayer]
        set level [$layer getRoutingLevel]
        if {$op == 4 || $op == 5} {
            if {[incr points] < 2} continue
            dict incr used [$layer getName]
            incr segments
            if {$level < $lowest || $level > $highest} {
                lappend outside "[$net getName]:[$layer getName]"
            }
        } elseif {$op in {6 7 8} && $level > $highest} {
            lappend outside "[$net getName]:[$layer getName]"
        }
        if {$op in {6 7}} {
            set points 1
        }
    }
}
foreach net [$db_block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $highest} {
                lappend outside "[$net getName]:[$layer getName]"
            }
        }
    }
}
set tally [join [lmap {name count} $used { string cat $name " " $count }] ", "]

# A stage that the flow routes must have wires, or the check has nothing to
# judge and fails. An unrouted stage is left to its routed successor.
set expect_wires [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
if {$segments == 0 && !$expect_wires} {
    puts [format "%-5s %-22s %s" note routed_layers "no signal wires in this layout, judged at the routed stage"]
} else {
    verdict routed_layers [expr {$segments > 0 && [llength $outside] == 0}] \
        "$segments signal segments ($tally), [llength $outside] shapes outside $lowest_layer to $max_layer [lrange $outside 0 3]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain runs from scan_in[i] through the scan inputs (SCD) of its flops to
# scan_out[i]. Buffers, inverters, delay cells and lockup latches on the way
# are stepped over.
set pass_cells {__(buf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf|dlxtn|dlxtp)[a-z0-9]*_[0-9]+$}

proc next_in_chain {net end} {
    set frontier [list $net]
    for {set depth 0} {$depth < 30 && [llength $frontier]} {incr depth} {
        set following {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $end} {
                    return [list end $end]
                }
            }
            foreach load [$current getITerms] {
                if {![$load isInputSignal]} continue
                set inst   [$load getInst]
                set master [$inst getMaster]
                if {[[$load getMTerm] getName] eq "SCD"} {
                    return [list flop $inst]
                }
                if {[regexp $::pass_cells [$master getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend following [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $following
    }
    return [list broken ""]
}

set lengths {}
set broken {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$db_block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken $chain
        continue
    }
    set net   [$bterm getNet]
    set count 0
    set first -
    set last  -
    while 1 {
        lassign [next_in_chain $net "scan_out\[$chain\]"] kind object
        if {$kind ne "flop"} break
        incr count
        if {$count == 1} {
            set first [$object getName]
        }
        set last [$object getName]
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL" || $count > 100000} {
            set kind broken
            break
        }
    }
    if {$kind ne "end" || $object ne "scan_out\[$chain\]"} {
        lappend broken $chain
    }
    lappend lengths $count
    lappend ends [list $chain $count $first $last]
}

set chains [open $chain_file w]
puts $chains "$block $lengths"
close $chains

# Chain map for the hand-off: chain, length, first and last flop
if {[info exists ::env(CHECK_CHAIN_MAP)]} {
    set map [open $::env(CHECK_CHAIN_MAP) w]
    foreach entry $ends {
        puts $map [join [list $block {*}$entry] "  "]
    }
    close $map
}

set all_lengths $lengths
foreach other [split [string trim [expr {[info exists ::env(CHECK_CHAINS_WITH)] ? $::env(CHECK_CHAINS_WITH) : ""}]]] {
    if {![file exists $other]} {
        verdict chain_levels 0 "chain lengths of another level are missing: $other"
        continue
    }
    lappend all_lengths {*}[lrange [read [open $other]] 1 end]
}
if {[llength $all_lengths] && [tcl::mathfunc::max {*}$all_lengths] > 0} {
    set longest  [tcl::mathfunc::max {*}$all_lengths]
    set shortest [tcl::mathfunc::min {*}$all_lengths]
    set spread   [expr {double($longest - $shortest) / $longest}]
} else {
    set longest 0
    set shortest 0
    set spread 1.0
}
verdict chains [expr {$scan_chains > 0 && [llength $broken] == 0 && $spread <= $chain_spread_max}] \
    [format "%d chains of %d to %d flops, spread %.1f%% (at most %.0f%%), broken: %s" \
        $scan_chains $shortest $longest [expr {100 * $spread}] [expr {100 * $chain_spread_max}] \
        [expr {[llength $broken] ? $broken : "none"}]]

# ----------------------------------------------------------------------------
# Capture rows
# ----------------------------------------------------------------------------

# Every flop that takes an SRAM data-out bit, directly or behind buffers,
# must lie within reach of that pin. Distances are Manhattan, pin to pin.
if {$block eq "cct_top"} {
    set farthest 0.0
    set captured 0
    set missing  {}
    set distant  {}
    foreach sram $srams {
        foreach iterm [$sram getITerms] {
            if {![string match dout* [[$iterm getMTerm] getName]]} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            set frontier [list [$iterm getNet]]
            set flops {}
            for {set depth 0} {$depth < 3 && [llength $flops] == 0} {incr depth} {
                set following {}
                foreach net $frontier {
                    if {$net eq "NULL"} continue
                    foreach load [$net getITerms] {
                        if {![$load isInputSignal]} continue
                        set master [[$load getInst] getMaster]
                        if {[$master isSequential]} {
                            lappend flops $load
                        } elseif {[regexp $pass_cells [$master getName]] && ![string match *dlx* [$master getName]]} {
                            foreach out [[$load getInst] getITerms] {
                                if {[$out isOutputSignal]} {
                                    lappend following [$out getNet]
                                }
                            }
                        }
                    }
                }
                set frontier $following
            }
            if {[llength $flops] == 0} {
                lappend missing "[$sram getName]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach load $flops {
                lassign [$load getAvgXY] found x y
                set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
                set farthest [expr {max($farthest, $distance)}]
                incr captured
                if {$distance > $capture_max} {
                    lappend distant "[[$load getInst] getName]:[format %.0f $distance]"
                }
            }
        }
    }
    verdict capture_rows [expr {$captured > 0 && [llength $missing] == 0 && [llength $distant] == 0}] \
        [format "%d capture flops, farthest %.1f um (at most %.0f um), %d beyond, %d outputs without a flop %s" \
            $captured $farthest $capture_max [llength $distant] [llength $missing] [lrange [concat $distant $missing] 0 3]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: passed"}]
exit [expr {$failures ? 1 : 0}]
