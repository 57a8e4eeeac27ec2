# ============================================================================
# clock.tcl : cct_top partition clock branches
# ============================================================================

# The tree builder reaches the partitions' clock pins, which face the bands,
# through the trunk of its tree after about 6.5 ns, and then delays every
# register to that and the partitions' own 3.2 ns, about 9.5 ns in all. Built
# without the partitions, the registers' tree is 5.9 to 6.8 ns deep. So the
# partitions are taken off the clock before the tree is built, and afterwards
# each band gets a branch of its own from the clock port: a chain of buffers
# up the spine to the band's mouth, which drives the two partitions' pins
# across the band, and delay cells at its head, added until the partitions'
# registers (pin plus view latency) meet the mean of the top's registers.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $flow_dir/sites.tcl

set quad_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "quad_labeler"} continue
    set iterm [$inst findITerm clk_core]
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block "quad_clock_[$inst getName]"]
    lappend quad_clock_pins $iterm
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# New clock cell, placed on the nearest free site to x, y (dbu), held
proc clock_cell {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set reach [expr {round($::quad_clock_reach * $::dbu)}]
    set width [[$inst getMaster] getWidth]
    place_near $inst [lrange [rows_by_distance [expr {$x - $reach}] [expr {$x + $reach}] $y] 0 40] $x $reach
    return $inst
}

# A net takes its driver's name with _net, since a netlist may not give a
# cell and a wire one name.
proc clock_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc pin_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc register_mean_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0 || "clk_core" ni [get_property $clocks full_name]} continue
        # Clock gates are no registers of the tree.
        if {[string match "*dlclkp*" [get_property [get_property $pin instance] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

proc finish_clock_tree {} {
    set port   [$::block findBTerm clk_core]
    set source [$port getNet]
    set box    [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set quad_west [tcl::mathfunc::min {*}[lmap iterm $::quad_clock_pins { [[$iterm getInst] getBBox] xMin }]]
    set mouth_x [expr {$quad_west - round($::quad_clock_inset * $::dbu)}]

    # One branch for each band: the pins are grouped by their edge.
    set bands [dict create]
    foreach iterm $::quad_clock_pins {
        lassign [$iterm getAvgXY] found x y
        dict lappend bands $y $iterm
    }

    set corner [lindex $::corners 0]
    set target [expr {[register_mean_arrival] - [view_latency $corner]}]
    set step   [expr {round($::quad_clock_step * $::dbu)}]
    set heads  {}
    set index  0
    foreach y [lsort -integer [dict keys $bands]] {
        set pins [dict get $bands $y]
        # Chain from the port to the mouth, one buffer at least every step
        set length [expr {abs($mouth_x - $port_x) + abs($y - $port_y)}]
        set count  [expr {max(1, ($length + $step - 1) / $step)}]
        set net    $source
        set head   ""
        for {set k 1} {$k <= $count} {incr k} {
            set x [expr {$port_x + ($mouth_x - $port_x) * $k / $count}]
            set yk [expr {$port_y + ($y - $port_y) * $k / $count}]
            set cell [clock_cell $::quad_clock_buffer "quad_clock_${index}_$k" $x $yk]
            [$cell findITerm A] connect $net
            set net [clock_net "quad_clock_${index}_$k"]
            [$cell findITerm X] connect $net
            if {$head eq ""} {
                set head $cell
            }
        }
        foreach iterm $pins {
            set idle [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            odb::dbNet_destroy $idle
        }
        lappend heads [list $index $head $pins]
        incr index
    }

    # Delay cells at each branch's head until its partitions meet the target
    estimate_parasitics -placement
    foreach entry $heads {
        lassign $entry index head pins
        set added 0
        while {1} {
            set late [tcl::mathfunc::min {*}[lmap iterm $pins { pin_arrival $iterm }]]
            if {$late >= $target - $::quad_clock_tolerance || $added >= $::quad_clock_delays_max} break
            set input [$head findITerm A]
            set net   [$input getNet]
            lassign [$input getAvgXY] found x y
            set delay [clock_cell $::quad_clock_delay "quad_clock_${index}_delay_$added" $x $y]
            set inner [clock_net "quad_clock_${index}_delay_$added"]
            $input disconnect
            $input connect $inner
            [$delay findITerm A] connect $net
            [$delay findITerm X] connect $inner
            set head $delay
            incr added
            estimate_parasitics -placement
        }
        puts [format "clock: band branch %d, %d delay cells, partitions at %s ns against %.3f ns" \
                  $index $added [join [lmap iterm $pins { format %.3f [pin_arrival $iterm] }] " "] $target]
    }
    # Held only once wired, since a held cell's pins cannot be moved
    foreach inst [$::block getInsts] {
        if {[string match quad_clock_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    global_connect
}
