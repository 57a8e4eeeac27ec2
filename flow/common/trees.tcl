# ============================================================================
# trees.tcl : buffer trees of the reset nets
# ============================================================================

# Repair buffers a net along its Steiner tree, which on a reset net of 900
# registers across 1.5 mm became a chain of 42 buffers and 9 ns, so that
# merge's reset missed recovery by 0.96 ns after routing (cct_top_route_2).
# A net with at least $reset_tree_sinks reset or set pins gets a balanced
# tree here instead: its loads are split in halves along the longer side of
# their box until each group holds at most $reset_tree_fanout, each group
# gets a buffer at its centre, and the buffers are grouped in turn, at most
# $reset_tree_trunk_fanout a buffer, until one root buffer at their centre
# drives the last level. Trunk buffers with 24 leaves spread over the die
# drove 1 to 4 ns slews at the slow corner (cct_top_route_3), so the trunk's
# fanout is smaller. The tree's own nets and
# buffers are kept from repair, which else strings buffers along them again
# (cct_top's first trial: 40 stages after repair); placement moves the
# buffers with the rest, and the net from the driver to the root stays open
# to repair. The route stage frees the tree for antenna repair (held_nets).

proc async_pin_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            incr count
        }
    }
    return $count
}

# Loads as {iterm x y}, split into groups of at most $limit
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    # The halves are cut at a multiple of the limit, so that groups come full.
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set cut [expr {(($groups + 1) / 2) * $limit}]
    concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
           [split_loads [lrange $sorted $cut end] $limit]
}

proc load_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $iterm $x $y
}

proc reset_tree_buffer {net loads master name} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
    }
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $net
    set x [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $loads]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc build_reset_tree {net} {
    set leaf  [[ord::get_db] findMaster $::reset_tree_buffer]
    set trunk [[ord::get_db] findMaster $::reset_tree_trunk]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [load_point $iterm]
        }
    }
    set base  [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    set level 0
    set added 0
    set fanout $::reset_tree_fanout
    while {[llength $loads] > $fanout} {
        set next {}
        set index 0
        foreach group [split_loads $loads $fanout] {
            set master [expr {$level == 0 ? $leaf : $trunk}]
            set buffer [reset_tree_buffer $net $group $master "reset_tree_${base}_${level}_$index"]
            lappend next [load_point [$buffer findITerm A]]
            incr index
            incr added
        }
        set loads $next
        incr level
        set fanout $::reset_tree_trunk_fanout
    }
    if {$added > 0} {
        reset_tree_buffer $net $loads $trunk "reset_tree_${base}_root"
        incr added
    }
    # Held only once whole, since a held cell's pins cannot be moved
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "reset_tree_${base}_*" [$inst getName]]} {
            $inst setDoNotTouch 1
            [[$inst findITerm X] getNet] setDoNotTouch 1
        }
    }
    puts "trees: [$net getName] gets $added buffers in $level levels"
}

proc build_reset_trees {} {
    if {$::reset_tree_sinks <= 0} {
        return
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[async_pin_count $net] >= $::reset_tree_sinks} {
            lappend nets $net
        }
    }
    foreach net $nets {
        build_reset_tree $net
    }
    global_connect
}
