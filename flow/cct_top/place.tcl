# ============================================================================
# place.tcl : cct_top capture rows and pass-through stages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $flow_dir/sites.tcl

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

# ----------------------------------------------------------------------------
# Band drivers
# ----------------------------------------------------------------------------

# The bands carry no cells, so a buffer that repair puts on a band wire is
# legalized out of the band, up to 600 um beyond the pin it was meant for,
# and the wire runs there and back from a small cell (-1.7 ns into u_quad1
# in cct_top_place_2). Every partition input therefore gets its own driver
# at the band's mouth on the spine's edge, sized for the wire's length, and
# its band wire is kept from repair until antenna repair after global
# routing. Repair still works on the spine side of each driver.
# A constant input keeps its tie cell, which repair puts beside the pin.
proc net_is_constant {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_cell} {
            return 1
        }
    }
    return 0
}

set quads       [lsearch -all -inline -exact -index 1 \
                     [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] quad_labeler]
set quads       [lmap pair $quads { lindex $pair 0 }]
set quad_west   [tcl::mathfunc::min {*}[lmap inst $quads { [$inst getBBox] xMin }]]
set reach       [expr {round($band_driver_reach * $dbu)}]
set long_band   [expr {round($band_driver_long * $dbu)}]
set driven      0
foreach quad [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $quads] {
    foreach iterm [$quad getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getName] in $band_undriven} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [net_is_constant $net]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set master [expr {$pin_x - $quad_west > $long_band ? $band_driver_far : $band_driver_near}]
        set name   "band_[$quad getName]_[regsub -all {[][]} [$mterm getName] _]"
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set wire   [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $wire
        [$driver findITerm A] connect $net
        [$driver findITerm X] connect $wire
        $wire setDoNotTouch 1
        $driver setDoNotTouch 1
        place_near $driver [lrange [rows_by_distance [expr {$quad_west - $reach}] $quad_west $pin_y] 0 79] \
            [expr {$quad_west - [[$driver getMaster] getWidth]}] $reach
        incr driven
    }
}
global_connect
puts "place: $driven band drivers at the spine's edge"
