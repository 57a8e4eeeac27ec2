# ============================================================================
# layout_map.tcl : outline, pins, macros and supply straps of a layout
# ============================================================================

set block    $::env(MAP_BLOCK)
set def_file $::env(MAP_DEF)
set out_file $::env(MAP_OUT)

foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(MAP_LEFS)] {
    if {![file exists $lef]} {
        error "layout map: $lef is missing"
    }
    read_lef $lef
}
if {![file exists $def_file]} {
    error "layout map: $def_file is missing"
}
read_def $def_file

set db_block [ord::get_db_block]
if {[$db_block getName] ne $block} {
    error "layout map: $def_file holds [$db_block getName], not $block"
}
set dbu [$db_block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc um {value} {
    format %.2f [microns $value]
}

set report [open $out_file.part w]
puts $report "# layout map of $block from $def_file"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die  [$db_block getDieArea]
set core [$db_block getCoreArea]
puts $report [format "%-8s %10s %10s %10s %10s %10s %10s" outline x0 y0 x1 y1 width height]
foreach {name box} [list die $die core $core] {
    puts $report [format "%-8s %10s %10s %10s %10s %10s %10s" $name \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [um [$box dx]] [um [$box dy]]]
}
puts $report [format "area %.4f mm2, aspect %.3f" \
    [expr {[microns [$die dx]] * [microns [$die dy]] / 1e6}] [expr {double([$die dx]) / [$die dy]}]]

# ----------------------------------------------------------------------------
# Pins by bus and edge
# ----------------------------------------------------------------------------

proc edge_of {box} {
    set die [$::db_block getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

# A bus is the name without its index. The span runs along the edge, from
# the lowest to the highest pin centre.
set buses [dict create]
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bus [regsub {\[[0-9]+\]$} $name ""]
    set index [expr {[regexp {\[([0-9]+)\]$} $name -> bit] ? $bit : ""}]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        error "layout map: pin $name is not placed"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edge [edge_of $box]
    set layer [[$box getTechLayer] getName]
    set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    dict lappend buses [list $bus $edge $layer [$bterm getIoType]] [list $along $index]
}

puts $report ""
puts $report [format "%-8s %-16s %-6s %-6s %-7s %5s %-9s %10s %10s" pins bus edge layer dir count bits from_um to_um]
foreach key [lsort -dictionary -index 0 [dict keys $buses]] {
    lassign $key bus edge layer direction
    set pins [dict get $buses $key]
    set places [lmap pin $pins { lindex $pin 0 }]
    set bits [lsort -integer [lsearch -all -inline -not [lmap pin $pins { lindex $pin 1 }] {}]]
    set range -
    if {[llength $bits]} {
        set range [lindex $bits end]:[lindex $bits 0]
    }
    puts $report [format "%-8s %-16s %-6s %-6s %-7s %5d %-9s %10s %10s" pin $bus $edge $layer [string tolower $direction] \
        [llength $pins] $range [um [tcl::mathfunc::min {*}$places]] [um [tcl::mathfunc::max {*}$places]]]
}

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

puts $report ""
puts $report [format "%-8s %-44s %-34s %10s %10s %-6s %9s %9s" macros instance master x_um y_um orient width height]
set macros {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $report [format "%-8s %-44s %-34s %10s %10s %-6s %9s %9s" macro [$inst getName] [$master getName] \
        [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [um [$master getWidth]] [um [$master getHeight]]]
}

# Supply pins of each macro master, by layer: shapes and their pitch
proc shape_pitch {centres} {
    set centres [lsort -integer -unique $centres]
    set steps [dict create]
    for {set i 1} {$i < [llength $centres]} {incr i} {
        dict incr steps [expr {[lindex $centres $i] - [lindex $centres $i-1]}]
    }
    if {[dict size $steps] == 0} {
        return "-"
    }
    um [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
}

puts $report ""
puts $report [format "%-8s %-34s %-5s %-6s %-5s %6s %9s %9s" supplies master pin layer dir shapes width pitch]
set masters [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]]
foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set shapes [dict create]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set vertical [expr {[$box getDY] > [$box getDX]}]
                set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
                dict lappend shapes [list [$layer getName] [expr {$vertical ? "v" : "h"}]] [list $centre $width]
            }
        }
        foreach key [lsort [dict keys $shapes]] {
            set list [dict get $shapes $key]
            set centres [lsort -integer -unique [lmap shape $list { lindex $shape 0 }]]
            set width [tcl::mathfunc::max {*}[lmap shape $list { lindex $shape 1 }]]
            puts $report [format "%-8s %-34s %-5s %-6s %-5s %6d %9s %9s" supply $name [$mterm getName] {*}$key \
                [llength $centres] [um $width] [shape_pitch $centres]]
        }
    }
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

# Straps of each supply net by layer and direction: distinct centre lines,
# width, the most common pitch and the first centre from the die's edge.
# Straps cut by macros count once for each centre line.
puts $report ""
puts $report [format "%-8s %-4s %-6s %-5s %-10s %6s %9s %9s %9s" straps net layer dir kind lines width pitch first]
foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set straps [dict create]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            set vertical [expr {[$sbox getDY] > [$sbox getDX]}]
            set centre [expr {$vertical ? ([$sbox xMin] + [$sbox xMax]) / 2 : ([$sbox yMin] + [$sbox yMax]) / 2}]
            set width [expr {$vertical ? [$sbox getDX] : [$sbox getDY]}]
            set kind [string tolower [$sbox getWireShapeType]]
            # Landing pads of via stacks are no straps.
            if {$kind eq "drcfill"} continue
            dict lappend straps [list $layer [expr {$vertical ? "v" : "h"}] $kind] [list $centre $width]
        }
    }
    if {[dict size $straps] == 0} {
        error "layout map: supply net [$net getName] has no straps"
    }
    foreach key [lsort [dict keys $straps]] {
        lassign $key layer direction kind
        set list [dict get $straps $key]
        set centres [lsort -integer -unique [lmap strap $list { lindex $strap 0 }]]
        set widths [lsort -integer -unique [lmap strap $list { lindex $strap 1 }]]
        set origin [expr {$direction eq "v" ? [$die xMin] : [$die yMin]}]
        puts $report [format "%-8s %-4s %-6s %-5s %-10s %6d %9s %9s %9s" strap [$net getName] $layer $direction $kind \
            [llength $centres] [join [lmap width $widths { um $width }] /] [shape_pitch $centres] \
            [um [expr {[lindex $centres 0] - $origin}]]]
    }
}

close $report
file rename -force $out_file.part $out_file
puts "layout map: $block written to $out_file"
