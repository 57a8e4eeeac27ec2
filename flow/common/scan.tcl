# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

set scan_prefix   sky130_fd_sc_hd__
set scan_lockup   {CLK sky130_fd_sc_hd__dlxtn_1 CLK_N sky130_fd_sc_hd__dlxtp_1}

# ----------------------------------------------------------------------------
# Flop twins
# ----------------------------------------------------------------------------

# Every plain flop of the library has a scan twin of the same drive whose
# name adds a leading s (dfrtp_1 and sdfrtp_1, edfxtp_1 and sedfxtp_1).
proc scan_twin {master_name} {
    if {![regexp "^${::scan_prefix}(e?df\[a-z]+_\[0-9]+)\$" $master_name -> base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${::scan_prefix}s$base]
    if {$twin eq "NULL"} {
        error "flop $master_name has no scan twin in the library"
    }
    return $twin
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Area of the core's cells once every flop is a scan flop, for sizing the
# outline before the swap.
proc scan_cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master $twin
        }
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double($area) / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Swap after the floorplan
# ----------------------------------------------------------------------------

proc scan_swap {scan_enable} {
    set block [ord::get_db_block]
    set enable_net [port_net $scan_enable]
    set swapped 0

    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue

        set name [$inst getName]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        lassign [$inst getLocation] x y
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
        if {$status ni {NONE UNPLACED}} {
            $scan_inst setOrient $orient
            $scan_inst setLocation $x $y
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: swapped $swapped flops to scan flops"
    return $swapped
}

# ----------------------------------------------------------------------------
# Clock of a flop
# ----------------------------------------------------------------------------

# Follows the clock pin's net back through clock gates and buffers to a port
# or another driver, and counts inversions on the way. The result names the
# chain domain, such as clk_core/rise.
proc scan_domain {inst} {
    set master_name [[$inst getMaster] getName]
    set edge [expr {[$inst findITerm CLK_N] ne "NULL" ? "fall" : "rise"}]
    set iterm [$inst findITerm [expr {$edge eq "fall" ? "CLK_N" : "CLK"}]]
    set net [$iterm getNet]

    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return "[$bterm getName]/$edge"
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set cell_master [[$cell getMaster] getName]
        if {[regexp {__(s?dlclkp|clkbuf|buf|clkdlybuf)} $cell_master]} {
            set input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        } elseif {[regexp {__(clkinv|inv)} $cell_master]} {
            set input A
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        } else {
            return "[$net getName]/$edge"
        }
        set net [[$cell findITerm $input] getNet]
    }
    return "unclocked/$edge"
}

# ----------------------------------------------------------------------------
# Stitching by location
# ----------------------------------------------------------------------------

# Flops are ordered in vertical stripes, one for each chain. Each stripe runs
# down its west half and back up its east half in rows of bands, so both ends
# of a chain lie near the north edge, where the scan ports are.
proc scan_order {flops chains} {
    set core [[ord::get_db_block] getCoreArea]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set band [expr {2 * [$site getHeight]}]

    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
    set count [llength $by_x]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set stripe [lrange $by_x $first $last]
        set middle [expr {[llength $stripe] / 2}]
        set west [lrange $stripe 0 [expr {$middle - 1}]]
        set east [lrange $stripe $middle end]
        set path {}
        foreach half [list $west $east] direction {down up} {
            set keyed {}
            foreach entry $half {
                lassign $entry inst x y
                set row [expr {([$core yMax] - $y) / $band}]
                if {$direction eq "up"} {
                    set row [expr {-$row}]
                }
                set along [expr {($row % 2) ? -$x : $x}]
                lappend keyed [list $inst $row $along]
            }
            foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
                lappend path [lindex $entry 0]
            }
        }
        lappend order $path
    }
    return $order
}

# Groups a chain's flops by domain, falling edges first, and keeps the
# location order inside each group. A synchronizer's first stage is moved
# away from the chain's end.
proc scan_arrange {path} {
    set groups {}
    foreach inst $path {
        dict lappend groups [scan_domain $inst] $inst
    }
    set keys [lsort -command scan_domain_order [dict keys $groups]]
    set arranged {}
    foreach key $keys {
        foreach inst [dict get $groups $key] {
            lappend arranged [list $inst $key]
        }
    }
    for {set index [expr {[llength $arranged] - 1}]} {$index > 0} {incr index -1} {
        set name [[lindex $arranged $index 0] getName]
        if {![scan_is_sync_first $name]} break
    }
    if {$index < [llength $arranged] - 1} {
        set keeper [lindex $arranged $index]
        set arranged [lreplace $arranged $index $index]
        lappend arranged $keeper
    }
    return $arranged
}

proc scan_is_sync_first {name} {
    foreach pattern $::scan_no_end {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scan_domain_order {a b} {
    set edge_a [lindex [split $a /] end]
    set edge_b [lindex [split $b /] end]
    if {$edge_a ne $edge_b} {
        return [expr {$edge_a eq "fall" ? -1 : 1}]
    }
    string compare $a $b
}

proc scan_stitch {chains scan_in scan_out} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
            lappend flops $inst
        }
    }
    if {[llength $flops] < $chains} {
        error "scan: [llength $flops] scan flops for $chains chains"
    }

    set lockups 0
    set lengths {}
    set chain 0
    foreach path [scan_order $flops $chains] {
        set source [port_net "$scan_in\[$chain\]"]
        set previous_domain ""
        set previous_inst ""
        foreach entry [scan_arrange $path] {
            lassign $entry inst domain
            set clock [file dirname $domain]
            if {$previous_domain ne "" && $clock ne [file dirname $previous_domain]} {
                set source [scan_lockup $previous_inst $source]
                incr lockups
            }
            [$inst findITerm SCD] connect $source
            set source [[$inst findITerm Q] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "scan_q_[$inst getName]"]
                [$inst findITerm Q] connect $source
            }
            set previous_domain $domain
            set previous_inst $inst
        }
        scan_drive_port "$scan_out\[$chain\]" $source
        lappend lengths [llength $path]
        incr chain
    }

    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "scan: $chain chains of $shortest to $longest flops, $lockups lockup latches"
    if {$longest > 1.1 * $shortest} {
        error "scan: chain lengths $shortest to $longest differ by more than 10%"
    }
    return $lengths
}

# A latch on the upstream flop's own clock pin net, open while that flop
# holds, keeps its bit for half a cycle, so the next domain may capture late
# without a hold race.
proc scan_lockup {upstream source} {
    set block [ord::get_db_block]
    set clock_pin [expr {[$upstream findITerm CLK_N] ne "NULL" ? "CLK_N" : "CLK"}]
    set master [[ord::get_db] findMaster [dict get $::scan_lockup $clock_pin]]
    set name "scan_lockup_[$upstream getName]"
    set latch [odb::dbInst_create $block $master $name]
    set gate_pin [expr {$clock_pin eq "CLK_N" ? "GATE" : "GATE_N"}]
    [$latch findITerm $gate_pin] connect [[$upstream findITerm $clock_pin] getNet]
    [$latch findITerm D] connect $source
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output
    lassign [$upstream getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $output
}

# The RTL ties each scan output low. The port takes the chain's last flop, and
# the tie with the buffers that synthesis put behind it is swept away.
proc scan_drive_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "port $port is missing"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        scan_sweep $old
    }
    $bterm connect $net
}

proc scan_sweep {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} return
        if {[$term isOutputSignal]} {
            set driver $term
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name ne $::tie_cell && ![regexp {__(buf|inv)_[0-9]+$} $master_name]} return
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} return
    }
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend inputs [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        scan_sweep $input
    }
}
