# ============================================================================
# place.tcl : cct_top capture rows and pass-through stages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# The flops below are put by hand before global placement and stay FIRM, so
# the placer and the legalizer work around them. Each row is kept as a list
# of taken intervals, filled from the cells already placed there.
set taken [dict create]

proc taken_in_row {row} {
    if {[dict exists $::taken $row]} {
        return [dict get $::taken $row]
    }
    set bounds [$row getBBox]
    set intervals {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[$box yMin] >= [$bounds yMax] || [$box yMax] <= [$bounds yMin]} continue
        if {[$box xMin] >= [$bounds xMax] || [$box xMax] <= [$bounds xMin]} continue
        lappend intervals [list [$box xMin] [$box xMax]]
    }
    dict set ::taken $row $intervals
    return $intervals
}

proc is_free {intervals x0 x1} {
    foreach interval $intervals {
        lassign $interval a b
        if {$x0 < $b && $a < $x1} {
            return 0
        }
    }
    return 1
}

# Puts a flop into the first of the rows, nearest first, that has room for it
# within reach of x.
proc place_near {inst rows x reach} {
    set width [[$inst getMaster] getWidth]
    foreach row $rows {
        set bounds [$row getBBox]
        set pitch  [[$row getSite] getWidth]
        set start  [expr {[$bounds xMin] + (($x - $width / 2 - [$bounds xMin]) / $pitch) * $pitch}]
        for {set step 0} {$step * $pitch <= $reach} {incr step} {
            foreach left [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
                if {$left < [$bounds xMin] || $left + $width > [$bounds xMax]} continue
                if {![is_free [taken_in_row $row] $left [expr {$left + $width}]]} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$bounds yMin]
                $inst setPlacementStatus FIRM
                dict lappend ::taken $row [list $left [expr {$left + $width}]]
                return
            }
        }
    }
    error "no room for [$inst getName] within [expr {$reach / $::dbu}] um of its place"
}

# Rows that overlap the x range, ordered by their distance from y
proc rows_by_distance {x0 x1 y {side both}} {
    set found {}
    foreach row [$::block getRows] {
        set bounds [$row getBBox]
        if {[$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} continue
        if {$side eq "above" && [$bounds yMin] < $y} continue
        if {$side eq "below" && [$bounds yMax] > $y} continue
        lappend found [list [expr {abs(([$bounds yMin] + [$bounds yMax]) / 2 - $y)}] $row]
    }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

# ----------------------------------------------------------------------------
# Capture rows
# ----------------------------------------------------------------------------

# Read data leaves an SRAM after the falling clock edge and is taken half a
# cycle later, so every capture flop sits beside its own data-out pin.
set reach    [expr {round($capture_reach * $dbu)}]
set captured 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ni [list $store_sram $queue_sram]} continue
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
        set edge  [expr {$below ? [$box yMin] : [$box yMax]}]
        set rows  [lrange [rows_by_distance [$box xMin] [$box xMax] $edge [expr {$below ? "below" : "above"}]] \
                       0 [expr {$capture_rows - 1}]]
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [[$inst getMaster] isSequential]} {
                place_near $inst $rows $pin_x $reach
                incr captured
            }
        }
    }
}
puts "place: $captured capture flops beside their SRAM data-out pins"

# ----------------------------------------------------------------------------
# Pass-through stages
# ----------------------------------------------------------------------------

# Stage 1 sits at the west edge and stage 2 at the east edge, so that each
# stage has one cycle for its half of the die. Stage 1 takes wave_in straight
# from its port, and stage 2 drives wave_out straight to its port.
set core    [$block getCoreArea]
set reach   [expr {round($stage_reach * $dbu)}]
set staged  0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match wave_* $name] || [$bterm getNet] eq "NULL"} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} continue
        if {[string match wave_in* $name] && [$iterm isInputSignal]} {
            set x0 [$core xMin]
        } elseif {[string match wave_out* $name] && [$iterm isOutputSignal]} {
            set x0 [expr {[$core xMax] - $reach}]
        } else {
            continue
        }
        set rows [lrange [rows_by_distance $x0 [expr {$x0 + $reach}] $pin_y] 0 7]
        place_near $inst $rows [expr {min(max($pin_x, [$core xMin]), [$core xMax])}] $reach
        incr staged
    }
}
puts "place: $staged pass-through flops beside their ports"
