# ============================================================================
# sites.tcl : free sites for cells placed by hand
# ============================================================================

# Cells put by hand stay FIRM, so the placer and the legalizer work around
# them. Each row is kept as a list of taken intervals, filled from the cells
# already placed there. The caller sets ::block and ::dbu.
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
