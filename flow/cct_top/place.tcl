# ============================================================================
# place.tcl : cct_top capture rows along the SRAM data-out edges
# ============================================================================

# Read data leaves an SRAM after the falling clock edge and is captured at the
# next rising edge, so every capture flop is put by hand into the rows along
# its data-out edge, next to its own pin, before global placement. The flops
# stay FIRM, so the placer and the legalizer work around them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Capture flops by connection
# ----------------------------------------------------------------------------

proc capture_flops {sram bus} {
    set flops {}
    foreach iterm [$sram getITerms] {
        if {![string match "${bus}\\\[*" [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [[$inst getMaster] isSequential]} {
                lappend flops [list $pin_x $pin_y $inst]
            }
        }
    }
    lsort -integer -index 0 $flops
}

# ----------------------------------------------------------------------------
# Free sites in the rows beside an edge
# ----------------------------------------------------------------------------

# Each row is kept as a list of taken intervals, filled from the cells that
# are already placed there (taps and earlier capture flops).
proc taken_in_row {row} {
    set bounds [$row getBBox]
    set taken {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[$box yMin] >= [$bounds yMax] || [$box yMax] <= [$bounds yMin]} continue
        if {[$box xMin] >= [$bounds xMax] || [$box xMax] <= [$bounds xMin]} continue
        lappend taken [list [$box xMin] [$box xMax]]
    }
    return $taken
}

proc is_free {taken x0 x1} {
    foreach interval $taken {
        lassign $interval a b
        if {$x0 < $b && $a < $x1} {
            return 0
        }
    }
    return 1
}

# Rows beside the edge, nearest first
proc edge_rows {sram below} {
    set box [$sram getBBox]
    set rows {}
    foreach row [$::block getRows] {
        set bounds [$row getBBox]
        if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax]} continue
        if {$below} {
            set gap [expr {[$box yMin] - [$bounds yMax]}]
        } else {
            set gap [expr {[$bounds yMin] - [$box yMax]}]
        }
        if {$gap >= 0} {
            lappend rows [list $gap $row]
        }
    }
    lmap pair [lsort -integer -index 0 $rows] { lindex $pair 1 }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set reach  [expr {round($capture_reach * $dbu)}]
set placed 0
set srams  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $store_sram $queue_sram]} {
        lappend srams $inst
    }
}

foreach sram $srams {
    foreach bus {dout0 dout1} {
        set flops [capture_flops $sram $bus]
        if {[llength $flops] == 0} continue

        set below  [expr {abs([lindex $flops 0 1] - [[$sram getBBox] yMin]) < [[$sram getBBox] yMax] - [lindex $flops 0 1]}]
        set rows   [lrange [edge_rows $sram $below] 0 [expr {$capture_rows - 1}]]
        set taken  [dict create]
        foreach flop $flops {
            lassign $flop pin_x pin_y inst
            set width [[$inst getMaster] getWidth]
            set done  0
            foreach row $rows {
                set bounds [$row getBBox]
                if {![dict exists $taken $row]} {
                    dict set taken $row [taken_in_row $row]
                }
                set pitch [[$row getSite] getWidth]
                set start [expr {[$bounds xMin] + (($pin_x - $width / 2 - [$bounds xMin]) / $pitch) * $pitch}]
                for {set step 0} {$step * $pitch <= $reach && !$done} {incr step} {
                    foreach x [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
                        if {$x < [$bounds xMin] || $x + $width > [$bounds xMax]} continue
                        if {![is_free [dict get $taken $row] $x [expr {$x + $width}]]} continue
                        $inst setOrient [$row getOrient]
                        $inst setLocation $x [$bounds yMin]
                        $inst setPlacementStatus FIRM
                        dict lappend taken $row [list $x [expr {$x + $width}]]
                        set done 1
                        break
                    }
                }
                if {$done} break
            }
            if {!$done} {
                error "no room for capture flop [$inst getName] beside [$sram getName]"
            }
            incr placed
        }
    }
}
puts "place: $placed capture flops placed along their SRAM data-out edges"
